// Scan shift testbench with the SRAM port clocks running and the macros deselected

// Totals of every bound checker
package swa_shift_tally_pkg;
  int     checkers = 0;
  int     violations = 0;
  longint write_edges = 0;
  longint read_edges = 0;
endpackage

// Both macro ports against their own clock pins while test_enable is high
module swa_shift_deselect_checks (
  input logic test_enable,
  input logic write_clk,
  input logic write_select_n,
  input logic read_clk,
  input logic read_select_n
);

  localparam int MESSAGE_LIMIT = 10;

  int     violations = 0;
  longint write_edges = 0;
  longint read_edges = 0;

  initial swa_shift_tally_pkg::checkers++;

  function automatic void violation(string port, logic select_n);
    violations++;
    swa_shift_tally_pkg::violations++;
    if (violations <= MESSAGE_LIMIT)
      $error("%m: %s port selected in scan shift, chip select %b at a rising edge of its macro clock at %0.3f ns",
             port, select_n, $realtime);
  endfunction

  // The macro samples its select at these edges, so a select that is not high here writes or reads the array.
  always @(posedge write_clk) begin
    if (test_enable === 1'b1) begin
      write_edges++;
      swa_shift_tally_pkg::write_edges++;
      if (write_select_n !== 1'b1) violation("write", write_select_n);
    end
  end

  always @(posedge read_clk) begin
    if (test_enable === 1'b1) begin
      read_edges++;
      swa_shift_tally_pkg::read_edges++;
      if (read_select_n !== 1'b1) violation("read", read_select_n);
    end
  end

  final begin
    $display("shift deselect checks %m: %0d write and %0d read port edges in shift, %0d selected",
             write_edges, read_edges, violations);
  end

endmodule

bind swa_sram swa_shift_deselect_checks u_shift_checks (
  .test_enable    (test_enable),
  .write_clk      (g_512x32.u_macro.clk0),
  .write_select_n (g_512x32.u_macro.csb0),
  .read_clk       (g_512x32.u_macro.clk1),
  .read_select_n  (g_512x32.u_macro.csb1)
);

module swa_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int LINES = 8;
  localparam int WORDS = 512;
  localparam int FRAME_CYCLES = 9;
  localparam int RESET_CYCLES = 8;
  localparam int FUNCTIONAL_FRAMES = 40;
  localparam int SHIFT_CYCLES = 300;
  localparam int AFTER_CYCLES = 30;
  localparam int MESSAGE_LIMIT = 10;

  // Clocks

  real  functional_period_ns = 12.58;
  bit   slow_clock = 1'b0;
  real  half_period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // The period is read at each rising edge, so a change made in the low phase takes effect on the next whole cycle.
  initial begin
    void'($value$plusargs("period_ns=%f", functional_period_ns));
    half_period_ns = functional_period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      half_period_ns = (slow_clock ? SHIFT_PERIOD_NS : functional_period_ns) / 2.0;
      #(half_period_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(3.7);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Design

  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [2:0]  in_line = 3'd0;
  logic [63:0] in_data = 64'd0;
  logic        out_valid;
  logic [2:0]  out_line;
  logic [63:0] out_data;
  logic        out_sym_start;
  logic        te_valid = 1'b0;
  logic [2:0]  te_line = 3'd0;
  logic [15:0] te_error = 16'd0;
  logic        te_ready;
  logic        sym_tick = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  swa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .in_valid     (in_valid),
    .in_line      (in_line),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_line     (out_line),
    .out_data     (out_data),
    .out_sym_start(out_sym_start),
    .te_valid     (te_valid),
    .te_line      (te_line),
    .te_error     (te_error),
    .te_ready     (te_ready),
    .sym_tick     (sym_tick),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Macro arrays

  function automatic logic [31:0] macro_word(int line, int address);
    case (line)
      0: return dut.u_line_buffer_0.u_sram.g_512x32.u_macro.mem[address];
      1: return dut.u_line_buffer_1.u_sram.g_512x32.u_macro.mem[address];
      2: return dut.u_line_buffer_2.u_sram.g_512x32.u_macro.mem[address];
      3: return dut.u_line_buffer_3.u_sram.g_512x32.u_macro.mem[address];
      4: return dut.u_line_buffer_4.u_sram.g_512x32.u_macro.mem[address];
      5: return dut.u_line_buffer_5.u_sram.g_512x32.u_macro.mem[address];
      6: return dut.u_line_buffer_6.u_sram.g_512x32.u_macro.mem[address];
      7: return dut.u_line_buffer_7.u_sram.g_512x32.u_macro.mem[address];
      default: return 'x;
    endcase
  endfunction

  logic [31:0] snapshot [LINES][WORDS];
  int          known_words = 0;
  int          changed_words = 0;

  task automatic take_snapshot();
    known_words = 0;
    for (int line = 0; line < LINES; line++) begin
      for (int address = 0; address < WORDS; address++) begin
        snapshot[line][address] = macro_word(line, address);
        if (!$isunknown(snapshot[line][address])) known_words++;
      end
    end
  endtask

  task automatic compare_snapshot();
    changed_words = 0;
    for (int line = 0; line < LINES; line++) begin
      for (int address = 0; address < WORDS; address++) begin
        if (macro_word(line, address) !== snapshot[line][address]) begin
          changed_words++;
          if (changed_words <= MESSAGE_LIMIT)
            $error("line %0d word %0d changed in scan shift from %h to %h",
                   line, address, snapshot[line][address], macro_word(line, address));
        end
      end
    end
  endtask

  // Input traffic

  // Lines in slot order, slot 8 empty
  int slot_line [8] = '{3, 0, 6, 1, 7, 2, 5, 4};
  bit traffic_on = 1'b0;
  int slot = 0;

  always @(negedge clk) begin
    in_valid <= traffic_on && slot < 8;
    in_line <= traffic_on && slot < 8 ? 3'(slot_line[slot]) : 3'd0;
    in_data <= traffic_on && slot < 8 ? {$urandom, $urandom} : 64'd0;
    scan_in <= scan_en ? 8'($urandom) : 8'd0;
    slot <= traffic_on ? (slot + 1) % FRAME_CYCLES : 0;
  end

  // Shift edges as clk sees them

  longint shift_cycles = 0;

  always @(posedge clk) begin
    if (scan_en === 1'b1) shift_cycles++;
  end

  // Results

  string test_name = "shift";
  int    errors = 0;

  task automatic finish_run();
    longint expected_edges;

    expected_edges = LINES * shift_cycles;
    if (swa_shift_tally_pkg::checkers != LINES) begin
      errors++;
      $error("%0d shift deselect checkers bound, expected %0d", swa_shift_tally_pkg::checkers, LINES);
    end
    if (shift_cycles != SHIFT_CYCLES) begin
      errors++;
      $error("%0d clk edges in shift, expected %0d", shift_cycles, SHIFT_CYCLES);
    end
    if (swa_shift_tally_pkg::write_edges != expected_edges || swa_shift_tally_pkg::read_edges != expected_edges) begin
      errors++;
      $error("macro clocks gave %0d write and %0d read edges in shift, expected %0d each",
             swa_shift_tally_pkg::write_edges, swa_shift_tally_pkg::read_edges, expected_edges);
    end
    if (known_words == 0) begin
      errors++;
      $error("no macro word was written before the shift, so the array comparison shows nothing");
    end
    errors += swa_shift_tally_pkg::violations;
    errors += changed_words;

    $display("test %s: %0d shift cycles at %0.1f ns, %0d write and %0d read macro clock edges, %0d selected, %0d words changed, %0d known before",
             test_name, shift_cycles, SHIFT_PERIOD_NS, swa_shift_tally_pkg::write_edges,
             swa_shift_tally_pkg::read_edges, swa_shift_tally_pkg::violations, changed_words, known_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    errors++;
    $error("watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    finish_run();
  end

  // Sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "shift") begin
      $error("unknown test %s", test_name);
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end

    // Both resets fall before the first clock edge and rise in a low phase of clk.
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Functional traffic fills part of every buffer
    repeat (RESET_CYCLES) @(negedge clk);
    traffic_on = 1'b1;
    repeat (FUNCTIONAL_FRAMES * FRAME_CYCLES) @(negedge clk);

    // Slow the clock one cycle ahead of shift, as a tester does
    slow_clock = 1'b1;
    @(negedge clk);
    @(negedge clk);

    // The last functional write lands at this falling edge, so the snapshot waits for it.
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(1.0);
    take_snapshot();

    // Shift, with the traffic still running so that a selected macro would take new words
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(1.0);
    compare_snapshot();

    @(negedge clk);
    slow_clock = 1'b0;
    repeat (AFTER_CYCLES) @(negedge clk);
    finish_run();
  end

endmodule
