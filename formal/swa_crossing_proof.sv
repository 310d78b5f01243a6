// The register port crossing with both reset synchronizers, wired as in rtl/swa.sv (test_mode
// 0), a register master and a stand-in for the register bank, for a proof over every
// interleaving of the two clocks and the two resets.
//
// Claim: whenever reg_ack is 1, both sides are out of reset, the access that the master holds
// was performed by the core (write, address and, for a write, data as the master holds them)
// after rst_n last fell, and a read returns the data that the bank loaded in that access; and
// the master never waits longer than the protocol's bounds for reg_ack.
// rst_n and reg_rst_n may fall and rise at any step. The clocks obey only the rule in
// formal/swa_crossing_top.v (clk is the faster one); their edges may coincide.
module swa_crossing_proof #(
  // 1 as in rtl/swa.sv; 0 gives the register-side reset synchronizer reg_rst_n alone, the
  // wiring before release 4.1, which the proof must refute
  parameter bit CORE_RESET_TO_REGISTER_SIDE = 1'b1,
  // 1 checks the wait bounds, which need the clock rule of formal/swa_crossing_top.v, since a
  // stopped clk ends every wait
  parameter bit CHECK_BOUNDS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // The master's choice of its next access
  input  logic        start,
  input  logic        next_write,
  input  logic [15:0] next_address,
  input  logic [17:0] next_data
);

  logic        core_rst_n;
  logic        register_rst_n;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [17:0] access_write_data;
  logic [31:0] read_data;

  swa_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  swa_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (CORE_RESET_TO_REGISTER_SIDE ? (reg_rst_n & rst_n) : reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(register_rst_n)
  );

  // Register master: it raises reg_req with an access and holds both until it samples
  // reg_ack, and may present the next access at that edge. It holds its request through
  // either reset.
  logic        master_active = 1'b0;
  logic        master_write;
  logic [15:0] master_address;
  logic [17:0] master_data;
  logic        master_id = 1'b0;

  always_ff @(posedge reg_clk) begin
    if (!master_active || reg_ack) begin
      master_active <= start;
      if (start) begin
        master_write <= next_write;
        master_address <= next_address;
        master_data <= next_data;
        master_id <= ~master_id;
      end
    end
  end

  swa_reg_cdc u_reg_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .register_clk     (reg_clk),
    .register_rst_n   (register_rst_n),
    .reg_req          (master_active),
    .reg_write        (master_write),
    .reg_addr         (master_address),
    .reg_wdata        (master_data),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .read_data        (read_data)
  );

  // Register bank stand-in: as rtl/swa_regs.sv, read data loads at the end of a read access
  // and is kept through a core reset; its value names the address read.
  function automatic logic [31:0] bank_value(input logic [15:0] address);
    return {~address, address};
  endfunction

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= bank_value(access_address);
    end
  end

  // The master's access as the core performed it, since rst_n last fell
  logic performed_valid;
  logic performed_id;
  logic same_access;

  assign same_access = (access_write == master_write) && (access_address == master_address) &&
                   (!master_write || (access_write_data == master_data));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      performed_valid <= 1'b0;
      performed_id <= 1'b0;
    end else if (access && same_access) begin
      performed_valid <= 1'b1;
      performed_id <= master_id;
    end
  end

  // The wait bounds of the register port's protocol: reg_ack comes at most 16 reg_clk cycles
  // after the cycle in which reg_req is first sampled high, or at most 40 after the end of a
  // reset of either side. waiting counts the edges at which the master samples no reg_ack,
  // since_reset the edges since both resets were last high.
  logic [4:0] waiting = 5'd0;
  logic [5:0] since_reset;
  logic       out_of_reset;

  always_ff @(posedge reg_clk) begin
    if (!master_active || reg_ack) begin
      waiting <= 5'd0;
    end else if (waiting != 5'd31) begin
      waiting <= waiting + 5'd1;
    end
  end

  assign out_of_reset = rst_n & reg_rst_n;

  always_ff @(posedge reg_clk or negedge out_of_reset) begin
    if (!out_of_reset) begin
      since_reset <= 6'd0;
    end else if (since_reset != 6'd63) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  // The start: both resets low
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!reg_rst_n);
    end
  end

  always_comb begin
    if (reg_ack) begin
      assert (core_rst_n && register_rst_n);
      assert (master_active && performed_valid && (performed_id == master_id));
      assert (master_write || (reg_rdata == bank_value(master_address)));
    end
    if (access) begin
      assert (core_rst_n);
    end
    if (CHECK_BOUNDS && out_of_reset) begin
      assert (waiting <= 5'd16 || since_reset <= 6'd40);
    end
  end

endmodule
