// The timing loop beside a mutant of it (module swa_timing_loop_mutant), on the same inputs.
//
// Claim: from a start in reset, with every register of the two equal at the start except
// stage1_clear (so every power-up of the mutant is matched by the same power-up of the
// design), the two drive the same outputs at every step, with rst_n free after the start,
// so any later reset is covered. The relation below is the induction invariant: every
// register is equal in the two except stage1_clear, stage2_clear, stage3_integ and
// stage3_phase, and each of those may differ only while the valid bit of its stage is 0.
// It is written for the mutant that keeps stage1_clear through a reset
// (tests/cases/mutant_28_held.patch); any other mutant that changes what leaves the unit
// fails it.
module swa_loop_pair #(
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             te_valid,
  input  logic [2:0]       te_line,
  input  logic [15:0]      te_error,
  input  logic             sym_tick,
  input  logic             locked_next,
  input  logic [23:0]      slot_map,
  input  logic             loop_enable,
  input  logic             loop_clear,
  input  logic [3:0]       kp_shift,
  input  logic [3:0]       ki_shift,
  input  logic [7:0][14:0] base,
  input  logic [7:0]       loop_hold
);

  typedef struct packed {
    logic             te_ready;
    logic             accept;
    logic             tick_dropped;
    logic [7:0][16:0] offset;
    logic [7:0][23:0] phase;
    logic [7:0][23:0] integ;
    logic [7:0]       overrun;
    logic [15:0]      error_mean;
    logic [3:0]       error_count;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  swa_timing_loop #(.DEPTH(DEPTH)) u_design (
    .clk, .rst_n, .scan_en, .te_valid, .te_line, .te_error, .sym_tick, .locked_next,
    .slot_map, .loop_enable, .loop_clear, .kp_shift, .ki_shift, .base, .loop_hold,
    .te_ready    (design_out.te_ready),
    .accept      (design_out.accept),
    .tick_dropped(design_out.tick_dropped),
    .offset      (design_out.offset),
    .phase       (design_out.phase),
    .integ       (design_out.integ),
    .overrun     (design_out.overrun),
    .error_mean  (design_out.error_mean),
    .error_count (design_out.error_count)
  );

  swa_timing_loop_mutant #(.DEPTH(DEPTH)) u_mutant (
    .clk, .rst_n, .scan_en, .te_valid, .te_line, .te_error, .sym_tick, .locked_next,
    .slot_map, .loop_enable, .loop_clear, .kp_shift, .ki_shift, .base, .loop_hold,
    .te_ready    (mutant_out.te_ready),
    .accept      (mutant_out.accept),
    .tick_dropped(mutant_out.tick_dropped),
    .offset      (mutant_out.offset),
    .phase       (mutant_out.phase),
    .integ       (mutant_out.integ),
    .overrun     (mutant_out.overrun),
    .error_mean  (mutant_out.error_mean),
    .error_count (mutant_out.error_count)
  );

  // Registers that must be equal in the two at every step

  logic [7:0] lines_equal;

  for (genvar line = 0; line < 8; line++) begin : g_line
    assign lines_equal[line] =
      (u_design.g_line[line].line_pending == u_mutant.g_line[line].line_pending) &&
      (u_design.g_line[line].line_refused == u_mutant.g_line[line].line_refused) &&
      (u_design.g_line[line].line_error   == u_mutant.g_line[line].line_error) &&
      (u_design.g_line[line].line_offset  == u_mutant.g_line[line].line_offset) &&
      (u_design.g_line[line].line_integ   == u_mutant.g_line[line].line_integ) &&
      (u_design.g_line[line].line_phase   == u_mutant.g_line[line].line_phase);
  end

  logic same_state;

  assign same_state = (&lines_equal) &&
    (u_design.accept              == u_mutant.accept) &&
    (u_design.te_ready            == u_mutant.te_ready) &&
    (u_design.window_count        == u_mutant.window_count) &&
    (u_design.transfer            == u_mutant.transfer) &&
    (u_design.transfer_line       == u_mutant.transfer_line) &&
    (u_design.transfer_error      == u_mutant.transfer_error) &&
    (u_design.update_active       == u_mutant.update_active) &&
    (u_design.update_slot         == u_mutant.update_slot) &&
    (u_design.update_line         == u_mutant.update_line) &&
    (u_design.stage1_valid        == u_mutant.stage1_valid) &&
    (u_design.stage1_line         == u_mutant.stage1_line) &&
    (u_design.stage1_apply        == u_mutant.stage1_apply) &&
    (u_design.stage1_retry        == u_mutant.stage1_retry) &&
    (u_design.stage1_integ_step   == u_mutant.stage1_integ_step) &&
    (u_design.stage1_phase_step   == u_mutant.stage1_phase_step) &&
    (u_design.stage1_integ        == u_mutant.stage1_integ) &&
    (u_design.stage1_phase        == u_mutant.stage1_phase) &&
    (u_design.stage1_base         == u_mutant.stage1_base) &&
    (u_design.stage2_valid        == u_mutant.stage2_valid) &&
    (u_design.stage2_line         == u_mutant.stage2_line) &&
    (u_design.stage2_apply        == u_mutant.stage2_apply) &&
    (u_design.stage2_integ        == u_mutant.stage2_integ) &&
    (u_design.stage2_phase_partial == u_mutant.stage2_phase_partial) &&
    (u_design.stage2_phase        == u_mutant.stage2_phase) &&
    (u_design.stage2_base         == u_mutant.stage2_base) &&
    (u_design.stage3_valid        == u_mutant.stage3_valid) &&
    (u_design.stage3_line         == u_mutant.stage3_line) &&
    (u_design.stage3_apply        == u_mutant.stage3_apply) &&
    (u_design.stage3_base         == u_mutant.stage3_base) &&
    (u_design.error_sum           == u_mutant.error_sum) &&
    (u_design.error_total         == u_mutant.error_total) &&
    (u_design.divide_step         == u_mutant.divide_step) &&
    (u_design.negative            == u_mutant.negative) &&
    (u_design.divisor             == u_mutant.divisor) &&
    (u_design.error_mean          == u_mutant.error_mean) &&
    (u_design.error_count         == u_mutant.error_count) &&
    (u_design.dividend            == u_mutant.dividend) &&
    (u_design.remainder           == u_mutant.remainder);

  // The registers that may differ, each only while its stage carries no update

  logic relation;

  assign relation = same_state &&
    ((u_design.stage1_clear == u_mutant.stage1_clear) || !u_design.stage1_valid) &&
    ((u_design.stage2_clear == u_mutant.stage2_clear) || !u_design.stage2_valid) &&
    (((u_design.stage3_integ == u_mutant.stage3_integ) &&
      (u_design.stage3_phase == u_mutant.stage3_phase)) || !u_design.stage3_valid);

  // The start: in reset, with the two registers equal but for the mutated one

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_state);
      assume ((u_design.stage2_clear == u_mutant.stage2_clear) &&
              (u_design.stage3_integ == u_mutant.stage3_integ) &&
              (u_design.stage3_phase == u_mutant.stage3_phase));
    end
  end

  always_comb begin
    assert (design_out == mutant_out);
    assert (relation);
  end

endmodule
