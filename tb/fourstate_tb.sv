// Four-state harness: both resets, loop hold, dropped ticks, workload replay, unknown-value check and port trace
`timescale 1ns / 1ps

// Words of each line's buffer, as in the design: 512, or 256 in the short-reach derivative
`ifndef SWA_DEPTH
`define SWA_DEPTH 512
`endif

module fourstate_tb;

  localparam real CLK_PERIOD_NS = 12.58;
  localparam real REG_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int ACK_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // Options

  // The short-reach derivative replays its own workload, whose offsets lie in its range
  localparam int DEPTH = `SWA_DEPTH;
  localparam string WORKLOAD = DEPTH == 512 ? "tests/cases/workload" : "tests/cases/short_workload";

  string stimulus_path = {WORKLOAD, ".in"};
  string registers_path = {WORKLOAD, ".regs"};
  string trace_path = "";
  string scenario = "workload";
  string float_name = "";
  longint cycle_limit = 0;
  int settle_cycles = 3;
  bit core_reset_used = 1;
  bit reg_reset_used = 1;
  longint core_reset_line = 1000;
  int core_reset_length = 6;
  longint extra_tick_line = 3600;
  longint reg_reset_line = 5000;
  int reg_reset_length = 3;
  longint hold_start_line = 4000;
  longint clear_period = 1500;
  longint tick_period = 3000;

  initial begin
    void'($value$plusargs("stimulus=%s", stimulus_path));
    void'($value$plusargs("registers=%s", registers_path));
    void'($value$plusargs("trace=%s", trace_path));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("float=%s", float_name));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("core_reset_line=%d", core_reset_line));
    void'($value$plusargs("extra_tick_line=%d", extra_tick_line));
    void'($value$plusargs("reg_reset_line=%d", reg_reset_line));
    void'($value$plusargs("hold_start_line=%d", hold_start_line));
    void'($value$plusargs("clear_period=%d", clear_period));
    void'($value$plusargs("tick_period=%d", tick_period));
    if ($test$plusargs("no_core_reset")) core_reset_used = 0;
    if ($test$plusargs("no_reg_reset")) reg_reset_used = 0;
  end

  // Dropped ticks

  // A tick every tick_period lines, and after each tick one in every cycle from T+1 to T+13 (the
  // last is accepted and opens the next window). A write of 1 clears FLAGS.tick_dropped every
  // clear_period lines. Both kits see the same ticks, so the traces compare the flag.
  localparam logic [15:0] ADDRESS_FLAGS = 16'h0004;
  localparam logic [31:0] TICK_DROPPED = 32'h0002_0000;

  longint last_tick_line = -1000;
  int     extra_ticks;
  int     flag_reads_set;
  int     flag_reads_clear;

  // Clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // The register clock starts 3.705 ns in, so its edges fall 5 ps off the 10 ps grid that
  // holds every edge of clk. Coincident edges of the two domains would race in a zero-delay
  // netlist.
  initial begin
    #3.705;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Ports

  logic        rst_n;
  logic        reg_rst_n;
  logic        in_valid_drive = 1'b0;
  logic [2:0]  in_line_drive = '0;
  logic [63:0] in_data_drive = '0;
  logic        te_valid_drive = 1'b0;
  logic [2:0]  te_line_drive = '0;
  logic [15:0] te_error_drive = '0;
  logic        sym_tick_drive = 1'b0;
  logic        reg_req_drive = 1'b0;
  logic        reg_write_drive = 1'b0;
  logic [15:0] reg_addr_drive = '0;
  logic [31:0] reg_wdata_drive = '0;
  logic        scan_en_drive = 1'b0;
  logic        test_mode_drive = 1'b0;
  logic [7:0]  scan_in_drive = '0;

  // A floated input is left undriven, which tests the check itself.
  logic [13:0] floating = '0;

  wire         in_valid = floating[0] ? 'z : in_valid_drive;
  wire [2:0]   in_line = floating[1] ? 'z : in_line_drive;
  wire [63:0]  in_data = floating[2] ? 'z : in_data_drive;
  wire         te_valid = floating[3] ? 'z : te_valid_drive;
  wire [2:0]   te_line = floating[4] ? 'z : te_line_drive;
  wire [15:0]  te_error = floating[5] ? 'z : te_error_drive;
  wire         sym_tick = floating[6] ? 'z : sym_tick_drive;
  wire         reg_req = floating[7] ? 'z : reg_req_drive;
  wire         reg_write = floating[8] ? 'z : reg_write_drive;
  wire [15:0]  reg_addr = floating[9] ? 'z : reg_addr_drive;
  wire [31:0]  reg_wdata = floating[10] ? 'z : reg_wdata_drive;
  wire         scan_en = floating[11] ? 'z : scan_en_drive;
  wire         test_mode = floating[12] ? 'z : test_mode_drive;
  wire [7:0]   scan_in = floating[13] ? 'z : scan_in_drive;

  wire         out_valid;
  wire [2:0]   out_line;
  wire [63:0]  out_data;
  wire         out_sym_start;
  wire         te_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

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

  // Results

  int problems;
  longint unknown_count;
  string first_unknown = "";
  string first_problem = "";
  int trace_file;

  function automatic void problem(string message);
    problems++;
    if (first_problem == "") first_problem = message;
    if (problems <= REPORT_LIMIT) $error("%s", message);
    else if (problems == REPORT_LIMIT + 1) $error("further problems are counted but not printed");
  endfunction

  // Stimulus files

  logic [103:0] stimulus [$];
  bit [15:0]    setup_address [$];
  bit [31:0]    setup_data [$];

  // Lines that start with // are comments
  function automatic bit load_stimulus();
    int file;
    string text;
    logic [103:0] word;
    bit [15:0] address;
    bit [31:0] data;
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", stimulus_path));
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      if (text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", word) != 1) break;
      stimulus.push_back(word);
    end
    $fclose(file);
    file = $fopen(registers_path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", registers_path));
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      if (text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h %h", address, data) != 2) break;
      setup_address.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(file);
    if (stimulus.size() == 0 || setup_address.size() == 0) begin
      problem("stimulus or register file is empty");
      return 0;
    end
    return 1;
  endfunction

  // Register master

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } access_t;

  // Every readable register, read in turn while the workload runs
  bit [15:0] poll_address [$];
  int        poll_index;
  bit        polling;

  access_t   access_queue [$];
  access_t   current;
  bit        busy;
  longint    started;
  longint    reg_cycle;
  longint    reg_release_cycle = -1;
  longint    accesses_done;
  longint    accesses_cut;
  bit        reg_checking;
  longint    reg_checked;
  bit        reg_reset_pending;
  int        reg_reset_left;
  bit [31:0] last_read [bit [15:0]];

  initial begin
    for (int address = 'h00; address <= 'h08; address++) poll_address.push_back(16'(address));
    for (int address = 'h10; address <= 'h2F; address++) poll_address.push_back(16'(address));
  end

  always @(negedge reg_clk) begin
    logic        ack_now;
    logic [31:0] data_now;
    reg_cycle++;
    ack_now = reg_ack;
    data_now = reg_rdata;

    // Outputs of this cycle
    if (reg_checking) begin
      reg_checked++;
      if ($isunknown(ack_now)) unknown("reg_ack", $sformatf("%b", ack_now), "reg_clk", reg_cycle, reg_release_cycle);
      if ($isunknown(data_now)) unknown("reg_rdata", $sformatf("%h", data_now), "reg_clk", reg_cycle, reg_release_cycle);
      if (trace_file != 0) $fdisplay(trace_file, "R %0d %b %h", reg_cycle, ack_now, data_now);
    end
    if (reg_release_cycle >= 0 && reg_cycle - reg_release_cycle >= settle_cycles) reg_checking = 1;

    // Register-side reset in mid-traffic, one cycle after a request rises
    if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0) reg_rst_n = 1'b1;
    end else if (reg_reset_pending && busy && started == reg_cycle - 1) begin
      reg_reset_pending = 0;
      reg_reset_left = reg_reset_length;
      reg_rst_n = 1'b0;
    end

    if (reg_rst_n !== 1'b1) begin
      // The master shares the register-side reset, so a request in flight is dropped.
      if (busy) accesses_cut++;
      busy = 0;
      reg_req_drive = 1'b0;
    end else begin
      if (busy && ack_now === 1'b1 && started != reg_cycle) begin
        busy = 0;
        accesses_done++;
        if (!current.write) last_read[current.address] = data_now;
        if (!current.write && current.address == ADDRESS_FLAGS) begin
          if (data_now[17] === 1'b1) flag_reads_set++;
          else if (flag_reads_set > 0) flag_reads_clear++;
        end
      end else if (busy && reg_cycle - started > ACK_TIMEOUT_CYCLES) begin
        problem($sformatf("no reg_ack for the access to %h within %0d reg_clk cycles",
                          current.address, ACK_TIMEOUT_CYCLES));
        busy = 0;
      end
      if (!busy && access_queue.size() == 0 && polling) begin
        access_queue.push_back('{write: 0, address: poll_address[poll_index], data: 0});
        poll_index = (poll_index + 1) % poll_address.size();
      end
      if (!busy && access_queue.size() != 0) begin
        current = access_queue.pop_front();
        busy = 1;
        started = reg_cycle;
        reg_req_drive = 1'b1;
        reg_write_drive = current.write;
        reg_addr_drive = current.address;
        reg_wdata_drive = current.data;
      end else if (!busy) begin
        reg_req_drive = 1'b0;
      end
    end
  end

  always @(posedge reg_rst_n) reg_release_cycle = reg_cycle;

  // Core-side replay

  longint clk_cycle;
  longint core_release_cycle = -1;
  longint line = -1;
  longint replay_end;
  longint ticks;
  bit     clk_checking;
  longint clk_checked;
  longint beats;
  int     core_reset_left;

  // Cycles count from the start of the run. The cycle after the last release of the
  // domain's reset is also given, because the reset scenario releases each reset twice.
  function automatic void unknown(string port, string value, string domain, longint cycle, longint release_cycle);
    string where;
    where = $sformatf("%s cycle %0d (%0d after reset release, workload line %0d)",
                      domain, cycle, cycle - release_cycle, line);
    unknown_count++;
    if (first_unknown == "") first_unknown = $sformatf("%s in %s", port, where);
    problem($sformatf("unknown %s = %s in %s", port, value, where));
  endfunction

  function automatic bit dropped_step(longint at, bit workload_tick);
    bit tick;
    bit extra;
    tick = workload_tick || at % tick_period == tick_period / 3;
    extra = !tick && at > last_tick_line && at <= last_tick_line + 13;
    if (extra) extra_ticks++;
    if (tick) last_tick_line = at;
    if (at % clear_period == clear_period / 2) queue_access(1, ADDRESS_FLAGS, TICK_DROPPED);
    return tick || extra;
  endfunction

  // Loop hold scenario

  // Line 7 is held over one loop update and released for the next, with an error of its own
  // pending for each, while line 0 goes on tracking. The bases of both lines keep the
  // candidates of these errors in range, so no update is refused.
  localparam int HOLD_LINE = 7;
  localparam int TRACKING_LINE = 0;
  localparam logic [15:0] HOLD_ERROR = 16'd48;
  localparam logic [15:0] ADDRESS_LOOP_HOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_OFFSET = 16'h0018;
  localparam logic [15:0] ADDRESS_PHASE = 16'h0020;
  localparam logic [15:0] ADDRESS_INTEG = 16'h0028;

  int        hold_checks;
  bit [31:0] held_phase;
  bit [31:0] held_integ;
  bit [31:0] kept_phase;
  bit [31:0] kept_integ;
  bit [31:0] tracking_phase;
  bit [31:0] released_phase;
  bit [31:0] released_integ;

  function automatic void queue_access(bit write, bit [15:0] address, bit [31:0] data);
    access_queue.push_back('{write: write, address: address, data: data});
  endfunction

  function automatic bit [31:0] read_back(bit [15:0] address);
    if (!last_read.exists(address)) begin
      problem($sformatf("loop hold: no read of %h completed", address));
      return '0;
    end
    return last_read[address];
  endfunction

  function automatic void drive_error(int error_line);
    te_valid_drive = 1'b1;
    te_line_drive = 3'(error_line);
    te_error_drive = HOLD_ERROR;
  endfunction

  // Steps count workload lines from hold_start_line. Reads are checked 600 lines after they
  // are queued, which leaves room for the poll in flight and the crossing.
  function automatic void hold_step(longint step);
    bit [31:0] value;
    case (step)
      0: begin
        queue_access(1, ADDRESS_LOOP_HOLD, 32'(1) << HOLD_LINE);
        queue_access(0, ADDRESS_LOOP_HOLD, 0);
        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
        queue_access(0, ADDRESS_PHASE + TRACKING_LINE, 0);
      end
      600: begin
        value = read_back(ADDRESS_LOOP_HOLD);
        if (value != 32'(1) << HOLD_LINE)
          problem($sformatf("loop hold: LOOP_HOLD reads %h after the write of %h", value, 32'(1) << HOLD_LINE));
        held_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
        held_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
        tracking_phase = read_back(ADDRESS_PHASE + TRACKING_LINE);
        hold_checks++;
      end
      1000: drive_error(HOLD_LINE);
      1009: drive_error(TRACKING_LINE);
      2000: sym_tick_drive = 1'b1;
      2200: begin
        queue_access(0, ADDRESS_LOOP_HOLD, 0);
        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
        queue_access(0, ADDRESS_OFFSET + HOLD_LINE, 0);
        queue_access(0, ADDRESS_PHASE + TRACKING_LINE, 0);
      end
      2800: begin
        kept_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
        kept_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
        if (kept_phase != held_phase || kept_integ != held_integ)
          problem($sformatf("loop hold: held line %0d moved, PHASE %h to %h, INTEG %h to %h", HOLD_LINE,
                            held_phase, kept_phase, held_integ, kept_integ));
        if (read_back(ADDRESS_PHASE + TRACKING_LINE) == tracking_phase)
          problem($sformatf("loop hold: line %0d did not track while line %0d was held, PHASE stays %h",
                            TRACKING_LINE, HOLD_LINE, tracking_phase));
        hold_checks++;
      end
      3000: begin
        queue_access(1, ADDRESS_LOOP_HOLD, 0);
        queue_access(0, ADDRESS_LOOP_HOLD, 0);
      end
      3600: begin
        value = read_back(ADDRESS_LOOP_HOLD);
        if (value != 0) problem($sformatf("loop hold: LOOP_HOLD reads %h after the write of 0", value));
        hold_checks++;
      end
      4000: drive_error(HOLD_LINE);
      5000: sym_tick_drive = 1'b1;
      5200: begin
        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
        queue_access(0, ADDRESS_OFFSET + HOLD_LINE, 0);
      end
      5800: begin
        released_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
        released_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
        if (released_phase == held_phase || released_integ == held_integ)
          problem($sformatf("loop hold: line %0d did not move after its release, PHASE %h, INTEG %h",
                            HOLD_LINE, released_phase, released_integ));
        hold_checks++;
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    logic [103:0] word;
    clk_cycle++;

    // Outputs of this cycle
    if (clk_checking) begin
      clk_checked++;
      if (out_valid === 1'b1) beats++;
      if ($isunknown(out_valid)) unknown("out_valid", $sformatf("%b", out_valid), "clk", clk_cycle, core_release_cycle);
      if ($isunknown(out_line)) unknown("out_line", $sformatf("%b", out_line), "clk", clk_cycle, core_release_cycle);
      if ($isunknown(out_sym_start)) unknown("out_sym_start", $sformatf("%b", out_sym_start), "clk", clk_cycle, core_release_cycle);
      if ($isunknown(out_data)) unknown("out_data", $sformatf("%h", out_data), "clk", clk_cycle, core_release_cycle);
      if ($isunknown(te_ready)) unknown("te_ready", $sformatf("%b", te_ready), "clk", clk_cycle, core_release_cycle);
      if (trace_file != 0)
        $fdisplay(trace_file, "C %0d %0d %b %h %b %b %h %h", clk_cycle, line, out_valid, out_line,
                  out_sym_start, te_ready, out_data, scan_out);
    end
    if (core_release_cycle >= 0 && clk_cycle - core_release_cycle >= settle_cycles) clk_checking = 1;
    if (line == replay_end) finish_run();

    // Inputs of this cycle
    if (line >= 0 && line < replay_end) begin
      if (scenario == "resets") begin
        if (line == core_reset_line) begin
          rst_n = 1'b0;
          core_reset_left = core_reset_length;
        end else if (core_reset_left > 0) begin
          core_reset_left--;
          if (core_reset_left == 0) rst_n = 1'b1;
        end
        if (line == reg_reset_line) reg_reset_pending = 1;
      end
      word = stimulus[line];
      in_valid_drive = word[100];
      in_line_drive = word[98:96];
      in_data_drive = word[95:32];
      sym_tick_drive = word[28] | (scenario == "resets" && line == extra_tick_line);
      te_valid_drive = word[24];
      te_line_drive = word[22:20];
      te_error_drive = word[15:0];
      if (scenario == "loop_hold") hold_step(line - hold_start_line);
      if (scenario == "dropped_ticks" && dropped_step(line, word[28])) sym_tick_drive = 1'b1;
      if (sym_tick_drive) ticks++;
      line++;
    end else begin
      in_valid_drive = 1'b0;
      sym_tick_drive = 1'b0;
      te_valid_drive = 1'b0;
    end
  end

  always @(posedge rst_n) core_release_cycle = clk_cycle;

  // Run

  initial begin
    rst_n = core_reset_used ? 1'b0 : 1'b1;
    reg_rst_n = reg_reset_used ? 1'b0 : 1'b1;
    #0;
    case (float_name)
      "": ;
      "in_valid": floating[0] = 1;
      "in_line": floating[1] = 1;
      "in_data": floating[2] = 1;
      "te_valid": floating[3] = 1;
      "te_line": floating[4] = 1;
      "te_error": floating[5] = 1;
      "sym_tick": floating[6] = 1;
      "reg_req": floating[7] = 1;
      "reg_write": floating[8] = 1;
      "reg_addr": floating[9] = 1;
      "reg_wdata": floating[10] = 1;
      "scan_en": floating[11] = 1;
      "test_mode": floating[12] = 1;
      "scan_in": floating[13] = 1;
      default: problem($sformatf("no input named %s to float", float_name));
    endcase
    if (scenario != "workload" && scenario != "resets" && scenario != "loop_hold" && scenario != "dropped_ticks")
      problem($sformatf("no scenario named %s", scenario));
    if (trace_path != "") begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) problem($sformatf("cannot write %s", trace_path));
      else begin
        $fdisplay(trace_file, "# C cycle line out_valid out_line out_sym_start te_ready out_data scan_out");
        $fdisplay(trace_file, "# R cycle reg_ack reg_rdata");
      end
    end
    if (!load_stimulus()) finish_run();
    replay_end = stimulus.size();
    if (cycle_limit > 0 && cycle_limit < replay_end) replay_end = cycle_limit;

    // Both resets asserted, then released between edges of their own clocks
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (!core_reset_used) core_release_cycle = clk_cycle;
    if (!reg_reset_used) reg_release_cycle = reg_cycle;

    // Register set-up, then the workload with every register polled alongside
    foreach (setup_address[i]) access_queue.push_back('{write: 1, address: setup_address[i], data: setup_data[i]});
    wait (access_queue.size() == 0 && !busy);
    polling = 1;
    @(posedge clk);
    line = 0;
  end

  task automatic finish_run();
    if (trace_file != 0) $fclose(trace_file);
    if (ticks == 0) problem("the run drove no sym_tick");
    if (accesses_done == 0) problem("no register access completed");
    if (beats == 0) problem("no output beat with out_valid = 1 was seen");
    if (scenario == "loop_hold") begin
      if (hold_checks < 4) problem("the run ended before the loop hold was released and checked");
      else
        $display("fourstate: loop hold on line %0d, PHASE and INTEG %0d and %0d before the held update, %0d and %0d after it, %0d and %0d after the release",
                 HOLD_LINE, $signed(held_phase), $signed(held_integ), $signed(kept_phase), $signed(kept_integ),
                 $signed(released_phase), $signed(released_integ));
    end
    if (scenario == "dropped_ticks") begin
      if (flag_reads_set == 0 || flag_reads_clear == 0)
        problem($sformatf("dropped ticks: %0d FLAGS reads with tick_dropped set and %0d clear after it",
                          flag_reads_set, flag_reads_clear));
      $display("fourstate: %0d extra ticks, %0d FLAGS reads with tick_dropped set, %0d clear after a set",
               extra_ticks, flag_reads_set, flag_reads_clear);
    end
    $display("fourstate: scenario %s, %0d workload lines, %0d ticks, %0d clk and %0d reg_clk cycles checked",
             scenario, line < 0 ? 0 : line, ticks,
             clk_checked, reg_checked);
    $display("fourstate: %0d output beats, %0d register accesses done, %0d cut by reset, %0d unknown values",
             beats, accesses_done, accesses_cut, unknown_count);
    if (problems == 0) $display("FOURSTATE PASS");
    else if (first_unknown != "") $display("FOURSTATE FAIL: first unknown value on %s", first_unknown);
    else $display("FOURSTATE FAIL: %s", first_problem);
    $finish;
  endtask

endmodule
