// Top of the register crossing proof: formal/swa_crossing_proof.sv and the rule that the
// chip's clocks obey. Read by Yosys's own Verilog reader with -formal, since the rule needs
// registers on the global step ($global_clock), which see every change of the two clocks.
//
// clk runs faster than reg_clk (79.488 MHz, or up to 100 MHz, against 50 MHz), so between two
// rising edges of reg_clk there is at least one rising edge of clk; one that comes in the
// same step as the second reg_clk edge counts. Nothing else is assumed: clk may run any
// number of edges between two reg_clk edges, reg_clk may stop, and edges may coincide.
module swa_crossing_top #(
  // 1 applies the rule; 0 leaves the two clocks free, where the proof fails (runs/037)
  parameter CLOCK_RULE = 1
) (
  input        clk,
  input        rst_n,
  input        reg_clk,
  input        reg_rst_n,
  input        start,
  input        next_write,
  input [15:0] next_address,
  input [17:0] next_data
);

  swa_crossing_proof u_proof (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .start       (start),
    .next_write  (next_write),
    .next_address(next_address),
    .next_data   (next_data)
  );

  reg clk_before = 1'b0;
  reg reg_clk_before = 1'b0;
  reg clk_edge_since = 1'b1;

  wire clk_rise = clk & ~clk_before;
  wire reg_clk_rise = reg_clk & ~reg_clk_before;

  always @($global_clock) begin
    clk_before <= clk;
    reg_clk_before <= reg_clk;
    if (reg_clk_rise) begin
      clk_edge_since <= 1'b0;
    end else if (clk_rise) begin
      clk_edge_since <= 1'b1;
    end
  end

  always @* begin
    if (CLOCK_RULE && reg_clk_rise) begin
      assume (clk_edge_since || clk_rise);
    end
  end

endmodule
