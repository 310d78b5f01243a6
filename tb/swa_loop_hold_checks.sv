// Loop hold timing, bound into swa_timing_loop
module swa_loop_hold_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       update_active,
  input logic [2:0] update_line,
  input logic [7:0] loop_hold,
  input logic       selected_pending,
  input logic       loop_enable,
  input logic       stage1_apply
);

  // The update takes a line's hold bit in the cycle in which it selects the line, together
  // with CTRL, GAIN and BASE[L]. A write that lands in that very cycle already counts.
  held_line_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
    update_active && loop_hold[update_line] |=> !stage1_apply)
    else $error("line %0d updated although its hold bit was set when it was selected", $past(update_line));

  free_line_applied: assert property (
    @(posedge clk) disable iff (!rst_n)
    update_active && !loop_hold[update_line] && selected_pending && loop_enable |=> stage1_apply)
    else $error("line %0d not updated although its hold bit was clear when it was selected", $past(update_line));

  // Selections at which the line's hold bit had just changed, the case that the ports cannot aim at
  int         selections = 0;
  int         changed_at_selection = 0;
  logic [7:0] hold_before = 8'd0;

  always @(posedge clk) begin
    if (rst_n && update_active) begin
      selections <= selections + 1;
      if (loop_hold[update_line] !== hold_before[update_line]) changed_at_selection <= changed_at_selection + 1;
    end
    hold_before <= loop_hold;
  end

  final $display("loop hold checks: %0d selections, %0d with the hold bit changed in the selection cycle",
                 selections, changed_at_selection);

endmodule

bind swa_timing_loop swa_loop_hold_checks u_loop_hold_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .update_active   (update_active),
  .update_line     (update_line),
  .loop_hold       (loop_hold),
  .selected_pending(selected_pending),
  .loop_enable     (loop_enable),
  .stage1_apply    (stage1_apply)
);
