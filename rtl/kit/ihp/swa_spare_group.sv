// No spare cells on IHP, whose reference netlist is never laid out
module swa_spare_group (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

endmodule
