// Petworth-SWA symbol window aligner, top level

// The short-reach derivative is built with SWA_DEPTH defined as 256
`ifndef SWA_DEPTH
`define SWA_DEPTH 512
`endif

module swa #(
  parameter int TAPS = 5,
  parameter int DEPTH = `SWA_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  input  logic [2:0]  in_line,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [2:0]  out_line,
  output logic [63:0] out_data,
  output logic        out_sym_start,

  input  logic        te_valid,
  input  logic [2:0]  te_line,
  input  logic [15:0] te_error,
  output logic        te_ready,

  input  logic        sym_tick,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Words of each line's buffer: 512, or 256 in the short-reach derivative
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // Clocks and resets

  logic register_clk;
  logic core_rst_n;
  logic register_rst_n;

  swa_clock_mux u_reg_clock_mux (
    .clk0   (reg_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(register_clk)
  );

  swa_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Either reset clears the register side. After a core reset it then drops its request and
  // flushes, so no access is acknowledged with the core in reset or completed by a stale
  // acknowledge.
  swa_reset_sync u_reg_reset (
    .clk      (register_clk),
    .rst_n_in (reg_rst_n & rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // Deframer

  logic        beat_valid;
  logic [2:0]  beat_line;
  logic [63:0] beat_data;
  logic        frame_end;
  logic        locked;
  logic        locked_next;
  logic [23:0] slot_map;
  logic [7:0]  tag_error;
  logic        empty_slot;
  logic [15:0] tag_error_count;

  swa_deframer u_deframer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_line        (in_line),
    .in_data        (in_data),
    .beat_valid     (beat_valid),
    .beat_line      (beat_line),
    .beat_data      (beat_data),
    .frame_end      (frame_end),
    .locked         (locked),
    .locked_next    (locked_next),
    .slot_map       (slot_map),
    .tag_error      (tag_error),
    .empty_slot     (empty_slot),
    .tag_error_count(tag_error_count)
  );

  // Timing loop

  logic             accept;
  logic             tick_dropped;
  logic [7:0][16:0] offset;
  logic [7:0][23:0] phase;
  logic [7:0][23:0] integ;
  logic [7:0]       overrun;
  logic [15:0]      error_mean;
  logic [3:0]       error_count;
  logic             loop_enable;
  logic             loop_clear;
  logic [3:0]       kp_shift;
  logic [3:0]       ki_shift;
  logic [7:0][14:0] base;
  logic [7:0]       loop_hold;

  swa_timing_loop #(
    .DEPTH(DEPTH)
  ) u_timing_loop (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .te_valid   (te_valid),
    .te_line    (te_line),
    .te_error   (te_error),
    .te_ready   (te_ready),
    .sym_tick   (sym_tick),
    .locked_next(locked_next),
    .slot_map   (slot_map),
    .loop_enable(loop_enable),
    .loop_clear (loop_clear),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .base       (base),
    .loop_hold  (loop_hold),
    .accept     (accept),
    .tick_dropped(tick_dropped),
    .offset     (offset),
    .phase      (phase),
    .integ      (integ),
    .overrun    (overrun),
    .error_mean (error_mean),
    .error_count(error_count)
  );

  // Pointers

  logic [7:0]  write_lo_enable;
  logic [ADDRESS_BITS-1:0] write_lo_address;
  logic [1:0][31:0] write_lo_data;
  logic [7:0]  write_hi_enable;
  logic [ADDRESS_BITS-1:0] write_hi_address;
  logic [1:0][31:0] write_hi_data;
  logic [7:0]  read_a_enable;
  logic [ADDRESS_BITS-1:0] read_a_address;
  logic [7:0]  read_b_enable;
  logic [ADDRESS_BITS-1:0] read_b_address;
  logic        tag_valid;
  logic [2:0]  tag_line;
  logic        tag_parity;
  logic [4:0]  tag_phase;
  logic        tag_filled;
  logic        tag_output;
  logic        tag_sym_start;
  logic        framed;
  logic        filled;
  logic        active;

  swa_pointers #(
    .TAPS (TAPS),
    .DEPTH(DEPTH)
  ) u_pointers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_line       (beat_line),
    .beat_data       (beat_data),
    .frame_end       (frame_end),
    .accept          (accept),
    .offset          (offset),
    .write_lo_enable (write_lo_enable),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data),
    .write_hi_enable (write_hi_enable),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data),
    .read_a_enable   (read_a_enable),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable),
    .read_b_address  (read_b_address),
    .tag_valid       (tag_valid),
    .tag_line        (tag_line),
    .tag_parity      (tag_parity),
    .tag_phase       (tag_phase),
    .tag_filled      (tag_filled),
    .tag_output      (tag_output),
    .tag_sym_start   (tag_sym_start),
    .framed          (framed),
    .filled          (filled),
    .active          (active)
  );

  // Line buffers

  logic [8*32-1:0] read_words;

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[0]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[0]),
    .write_hi_enable (write_hi_enable[0]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[0]),
    .read_a_enable   (read_a_enable[0]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[0]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[0*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[1]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[0]),
    .write_hi_enable (write_hi_enable[1]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[0]),
    .read_a_enable   (read_a_enable[1]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[1]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[1*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[2]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[0]),
    .write_hi_enable (write_hi_enable[2]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[0]),
    .read_a_enable   (read_a_enable[2]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[2]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[2*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[3]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[0]),
    .write_hi_enable (write_hi_enable[3]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[0]),
    .read_a_enable   (read_a_enable[3]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[3]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[3*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[4]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[1]),
    .write_hi_enable (write_hi_enable[4]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[1]),
    .read_a_enable   (read_a_enable[4]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[4]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[4*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[5]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[1]),
    .write_hi_enable (write_hi_enable[5]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[1]),
    .read_a_enable   (read_a_enable[5]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[5]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[5*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[6]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[1]),
    .write_hi_enable (write_hi_enable[6]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[1]),
    .read_a_enable   (read_a_enable[6]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[6]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[6*32 +: 32])
  );

  swa_line_buffer #(
    .DEPTH(DEPTH)
  ) u_line_buffer_7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_lo_enable (write_lo_enable[7]),
    .write_lo_address(write_lo_address),
    .write_lo_data   (write_lo_data[1]),
    .write_hi_enable (write_hi_enable[7]),
    .write_hi_address(write_hi_address),
    .write_hi_data   (write_hi_data[1]),
    .read_a_enable   (read_a_enable[7]),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable[7]),
    .read_b_address  (read_b_address),
    .read_word       (read_words[7*32 +: 32])
  );

  // Fetch and interpolator

  logic [(TAPS+3)*16-1:0] window;
  logic [4:0]             window_phase;
  logic                   window_valid;
  logic [2:0]             window_line;
  logic                   window_output;
  logic                   window_sym_start;

  swa_fetch #(
    .TAPS(TAPS)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_words      (read_words),
    .tag_valid       (tag_valid),
    .tag_line        (tag_line),
    .tag_parity      (tag_parity),
    .tag_phase       (tag_phase),
    .tag_filled      (tag_filled),
    .tag_output      (tag_output),
    .tag_sym_start   (tag_sym_start),
    .window          (window),
    .window_phase    (window_phase),
    .window_valid    (window_valid),
    .window_line     (window_line),
    .window_output   (window_output),
    .window_sym_start(window_sym_start)
  );

  logic [63:0] samples;
  logic        samples_valid;
  logic [2:0]  samples_line;
  logic        samples_output;
  logic        samples_sym_start;

  swa_interp #(
    .TAPS(TAPS)
  ) u_interp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .window       (window),
    .phase        (window_phase),
    .valid        (window_valid),
    .line         (window_line),
    .output_beat  (window_output),
    .sym_start    (window_sym_start),
    .samples      (samples),
    .valid_out    (samples_valid),
    .line_out     (samples_line),
    .output_out   (samples_output),
    .sym_start_out(samples_sym_start)
  );

  // Output framer

  swa_framer u_framer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .samples      (samples),
    .valid        (samples_valid),
    .line         (samples_line),
    .output_beat  (samples_output),
    .sym_start    (samples_sym_start),
    .out_valid    (out_valid),
    .out_line     (out_line),
    .out_data     (out_data),
    .out_sym_start(out_sym_start)
  );

  // Registers and crossing

  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [17:0] access_write_data;
  logic [31:0] read_data;

  // No register holds bits above 17 (FLAGS.tick_dropped), so the crossing carries only those
  swa_reg_cdc u_reg_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .register_clk     (register_clk),
    .register_rst_n   (register_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[17:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .read_data        (read_data)
  );

  swa_regs #(
    .DEPTH(DEPTH)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .read_data        (read_data),
    .locked           (locked),
    .framed           (framed),
    .filled           (filled),
    .active           (active),
    .slot_map         (slot_map),
    .tag_error        (tag_error),
    .empty_slot       (empty_slot),
    .tick_dropped     (tick_dropped),
    .tag_error_count  (tag_error_count),
    .overrun          (overrun),
    .error_mean       (error_mean),
    .error_count      (error_count),
    .offset           (offset),
    .phase            (phase),
    .integ            (integ),
    .loop_enable      (loop_enable),
    .loop_clear       (loop_clear),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .base             (base),
    .loop_hold        (loop_hold)
  );

  // Spare cells for metal-only changes, placed by the layout flow near the registers

  // The derivative's rows of macros spread its registers further, and 45 groups were needed to
  // keep a spare flop within reach of every register there
  localparam int SPARE_GROUPS = (DEPTH == 512) ? 44 : 48;

  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
    swa_spare_group u_spare (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en)
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
