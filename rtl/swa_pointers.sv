// Buffer pointers and symbol framing
//
// Every locked beat is written to its line's buffer as two words, at the frame
// counter modulo DEPTH/2, and the same beat's two read words are addressed from
// the line's current offset. The symbol frame counter restarts at the first
// frame that begins after an accepted tick, and the flags that decide output
// (fill, window, symbol start) travel with the beat to the fetch unit.
module swa_pointers #(
  parameter int TAPS  = 4,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [2:0]       beat_line,
  input  logic [63:0]      beat_data,
  input  logic             frame_end,
  input  logic             accept,
  input  logic [7:0][16:0] offset,

  output logic [7:0]       write_lo_enable,
  output logic [$clog2(DEPTH)-1:0] write_lo_address,
  output logic [1:0][31:0] write_lo_data,
  output logic [7:0]       write_hi_enable,
  output logic [$clog2(DEPTH)-1:0] write_hi_address,
  output logic [1:0][31:0] write_hi_data,
  output logic [7:0]       read_a_enable,
  output logic [$clog2(DEPTH)-1:0] read_a_address,
  output logic [7:0]       read_b_enable,
  output logic [$clog2(DEPTH)-1:0] read_b_address,

  output logic             tag_valid,
  output logic [2:0]       tag_line,
  output logic             tag_parity,
  output logic [4:0]       tag_phase,
  output logic             tag_filled,
  output logic             tag_output,
  output logic             tag_sym_start,

  output logic             framed,
  output logic             filled,
  output logic             active
);

  localparam int          REFERENCE_TAP = (TAPS - 1) / 2;
  localparam logic [11:0] SYMBOL_LAST   = 12'd2207;
  localparam logic [11:0] WINDOW_FIRST  = 12'd160;

  // A frame writes two words a line, and a line's ring holds two samples a word
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int FRAME_BITS   = ADDRESS_BITS - 1;
  localparam int RING_BITS    = ADDRESS_BITS + 1;

  // Frame and symbol counters

  logic [FRAME_BITS-1:0] frame;
  logic        wrapped;
  logic        filled_next;
  logic        tick_pending;
  logic        restart;
  logic [11:0] symbol_frame;

  // The first frame with 2*DEPTH+4 samples written follows counter value 0 after one wrap.
  // That is frame 257 at 512 words and frame 129 at 256.
  assign filled_next = filled | (wrapped & (frame == '0));
  assign restart = tick_pending | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      wrapped <= 1'b0;
      filled <= 1'b0;
      framed <= 1'b0;
      tick_pending <= 1'b0;
      symbol_frame <= 12'd0;
      active <= 1'b0;
    end else begin
      if (accept) begin
        framed <= 1'b1;
      end

      if (frame_end) begin
        frame <= frame + 1'b1;
        filled <= filled_next;
        tick_pending <= 1'b0;
        if (frame == '1) begin
          wrapped <= 1'b1;
        end
        if (restart) begin
          symbol_frame <= 12'd0;
          active <= filled_next;
        end else if (symbol_frame == SYMBOL_LAST) begin
          symbol_frame <= 12'd0;
          active <= framed & filled_next;
        end else begin
          symbol_frame <= symbol_frame + 12'd1;
        end
      end else if (accept) begin
        tick_pending <= 1'b1;
      end
    end
  end

  // Beat flags

  logic beat_output;
  logic beat_sym_start;

  assign beat_output = active & (symbol_frame >= WINDOW_FIRST);
  assign beat_sym_start = active & (symbol_frame == WINDOW_FIRST);

  // Cycle 2: low word, offset of the line

  logic [31:0] high_data;
  logic [RING_BITS-1:0] stage2_delay;
  logic [4:0]  stage2_phase;
  logic        stage2_valid;
  logic [2:0]  stage2_line;
  logic        stage2_filled;
  logic        stage2_output;
  logic        stage2_sym_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lo_enable <= 8'd0;
      stage2_valid <= 1'b0;
      stage2_line <= 3'd0;
      stage2_filled <= 1'b0;
      stage2_output <= 1'b0;
      stage2_sym_start <= 1'b0;
    end else begin
      write_lo_enable <= beat_valid ? (8'd1 << beat_line) : 8'd0;
      stage2_valid <= beat_valid;
      stage2_line <= beat_line;
      stage2_filled <= filled;
      stage2_output <= beat_output;
      stage2_sym_start <= beat_sym_start;
    end
  end

  // Accepted offsets stay within 128 to 64*DEPTH-97, so the bits above the ring's are never needed
  always_ff @(posedge clk) begin
    write_lo_address <= {frame, 1'b0};
    high_data <= beat_data[63:32];
    stage2_delay <= offset[beat_line][RING_BITS+4:5];
    stage2_phase <= offset[beat_line][4:0];
  end

  // Write data of each bank. Lines 0 to 3 sit in the west bank and 4 to 7 in the south bank. Each
  // bank's words load only for a beat of its own lines, so a bus toggles for half the beats and
  // reaches four macros, and both stay still in idle cycles.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic lo_clk;
    logic hi_clk;

    swa_clock_gate u_lo_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_line[2] == 1'(bank)),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    swa_clock_gate u_hi_gate (
      .clk         (clk),
      .enable      (stage2_valid && stage2_line[2] == 1'(bank)),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    always_ff @(posedge lo_clk) begin
      write_lo_data[bank] <= beat_data[31:0];
    end

    always_ff @(posedge hi_clk) begin
      write_hi_data[bank] <= high_data;
    end
  end

  // Newest sample that the beat needs, in its line's ring of 2*DEPTH samples

  logic [RING_BITS-1:0] newest;

  assign newest = {write_lo_address[ADDRESS_BITS-1:1], 2'b11} + RING_BITS'(REFERENCE_TAP) - stage2_delay;

  // Cycle 3: high word, read A

  logic [ADDRESS_BITS-1:0] stage3_read_b_address;
  logic       stage3_valid;
  logic [2:0] stage3_line;
  logic       stage3_parity;
  logic [4:0] stage3_phase;
  logic       stage3_filled;
  logic       stage3_output;
  logic       stage3_sym_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hi_enable <= 8'd0;
      read_a_enable <= 8'd0;
      stage3_valid <= 1'b0;
      stage3_line <= 3'd0;
      stage3_parity <= 1'b0;
      stage3_phase <= 5'd0;
      stage3_filled <= 1'b0;
      stage3_output <= 1'b0;
      stage3_sym_start <= 1'b0;
    end else begin
      write_hi_enable <= write_lo_enable;
      read_a_enable <= write_lo_enable;
      stage3_valid <= stage2_valid;
      stage3_line <= stage2_line;
      stage3_parity <= newest[0];
      stage3_phase <= stage2_phase;
      stage3_filled <= stage2_filled;
      stage3_output <= stage2_output;
      stage3_sym_start <= stage2_sym_start;
    end
  end

  always_ff @(posedge clk) begin
    write_hi_address <= {write_lo_address[ADDRESS_BITS-1:1], 1'b1};
    read_a_address <= newest[RING_BITS-1:1] - 1'b1;
    stage3_read_b_address <= newest[RING_BITS-1:1];
  end

  // Cycle 4: read B

  logic       stage4_valid;
  logic [2:0] stage4_line;
  logic       stage4_parity;
  logic [4:0] stage4_phase;
  logic       stage4_filled;
  logic       stage4_output;
  logic       stage4_sym_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_b_enable <= 8'd0;
      stage4_valid <= 1'b0;
      stage4_line <= 3'd0;
      stage4_parity <= 1'b0;
      stage4_phase <= 5'd0;
      stage4_filled <= 1'b0;
      stage4_output <= 1'b0;
      stage4_sym_start <= 1'b0;
    end else begin
      read_b_enable <= read_a_enable;
      stage4_valid <= stage3_valid;
      stage4_line <= stage3_line;
      stage4_parity <= stage3_parity;
      stage4_phase <= stage3_phase;
      stage4_filled <= stage3_filled;
      stage4_output <= stage3_output;
      stage4_sym_start <= stage3_sym_start;
    end
  end

  always_ff @(posedge clk) begin
    read_b_address <= stage3_read_b_address;
  end

  // Cycle 5: beat tag to the fetch unit

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_line <= 3'd0;
      tag_parity <= 1'b0;
      tag_phase <= 5'd0;
      tag_filled <= 1'b0;
      tag_output <= 1'b0;
      tag_sym_start <= 1'b0;
    end else begin
      tag_valid <= stage4_valid;
      tag_line <= stage4_line;
      tag_parity <= stage4_parity;
      tag_phase <= stage4_phase;
      tag_filled <= stage4_filled;
      tag_output <= stage4_output;
      tag_sym_start <= stage4_sym_start;
    end
  end

  // Invariants

  assert property (@(posedge clk) disable iff (!rst_n)
    (write_lo_enable & (write_lo_enable - 8'd1)) == 8'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !((|(read_a_enable & write_hi_enable)) && read_a_address == write_hi_address));

  assert property (@(posedge clk) disable iff (!rst_n)
    !((|(read_b_enable & write_lo_enable)) && read_b_address == write_lo_address));

  // A bank's words are the beat's words whenever one of its macros writes
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
      |write_lo_enable[4*bank +: 4] |-> write_lo_data[bank] == $past(beat_data[31:0]))
      else $error("bank %0d writes a low word that is not the beat's", bank);

    assert property (@(posedge clk) disable iff (!rst_n)
      |write_hi_enable[4*bank +: 4] |-> write_hi_data[bank] == $past(high_data))
      else $error("bank %0d writes a high word that is not the beat's", bank);
  end

endmodule
