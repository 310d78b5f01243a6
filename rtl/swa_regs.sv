// Register bank on clk
//
// The crossing hands over one access at a time as a single-cycle pulse with
// its address and data. A write lands at the end of that cycle through the
// write clock gate, and a read is registered at the same edge, so read data is
// valid from the next cycle until the next read. FLAGS bits are set by the
// hardware pulses and cleared by writing 1.
module swa_regs #(
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [17:0]      access_write_data,
  output logic [31:0]      read_data,

  input  logic             locked,
  input  logic             framed,
  input  logic             filled,
  input  logic             active,
  input  logic [23:0]      slot_map,
  input  logic [7:0]       tag_error,
  input  logic             empty_slot,
  input  logic             tick_dropped,
  input  logic [15:0]      tag_error_count,
  input  logic [7:0]       overrun,
  input  logic [15:0]      error_mean,
  input  logic [3:0]       error_count,
  input  logic [7:0][16:0] offset,
  input  logic [7:0][23:0] phase,
  input  logic [7:0][23:0] integ,

  output logic             loop_enable,
  output logic             loop_clear,
  output logic [3:0]       kp_shift,
  output logic [3:0]       ki_shift,
  output logic [7:0][14:0] base,
  output logic [7:0]       loop_hold
);

  // ID tells the short-reach derivative ("SWS") from the standard block ("SWA")
  localparam logic [23:0] ID_PREFIX         = (DEPTH == 512) ? 24'h5357_41 : 24'h5357_53;
  localparam logic [7:0]  REVISION          = 8'h02;
  localparam logic [15:0] ADDRESS_CTRL      = 16'h0001;
  localparam logic [15:0] ADDRESS_GAIN      = 16'h0002;
  localparam logic [15:0] ADDRESS_FLAGS     = 16'h0004;
  localparam logic [15:0] ADDRESS_LOOP_HOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_BASE      = 16'h0010;

  logic       register_write;
  logic [2:0] index;

  // The revision byte of ID comes from tie cells, so a metal-only change can move it
  logic [7:0] revision;

  swa_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  assign register_write = access & access_write;
  assign index = access_address[2:0];

  // Read/write registers

  logic write_clk;

  // The gate also opens in reset, so these flops see the reset even in a
  // simulation that starts with the reset already low and gives no edge.
  swa_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (register_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      loop_clear <= 1'b0;
      kp_shift <= 4'd4;
      ki_shift <= 4'd10;
      loop_hold <= 8'd0;
      for (int line = 0; line < 8; line++) begin
        base[line] <= 15'd128;
      end
    end else if (register_write) begin
      if (access_address == ADDRESS_CTRL) begin
        loop_enable <= access_write_data[0];
        loop_clear <= access_write_data[1];
      end
      if (access_address == ADDRESS_GAIN) begin
        kp_shift <= access_write_data[3:0];
        ki_shift <= access_write_data[11:8];
      end
      if (access_address == ADDRESS_LOOP_HOLD) begin
        loop_hold <= access_write_data[7:0];
      end
      for (int line = 0; line < 8; line++) begin
        if (access_address == ADDRESS_BASE + 16'(line)) begin
          base[line] <= access_write_data[14:0];
        end
      end
    end
  end

  // Sticky flags, write 1 to clear

  logic [17:0] flags;
  logic [17:0] flags_clear;
  logic [17:0] flags_set;

  assign flags_clear = (register_write && access_address == ADDRESS_FLAGS) ? access_write_data[17:0] : 18'd0;
  assign flags_set = {tick_dropped, empty_slot, overrun, tag_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 18'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // A flag raised in the cycle of its clearing write stays set. The crossing fixes no
  // core cycle for an access, so the ports cannot show this rule.
  assert property (@(posedge clk) disable iff (!rst_n)
    (flags & $past(flags_clear & flags_set)) == $past(flags_clear & flags_set));

  // Read mux

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (access_address[15:6] == 10'd0) begin
      case (access_address[5:3])
        3'd0: begin
          case (index)
            3'd0: read_value = {ID_PREFIX, revision};
            3'd1: read_value = {30'd0, loop_clear, loop_enable};
            3'd2: read_value = {20'd0, ki_shift, 4'd0, kp_shift};
            3'd3: read_value = {8'd0, {8{active}}, {8{filled}}, 6'd0, framed, locked};
            3'd4: read_value = {14'd0, flags};
            3'd5: read_value = {16'd0, tag_error_count};
            3'd6: read_value = {12'd0, error_count, error_mean};
            default: read_value = {8'd0, slot_map};
          endcase
        end
        3'd1: begin
          if (index == 3'd0) begin
            read_value = {24'd0, loop_hold};
          end
        end
        3'd2: read_value = {17'd0, base[index]};
        3'd3: read_value = {15'd0, offset[index]};
        3'd4: read_value = {{8{phase[index][23]}}, phase[index]};
        3'd5: read_value = {{8{integ[index][23]}}, integ[index]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read data is kept through a core reset, so a read that the crossing has
  // already acknowledged never returns a value cleared under it.
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
