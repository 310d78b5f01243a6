// Spare cells for metal-only changes on sky130
module swa_spare_group (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

  // Inputs of the spare gates are tied in metal to this cell, so that a metal-only change can
  // free them
  logic tie_high;
  logic tie_low;

  sky130_fd_sc_hd__conb_1 u_tie (
    .HI(tie_high),
    .LO(tie_low)
  );

  // Register bit. The flop holds its own output in both modes, so every data pin has a clocked
  // arrival and the flop stays off the scan chains.
  logic flop_q;

  sky130_fd_sc_hd__sdfrtp_1 u_flop (
    .CLK    (clk),
    .D      (flop_q),
    .SCD    (flop_q),
    .SCE    (scan_en),
    .RESET_B(rst_n),
    .Q      (flop_q)
  );

  // Decode terms
  sky130_fd_sc_hd__nand2_2 u_nand (
    .A(tie_low),
    .B(tie_low),
    .Y()
  );

  sky130_fd_sc_hd__nor2_2 u_nor (
    .A(tie_low),
    .B(tie_low),
    .Y()
  );

  sky130_fd_sc_hd__a21oi_2 u_and_or (
    .A1(tie_low),
    .A2(tie_low),
    .B1(tie_low),
    .Y ()
  );

  // Gates on a path
  sky130_fd_sc_hd__inv_2 u_inverter_0 (
    .A(tie_low),
    .Y()
  );

  sky130_fd_sc_hd__inv_2 u_inverter_1 (
    .A(tie_low),
    .Y()
  );

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(tie_low),
    .A1(tie_low),
    .S (tie_low),
    .X ()
  );

  // Slew and hold buffers
  sky130_fd_sc_hd__buf_4 u_buffer (
    .A(tie_low),
    .X()
  );

  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (
    .A(tie_low),
    .X()
  );

endmodule
