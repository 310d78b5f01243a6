// Timing loop, shared by the eight lines
//
// Errors from the pilot tracker are kept per line until the next accepted tick,
// which closes the error port for 12 cycles and starts one update. The update
// runs the lines in slot order through four pipeline stages (select and scale,
// the integrator, the phase term, then the candidate offset and range check).
// In slot order each line's new offset lands after its last beat of the old
// symbol and no later than its beat in frame 1 of the new one. The sum and
// count of the pending errors are kept as errors arrive, so ERROR_MEAN can be
// divided out serially within the same 12 cycles.
module swa_timing_loop #(
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             te_valid,
  input  logic [2:0]       te_line,
  input  logic [15:0]      te_error,
  output logic             te_ready,
  input  logic             sym_tick,
  input  logic             locked_next,
  input  logic [23:0]      slot_map,

  input  logic             loop_enable,
  input  logic             loop_clear,
  input  logic [3:0]       kp_shift,
  input  logic [3:0]       ki_shift,
  input  logic [7:0][14:0] base,
  input  logic [7:0]       loop_hold,

  output logic             accept,
  output logic             tick_dropped,
  output logic [7:0][16:0] offset,
  output logic [7:0][23:0] phase,
  output logic [7:0][23:0] integ,
  output logic [7:0]       overrun,
  output logic [15:0]      error_mean,
  output logic [3:0]       error_count
);

  localparam logic [3:0]         WINDOW_CYCLES = 4'd12;
  localparam logic [3:0]         DIVIDE_LAST   = 4'd10;
  localparam logic signed [16:0] OFFSET_MIN    = 17'sd128;
  // Four samples short of the ring, less one fraction: 32671 at 512 words, 16287 at 256
  localparam logic signed [16:0] OFFSET_MAX    = 17'(64 * DEPTH - 97);
  localparam logic signed [23:0] SAT_MAX       = 24'sh7FFFFF;
  localparam logic signed [23:0] SAT_MIN       = -24'sh800000;

  // Tick acceptance and update window

  logic       tick_accept;
  logic [3:0] window_count;

  // Ticks count from the slot-0 cycle of frame 0, right after the learning frame
  assign tick_accept = sym_tick & locked_next & te_ready;

  // Release 2.2: a tick that only the update window refuses is dropped. Once locked, te_ready
  // is 0 only in the window (cycles T+1 to T+12), since lock ends with the core reset alone.
  assign tick_dropped = sym_tick & locked_next & ~te_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      te_ready <= 1'b0;
      window_count <= 4'd0;
    end else begin
      accept <= tick_accept;
      te_ready <= ~tick_accept & (window_count <= 4'd1);
      if (tick_accept) begin
        window_count <= WINDOW_CYCLES;
      end else if (window_count != 4'd0) begin
        window_count <= window_count - 4'd1;
      end
    end
  end

  // Timing error port register

  logic        transfer;
  logic [2:0]  transfer_line;
  logic [15:0] transfer_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      transfer_line <= 3'd0;
    end else begin
      transfer <= te_valid & te_ready;
      transfer_line <= te_line;
    end
  end

  always_ff @(posedge clk) begin
    transfer_error <= te_error;
  end

  // Update sequence: the line of slot s in cycle T+2+s after a tick in cycle T

  logic       update_active;
  logic [2:0] update_slot;
  logic [2:0] update_line;
  logic [2:0] next_slot;

  assign next_slot = update_slot + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_slot <= 3'd0;
      update_line <= 3'd0;
    end else if (accept) begin
      update_active <= 1'b1;
      update_slot <= 3'd0;
      update_line <= slot_map[2:0];
    end else if (update_active) begin
      update_active <= (update_slot != 3'd7);
      update_slot <= next_slot;
      update_line <= slot_map[3*next_slot +: 3];
    end
  end

  // Per-line state

  logic [7:0]        pending_valid;
  logic [7:0]        refused;
  logic [7:0][15:0]  pending_error;
  logic              stage3_valid;
  logic [2:0]        stage3_line;
  logic              stage3_apply;
  logic              stage3_in_range;
  logic [16:0]       stage3_candidate;
  logic [23:0]       stage3_integ;
  logic [23:0]       stage3_phase;

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic        pending_write;
    logic        pending_clear;
    logic        state_update;
    logic        line_clk;
    logic        line_pending;
    logic        line_refused;
    logic [15:0] line_error;
    logic [16:0] line_offset;
    logic [23:0] line_integ;
    logic [23:0] line_phase;

    assign pending_write = transfer & (transfer_line == 3'(line));
    assign pending_clear = update_active & (update_line == 3'(line));
    assign state_update = stage3_valid & (stage3_line == 3'(line));

    // The gate opens for every line that stage 3 handles, so the range check
    // stays off the gate's enable path. It also opens in reset, so these flops
    // see the reset even in a simulation that starts with the reset already low.
    swa_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (pending_write | pending_clear | state_update | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_pending <= 1'b0;
        line_refused <= 1'b0;
        line_offset <= 17'd128;
        line_integ <= 24'd0;
        line_phase <= 24'd0;
      end else begin
        if (pending_write) begin
          line_pending <= 1'b1;
        end else if (pending_clear) begin
          line_pending <= 1'b0;
        end
        // set by any refusal, cleared only by an applied error's accepted candidate
        if (state_update && (stage3_apply || !stage3_in_range)) begin
          line_refused <= ~stage3_in_range;
        end
        if (state_update && stage3_in_range) begin
          line_offset <= stage3_candidate;
          line_integ <= stage3_integ;
          line_phase <= stage3_phase;
        end else if (state_update && stage3_apply) begin
          // refused: offset and phase stay, the integrator is emptied
          line_integ <= 24'd0;
        end
      end
    end

    always_ff @(posedge line_clk) begin
      if (pending_write) begin
        line_error <= transfer_error;
      end
    end

    assign pending_valid[line] = line_pending;
    assign refused[line] = line_refused;
    assign pending_error[line] = line_error;
    assign offset[line] = line_offset;
    assign integ[line] = line_integ;
    assign phase[line] = line_phase;
  end

  // Stage 0: select the line, scale its error

  logic               selected_pending;
  logic               selected_refused;
  logic signed [23:0] scaled_error;
  logic [3:0]         phase_shift;

  assign selected_pending = pending_valid[update_line];
  assign selected_refused = refused[update_line];
  assign scaled_error = {pending_error[update_line], 8'd0};
  // after a refusal the line moves by its error alone
  assign phase_shift = selected_refused ? 4'd0 : kp_shift;

  logic               stage1_valid;
  logic [2:0]         stage1_line;
  logic               stage1_apply;
  logic               stage1_clear;
  logic               stage1_retry;
  logic signed [23:0] stage1_integ_step;
  logic signed [23:0] stage1_phase_step;
  logic signed [23:0] stage1_integ;
  logic signed [23:0] stage1_phase;
  logic [14:0]        stage1_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_line <= 3'd0;
      stage1_apply <= 1'b0;
      stage1_clear <= 1'b0;
    end else begin
      stage1_valid <= update_active;
      stage1_line <= update_line;
      stage1_apply <= selected_pending & loop_enable & ~loop_hold[update_line];
      stage1_clear <= loop_clear;
    end
  end

  always_ff @(posedge clk) begin
    stage1_retry <= selected_refused;
    stage1_integ_step <= scaled_error >>> ki_shift;
    stage1_phase_step <= scaled_error >>> phase_shift;
    stage1_integ <= integ[update_line];
    stage1_phase <= phase[update_line];
    stage1_base <= base[update_line];
  end

  // Stage 1: integrator

  logic signed [24:0] integ_sum;
  logic signed [23:0] integ_update;

  assign integ_sum = 25'(stage1_integ) + 25'(stage1_integ_step);

  always_comb begin
    if (!stage1_apply) begin
      integ_update = stage1_integ;
    end else if (stage1_retry) begin
      integ_update = 24'sd0;
    end else if (integ_sum > 25'(SAT_MAX)) begin
      integ_update = SAT_MAX;
    end else if (integ_sum < 25'(SAT_MIN)) begin
      integ_update = SAT_MIN;
    end else begin
      integ_update = integ_sum[23:0];
    end
  end

  logic               stage2_valid;
  logic [2:0]         stage2_line;
  logic               stage2_apply;
  logic               stage2_clear;
  logic signed [23:0] stage2_integ;
  logic signed [24:0] stage2_phase_partial;
  logic signed [23:0] stage2_phase;
  logic [14:0]        stage2_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_line <= 3'd0;
      stage2_apply <= 1'b0;
      stage2_clear <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_line <= stage1_line;
      stage2_apply <= stage1_apply;
      stage2_clear <= stage1_clear;
    end
  end

  always_ff @(posedge clk) begin
    stage2_integ <= integ_update;
    stage2_phase_partial <= 25'(stage1_phase) + 25'(stage1_phase_step);
    stage2_phase <= stage1_phase;
    stage2_base <= stage1_base;
  end

  // Stage 2: phase term, loop clear

  logic signed [25:0] phase_sum;
  logic signed [23:0] phase_update;

  assign phase_sum = 26'(stage2_phase_partial) + 26'(stage2_integ);

  always_comb begin
    if (!stage2_apply) begin
      phase_update = stage2_phase;
    end else if (phase_sum > 26'(SAT_MAX)) begin
      phase_update = SAT_MAX;
    end else if (phase_sum < 26'(SAT_MIN)) begin
      phase_update = SAT_MIN;
    end else begin
      phase_update = phase_sum[23:0];
    end
  end

  logic [14:0] stage3_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_line <= 3'd0;
      stage3_apply <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_line <= stage2_line;
      stage3_apply <= stage2_apply;
    end
  end

  always_ff @(posedge clk) begin
    stage3_integ <= stage2_clear ? 24'd0 : stage2_integ;
    stage3_phase <= stage2_clear ? 24'd0 : phase_update;
    stage3_base <= stage2_base;
  end

  // Stage 3: candidate offset and range check

  logic signed [16:0] candidate;

  assign candidate = signed'({2'b00, stage3_base}) + 17'(signed'(stage3_phase[23:8]));
  assign stage3_candidate = candidate;
  assign stage3_in_range = (candidate >= OFFSET_MIN) && (candidate <= OFFSET_MAX);

  assign overrun = (stage3_valid && !stage3_in_range) ? (8'd1 << stage3_line) : 8'd0;

  // Sum and count of the pending errors, kept as errors arrive. A second error
  // for a line takes the place of the first. Both restart once the update has
  // taken them, before the next transfer can land.

  logic signed [18:0] error_sum;
  logic [3:0]         error_total;
  logic [3:0]         divide_step;
  logic               replaced_valid;
  logic signed [18:0] replaced_error;

  assign replaced_valid = pending_valid[transfer_line];
  assign replaced_error = replaced_valid ? 19'(signed'(pending_error[transfer_line])) : 19'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= 19'sd0;
      error_total <= 4'd0;
    end else if (divide_step == 4'd1) begin
      error_sum <= 19'sd0;
      error_total <= 4'd0;
    end else if (transfer) begin
      error_sum <= error_sum + 19'(signed'(transfer_error)) - replaced_error;
      error_total <= error_total + {3'd0, ~replaced_valid};
    end
  end

  // Divide |sum| by the count: load in step 1 (cycle T+2), two quotient bits in
  // each of steps 2 to 9, ERROR_MEAN written at the end of step 10 (T+11). The
  // quotient never exceeds 32768, so its top three bits are zero and the
  // remainder starts from them.

  logic [15:0] dividend;
  logic [2:0]  remainder;
  logic [3:0]  divisor;
  logic        negative;
  logic [18:0] magnitude;
  logic [15:0] dividend_next;
  logic [2:0]  remainder_next;

  assign magnitude = error_sum[18] ? 19'(-error_sum) : 19'(error_sum);

  always_comb begin : divide_iteration
    logic [3:0] partial;

    dividend_next = dividend;
    remainder_next = remainder;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      partial = {remainder_next, dividend_next[15]};
      dividend_next = {dividend_next[14:0], 1'b0};
      if (partial >= divisor) begin
        partial = partial - divisor;
        dividend_next[0] = 1'b1;
      end
      remainder_next = partial[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= 4'd0;
      negative <= 1'b0;
      divisor <= 4'd0;
      error_mean <= 16'd0;
      error_count <= 4'd0;
    end else begin
      if (accept) begin
        divide_step <= 4'd1;
      end else if (divide_step == DIVIDE_LAST) begin
        divide_step <= 4'd0;
      end else if (divide_step != 4'd0) begin
        divide_step <= divide_step + 4'd1;
      end

      if (divide_step == 4'd1) begin
        negative <= error_sum[18];
        divisor <= error_total;
      end

      if (divide_step == DIVIDE_LAST) begin
        error_count <= divisor;
        if (divisor == 4'd0) begin
          error_mean <= 16'd0;
        end else if (negative) begin
          error_mean <= -dividend;
        end else begin
          error_mean <= dividend;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_step == 4'd1) begin
      dividend <= magnitude[15:0];
      remainder <= magnitude[18:16];
    end else if (divide_step != 4'd0 && divide_step != DIVIDE_LAST) begin
      dividend <= dividend_next;
      remainder <= remainder_next;
    end
  end

endmodule
