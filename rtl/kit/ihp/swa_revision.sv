// Revision on IHP tie cells
module swa_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  // IHP has no cell with both levels, so each bit has one of each side by side, and a new
  // revision moves only a connection in metal
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    if (REVISION[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
  end

endmodule
