// Register port crossing from the register clock to clk
//
// The register side holds the master's access in registers without reset and
// raises a level request, and the core side takes the held access once the
// request has passed its synchronizer, performs it and answers with a level
// acknowledge (four-phase handshake). Either reset clears the register side,
// whose synchronizer takes rst_n as well as reg_rst_n. It then raises a
// separate flush request, which the core answers once it is out of reset and
// has finished any access that the reset cut, so the port starts clean.
module swa_reg_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_clk,
  input  logic        register_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [17:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [17:0] access_write_data,
  input  logic [31:0] read_data
);

  // Register side

  localparam logic [2:0] FLUSH      = 3'd0;
  localparam logic [2:0] FLUSH_WAIT = 3'd1;
  localparam logic [2:0] IDLE       = 3'd2;
  localparam logic [2:0] REQUEST    = 3'd3;
  localparam logic [2:0] RELEASE    = 3'd4;

  logic [2:0]  side_state;
  logic        request;
  logic        flush;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [17:0] hold_data;
  logic        acknowledge;
  logic        flush_acknowledge;
  logic        acknowledge_sync;
  logic        flush_acknowledge_sync;
  logic        complete;

  swa_sync #(
    .WIDTH(2)
  ) u_acknowledge_sync (
    .clk  (register_clk),
    .rst_n(register_rst_n),
    .d    ({flush_acknowledge, acknowledge}),
    .q    ({flush_acknowledge_sync, acknowledge_sync})
  );

  assign complete = (side_state == REQUEST) & acknowledge_sync;

  always_ff @(posedge register_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      side_state <= FLUSH;
      request <= 1'b0;
      flush <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= (complete && !hold_write) ? read_data : 32'd0;
      case (side_state)
        FLUSH: begin
          if (flush_acknowledge_sync) begin
            flush <= 1'b0;
            side_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!flush_acknowledge_sync) begin
            side_state <= IDLE;
          end
        end
        IDLE: begin
          if (reg_req) begin
            request <= 1'b1;
            side_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            side_state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            side_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold registers have no reset, so a reset of this side alone never changes
  // an access that the core may already be taking.
  always_ff @(posedge register_clk) begin
    if (side_state == IDLE && reg_req) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // Core side

  localparam logic [1:0] CORE_IDLE   = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_ACK    = 2'd2;

  logic [1:0] core_state;
  logic       request_sync;
  logic       flush_sync;

  swa_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({flush, request}),
    .q    ({flush_sync, request_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      // Registered from an idle cycle, so the acknowledge has been low for one cycle
      flush_acknowledge <= flush_sync & (core_state == CORE_IDLE) & ~request_sync;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_sync) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_data;
    end
  end

  assign access = (core_state == CORE_ACCESS);

endmodule
