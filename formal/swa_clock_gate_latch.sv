// Clock gate of the timing loop for the proof of formal/swa_loop_pair.sv, as the kit's scan
// gated-clock cell behaves: a latch that is open while clk is low takes enable or test_enable,
// and the gated clock is clk while the latch holds 1. The proof runs with every clock edge a
// step of its own (SymbiYosys multiclock), so the latch and the gated clock are modelled as
// they are, not taken for an enable.
module swa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_latch;

  always_latch begin
    if (!clk) begin
      open_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_latch;

endmodule
