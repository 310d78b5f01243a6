// Metal-programmable revision on sky130 tie cells
module swa_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  // Each bit has a cell with both levels, so a new revision moves only a connection in metal
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_cell (
      .HI(high),
      .LO(low)
    );

    if (REVISION[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
  end

endmodule
