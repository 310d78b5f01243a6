// Self-checking top-level testbench of the symbol window aligner
module swa_tb;
  import swa_reference_pkg::*;

  localparam real REG_PERIOD_NS = 20.0;
  localparam int REG_TIMEOUT_CYCLES = 300;
  localparam int MESSAGE_LIMIT = 40;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_EITHER = 3;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CTRL = 16'h0001;
  localparam bit [15:0] GAIN = 16'h0002;
  localparam bit [15:0] STATUS = 16'h0003;
  localparam bit [15:0] FLAGS = 16'h0004;
  localparam bit [15:0] TAG_ERRORS = 16'h0005;
  localparam bit [15:0] ERROR_MEAN = 16'h0006;
  localparam bit [15:0] SLOT_MAP = 16'h0007;
  localparam bit [15:0] LOOP_HOLD = 16'h0008;
  localparam bit [15:0] BASE = 16'h0010;
  localparam bit [15:0] OFFSET = 16'h0018;
  localparam bit [15:0] PHASE = 16'h0020;
  localparam bit [15:0] INTEG = 16'h0028;

  localparam bit [31:0] TICK_DROPPED = 32'h0002_0000;

  // Clocks

  real clk_period_ns = 12.58;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's edges.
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

  // Both resets fall just after time 0, so that the asynchronous resets act before the first clock edge.
  initial begin
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Results

  string test_name = "workload";
  longint cycle = 0;
  int errors = 0;
  longint watchdog_cycles = 30000;
  longint minimum_window_beats = 0;
  longint window_beats = 0;
  swa_reference model;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("MISMATCH cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("further mismatches are counted but not printed");
  endfunction

  task automatic finish_run();
    if (model.problem != "") fail(model.problem);
    if (window_beats < minimum_window_beats)
      fail($sformatf("only %0d window beats were compared, the test needs %0d",
                     window_beats, minimum_window_beats));
    $display("test %s: %0d cycles, %0d window beats compared", test_name, cycle, window_beats);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // Core-side stimulus and scoreboard

  int last_slot = 0;
  bit checking = 0;
  event cycle_done;

  bit traffic_on = 0;
  int traffic_slot = 0;
  bit [2:0] plan_line [9] = '{default: 3'd0};
  bit plan_valid [9] = '{default: 1'b0};
  bit [2:0] frame_line [9] = '{default: 3'd0};
  bit frame_valid [9] = '{default: 1'b0};
  int amplitude_shift [8] = '{0, 1, 2, 0, 1, 2, 0, 1};
  bit [31:0] random_state = 32'h1F2E_3D4C;
  longint gap_from = -1;
  longint gap_until = -1;

  int tick_slot = -1;
  bit tick_now = 0;
  longint tick_cycle = -1;

  typedef struct {
    bit [2:0]  line;
    bit [15:0] error;
    longint    deadline;
    bit        with_tick;
  } te_request_t;

  te_request_t te_queue [$];
  longint te_taken_cycle = -1;

  bit workload_mode = 0;

  realtime last_clk_rise = 0.0;
  realtime core_release_time = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge rst_n) core_release_time = $realtime;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (workload_mode) workload_cycle();
    else scoreboard_cycle();
    last_slot = traffic_slot;
    traffic_slot = (traffic_slot + 1) % FRAME_CYCLES;
    -> cycle_done;
  end

  function automatic bit [63:0] random_beat(int line);
    bit [63:0] beat;
    for (int i = 0; i < 4; i++) begin
      bit [31:0] value;
      value = next_random(random_state);
      beat[16*i +: 16] = 16'(signed'(value[15:0]) >>> amplitude_shift[line]);
    end
    return beat;
  endfunction

  task automatic scoreboard_cycle();
    beat_t expected;
    bit ready_expected;
    bit valid_now;
    bit [2:0] line_now;
    bit [63:0] data_now;
    bit tick_drive;
    bit te_drive;
    bit te_taken;
    bit [2:0] te_line_now;
    bit [15:0] te_error_now;
    bit [31:0] junk;

    // The core takes the cycle sampled at the third rising edge after rst_n rises.
    if (rst_n !== 1'b1) begin
      if (!model.in_reset) model.core_reset();
      checking = 1;
    end else if (model.in_reset) begin
      model.release_reset(core_release_time < last_clk_rise ? cycle + 1 : cycle + 2);
    end

    // Outputs of this cycle
    if (checking) begin
      expected = model.expected(cycle);
      if (out_valid !== expected.valid || out_line !== expected.line ||
          out_sym_start !== expected.sym_start || out_data !== expected.data)
        fail($sformatf("out_* expected valid %0d line %0d start %0d data %h, seen %b %0d %b %h",
                       expected.valid, expected.line, expected.sym_start, expected.data,
                       out_valid, out_line, out_sym_start, out_data));
      if (expected.valid) window_beats++;
      ready_expected = model.te_ready(cycle);
      if (te_ready !== ready_expected)
        fail($sformatf("te_ready expected %0d, seen %b", ready_expected, te_ready));
    end

    // Inputs of this cycle
    if (traffic_slot == 0)
      for (int s = 0; s < FRAME_CYCLES; s++) begin
        frame_valid[s] = traffic_on && plan_valid[s];
        frame_line[s] = plan_line[s];
      end
    valid_now = frame_valid[traffic_slot] && !(cycle >= gap_from && cycle < gap_until);
    junk = next_random(random_state);
    line_now = valid_now ? frame_line[traffic_slot] : junk[2:0];
    data_now = random_beat(frame_line[traffic_slot]);

    tick_drive = 0;
    if (tick_now || (tick_slot >= 0 && traffic_slot == tick_slot)) begin
      tick_drive = 1;
      tick_now = 0;
      tick_slot = -1;
      tick_cycle = cycle;
    end

    while (te_queue.size() != 0 && te_queue[0].deadline >= 0 && cycle > te_queue[0].deadline)
      void'(te_queue.pop_front());
    te_drive = te_queue.size() != 0 && (!te_queue[0].with_tick || tick_drive);
    junk = next_random(random_state);
    te_line_now = te_drive ? te_queue[0].line : junk[2:0];
    te_error_now = te_drive ? te_queue[0].error : junk[31:16];
    te_taken = te_drive && te_ready === 1'b1;
    if (te_taken) begin
      void'(te_queue.pop_front());
      te_taken_cycle = cycle;
    end

    model.step(cycle, valid_now, line_now, data_now, tick_drive, te_taken, te_line_now, te_error_now);

    in_valid = valid_now;
    in_line = line_now;
    in_data = data_now;
    sym_tick = tick_drive;
    te_valid = te_drive;
    te_line = te_line_now;
    te_error = te_error_now;
  endtask

  // Register port master and monitor

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        check;
    bit [31:0] expected;
    bit [31:0] other;
    int        id;
  } reg_request_t;

  reg_request_t reg_queue [$];
  reg_request_t reg_current;
  bit reg_busy = 0;
  longint reg_cycle = 0;
  longint reg_started = 0;
  int reg_next_id = 0;
  int reg_done_id = 0;
  bit reg_cut = 0;
  int reg_cuts = 0;
  bit [31:0] reg_result = 0;
  bit reg_judging = 0;
  longint reg_started_cycle = 0;
  longint reg_done_cycle = 0;
  event reg_cycle_done;
  realtime core_fall_time = -1.0;
  realtime core_left_time = 0.0;
  int core_release_edges = 3;
  int reg_edges_after_fall = 0;
  bit reg_ack_seen = 0;
  realtime master_rise_time = 0.0;

  function automatic void reg_complete(logic [31:0] data_now);
    bit [31:0] expected;
    reg_busy = 0;
    reg_cut = 0;
    reg_result = data_now;
    if (reg_current.write) begin
      if (data_now !== 32'd0)
        fail($sformatf("reg_rdata %h in the acknowledge of a write to %h", data_now, reg_current.address));
      // A write acknowledged at the first edge after rst_n fell was performed before the reset,
      // which undoes it.
      if (core_fall_time < master_rise_time) model.write(reg_current.address, reg_current.data);
    end else begin
      case (reg_current.check)
        CHECK_MODEL: begin
          expected = model.read(reg_current.address);
          if (data_now !== expected)
            fail($sformatf("read of %h expected %h, seen %h", reg_current.address, expected, data_now));
        end
        CHECK_VALUE: begin
          if (data_now !== reg_current.expected)
            fail($sformatf("read of %h expected %h, seen %h", reg_current.address,
                           reg_current.expected, data_now));
        end
        CHECK_EITHER: begin
          if (data_now !== reg_current.expected && data_now !== reg_current.other)
            fail($sformatf("read of %h expected %h or %h, seen %h", reg_current.address,
                           reg_current.expected, reg_current.other, data_now));
        end
        default: ;
      endcase
    end
    reg_done_cycle = cycle;
    reg_done_id = reg_current.id;
  endfunction

  // In test mode the register side runs on clk, and so does the master.
  wire master_clock = test_mode ? clk : reg_clk;

  // Register port timing in test mode
  int test_mode_changes = 0;

  // An output on clk changes in the time step of a rising edge, so clk is still high when it does.
  always @(reg_ack or reg_rdata)
    if (test_mode === 1'b1) begin
      test_mode_changes++;
      if (clk !== 1'b1)
        fail($sformatf("reg_ack %b reg_rdata %h changed at %0.2f ns with clk %b in test mode, not at a rising edge",
                       reg_ack, reg_rdata, $realtime, clk));
    end

  // reg_ack around a core reset
  //
  // reg_ack may still be 1 at the first rising reg_clk edge after rst_n falls, for an access
  // performed before the reset, and must be 0 at every later edge until the core has left
  // reset at the third rising clk edge after rst_n rises. The value seen at a falling master
  // edge is the one sampled at the next rising edge, so it is judged there. An edge in the
  // time step of the fall does not count as after it.
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_release_edges = 0;
    reg_edges_after_fall = 0;
  end

  always @(posedge clk)
    if (rst_n === 1'b1 && core_release_edges < 3) begin
      core_release_edges++;
      if (core_release_edges == 3) core_left_time = $realtime;
    end

  always @(posedge master_clock) begin
    master_rise_time = $realtime;
    if ($realtime > core_fall_time && reg_edges_after_fall < 2) reg_edges_after_fall++;
    if (reg_ack_seen && reg_edges_after_fall >= 2 &&
        !(core_release_edges == 3 && core_left_time < $realtime))
      fail($sformatf("reg_ack while the core is in reset, at the rising reg_clk edge %0.2f ns after rst_n fell",
                     $realtime - core_fall_time));
    reg_ack_seen = 0;
  end

  always @(negedge master_clock) begin
    logic ack_now;
    logic [31:0] data_now;
    bit [31:0] junk;
    reg_cycle++;
    ack_now = reg_ack;
    data_now = reg_rdata;
    reg_ack_seen = ack_now === 1'b1;
    junk = next_random(random_state);

    if (reg_rst_n !== 1'b1) begin
      // The master shares the register-side reset, so it drops a request in flight.
      if (reg_judging && ack_now !== 1'b0)
        fail($sformatf("reg_ack is %b while the register side is in reset", ack_now));
      if (reg_judging && data_now !== 32'd0)
        fail($sformatf("reg_rdata is %h while the register side is in reset", data_now));
      reg_judging = 1;
      if (reg_busy) begin
        reg_busy = 0;
        reg_cut = 1;
        reg_cuts++;
        reg_done_id = reg_current.id;
      end
      reg_req = 1'b0;
      reg_write = junk[0];
      reg_addr = junk[31:16];
      reg_wdata = ~junk;
    end else begin
      // Inputs of this cycle follow from the cycles before it.
      if (!reg_busy) begin
        if (reg_queue.size() != 0) begin
          reg_current = reg_queue.pop_front();
          reg_busy = 1;
          reg_started = reg_cycle;
          reg_started_cycle = cycle;
          reg_req = 1'b1;
          reg_write = reg_current.write;
          reg_addr = reg_current.address;
          reg_wdata = reg_current.write ? reg_current.data : junk;
        end else begin
          reg_req = 1'b0;
          reg_write = junk[0];
          reg_addr = junk[31:16];
          reg_wdata = ~junk;
        end
      end

      // Outputs of this cycle
      if (reg_judging) begin
        if (ack_now === 1'b1) begin
          if (!reg_busy || reg_started == reg_cycle)
            fail($sformatf("reg_ack with no request outstanding (reg_rdata %h)", data_now));
          else
            reg_complete(data_now);
        end else begin
          if (ack_now !== 1'b0) fail($sformatf("reg_ack is %b", ack_now));
          if (data_now !== 32'd0) fail($sformatf("reg_rdata is %h without reg_ack", data_now));
        end
        if (reg_busy && reg_cycle - reg_started > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("no reg_ack for the access to %h within %0d register cycles",
                         reg_current.address, REG_TIMEOUT_CYCLES));
          reg_busy = 0;
          reg_done_id = reg_current.id;
        end
      end
    end
    -> reg_cycle_done;
  end

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, int check,
                            bit [31:0] expected, bit [31:0] other, output bit [31:0] result);
    reg_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.expected = expected;
    request.other = other;
    request.id = ++reg_next_id;
    reg_queue.push_back(request);
    // The master updates reg_done_id just before reg_cycle_done, so this wakes in the same step as
    // a wait on the variable would, without the simulator checking it at every step.
    while (reg_done_id < request.id) @(reg_cycle_done);
    result = reg_result;
  endtask

  // Queues an access and returns at once, for accesses timed against a reset.
  function automatic int reg_post(bit write, bit [15:0] address, bit [31:0] data, int check,
                                  bit [31:0] expected, bit [31:0] other);
    reg_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.expected = expected;
    request.other = other;
    request.id = ++reg_next_id;
    reg_queue.push_back(request);
    return request.id;
  endfunction

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, CHECK_NONE, 0, 0, unused);
  endtask

  task automatic check_register(bit [15:0] address);
    bit [31:0] unused;
    reg_access(0, address, 0, CHECK_MODEL, 0, 0, unused);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_access(0, address, 0, CHECK_VALUE, value, 0, unused);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    reg_access(0, address, 0, CHECK_NONE, 0, 0, value);
  endtask

  task automatic check_loop_registers();
    for (int line = 0; line < LINES; line++) begin
      check_register(OFFSET + 16'(line));
      check_register(PHASE + 16'(line));
      check_register(INTEG + 16'(line));
    end
    check_register(ERROR_MEAN);
    check_register(FLAGS);
  endtask

  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_locked();
    while (!model.locked()) @(cycle_done);
  endtask

  // Returns when the next cycle is slot 0 of frame m.
  task automatic wait_frame(int m);
    while (!(model.locked() && model.frame >= m)) @(cycle_done);
  endtask

  // Drives one tick in the next cycle of the given slot and waits out the update window.
  task automatic tick(int slot);
    tick_slot = slot;
    do @(cycle_done); while (tick_slot >= 0);
    wait_cycles(UPDATE_CYCLES + 1);
  endtask

  task automatic send_error(int line, int value);
    te_request_t request;
    request.line = 3'(line);
    request.error = 16'(value);
    request.deadline = -1;
    request.with_tick = 0;
    te_queue.push_back(request);
  endtask

  task automatic wait_errors_taken();
    while (te_queue.size() != 0) @(cycle_done);
  endtask

  task automatic tick_next();
    tick_now = 1;
    do @(cycle_done); while (tick_now);
  endtask

  // Drives a tick in the next cycle of the given slot and a second one late cycles after
  // it, then waits out the update window. Late up to 12 is a dropped tick.
  task automatic tick_twice(int slot, int late);
    longint first;
    tick_slot = slot;
    do @(cycle_done); while (tick_slot >= 0);
    first = tick_cycle;
    if (model.update_end != first + UPDATE_CYCLES)
      fail($sformatf("the tick in cycle %0d was not taken", first));
    wait_cycles(late - 1);
    tick_next();
    if (tick_cycle != first + late)
      fail($sformatf("the second tick came %0d cycles after the first, the test needs %0d", tick_cycle - first, late));
    if ((model.update_end == tick_cycle + UPDATE_CYCLES) != (late > UPDATE_CYCLES))
      fail($sformatf("the reference took the tick in T+%0d as %s", late,
                     late > UPDATE_CYCLES ? "dropped" : "accepted"));
    while (cycle <= model.update_end) @(cycle_done);
  endtask

  // FLAGS against the reference, whose tick_dropped must be what the test expects
  task automatic expect_tick_dropped(bit dropped, string what);
    bit [31:0] value;
    if (model.tick_dropped != dropped)
      fail($sformatf("%s: the reference holds tick_dropped %0d, the test expects %0d", what, model.tick_dropped, dropped));
    read_register(FLAGS, value);
    if (value !== model.read(FLAGS))
      fail($sformatf("%s: FLAGS expected %h, seen %h", what, model.read(FLAGS), value));
  endtask

  task automatic start_traffic(bit [2:0] map [8]);
    for (int s = 0; s < 8; s++) begin
      plan_line[s] = map[s];
      plan_valid[s] = 1;
    end
    plan_line[8] = 0;
    plan_valid[8] = 0;
    traffic_on = 1;
  endtask

  task automatic restore_plan(bit [2:0] map [8]);
    start_traffic(map);
  endtask

  // Asserts rst_n in a cycle whose output carries a beat, and checks that the outputs fall at once.
  task automatic assert_core_reset();
    do @(cycle_done); while (last_slot != 3);
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    if (out_valid !== 1'b0 || out_line !== 3'd0 || out_sym_start !== 1'b0 || out_data !== 64'd0 ||
        te_ready !== 1'b0)
      fail($sformatf("outputs did not fall with rst_n: out_* %b %0d %b %h, te_ready %b",
                     out_valid, out_line, out_sym_start, out_data, te_ready));
  endtask

  // Releases rst_n in a cycle of the given slot, so the core takes its first cycle two slots later.
  task automatic release_core_reset(int slot);
    do @(cycle_done); while (last_slot != slot);
    #(1.0);
    rst_n = 1'b1;
  endtask

  task automatic release_register_reset();
    @(posedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b1;
  endtask

  // A FLAGS access around a dropped tick, located by the overrun row
  //
  // The caller puts every BASE out of range, so each update sets overrun[map[s]] at the end
  // of cycle T+5+s, and the overrun bits give the core cycle A of an access, which the
  // crossing does not fix. A clear of bits 17 and 15:8 keeps the overrun flags set in or
  // after A, and a read returns those set before A. The tick dropped in cycle D must then stay set after the
  // clear if D >= A, and read as 1 if D < A. Where the row leaves A open, only what holds
  // for every A in the range is judged. A meeting is a trial with A pinned and D = A.
  task automatic sweep_tick_dropped(bit clear, int trials, output int meetings);
    bit [31:0] mask;
    mask = TICK_DROPPED | 32'h0000_FF00;
    meetings = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int post_lead;
      int drop_late;
      int id;
      int count;
      int position;
      longint tick_at;
      longint drop_at;
      longint earliest;
      longint latest;
      bit [7:0] row;
      bit [31:0] value;
      bit expected;
      bit decided;

      post_lead = 2 + trial % 5;
      drop_late = 3 + post_lead + trial / 5;

      // the crossing idle, so that the access starts when it is posted
      repeat (6) @(reg_cycle_done);
      tick_next();
      tick_at = tick_cycle;
      if (model.update_end != tick_at + UPDATE_CYCLES || model.overrun_flag != 8'hFF)
        fail("FLAGS sweep: the tick was not taken or not every line was refused");
      while (cycle < tick_at + UPDATE_CYCLES) begin
        if (cycle == tick_at + post_lead)
          id = reg_post(clear, FLAGS, clear ? mask : 32'd0, CHECK_NONE, 0, 0);
        if (cycle == tick_at + drop_late - 1) tick_now = 1;
        @(cycle_done);
        if (cycle == tick_at + drop_late && (tick_cycle != cycle || !model.tick_dropped))
          fail($sformatf("FLAGS sweep: no tick was dropped in cycle %0d", cycle));
      end
      drop_at = tick_at + drop_late;
      wait (reg_done_id >= id);
      value = reg_result;
      while (cycle <= model.update_end) @(cycle_done);
      if (clear) read_register(FLAGS, value);

      count = 0;
      for (int s = 0; s < 8; s++) begin
        row[s] = value[8 + model.map[s]];
        count += row[s];
        if (s > 0 && row[s] != row[s - 1] && row[s] != clear)
          fail($sformatf("FLAGS %h: the overrun flags of the update in cycle %0d are not kept in slot order", value, tick_at));
      end
      position = clear ? 8 - count : count;
      earliest = position == 0 ? -1 : tick_at + 5 + position;
      latest = position == 8 ? longint'(1) << 40 : tick_at + 5 + position;

      decided = drop_at < earliest || drop_at >= latest;
      expected = clear ? drop_at >= latest : drop_at < earliest;
      if (decided && value[17] != expected)
        fail($sformatf("FLAGS %h after a %s in cycle %s: the tick dropped in cycle T+%0d %s",
                       value, clear ? "clear of bit 17" : "read",
                       earliest == latest ? $sformatf("T+%0d", earliest - tick_at) :
                       position == 0 ? "T+5 or earlier" : "T+13 or later",
                       drop_late, clear ? (expected ? "was cleared" : "was kept")
                                        : (expected ? "read as 0" : "read as 1")));
      if ((value & ~mask) !== (model.read(FLAGS) & ~mask))
        fail($sformatf("FLAGS %h, the reference has %h outside bits 17 and 15:8", value, model.read(FLAGS)));
      if (earliest == latest && earliest == drop_at) meetings++;

      // the reference takes the outcome seen, as the access's cycle is not known to it
      if (clear) begin
        model.overrun_flag = value[15:8];
        model.tick_dropped = value[17];
        check_register(FLAGS);
      end else begin
        expect_tick_dropped(1, "FLAGS read after a read across a dropped tick");
      end
      write_register(FLAGS, mask);
    end
  endtask

  task automatic bring_up(bit [2:0] map [8], bit traffic);
    wait_cycles(6);
    release_register_reset();
    release_core_reset(0);
    if (traffic) start_traffic(map);
  endtask

  // An offset within the standard range, moved into this depth's range in proportion
  function automatic int scaled(int offset);
    return offset * DEPTH / 512;
  endfunction

  function automatic bit [31:0] slot_map_value(bit [2:0] map [8]);
    bit [31:0] value;
    value = 0;
    for (int s = 0; s < 8; s++) value[3*s +: 3] = map[s];
    return value;
  endfunction

  // Workload replay

  logic [103:0] workload_in [$];
  logic [87:0] workload_out [$];
  bit [15:0] workload_reg_address [$];
  bit [31:0] workload_reg_data [$];
  bit [15:0] expect_address [$];
  bit [31:0] expect_data [$];
  longint replay_index = -1;
  bit replay_start = 0;
  int latency_line = -1;

  longint segment_first = -1;
  longint segment_last = -1;
  longint segment_beats = 0;
  longint segment_matches = 0;
  longint whole_window_cycles = 0;
  longint whole_window_matches = 0;
  int whole_windows = 0;
  int partial_windows = 0;
  longint workload_mismatches = 0;

  longint latency_in_cycle [$];
  bit [63:0] latency_in_data [$];
  longint latency_min = 1000000;
  longint latency_max = -1000000;
  longint latency_matched = 0;
  longint latency_unmatched = 0;

  function automatic bit load_words(string path, int digits, ref logic [103:0] words [$]);
    int fd;
    string text;
    int line_number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      logic [103:0] word;
      int length;
      line_number++;
      length = text.len();
      while (length > 0 && (text[length-1] == "\n" || text[length-1] == "\r" || text[length-1] == " "))
        length--;
      if (length == 0 || text.substr(0, 1) == "//") continue;
      if (length != digits || $sscanf(text.substr(0, length - 1), "%h", word) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits", path, line_number, digits));
        $fclose(fd);
        return 0;
      end
      words.push_back(word);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_pairs(string path, ref bit [15:0] addresses [$], ref bit [31:0] values [$]);
    int fd;
    string text;
    int line_number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      bit [15:0] address;
      bit [31:0] value;
      string rest;
      line_number++;
      if (text.len() <= 1 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h %h", address, value) != 2 || text.len() < 13) begin
        fail($sformatf("%s line %0d is not an address and a value", path, line_number));
        $fclose(fd);
        return 0;
      end
      addresses.push_back(address);
      values.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic void close_segment();
    if (segment_first < 0) return;
    if (segment_beats == longint'(SYMBOL_FRAMES - WINDOW_START) * 8) begin
      whole_windows++;
      whole_window_cycles += segment_last - segment_first + 1;
      whole_window_matches += segment_matches;
    end else begin
      partial_windows++;
    end
    segment_first = -1;
    segment_beats = 0;
    segment_matches = 0;
  endfunction

  task automatic workload_cycle();
    logic [103:0] word;
    logic [87:0] wanted;
    bit match;
    longint length;
    int repeat_index;
    if (replay_index < 0) begin
      if (!replay_start) return;
      replay_index = 0;
    end

    // Outputs of this cycle
    if (replay_index < workload_out.size()) begin
      wanted = workload_out[replay_index];
      match = out_valid === wanted[84] && out_line === wanted[82:80] &&
              out_sym_start === wanted[76] && te_ready === wanted[72] &&
              out_data === wanted[63:0];
      if (!match) begin
        workload_mismatches++;
        fail($sformatf("workload line %0d: expected valid %0d line %0d start %0d te_ready %0d data %h, seen %b %0d %b %b %h",
                       replay_index, wanted[84], wanted[82:80], wanted[76], wanted[72], wanted[63:0],
                       out_valid, out_line, out_sym_start, te_ready, out_data));
      end

      // Window beats for the throughput figure
      if (wanted[84]) begin
        if (segment_first >= 0 && replay_index - segment_last > FRAME_CYCLES) close_segment();
        if (segment_first < 0) segment_first = replay_index;
        segment_last = replay_index;
        segment_beats++;
        if (match) segment_matches++;
        window_beats++;
      end

      // Latency on the line with a whole-frame delay, by matching samples
      if (out_valid === 1'b1 && out_line === 3'(latency_line)) begin
        bit found;
        found = 0;
        for (int i = latency_in_cycle.size() - 1; i >= 0 && !found; i--)
          if (latency_in_data[i] === out_data) begin
            longint latency;
            latency = replay_index - latency_in_cycle[i] - 9;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_matched++;
            found = 1;
          end
        if (!found) latency_unmatched++;
      end
    end

    // Inputs of this cycle, with the last frame repeated once the file ends
    length = workload_in.size();
    if (replay_index < length)
      word = workload_in[replay_index];
    else begin
      repeat_index = length - FRAME_CYCLES + int'((replay_index - length) % FRAME_CYCLES);
      word = workload_in[repeat_index];
    end
    in_valid = word[100];
    in_line = word[98:96];
    in_data = word[95:32];
    sym_tick = word[28];
    te_valid = word[24];
    te_line = word[22:20];
    te_error = word[15:0];

    if (replay_index < length && word[100] && word[98:96] == 3'(latency_line)) begin
      latency_in_cycle.push_back(replay_index);
      latency_in_data.push_back(word[95:32]);
      if (latency_in_cycle.size() > 8) begin
        void'(latency_in_cycle.pop_front());
        void'(latency_in_data.pop_front());
      end
    end
    replay_index++;
  endtask

  task automatic run_workload();
    bit [2:0] unused_map [8];
    int base_value [8];
    real beats_per_cycle;
    string name;

    // The short-reach derivative has its own workload, with offsets in its range
    name = DEPTH == 512 ? "tests/cases/workload" : "tests/cases/short_workload";
    if (!load_words({name, ".in"}, 26, workload_in)) return;
    begin
      logic [103:0] words [$];
      if (!load_words({name, ".out"}, 22, words)) return;
      foreach (words[i]) workload_out.push_back(words[i][87:0]);
    end
    if (!load_pairs({name, ".regs"}, workload_reg_address, workload_reg_data)) return;
    if (!load_pairs({name, ".expect"}, expect_address, expect_data)) return;
    if (workload_in.size() != workload_out.size() || workload_in.size() < FRAME_CYCLES) begin
      fail($sformatf("%s.in has %0d lines and %s.out %0d", name, workload_in.size(), name, workload_out.size()));
      return;
    end
    watchdog_cycles = workload_in.size() + 20000;

    // The figure's line is the first whose base delay is a whole frame at phase 0.
    for (int line = 0; line < 8; line++) base_value[line] = 128;
    foreach (workload_reg_address[i])
      if (workload_reg_address[i] >= BASE && workload_reg_address[i] < BASE + 8)
        base_value[workload_reg_address[i] - BASE] = workload_reg_data[i][14:0];
    for (int line = 7; line >= 0; line--)
      if (base_value[line] == 128) latency_line = line;
    if (latency_line < 0) fail("no line of the workload has a base delay of 128 for the latency figure");

    bring_up(unused_map, 0);
    workload_mode = 1;
    foreach (workload_reg_address[i]) write_register(workload_reg_address[i], workload_reg_data[i]);
    wait_cycles(4);
    replay_start = 1;
    while (replay_index < workload_in.size()) @(cycle_done);
    close_segment();

    foreach (expect_address[i]) expect_register(expect_address[i], expect_data[i]);
    foreach (expect_address[i])
      if (expect_address[i] == OFFSET + 16'(latency_line) && expect_data[i] != 128)
        fail($sformatf("line %0d ends the workload with offset %0d, so its latency is not at a whole frame",
                       latency_line, expect_data[i]));

    if (whole_windows == 0) fail("the workload holds no whole window");
    beats_per_cycle = whole_window_cycles == 0 ? 0.0 : real'(whole_window_matches) / real'(whole_window_cycles);
    $display("workload: %0d whole windows, %0d other, %0d matching beats in %0d window cycles, %0d mismatching cycles",
             whole_windows, partial_windows, whole_window_matches, whole_window_cycles, workload_mismatches);
    $display("FIGURE beats_per_cycle %0.4f", beats_per_cycle);
    if (latency_matched == 0) fail($sformatf("no output beat of line %0d matched an input beat", latency_line));
    else begin
      if (latency_unmatched != 0)
        fail($sformatf("%0d output beats of line %0d matched no input beat", latency_unmatched, latency_line));
      if (latency_min != latency_max)
        fail($sformatf("latency on line %0d varies from %0d to %0d cycles", latency_line, latency_min, latency_max));
      $display("latency measured on line %0d over %0d beats", latency_line, latency_matched);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // Directed tests

  // Delay bounds and the two wrap cases
  task automatic run_bounds();
    bit [2:0] map [8] = '{2, 6, 1, 7, 4, 0, 5, 3};
    int first_base [8] = '{128, OFFSET_MAX - 31, OFFSET_MAX, 200, OFFSET_MAX - 671, 160, 128, 0};
    int top_phase;
    watchdog_cycles = 14000;
    minimum_window_beats = 2 * 16 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(first_base[line]));

    // 4.0 samples, the largest whole delay and the largest offset accepted, BASE 0 refused
    wait_frame(5);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 1, 32'(OFFSET_MAX - 31));
    expect_register(OFFSET + 2, 32'(OFFSET_MAX));
    expect_register(OFFSET + 7, 128);
    expect_register(FLAGS, 32'h0000_8000);
    write_register(FLAGS, 32'h0001_FFFF);

    // One step below and above the range refused with the old offsets kept. The loop takes
    // line 7 to the top, drives line 5 from 5 samples to -5 (refused rather than wrapped)
    // and line 0 below 4.0. Frame 0 falls on the last frame before the fill.
    write_register(BASE + 3, 127);
    write_register(BASE + 4, 32'(OFFSET_MAX + 1));
    write_register(GAIN, 32'h0000_0F00);
    write_register(CTRL, 32'h0000_0001);
    send_error(7, OFFSET_MAX);
    send_error(5, -320);
    send_error(6, 368);
    send_error(0, -1);
    wait_errors_taken();
    wait_frame(FILL_FRAMES - 2);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 3, 200);
    expect_register(OFFSET + 4, 32'(first_base[4]));
    expect_register(OFFSET + 5, 160);
    expect_register(OFFSET + 6, 496);
    expect_register(OFFSET + 7, 32'(OFFSET_MAX));
    expect_register(FLAGS, 32'h0000_3900);
    write_register(FLAGS, 32'h0001_FFFF);

    // BASE near the top with a positive phase term, a saturating phase term, and the
    // upper bound reached by the loop. Line 7 keeps the phase term of its error of
    // OFFSET_MAX, which it took at unit gain because BASE 0 was refused before it.
    top_phase = 256 * OFFSET_MAX;
    write_register(BASE + 6, 32'(OFFSET_MAX - 71));
    write_register(BASE + 7, 32767);
    send_error(7, 32767);
    send_error(2, 1);
    send_error(1, -640);
    wait_errors_taken();
    wait_frame(431);
    tick(7);
    check_loop_registers();
    expect_register(OFFSET + 1, 32'(OFFSET_MAX - 31 - 641));
    expect_register(OFFSET + 2, 32'(OFFSET_MAX));
    expect_register(OFFSET + 6, 496);
    expect_register(OFFSET + 7, 32'(OFFSET_MAX));
    expect_register(PHASE + 7, 32'(top_phase));
    expect_register(FLAGS, 32'h0000_DC00);
    write_register(FLAGS, 32'h0001_FFFF);

    // Window at the bounds, then 4.0 samples set through BASE again. Lines 3 and 4 are accepted
    // once more with an error of 0 applied, which clears their refusals, so that their next
    // update runs at the gains and not at unit gain.
    write_register(BASE + 7, 0);
    write_register(BASE + 3, 128);
    wait_frame(model.frame0_index + 176);
    tick(8);
    check_loop_registers();
    wait_frame(model.frame0_index + 176);
    write_register(BASE + 4, 32'(first_base[4]));
    send_error(3, 0);
    send_error(4, 0);
    wait_errors_taken();
    tick(8);

    // integ and phase saturate in both directions. The first update takes both lines to the
    // edge of the range. The second saturates and is refused, which empties both integrators,
    // while a wrapped integrator would bring line 4's candidate back into range at 257.
    write_register(GAIN, 32'h0000_000F);
    write_register(BASE + 3, 0);
    write_register(BASE + 4, 32767);
    send_error(3, OFFSET_MAX);
    send_error(4, -32638);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 3, 32'(OFFSET_MAX));
    expect_register(OFFSET + 4, 128);
    send_error(3, 32767);
    send_error(4, -32768);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_loop_state(3, 32'(OFFSET_MAX), 32'(256 * OFFSET_MAX + (256 * OFFSET_MAX >>> 15)), 0);
    expect_loop_state(4, 128, 32'(-8355583), 0);
    expect_register(FLAGS, 32'h0000_5800);
  endtask

  // Closed loop on a drift of the symbol boundary: a step and then a ramp
  task automatic run_loop(bit common);
    bit [2:0] map [8] = '{4, 1, 6, 3, 0, 7, 2, 5};
    int base_value [8] = '{3200, 9000, 640, 20000, 12345, 7777, 30000, 1500};
    int need;
    int residual;
    watchdog_cycles = 16000;
    minimum_window_beats = 2 * 16 * 8;
    for (int line = 0; line < LINES; line++) base_value[line] = scaled(base_value[line]);
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(base_value[line]));
    write_register(GAIN, 32'h0000_0301);
    write_register(CTRL, 32'h0000_0001);
    wait_frame(2);
    tick(8);
    check_loop_registers();

    for (int update = 1; update <= 16; update++) begin
      bit [31:0] first_delta;
      need = 96 + 6 * update;
      for (int line = LINES - 1; line >= 0; line--)
        if (common || line == 3)
          send_error(line, need - (model.offset[line] - model.base[line]));
      wait_errors_taken();
      if (update == 15) wait_frame(FILL_FRAMES - 1);
      if (update == 16) wait_frame(model.frame0_index + 176);
      tick(8);
      for (int line = 0; line < LINES; line++) begin
        bit [31:0] value;
        reg_access(0, OFFSET + 16'(line), 0, CHECK_MODEL, 0, 0, value);
        if (common) begin
          if (line == 0) first_delta = value - base_value[0];
          else if (value - base_value[line] != first_delta)
            fail($sformatf("line %0d moved by %0d, line 0 by %0d", line,
                           int'(value) - base_value[line], int'(first_delta)));
        end else if (line != 3 && value != base_value[line]) begin
          fail($sformatf("line %0d moved to %0d without an error", line, value));
        end
      end
      check_register(ERROR_MEAN);
      check_register(PHASE + 3);
      check_register(INTEG + 3);
      check_register(PHASE + 6);
      check_register(INTEG + 6);
    end
    residual = need + 6 - (model.offset[3] - model.base[3]);
    if (residual > 4 || residual < -4)
      fail($sformatf("line 3 is %0d/32 sample from the drifting boundary after 16 updates", residual));

    // loop_clear returns line 3 to its base
    write_register(CTRL, 32'h0000_0003);
    send_error(3, 40);
    wait_errors_taken();
    wait_frame(model.frame0_index + 176);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 3, 32'(base_value[3]));
    write_register(CTRL, 32'h0000_0001);
    wait_frame(model.frame0_index + 176);
    tick(8);
  endtask

  task automatic run_loop_common();
    run_loop(1);
  endtask

  task automatic run_loop_single();
    run_loop(0);
    run_loop_hold();
  endtask

  task automatic read_loop_state(int line, output bit [31:0] offset_value, output bit [31:0] phase_value,
                                 output bit [31:0] integ_value);
    read_register(OFFSET + 16'(line), offset_value);
    read_register(PHASE + 16'(line), phase_value);
    read_register(INTEG + 16'(line), integ_value);
  endtask

  task automatic expect_loop_state(int line, bit [31:0] offset_value, bit [31:0] phase_value,
                                   bit [31:0] integ_value);
    expect_register(OFFSET + 16'(line), offset_value);
    expect_register(PHASE + 16'(line), phase_value);
    expect_register(INTEG + 16'(line), integ_value);
  endtask

  // LOOP_HOLD on single lines in mid-traffic, against loop_clear and a refused candidate,
  // and written across the update window
  task automatic run_loop_hold();
    bit [31:0] offset_kept;
    bit [31:0] phase_kept;
    bit [31:0] integ_kept;
    bit [31:0] phase_before [8];
    bit [31:0] value;
    int total;
    int refused_base;
    int split_trials;
    bit [8:0] first_new_seen;
    watchdog_cycles = 40000;

    // line 6 held for three updates while the others track
    for (int line = 0; line < LINES; line++) send_error(line, 20 + 6 * line);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    write_register(LOOP_HOLD, 32'h0000_0040);
    expect_register(LOOP_HOLD, 32'h0000_0040);
    for (int update = 0; update < 3; update++) begin
      read_loop_state(6, offset_kept, phase_kept, integ_kept);
      read_register(PHASE + 1, phase_before[1]);
      read_register(PHASE + 2, phase_before[2]);
      total = 0;
      for (int line = 0; line < LINES; line++) begin
        int error;
        error = (update % 2 == 0 ? -1 : 1) * (12 + 5 * line);
        send_error(line, error);
        total += error;
      end
      wait_errors_taken();
      tick(8);
      check_loop_registers();
      expect_loop_state(6, offset_kept, phase_kept, integ_kept);
      for (int line = 1; line <= 2; line++) begin
        read_register(PHASE + 16'(line), value);
        if (value == phase_before[line])
          fail($sformatf("line %0d stopped tracking while only line 6 was held", line));
      end
      expect_register(ERROR_MEAN, {12'b0, 4'd8, 16'(total / 8)});
    end

    // Released in mid-traffic. The error taken while the line was held was cleared unused,
    // so line 6 stays until its next error.
    write_register(LOOP_HOLD, 0);
    expect_register(LOOP_HOLD, 0);
    read_loop_state(6, offset_kept, phase_kept, integ_kept);
    for (int line = 0; line < LINES; line++)
      if (line != 6) send_error(line, 9 - 2 * line);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_loop_state(6, offset_kept, phase_kept, integ_kept);

    // an error taken while line 6 is held again counts once the hold is lifted before the update
    write_register(LOOP_HOLD, 32'h0000_0040);
    send_error(6, 40);
    wait_errors_taken();
    write_register(LOOP_HOLD, 0);
    tick(8);
    check_loop_registers();
    read_register(PHASE + 6, value);
    if (value == phase_kept) fail("line 6 did not track its error after LOOP_HOLD was released");

    // loop_clear wins over the hold of lines 1 and 6
    if (model.phase[1] == 0 || model.integ[1] == 0 || model.phase[6] == 0 || model.integ[6] == 0)
      fail("loop hold: lines 1 and 6 have no phase term for loop_clear to clear");
    write_register(LOOP_HOLD, 32'h0000_0042);
    write_register(CTRL, 32'h0000_0003);
    send_error(1, 30);
    send_error(6, -30);
    send_error(0, 30);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_loop_state(1, 32'(model.base[1]), 0, 0);
    expect_loop_state(6, 32'(model.base[6]), 0, 0);

    // both lines stay held from zero once the clear is lifted
    write_register(CTRL, 32'h0000_0001);
    send_error(1, 30);
    send_error(6, -30);
    send_error(4, 30);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_loop_state(1, 32'(model.base[1]), 0, 0);
    expect_loop_state(6, 32'(model.base[6]), 0, 0);

    // Line 2 held with a kept phase term that puts its candidate below 4.0 samples. The
    // candidate is refused and flagged, although its error would have brought it into range.
    write_register(LOOP_HOLD, 0);
    for (int update = 0; update < 2; update++) begin
      send_error(2, -32);
      wait_errors_taken();
      tick(8);
    end
    check_loop_registers();
    refused_base = OFFSET_MIN - 1 - (model.phase[2] >>> 8);
    write_register(FLAGS, 32'h0001_FFFF);
    write_register(LOOP_HOLD, 32'h0000_0004);
    write_register(BASE + 2, 32'(refused_base));
    send_error(2, 32);
    send_error(5, -20);
    wait_errors_taken();
    begin
      int offset_free;
      int integ_free;
      int phase_free;
      bit refused_free;
      bit kept_free;
      model.line_update(2, 0, offset_free, integ_free, phase_free, refused_free, kept_free);
      if (refused_free) fail("loop hold: line 2's error no longer brings its candidate into range");
    end
    read_loop_state(2, offset_kept, phase_kept, integ_kept);
    tick(8);
    check_loop_registers();
    expect_loop_state(2, offset_kept, phase_kept, integ_kept);
    expect_register(FLAGS, 32'h0000_0400);

    // the kept phase term from an accepted base
    write_register(FLAGS, 32'h0000_0400);
    write_register(BASE + 2, 640);
    send_error(2, 32);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_loop_state(2, 32'(640 + (int'(phase_kept) >>> 8)), phase_kept, integ_kept);
    expect_register(FLAGS, 0);

    // LOOP_HOLD written around the update window with every bit inverted, posted from 9
    // cycles before the tick to 9 after it, and three times at each step where the write
    // lands inside the window. Each trial starts in step with the register port, so the
    // passes start 0, 1 and 2 cycles apart to meet reg_clk at other phases. Lines handled
    // after the write's cycle must use the new bit and the others the old one, so the lines
    // split at most once in slot order, between the line handled in the write's cycle and
    // the next. That cycle lies between the write's request and its acknowledge.
    write_register(LOOP_HOLD, 32'h0000_005A);
    split_trials = 0;
    first_new_seen = 0;
    for (int trial = 0; trial < 29; trial++) begin
      int lead;
      int id;
      bit [7:0] old_hold;
      bit [7:0] new_hold;
      int offset_old [8];
      int integ_old [8];
      int phase_old [8];
      int offset_new [8];
      int integ_new [8];
      int phase_new [8];
      bit kept_old [8];
      bit kept_new [8];
      bit uses_new [8];
      longint tick_at;
      longint rise;
      longint acknowledged;
      int first_new;
      int last_old;
      lead = trial == 0 ? 9 : trial == 28 ? -9 : 2 - (trial - 1) % 9;
      old_hold = model.loop_hold;
      new_hold = ~old_hold;
      for (int line = 0; line < LINES; line++)
        send_error(line, ((trial / 2) % 2 == 0 ? 1 : -1) * (3 + line));
      wait_errors_taken();
      for (int line = 0; line < LINES; line++) begin
        bit refused_old;
        bit refused_new;
        model.line_update(line, old_hold[line], offset_old[line], integ_old[line], phase_old[line], refused_old,
                          kept_old[line]);
        model.line_update(line, new_hold[line], offset_new[line], integ_new[line], phase_new[line], refused_new,
                          kept_new[line]);
        if (refused_old || refused_new || phase_old[line] == phase_new[line])
          fail($sformatf("loop hold sweep: the errors no longer tell line %0d's two outcomes apart", line));
      end

      if (trial > 0 && trial < 28) wait_cycles((trial - 1) / 9);
      if (lead >= 0) begin
        id = reg_post(1, LOOP_HOLD, 32'(new_hold), CHECK_NONE, 0, 0);
        wait_cycles(lead);
        tick_now = 1;
        do @(cycle_done); while (tick_now);
      end else begin
        tick_now = 1;
        do @(cycle_done); while (tick_now);
        wait_cycles(-lead - 1);
        id = reg_post(1, LOOP_HOLD, 32'(new_hold), CHECK_NONE, 0, 0);
      end
      tick_at = tick_cycle;
      if (model.update_end != tick_at + UPDATE_CYCLES) fail("loop hold sweep: the tick was not taken");
      wait (reg_done_id >= id);
      rise = reg_started_cycle;
      acknowledged = reg_done_cycle;
      while (cycle <= model.update_end) @(cycle_done);

      // the bit each line used, told by its phase term
      first_new = 8;
      last_old = -1;
      for (int s = 0; s < 8; s++) begin
        int line;
        longint handled;
        line = model.map[s];
        handled = tick_at + 2 + s;
        reg_access(0, PHASE + 16'(line), 0, CHECK_EITHER, 32'(phase_old[line]), 32'(phase_new[line]), value);
        uses_new[line] = value == 32'(phase_new[line]);
        if (uses_new[line] && first_new == 8) first_new = s;
        if (!uses_new[line]) last_old = s;
        if (uses_new[line] && handled <= rise)
          fail($sformatf("line %0d, handled in cycle %0d, used the LOOP_HOLD bit of a write whose request rose in cycle %0d",
                         line, handled, rise));
        if (!uses_new[line] && handled > acknowledged)
          fail($sformatf("line %0d, handled in cycle %0d, used the LOOP_HOLD bit from before a write acknowledged in cycle %0d",
                         line, handled, acknowledged));
      end
      if (last_old > first_new)
        fail($sformatf("LOOP_HOLD %h written in the update window of cycle %0d: slot %0d used the new bit but the later slot %0d the old one",
                       new_hold, tick_at, first_new, last_old));
      first_new_seen[first_new] = 1;
      if (first_new > 0 && first_new < 8) split_trials++;

      // the model takes the outcome seen, as the write's cycle is not known to it
      for (int line = 0; line < LINES; line++) begin
        model.offset[line] = uses_new[line] ? offset_new[line] : offset_old[line];
        model.integ[line] = uses_new[line] ? integ_new[line] : integ_old[line];
        model.phase[line] = uses_new[line] ? phase_new[line] : phase_old[line];
        model.last_refused[line] = uses_new[line] ? kept_new[line] : kept_old[line];
        if (!model.frame0_pending) model.symbol_offset[line] = model.offset[line];
      end
      check_loop_registers();
      expect_register(LOOP_HOLD, 32'(new_hold));
    end
    $display("loop_single: %0d of 29 LOOP_HOLD writes split the lines of their update window, first slots with the new bit %b",
             split_trials, first_new_seen);
    if (first_new_seen != 9'h1FF)
      fail($sformatf("the LOOP_HOLD writes did not reach every place in the update window (first slots with the new bit %b)",
                     first_new_seen));

    // A read decode that ignores an address bit shows only while the register it lands on
    // holds a value, so the undefined addresses next to LOOP_HOLD and above the loop
    // registers are read again here.
    for (int line = 0; line < LINES; line++)
      if (model.phase[line] == 0 || model.integ[line] == 0 || model.loop_hold == 0)
        fail($sformatf("loop hold: line %0d's registers hold no value for the undefined reads to alias", line));
    for (int address = 16'h0009; address < 16'h0010; address++) expect_register(16'(address), 0);
    for (int address = 16'h0030; address < 16'h0040; address++) expect_register(16'(address), 0);

    // a window with the offsets reached
    write_register(LOOP_HOLD, 0);
    wait_frame(model.frame0_index + 176);
    tick(8);
  endtask

  // Lines against the bounds. A refused candidate keeps the line where it was, the next update
  // that applies an error moves it by its error alone, and a pull-in that overshoots a bound
  // settles on its delay after one refusal at every GAIN value, also when its errors reach only
  // every other update.
  task automatic run_windup();
    bit [2:0] map [8] = '{7, 0, 5, 2, 3, 4, 1, 6};
    int top_error [6] = '{32, 32, 32, 32, -32, -32};
    watchdog_cycles = 90000;
    minimum_window_beats = 3 * 16 * 8;
    bring_up(map, 1);
    write_register(BASE + 2, 32'(OFFSET_MAX - 71));
    write_register(BASE + 5, 200);
    write_register(GAIN, 32'h0000_0400);
    write_register(CTRL, 32'h0000_0001);
    wait_frame(2);
    tick(8);
    for (int update = 0; update < 6; update++) begin
      send_error(2, top_error[update]);
      send_error(5, -top_error[update]);
      send_error(0, update % 2 == 0 ? 16 : -16);
      wait_errors_taken();
      if (update == 3) wait_frame(FILL_FRAMES - 1);
      if (update >= 4) wait_frame(model.frame0_index + 176);
      tick(8);
      check_loop_registers();
      if ((update == 2 || update == 3) &&
          (model.offset[2] != OFFSET_MAX - 1 || model.offset[5] != 130 || model.overrun_flag != 8'h24 ||
           model.integ[2] != 0 || model.integ[5] != 0))
        fail("windup: the stimulus no longer holds the lines at their bounds with empty integrators");
      if (update == 4 && (model.offset[2] != OFFSET_MAX - 33 || model.offset[5] != 162))
        fail("windup: the stimulus no longer reverses the lines from their kept phase terms at unit gain");
      write_register(FLAGS, 32'h0001_FFFF);
    end
    wait_frame(model.frame0_index + 176);

    windup_pull_in();
    windup_reversal();
    windup_near_bounds();
    windup_every_other();
    wait_frame(model.frame0_index + 176);
  endtask

  // One line's loop registers, ERROR_MEAN and FLAGS after an update, against the reference.
  // Returns the offset read and the line's overrun flag, which it clears.
  task automatic check_line_update(int line, output int offset_value, output bit refused);
    bit [31:0] value;
    reg_access(0, OFFSET + 16'(line), 0, CHECK_MODEL, 0, 0, value);
    offset_value = int'(value);
    check_register(PHASE + 16'(line));
    check_register(INTEG + 16'(line));
    check_register(ERROR_MEAN);
    reg_access(0, FLAGS, 0, CHECK_MODEL, 0, 0, value);
    refused = value[8 + line];
    if (value != 0) write_register(FLAGS, value);
  endtask

  // Pull-in at the reset gains from BASE 671/32 sample below the top, with the tracker
  // reporting the distance to 71/32 below it (32000 and 32600 at 512 words). The overshoot
  // reaches the top at the 48th update and the 49th candidate is refused. The errors follow
  // the offset read back, so a line stuck at the top keeps receiving the same error.
  task automatic windup_pull_in();
    int target;
    int offset_value;
    int held;
    int refusals;
    int first_refused;
    int distance;
    int worst;
    bit refused;
    target = OFFSET_MAX - 71;
    write_register(GAIN, 32'h0000_0A04);
    write_register(BASE + 3, 32'(OFFSET_MAX - 671));
    tick(8);
    check_loop_registers();
    check_line_update(3, offset_value, refused);

    refusals = 0;
    first_refused = 0;
    worst = 0;
    for (int update = 1; update <= 80; update++) begin
      held = offset_value;
      send_error(3, target - offset_value);
      wait_errors_taken();
      tick(8);
      check_line_update(3, offset_value, refused);
      if (refused) begin
        refusals++;
        if (first_refused == 0) begin
          first_refused = update;
          check_loop_registers();
        end
      end
      if (first_refused != 0 && update == first_refused + 1 && offset_value >= held)
        fail($sformatf("windup: line 3 stayed at %0d after its refusal at update %0d, with its error pointing into the range",
                       offset_value, first_refused));
      distance = offset_value > target ? offset_value - target : target - offset_value;
      if (update > 70 && distance > worst) worst = distance;
    end
    check_loop_registers();
    $display("windup: line 3 refused at %0d of 80 updates from update %0d, ends at %0d against its target %0d, up to %0d/32 sample off in the last ten",
             refusals, first_refused, offset_value, target, worst);

    if (first_refused == 0)
      fail("windup: the pull-in no longer overshoots to the top, so no candidate was refused");
    else if (refusals > 1)
      fail($sformatf("windup: line 3 was refused at %0d of 80 updates from update %0d on, stuck at the top",
                     refusals, first_refused));
    if (worst > 16 || distance > 2)
      fail($sformatf("windup: line 3 ends %0d/32 sample from its target %0d after 80 updates, and up to %0d/32 in the last ten",
                     offset_value - target, target, worst));
  endtask

  // Errors of +32767 at kp_shift 8 and ki_shift 10 take a line from BASE 16335 (128 at 256
  // words, where 16335 lies beyond the top) up by 15550/32 sample in 27 updates, and the 28th
  // candidate is refused with 221157 in the integrator. Errors that point beyond the top and
  // then beyond the bottom must leave the line at its offset with the flag set and the
  // integrator empty. Errors of -4000 must then move it down at every update, the first time by
  // exactly 4000 at unit gain.
  task automatic windup_reversal();
    int base_value;
    int offset_value;
    int held;
    int reversed [5];
    bit refused;
    base_value = DEPTH == 512 ? 16335 : OFFSET_MIN;
    write_register(GAIN, 32'h0000_0A08);
    write_register(BASE + 6, 32'(base_value));
    tick(8);
    check_loop_registers();
    check_line_update(6, offset_value, refused);

    for (int update = 1; update <= 36; update++) begin
      bit beyond;
      held = offset_value;
      beyond = update >= 28 && update <= 32;
      send_error(6, update <= 30 ? 32767 : update <= 32 ? -32768 : -4000);
      wait_errors_taken();
      tick(8);
      check_line_update(6, offset_value, refused);
      if (update == 27 && (model.offset[6] != base_value + 15550 || model.integ[6] != 221157))
        fail("windup: the large errors no longer take line 6 to 15550/32 sample above its base in 27 updates");
      if (refused != beyond)
        fail($sformatf("windup: line 6 was %s at update %0d, where updates 28 to 32 must be refused and no other",
                       refused ? "refused" : "accepted", update));
      if (beyond) begin
        expect_register(INTEG + 6, 0);
        if (offset_value != held)
          fail($sformatf("windup: line 6 went from %0d to %0d at update %0d, with its error pointing beyond the %s",
                         held, offset_value, update, update <= 30 ? "top" : "bottom"));
      end
      if (update == 28) check_loop_registers();
      if (update >= 32) reversed[update - 32] = offset_value;
      if (update == 33 && offset_value != held - 4000)
        fail($sformatf("windup: line 6 went from %0d to %0d at its first error of -4000 after the refusals, not by the error alone",
                       held, offset_value));
      if (update > 33 && offset_value >= held)
        fail($sformatf("windup: line 6 went from %0d to %0d at error %0d of -4000, it must move down",
                       held, offset_value, update - 32));
    end
    check_loop_registers();
    $display("windup: line 6 held at %0d by refusals at updates 28 to 32, then at %0d %0d %0d %0d under errors of -4000",
             reversed[0], reversed[1], reversed[2], reversed[3], reversed[4]);
  endtask

  // An offset of the standard depth at the depth built. Offsets in the upper quarter move with the
  // upper bound, and those in the middle by half as much, so each pull-in keeps its distance to the
  // bound that it nears.
  function automatic int at_depth(int offset);
    if (offset > 24576) return offset - (32671 - OFFSET_MAX);
    if (offset > 8192) return offset - (32671 - OFFSET_MAX) / 2;
    return offset;
  endfunction

  // Every line's loop registers, ERROR_MEAN and FLAGS after an update, against the reference.
  // Returns the offsets read and the overrun flags, which it clears.
  task automatic check_line_updates(output int offset_value [8], output bit [7:0] refused);
    bit [31:0] value;
    for (int line = 0; line < LINES; line++) begin
      reg_access(0, OFFSET + 16'(line), 0, CHECK_MODEL, 0, 0, value);
      offset_value[line] = int'(value);
      check_register(PHASE + 16'(line));
      check_register(INTEG + 16'(line));
    end
    check_register(ERROR_MEAN);
    reg_access(0, FLAGS, 0, CHECK_MODEL, 0, 0, value);
    refused = value[15:8];
    if (value != 0) write_register(FLAGS, value);
  endtask

  // How the tracker's errors reach the updates of a group
  localparam int ERRORS_EVERY = 0;
  localparam int ERRORS_ALTERNATE = 1;
  localparam int ERRORS_HELD = 2;
  localparam int ERRORS_DISABLED = 3;

  int early_symbols = 0;
  int late_symbols = 0;

  // One error a line, taken 20 to 30 cycles before the tick
  task automatic errors_before_tick(int errors [8]);
    longint sent;
    int lead;
    lead = 20 + early_symbols % 4;
    early_symbols++;
    sent = cycle;
    for (int line = 0; line < LINES; line++) send_error(line, errors[line]);
    wait_errors_taken();
    if (te_taken_cycle != sent + LINES)
      fail($sformatf("the tracker's errors were taken in cycles %0d to %0d, the test needs %0d to %0d",
                     sent + 1, te_taken_cycle, sent + 1, sent + LINES));
    wait_cycles(lead - 1);
    tick_now = 1;
    do @(cycle_done); while (tick_now);
    if (tick_cycle != te_taken_cycle + lead)
      fail($sformatf("the tick came %0d cycles after the tracker's last error, the test needs %0d",
                     tick_cycle - te_taken_cycle, lead));
    if (model.update_end != tick_cycle + UPDATE_CYCLES) fail("the tick after the tracker's errors was not taken");
    wait_cycles(UPDATE_CYCLES + 1);
  endtask

  // One error a line, offered 1 to 12 cycles after the tick. The port holds it until the update
  // window ends, so it counts for the next update, where the next error replaces it.
  task automatic errors_after_tick(int errors [8]);
    int late;
    late = 1 + late_symbols % 12;
    late_symbols++;
    tick_now = 1;
    do @(cycle_done); while (tick_now);
    if (model.update_end != tick_cycle + UPDATE_CYCLES) fail("the tick before the tracker's late errors was not taken");
    wait_cycles(late - 1);
    for (int line = 0; line < LINES; line++) send_error(line, errors[line]);
    wait_errors_taken();
    if (te_taken_cycle != tick_cycle + UPDATE_CYCLES + LINES)
      fail($sformatf("the tracker's errors offered in T+%0d were taken up to T+%0d, the test needs T+%0d",
                     late, te_taken_cycle - tick_cycle, UPDATE_CYCLES + LINES));
  endtask

  // Eight pull-ins under one GAIN, from BASE with an empty loop. The tracker reports the delay less
  // the offset read back, at every update or at every other one, and LOOP_HOLD or CTRL.loop_enable
  // may keep the errors from being applied at some updates. A line whose delay lies beyond a bound
  // must stay at its offset, flagged at every update that applies an error and at no other. A line
  // whose delay lies inside the range may be refused once, and it must then be exactly on its delay
  // from its next applied update on. Offsets are given at 512 words.
  task automatic windup_group(bit [15:0] gain, int start [8], int delay [8], int errors_reach, int updates,
                              bit [7:0] held, bit [7:0] refused_first, bit [7:0] never_refused,
                              int refused_pull_ins);
    int offset_value [8];
    bit [7:0] refused;
    int refusals [8];
    int first_refused [8];
    int on_delay_from [8];
    int applied_updates [8];
    int settled;
    int refused_lines;
    int beyond_line;
    string how;
    string counts;
    case (errors_reach)
      ERRORS_ALTERNATE: how = " with errors at every other update";
      ERRORS_HELD: how = $sformatf(" with LOOP_HOLD %h at updates 2 and 3", held);
      ERRORS_DISABLED: how = " with the loop disabled at update 2";
      default: how = "";
    endcase

    // The clearing update applies an error to every line, so a refusal left over from the group
    // before is cleared too.
    for (int line = 0; line < LINES; line++) begin
      write_register(BASE + 16'(line), 32'(at_depth(start[line])));
      send_error(line, 0);
      refusals[line] = 0;
      first_refused[line] = 0;
      on_delay_from[line] = 0;
      applied_updates[line] = 0;
    end
    wait_errors_taken();
    write_register(CTRL, 32'h0000_0003);
    tick(8);
    write_register(CTRL, 32'h0000_0001);
    write_register(GAIN, 32'(gain));
    write_register(FLAGS, 32'h0001_FFFF);
    check_line_updates(offset_value, refused);

    for (int update = 1; update <= updates; update++) begin
      int errors [8];
      bit with_errors;
      bit enabled;
      bit [7:0] hold;
      with_errors = errors_reach != ERRORS_ALTERNATE || update % 2 == 1;
      enabled = !(errors_reach == ERRORS_DISABLED && update == 2);
      hold = errors_reach == ERRORS_HELD && (update == 2 || update == 3) ? held : 8'h00;
      if (hold != model.loop_hold) write_register(LOOP_HOLD, 32'(hold));
      if (enabled != model.loop_enable) write_register(CTRL, 32'(enabled));
      for (int line = 0; line < LINES; line++) errors[line] = at_depth(delay[line]) - offset_value[line];

      if (errors_reach != ERRORS_ALTERNATE) begin
        for (int line = 0; line < LINES; line++) send_error(line, errors[line]);
        wait_errors_taken();
        tick(8);
      end else if (with_errors) begin
        errors_before_tick(errors);
      end else begin
        errors_after_tick(errors);
      end
      check_line_updates(offset_value, refused);

      for (int line = 0; line < LINES; line++) begin
        int target;
        bit applied;
        target = at_depth(delay[line]);
        applied = with_errors && enabled && !hold[line];
        if (applied) applied_updates[line]++;
        if (refused[line]) begin
          refusals[line]++;
          if (first_refused[line] == 0) first_refused[line] = update;
        end
        if (target < OFFSET_MIN || target > OFFSET_MAX) begin
          if (refused[line] != applied || offset_value[line] != at_depth(start[line]))
            fail($sformatf("windup: line %0d at GAIN %h%s went to %0d %s at update %0d %s, its delay %0d lies beyond the bound",
                           line, gain, how, offset_value[line], refused[line] ? "flagged" : "unflagged",
                           update, applied ? "with an applied error" : "without an applied error", target));
        end else begin
          if (refused[line] && refusals[line] > 1)
            fail($sformatf("windup: line %0d at GAIN %h%s was refused at updates %0d and %0d, its delay %0d lies inside the range",
                           line, gain, how, first_refused[line], update, target));
          if (first_refused[line] != 0 && update > first_refused[line] && applied && on_delay_from[line] == 0)
            on_delay_from[line] = update;
          if (on_delay_from[line] != 0 && offset_value[line] != target)
            fail($sformatf("windup: line %0d at GAIN %h%s is at %0d at update %0d, after its refusal at update %0d it must be on its delay %0d from update %0d",
                           line, gain, how, offset_value[line], update, first_refused[line], target,
                           on_delay_from[line]));
        end
      end
    end

    settled = 0;
    refused_lines = 0;
    beyond_line = 0;
    counts = "";
    for (int line = 0; line < LINES; line++) begin
      int target;
      target = at_depth(delay[line]);
      counts = {counts, $sformatf(" %0d", refusals[line])};
      if (target < OFFSET_MIN || target > OFFSET_MAX) begin
        beyond_line = line;
      end else if (refusals[line] > 0) begin
        refused_lines++;
        if (offset_value[line] == target) settled++;
      end
    end
    $display("windup: GAIN %h%s, refusals by line%s, %0d of %0d refused pull-ins on their delays, line %0d beyond the %s held at %0d",
             gain, how, counts, settled, refused_lines, beyond_line,
             at_depth(delay[beyond_line]) > OFFSET_MAX ? "top" : "bottom", offset_value[beyond_line]);
    for (int line = 0; line < LINES; line++) begin
      if (refused_first[line] || never_refused[line])
        $display("windup: line %0d at GAIN %h%s refused at %0d of %0d %s%s, ends at %0d against its delay %0d, from %0d",
                 line, gain, how, refusals[line], applied_updates[line],
                 errors_reach == ERRORS_EVERY ? "updates" : "applied updates",
                 first_refused[line] != 0 ? $sformatf(" from update %0d", first_refused[line]) : "",
                 offset_value[line], at_depth(delay[line]), at_depth(start[line]));
      if (refused_first[line] && first_refused[line] != 1)
        fail($sformatf("windup: line %0d at GAIN %h%s was not refused at the first update", line, gain, how));
      if (never_refused[line] && refusals[line] != 0)
        fail($sformatf("windup: line %0d at GAIN %h%s was refused at update %0d, its pull-in stays clear of the bounds",
                       line, gain, how, first_refused[line]));
    end
    if (refused_lines != refused_pull_ins)
      fail($sformatf("windup: %0d pull-ins at GAIN %h%s were refused, the stimulus needs %0d",
                     refused_lines, gain, how, refused_pull_ins));
  endtask

  // Pull-ins of 100 to 3000/32 sample onto delays up to 200/32 inside either bound, with kp_shift or
  // ki_shift at 0 and an error at every update. From an empty loop a normal update then passes the
  // delay, and near a bound its candidate can lie beyond the bound. One line in each group has its
  // delay beyond a bound. Line 5 of GAIN 0x0004 (1989 to 195) and line 2 of GAIN 0x0600 (29693 to
  // 32647) are refused at the first update, at 82 and 32693.
  task automatic windup_near_bounds();
    localparam int GROUPS = 7;
    bit [15:0] gain [GROUPS] = '{16'h0004, 16'h0001, 16'h0002, 16'h0000, 16'h0600, 16'h0400, 16'h0700};
    int start [GROUPS][8] = '{
      '{  548, 29671,  1828,   831, 31211,  1989, 32497, 29517},
      '{ 1028,  2098, 31168,   228, 32504, 32171,  3248, 31947},
      '{32401,  1828, 32571, 31771,  3085, 32304, 29672,   345},
      '{31968,   628, 31051,  2627, 32371,   348, 29604,   302},
      '{ 1027,   278, 29693, 32368,  1631, 29671, 31104,   428},
      '{29597,   231, 32518,  3152, 32171, 30371, 31947,  1695},
      '{ 3082, 31551,   600,   228, 31968, 30678,  3131, 32521}};
    int delay [GROUPS][8] = '{
      '{  248, 32671,   328,   131, 32711,   195, 32647, 32471},
      '{  328,    98, 32668,   128, 32604, 32471,   248, 32647},
      '{32551,   328, 32671, 32471,   131, 32604, 32672,   195},
      '{32668,   328, 32551,   127, 32471,   248, 32604,   152},
      '{  127,   128, 32647, 32668,   131, 32671, 32604,   328},
      '{32551,   131, 32668,   152, 32471, 32871, 32647,   195},
      '{  128, 32551,   100,   128, 32668, 32671,   131, 32671}};
    // pull-ins that the stimulus takes beyond a bound
    int refused_pull_ins [GROUPS] = '{7, 7, 7, 5, 5, 6, 6};
    bit [7:0] refused_first [GROUPS] = '{8'h20, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00};
    for (int group = 0; group < GROUPS; group++)
      windup_group(gain[group], start[group], delay[group], ERRORS_EVERY, 6, 8'h00, refused_first[group], 8'h00,
                   refused_pull_ins[group]);
  endtask

  // The same kind of pull-ins with the line's error reaching every other update. The tracker sends
  // one error a symbol, alternately before the tick and inside the update window after it, so the
  // updates in between apply no error and re-accept the offset. A refusal must last through them,
  // or the next error is taken through the gains again and gives the same refused candidate. Line
  // 5 of GAIN 0x0004 (1989 to 195) and line 2 of GAIN 0x0600 (29693 to 32647) are refused at the
  // first update, and line 7 of GAIN 0x0600 (17794 to 16000) is never refused. Then a refused line
  // held for two updates, and one with the loop disabled for an update, each with errors arriving.
  task automatic windup_every_other();
    localparam int GROUPS = 4;
    bit [15:0] gain [GROUPS] = '{16'h0004, 16'h0600, 16'h0003, 16'h0900};
    int start [GROUPS][8] = '{
      '{ 2635, 30376, 31644,  1147, 30718,  1989, 30342,   373},
      '{  745,  2166, 29693, 31646,  1851, 31888, 29555, 17794},
      '{30462,   916,  2257, 32468, 31980,  2382, 30228, 32390},
      '{29712, 31552,  3031, 30949,   637,  2707,  1446, 29782}};
    int delay [GROUPS][8] = '{
      '{  243, 32556, 32521,   285, 32696,   195, 32648,   255},
      '{  -42,   141, 32647, 32656,   133, 32671, 32505, 16000},
      '{32502,   326,   238, 32711, 32535,   205, 32654, 32496},
      '{32666, 32671,   129, 32668,   143,   128,   -10, 32667}};
    int refused_pull_ins [GROUPS] = '{6, 5, 6, 6};
    bit [7:0] refused_first [GROUPS] = '{8'h20, 8'h04, 8'h00, 8'h00};
    bit [7:0] never_refused [GROUPS] = '{8'h00, 8'h80, 8'h00, 8'h00};
    for (int group = 0; group < GROUPS; group++)
      windup_group(gain[group], start[group], delay[group], ERRORS_ALTERNATE, 7, 8'h00, refused_first[group],
                   never_refused[group], refused_pull_ins[group]);

    windup_group(gain[0], start[0], delay[0], ERRORS_HELD, 5, 8'hF1, 8'h20, 8'h00, 6);
    windup_group(gain[1], start[1], delay[1], ERRORS_DISABLED, 4, 8'h00, 8'h04, 8'h80, 5);
  endtask

  // A line changes slot in mid-traffic
  task automatic run_slot_change();
    bit [2:0] map [8] = '{1, 5, 0, 6, 2, 7, 3, 4};
    bit [31:0] flags;
    watchdog_cycles = 10000;
    minimum_window_beats = 60 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(128 + 701 * line));
    wait_frame(2);
    tick(8);

    // frame 0 at the first frame at which the buffers count as filled
    wait_frame(FILL_FRAMES - 1);
    tick(8);
    check_register(STATUS);

    wait_frame(420);
    plan_valid[3] = 0;
    plan_valid[8] = 1;
    plan_line[8] = map[3];
    wait_frame(432);
    restore_plan(map);
    wait_frame(436);
    plan_line[1] = map[6];
    plan_line[6] = map[1];
    wait_frame(442);
    restore_plan(map);
    wait_frame(446);
    plan_line[5] = map[2];
    wait_frame(447);
    restore_plan(map);
    wait_frame(450);

    check_register(TAG_ERRORS);
    expect_register(TAG_ERRORS, 12 * 2 + 6 * 2 + 1);
    flags = 32'h0001_0000;
    flags[map[3]] = 1;
    flags[map[1]] = 1;
    flags[map[6]] = 1;
    flags[map[5]] = 1;
    expect_register(FLAGS, flags);
    expect_register(SLOT_MAP, slot_map_value(map));
    check_register(STATUS);
    write_register(FLAGS, 32'h0001_FFFF);
    expect_register(FLAGS, 0);

    // a tag error in the frame of a tick that moves the same line's offset
    write_register(BASE + 16'(map[2]), 9999);
    wait_frame(480);
    plan_valid[2] = 0;
    tick_slot = 8;
    do @(cycle_done); while (tick_slot >= 0);
    restore_plan(map);
    wait_cycles(UPDATE_CYCLES + 1);
    check_loop_registers();
    expect_register(OFFSET + 16'(map[2]), 9999);
    expect_register(TAG_ERRORS, 12 * 2 + 6 * 2 + 1 + 1);
    wait_frame(model.frame0_index + 176);
    tick(8);
    check_register(TAG_ERRORS);
  endtask

  // Register accesses cut by a core reset

  localparam int CUT_WRITE = 0;
  localparam int CUT_READ_BASE = 1;
  localparam int CUT_READ_ID = 2;

  int cut_first_id = 0;
  int cut_next_id = 0;
  realtime cut_first_done = 0.0;
  realtime cut_next_done = 0.0;
  bit [31:0] cut_first_data = 0;
  bit [31:0] cut_next_data = 0;
  int cut_performed_after = 0;
  int cut_performed_before = 0;
  realtime cut_longest_wait = 0.0;
  realtime cut_longest_recovery = 0.0;

  // The scoreboard samples rst_n at the falling clk edge and the core at the rising one, so
  // rst_n rises away from both and falls away from the falling one.
  function automatic bit near_clk_edge(realtime at, realtime margin, bit falling_only = 0);
    realtime phase;
    phase = at - last_clk_rise;
    phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
    return (!falling_only && (phase < margin || phase > clk_period_ns - margin)) ||
           (phase > clk_period_ns / 2.0 - margin && phase < clk_period_ns / 2.0 + margin);
  endfunction

  // Waits on the monitor's event rather than on the id, which the simulator would evaluate at
  // every time step, and returns in the time step of the completion.
  task automatic wait_access(int id);
    while (reg_done_id < id) @(reg_cycle_done);
  endtask

  // The two accesses of a trial complete while the trial may be driving rst_n, so their
  // completion times and data are taken here. A fork in the trial would slow every run of
  // the compiled testbench by about an eighth, whether it runs the trial or not.
  always @(reg_cycle_done) begin
    if (reg_done_id == cut_first_id && cut_first_done < 0.0) begin
      cut_first_done = $realtime;
      cut_first_data = reg_result;
    end
    if (reg_done_id == cut_next_id && cut_next_done < 0.0) begin
      cut_next_done = $realtime;
      cut_next_data = reg_result;
    end
  end

  // One access and the one that follows it, with rst_n low for width clk periods from
  // position. A plain position is a clk cycle counted from the last rising clk edge before
  // the post, and rst_n falls 0.35 of a period after that cycle's edge. With at_reg_edge it is
  // a rising reg_clk edge counted from cycle 0, in whose time step rst_n falls. An access
  // whose reg_ack was launched before the fall was performed before the reset, which undoes
  // a write. Every other access must be performed after the reset, with the reset values.
  task automatic cut_access(int kind, int trial, int position, real width, bit at_reg_edge);
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] first_expected;
    bit [31:0] next_expected;
    bit [31:0] final_value;
    bit first_after;
    bit next_after;
    realtime cycle0;
    realtime fall_at;
    realtime low_ns;
    realtime first_launch;
    realtime next_launch;
    realtime rise_at;
    string what;
    string first_name;
    string next_name;

    address = kind == CUT_WRITE ? BASE + 4 : BASE + 2;
    value = kind == CUT_WRITE ? 32'h0000_100E + 32'(trial) : 32'h0000_2000 + 32'(trial);
    if (kind != CUT_WRITE) wait_access(reg_post(1, address, value, CHECK_NONE, 0, 0));
    old_value = model.read(address);

    // the crossing idle, then the access posted at a falling reg_clk edge, so that its
    // request is sampled 1.5 register cycles later (cycle 0)
    repeat (6) @(reg_cycle_done);
    while (at_reg_edge && near_clk_edge($realtime + (1.5 + position) * REG_PERIOD_NS, 0.5, 1)) @(reg_cycle_done);
    cut_first_done = -1.0;
    cut_next_done = -1.0;
    case (kind)
      CUT_WRITE: begin
        cut_first_id = reg_post(1, address, value, CHECK_NONE, 0, 0);
        cut_next_id = reg_post(0, address, 0, CHECK_NONE, 0, 0);
      end
      CUT_READ_BASE: begin
        cut_first_id = reg_post(0, address, 0, CHECK_NONE, 0, 0);
        cut_next_id = reg_post(0, ID, 0, CHECK_NONE, 0, 0);
      end
      default: begin
        cut_first_id = reg_post(0, ID, 0, CHECK_NONE, 0, 0);
        cut_next_id = reg_post(0, address, 0, CHECK_NONE, 0, 0);
      end
    endcase
    cycle0 = $realtime + 1.5 * REG_PERIOD_NS;
    if (at_reg_edge) fall_at = cycle0 + position * REG_PERIOD_NS;
    else fall_at = last_clk_rise + (position + 0.35) * clk_period_ns;

    low_ns = width * clk_period_ns;
    if (near_clk_edge(fall_at + low_ns, 0.1 * clk_period_ns)) low_ns += 0.2 * clk_period_ns;
    rise_at = fall_at + low_ns;

    // The scoreboard sees rst_n only at falling clk edges, so the reference is reset here.
    #(fall_at - $realtime);
    rst_n = 1'b0;
    if (!model.in_reset) model.core_reset();
    #(low_ns);
    rst_n = 1'b1;

    while (cut_next_done < 0.0) @(reg_cycle_done);
    first_launch = cut_first_done - REG_PERIOD_NS / 2.0;
    next_launch = cut_next_done - REG_PERIOD_NS / 2.0;
    first_after = first_launch > fall_at;
    next_after = next_launch > fall_at;
    if (first_after) cut_performed_after++;
    else cut_performed_before++;

    // BASE takes its reset value, 128, and a write performed before the reset is undone.
    case (kind)
      CUT_WRITE: begin
        first_expected = 0;
        next_expected = first_after || !next_after ? value : 128;
        final_value = first_after ? value : 128;
      end
      CUT_READ_BASE: begin
        first_expected = first_after ? 128 : old_value;
        next_expected = ID_VALUE;
        final_value = 128;
      end
      default: begin
        first_expected = ID_VALUE;
        next_expected = next_after ? 128 : old_value;
        final_value = 128;
      end
    endcase
    if (at_reg_edge) what = $sformatf("reg_clk edge %0d", position);
    else what = $sformatf("clk cycle %0d", position);
    what = $sformatf("rst_n low %0.2f ns from %s, %0.2f ns after cycle 0", low_ns, what, fall_at - cycle0);
    if (kind == CUT_WRITE) first_name = $sformatf("write of %h to %h", value, address);
    else first_name = $sformatf("read of %h", kind == CUT_READ_ID ? ID : address);
    next_name = $sformatf("read of %h", kind == CUT_READ_BASE ? ID : address);
    first_name = {first_name, first_after ? " acknowledged after the reset" : " acknowledged before the reset"};
    next_name = {next_name, next_after ? " acknowledged after the reset" : " acknowledged before the reset"};
    if (cut_first_data !== first_expected)
      fail($sformatf("%s: the %s returned %h, expected %h", what, first_name, cut_first_data, first_expected));
    if (cut_next_data !== next_expected)
      fail($sformatf("%s: the %s that follows returned %h, expected %h", what, next_name, cut_next_data,
                     next_expected));
    check_access_wait(what, first_name, cycle0, first_launch + REG_PERIOD_NS, fall_at, rise_at);
    check_access_wait(what, next_name, first_launch + 2.0 * REG_PERIOD_NS, next_launch + REG_PERIOD_NS,
                      fall_at, rise_at);
    model.base[address[2:0]] = final_value;
  endtask

  // reg_ack at most 16 reg_clk cycles after the request is first sampled, or at most 40 after
  // the end of a core reset that comes in between. Both times are rising reg_clk edges. A reset
  // that ended just before the request was sampled still has its flush to run, and its 40
  // cycles are taken as well.
  function automatic void check_access_wait(string what, string name, realtime sampled, realtime acknowledged,
                                            realtime fall_at, realtime rise_at);
    realtime reset_end;
    reset_end = sampled + REG_PERIOD_NS * $ceil((rise_at - sampled) / REG_PERIOD_NS);
    if (fall_at < acknowledged && acknowledged - reset_end > cut_longest_recovery)
      cut_longest_recovery = acknowledged - reset_end;
    if (fall_at >= acknowledged && acknowledged - sampled > cut_longest_wait)
      cut_longest_wait = acknowledged - sampled;
    if (fall_at < acknowledged && acknowledged - sampled > 16.5 * REG_PERIOD_NS) begin
      if (acknowledged - reset_end > 40.5 * REG_PERIOD_NS)
        fail($sformatf("%s: the %s came %0.1f reg_clk cycles after the reset ended, more than 40", what, name,
                       (acknowledged - reset_end) / REG_PERIOD_NS));
    end else if (acknowledged - sampled > 16.5 * REG_PERIOD_NS) begin
      fail($sformatf("%s: the %s came %0.1f reg_clk cycles after its request was first sampled, more than 16",
                     what, name, (acknowledged - sampled) / REG_PERIOD_NS));
    end
  endfunction

  // Every clk cycle of an access, from before its request is sampled until after its reg_ack,
  // and every reg_clk edge for the short pulses. The ID read first is run with the pulses of up
  // to 1.5 clk periods only, where a stale acknowledge could answer the next access.
  task automatic sweep_core_reset_cuts();
    real widths [5] = '{0.3, 1.0, 1.5, 2.0, 30.0};
    int trial;
    trial = 0;
    for (int kind = CUT_WRITE; kind <= CUT_READ_ID; kind++) begin
      for (int w = 0; w < (kind == CUT_READ_ID ? 3 : 5); w++)
        for (int position = 1; position <= 14; position++) cut_access(kind, trial++, position, widths[w], 0);
      for (int w = 0; w < (kind == CUT_READ_ID ? 1 : 3); w++)
        for (int position = -1; position <= 7; position++) cut_access(kind, trial++, position, widths[w], 1);
    end
    $display("core_reset: of the accesses met by a core reset, %0d were performed after it and %0d before it",
             cut_performed_after, cut_performed_before);
    $display("core_reset: reg_ack at most %0.0f reg_clk cycles after an undisturbed request, %0.0f after a reset ended",
             cut_longest_wait / REG_PERIOD_NS, cut_longest_recovery / REG_PERIOD_NS);
    if (cut_performed_after == 0 || cut_performed_before == 0)
      fail("the core reset sweep did not both cut accesses and follow completed ones");
  endtask

  // Core reset alone in mid-traffic, with accesses on every port around it
  task automatic run_core_reset();
    bit [2:0] map [8] = '{6, 3, 0, 5, 2, 7, 4, 1};
    int id;
    longint tick_at;
    watchdog_cycles = 40000;
    minimum_window_beats = 24 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(1000 + 333 * line));
    write_register(BASE + 2, 5000);
    write_register(CTRL, 32'h0000_0001);
    wait_frame(2);
    tick(8);

    // line 4 held while line 0 tracks
    write_register(LOOP_HOLD, 32'h0000_0010);
    send_error(4, 64);
    send_error(0, 64);
    wait_errors_taken();
    wait_frame(FILL_FRAMES - 1);
    tick(8);
    check_loop_registers();
    if (model.phase[0] == 0) fail("core reset: line 0 took no error, so the stimulus no longer shows line 4 held");
    expect_register(PHASE + 4, 0);
    expect_register(LOOP_HOLD, 32'h0000_0010);
    wait_frame(430);

    // a read in flight, a timing error and a tick during the reset
    id = reg_post(0, BASE + 2, 0, CHECK_MODEL, 0, 0);
    do @(reg_cycle_done); while (!(reg_busy && reg_current.id == id));
    assert_core_reset();
    send_error(4, 64);
    wait_cycles(5);
    tick_now = 1;
    wait_cycles(30);
    if (reg_done_id >= id) fail("the read completed while the core was in reset");
    release_core_reset(0);
    wait (reg_done_id >= id);
    wait_errors_taken();
    wait_locked();
    expect_register(SLOT_MAP, slot_map_value(map));
    expect_register(STATUS, 32'h0000_0001);
    expect_register(CTRL, 0);
    expect_register(LOOP_HOLD, 0);
    expect_register(BASE + 2, 128);
    check_register(FLAGS);
    check_register(TAG_ERRORS);

    // line 4, held before the reset, takes the error that waited through it
    write_register(CTRL, 32'h0000_0001);
    wait_frame(3);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 4, 132);

    // a write that arrives while the core is in reset
    wait_frame(12);
    assert_core_reset();
    wait_cycles(10);
    id = reg_post(1, BASE + 6, 777, CHECK_NONE, 0, 0);
    wait_cycles(30);
    if (reg_done_id >= id) fail("the write completed while the core was in reset");
    release_core_reset(4);
    wait (reg_done_id >= id);
    expect_register(BASE + 6, 777);

    // a register access in the first register cycle after the reset ends
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(25);
    id = reg_post(0, ID, 0, CHECK_VALUE, ID_VALUE, 0);
    do @(reg_cycle_done); while (!(reg_busy && reg_current.id == id));
    #(2.0);
    if (near_clk_edge($realtime, 0.5)) #(1.5);
    rst_n = 1'b1;
    wait (reg_done_id >= id);

    // a timing error and a tick in the clk cycle in which the reset ends
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(25);
    do @(cycle_done); while (last_slot != 1);
    send_error(1, -32);
    tick_now = 1;
    @(cycle_done);
    #(1.0);
    rst_n = 1'b1;
    wait (reg_done_id >= id);
    wait_errors_taken();
    wait_locked();
    write_register(CTRL, 32'h0000_0001);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(2000 + 555 * line));
    wait_frame(FILL_FRAMES - 1);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET + 1, 2555 - 3);
    wait_frame(model.frame0_index + 176);
    tick(8);
    check_register(STATUS);

    // a core reset inside an update window with line 0 held, then an error for line 0 taken
    // in the first cycle with te_ready, which the first update after the reset must apply
    write_register(LOOP_HOLD, 32'h0000_0001);
    tick_slot = 8;
    do @(cycle_done); while (tick_slot >= 0);
    assert_core_reset();
    send_error(0, 64);
    wait_cycles(10);
    release_core_reset(5);
    wait_errors_taken();
    if (te_taken_cycle != model.first_cycle + 1)
      fail($sformatf("the error waiting through the reset was taken %0d cycles after the core's first cycle, expected 1",
                     te_taken_cycle - model.first_cycle));
    wait_locked();
    expect_register(LOOP_HOLD, 0);
    write_register(CTRL, 32'h0000_0001);
    tick(8);
    check_loop_registers();
    expect_register(OFFSET, 132);

    // A core reset in the update window after a dropped tick clears tick_dropped. Ticks in
    // every cycle from the window through the reset until lock set nothing, the one in the
    // first cycle after the reset among them. A FLAGS read posted in reset waits for the
    // core and is performed as soon as it leaves reset.
    tick_twice(8, 3);
    expect_tick_dropped(1, "core_reset: ticks in T and T+3");
    tick_next();
    tick_at = tick_cycle;
    while (!(rst_n === 1'b1 && cycle > tick_at + 12 && model.locked())) begin
      if (cycle == tick_at + 3) begin
        #(1.0);
        rst_n = 1'b0;
        id = reg_post(0, FLAGS, 0, CHECK_VALUE, 0, 0);
      end
      if (cycle == tick_at + 12) begin
        #(1.0);
        rst_n = 1'b1;
      end
      tick_now = 1;
      @(cycle_done);
    end
    wait (reg_done_id >= id);
    expect_tick_dropped(0, "core_reset: ticks from an update window through a core reset until lock");
    expect_register(STATUS, 32'h0000_0001);

    // register accesses cut at every point, with traffic running on
    sweep_core_reset_cuts();
    wait_locked();
    wait_access(reg_post(0, SLOT_MAP, 0, CHECK_VALUE, slot_map_value(map), 0));
    wait_access(reg_post(0, BASE + 2, 0, CHECK_MODEL, 0, 0));
    wait_access(reg_post(0, BASE + 4, 0, CHECK_MODEL, 0, 0));
    wait_access(reg_post(0, FLAGS, 0, CHECK_MODEL, 0, 0));
    wait_access(reg_post(0, STATUS, 0, CHECK_MODEL, 0, 0));
  endtask

  // Register-side reset alone, cutting a request at several points
  task automatic run_reg_reset();
    bit [2:0] map [8] = '{3, 7, 2, 6, 1, 5, 0, 4};
    watchdog_cycles = 10000;
    minimum_window_beats = 40 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(1000 + line));
    wait_frame(2);
    tick(8);
    wait_frame(FILL_FRAMES - 1);
    tick_twice(8, 4);
    expect_tick_dropped(1, "reg_reset: ticks in T and T+4");

    // lines 0, 2, 5 and 7 held through every register-side reset
    write_register(LOOP_HOLD, 32'h0000_00A5);
    wait_frame(420);

    for (int trial = 0; trial < 14; trial++) begin
      int cut_id;
      int next_id;
      int hold_id;
      int flags_id;
      int delay;
      bit cut_write;
      bit [31:0] old_base;
      bit [31:0] value;
      delay = (trial % 12) / 2;
      cut_write = trial % 2 == 0;
      old_base = model.base[2];
      if (trial < 12) begin
        // The register side still releases the last access for a few cycles after its
        // reg_ack. Wait that out, so the reset cuts this request and not that release.
        repeat (6) @(reg_cycle_done);
        cut_id = cut_write ? reg_post(1, BASE + 2, 32'(2000 + trial), CHECK_NONE, 0, 0)
                           : reg_post(0, ID, 0, CHECK_NONE, 0, 0);
        do @(reg_cycle_done); while (!(reg_busy && reg_current.id == cut_id));
        #(delay * clk_period_ns);
      end else begin
        // a reset with no request outstanding
        @(reg_cycle_done);
      end
      reg_rst_n = 1'b0;
      #(0.5);
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
        fail($sformatf("reg_ack %b and reg_rdata %h did not fall with reg_rst_n", reg_ack, reg_rdata));
      next_id = reg_post(0, BASE + 5, 0, CHECK_VALUE, 1005, 0);
      hold_id = reg_post(0, LOOP_HOLD, 0, CHECK_VALUE, 32'h0000_00A5, 0);
      flags_id = reg_post(0, FLAGS, 0, CHECK_VALUE, TICK_DROPPED, 0);
      repeat (2 + trial % 3) @(reg_cycle_done);
      release_register_reset();
      wait (reg_done_id >= flags_id);

      // the cut write lands once or not at all
      reg_access(0, BASE + 2, 0, CHECK_EITHER, old_base, cut_write ? 32'(2000 + trial) : old_base, value);
      model.base[2] = value[14:0];
      write_register(BASE + 2, 32'(3000 + trial));
      wait_cycles(60);
      expect_register(BASE + 2, 32'(3000 + trial));
      expect_register(BASE + 5, 1005);
    end
    check_register(STATUS);
    check_register(FLAGS);

    // the held lines keep their phase while the others track
    write_register(CTRL, 32'h0000_0001);
    for (int line = 0; line < LINES; line++) send_error(line, 24 + 8 * line);
    wait_errors_taken();
    wait_frame(model.frame0_index + 310);
    tick(8);
    check_loop_registers();
    wait_frame(model.frame0_index + 176);
    tick(8);
  endtask

  // First tick before the buffers are filled, at the largest delays
  task automatic run_early_tick();
    bit [2:0] map [8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    watchdog_cycles = 26000;
    minimum_window_beats = 12 * 8;
    bring_up(map, 0);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), line % 2 == 0 ? OFFSET_MAX : OFFSET_MAX - 31);
    start_traffic(map);

    // a tick in the learning frame is ignored
    while (model.state != STATE_LEARN) @(cycle_done);
    tick_slot = 4;
    do @(cycle_done); while (tick_slot >= 0);
    wait_locked();
    expect_register(STATUS, 32'h0000_0001);
    expect_tick_dropped(0, "early_tick: tick in the learning frame");

    // frame 0 at m = 4: this symbol stays silent although the buffers fill during it
    wait_frame(3);
    tick(8);
    check_loop_registers();
    expect_register(STATUS, 32'h0000_0003);

    // frame 0 at the last frame before the buffers count as filled: its whole
    // window stays silent and STATUS shows the lines filled but not active
    wait_frame(FILL_FRAMES - 2);
    tick(8);
    if (model.frame0_index != FILL_FRAMES - 1)
      fail($sformatf("the second tick put frame 0 at m = %0d, the test needs %0d", model.frame0_index, FILL_FRAMES - 1));
    wait_frame(300);
    expect_register(STATUS, 32'h0000_FF03);

    // the symbol counter wraps by itself and the next symbol is active
    wait_frame(model.frame0_index + SYMBOL_FRAMES + 3);
    expect_register(STATUS, 32'h00FF_FF03);
    wait_frame(model.frame0_index + WINDOW_START + 12);
  endtask

  // Every register and field
  task automatic run_registers();
    bit [2:0] map [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
    bit [15:0] defined [$];
    bit [15:0] undefined [$] = '{16'h0009, 16'h000C, 16'h000F, 16'h0030, 16'h0037, 16'h0038,
                                 16'h003F, 16'h0040, 16'h0048, 16'h0100, 16'h0808, 16'h1001,
                                 16'h1010, 16'h2018, 16'h4020, 16'h8008, 16'h8028, 16'h8000,
                                 16'hFFF0, 16'hFFFF};
    bit [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0A04};
    bit [31:0] flags;
    int split_trials;
    int meetings;
    watchdog_cycles = 90000;
    minimum_window_beats = 0;
    for (int address = 0; address < 8; address++) defined.push_back(16'(address));
    defined.push_back(LOOP_HOLD);
    for (int address = 16; address < 48; address++) defined.push_back(16'(address));
    bring_up(map, 0);

    // reset values
    expect_register(ID, ID_VALUE);
    expect_register(CTRL, 0);
    expect_register(GAIN, 32'h0000_0A04);
    expect_register(STATUS, 0);
    expect_register(FLAGS, 0);
    expect_register(TAG_ERRORS, 0);
    expect_register(ERROR_MEAN, 0);
    expect_register(SLOT_MAP, 0);
    expect_register(LOOP_HOLD, 0);
    for (int line = 0; line < LINES; line++) begin
      expect_register(BASE + 16'(line), 128);
      expect_register(OFFSET + 16'(line), 128);
      expect_register(PHASE + 16'(line), 0);
      expect_register(INTEG + 16'(line), 0);
    end

    // undefined addresses read 0 and ignore writes
    foreach (undefined[i]) expect_register(undefined[i], 0);
    foreach (undefined[i]) write_register(undefined[i], 32'hFFFF_FFFF);
    foreach (undefined[i]) expect_register(undefined[i], 0);
    foreach (defined[i]) check_register(defined[i]);

    // read-only registers ignore writes
    foreach (defined[i])
      if (defined[i] != CTRL && defined[i] != GAIN && defined[i] != FLAGS && defined[i] != LOOP_HOLD &&
          !(defined[i] >= BASE && defined[i] < BASE + 8)) begin
        write_register(defined[i], 32'hFFFF_FFFF);
        check_register(defined[i]);
        write_register(defined[i], 32'h0000_0000);
        check_register(defined[i]);
      end

    // read-write fields
    foreach (patterns[i]) begin
      write_register(CTRL, patterns[i]);
      check_register(CTRL);
      write_register(GAIN, patterns[i]);
      check_register(GAIN);
      write_register(LOOP_HOLD, patterns[i]);
      check_register(LOOP_HOLD);
      for (int line = 0; line < LINES; line++) begin
        write_register(BASE + 16'(line), patterns[i] ^ 32'(line * 4097));
        check_register(BASE + 16'(line));
      end
    end

    // LOOP_HOLD keeps bits 7:0 of every write, and the rest read 0
    write_register(LOOP_HOLD, 32'hFFFF_FFFF);
    expect_register(LOOP_HOLD, 32'h0000_00FF);
    write_register(LOOP_HOLD, 32'hFFFF_FF00);
    expect_register(LOOP_HOLD, 0);
    write_register(LOOP_HOLD, 32'h8000_01A5);
    expect_register(LOOP_HOLD, 32'h0000_00A5);
    write_register(LOOP_HOLD, 32'h0000_005A);
    expect_register(LOOP_HOLD, 32'h0000_005A);
    check_register(CTRL);
    check_register(GAIN);
    check_register(FLAGS);
    check_register(BASE);
    foreach (undefined[i]) expect_register(undefined[i], 0);
    write_register(LOOP_HOLD, 0);

    write_register(CTRL, 0);
    write_register(GAIN, 32'h0000_0A04);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(128 + 1000 * line));
    write_register(FLAGS, 32'hFFFF_FFFF);
    expect_register(FLAGS, 0);

    // lock and the slot map
    start_traffic(map);
    wait_locked();
    expect_register(SLOT_MAP, slot_map_value(map));
    expect_register(STATUS, 32'h0000_0001);

    // flags raised by the hardware
    write_register(BASE + 7, 100);
    wait_frame(model.frame + 1);
    plan_valid[2] = 0;
    plan_line[5] = map[4];
    plan_valid[8] = 1;
    plan_line[8] = map[0];
    wait_frame(model.frame + 1);
    restore_plan(map);
    tick_twice(8, UPDATE_CYCLES);
    wait_frame(model.frame + 2);
    flags = 32'h0003_8000;
    flags[map[2]] = 1;
    flags[map[5]] = 1;
    expect_register(FLAGS, flags);
    expect_register(TAG_ERRORS, 3);
    check_register(STATUS);
    write_register(FLAGS, 32'(1) << map[2]);
    check_register(FLAGS);
    write_register(FLAGS, 0);
    check_register(FLAGS);
    write_register(FLAGS, 32'h0000_8000);
    check_register(FLAGS);
    write_register(FLAGS, 32'h0001_0000);
    check_register(FLAGS);
    write_register(FLAGS, 32'hFFFC_0000);
    expect_register(FLAGS, TICK_DROPPED | 32'(1) << map[5]);
    write_register(FLAGS, 32'(1) << map[5]);
    expect_register(FLAGS, TICK_DROPPED);
    write_register(FLAGS, TICK_DROPPED);
    expect_register(FLAGS, 0);

    // A clear that meets a row of new flags: a gap of nine cycles puts one tag error on
    // every line, at slots in turn, while a write of 1s to every tag_error bit lands.
    // Flags raised in or after the write's cycle must stay set, earlier ones are cleared.
    split_trials = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int id;
      longint rise;
      longint acknowledged;
      longint error_cycle [8];
      longint last_cleared;
      longint first_set;
      bit [31:0] value;
      int set_count;
      id = reg_post(1, FLAGS, 32'h0000_00FF, CHECK_NONE, 0, 0);
      do @(reg_cycle_done); while (!(reg_busy && reg_current.id == id));
      @(cycle_done);
      rise = cycle;
      gap_from = rise + 1 + trial / 2;
      gap_until = gap_from + FRAME_CYCLES;
      for (longint c = gap_from; c < gap_until; c++) begin
        int s;
        s = int'((c - cycle + traffic_slot - 1 + 2 * FRAME_CYCLES) % FRAME_CYCLES);
        if (s < 8) error_cycle[map[s]] = c;
      end
      wait (reg_done_id >= id);
      acknowledged = cycle;
      while (cycle < gap_until + 4) @(cycle_done);
      read_register(FLAGS, value);
      last_cleared = -1;
      first_set = 1 << 40;
      set_count = 0;
      for (int line = 0; line < LINES; line++)
        if (value[line]) begin
          set_count++;
          if (error_cycle[line] < first_set) first_set = error_cycle[line];
        end else if (error_cycle[line] > last_cleared) begin
          last_cleared = error_cycle[line];
        end
      if (last_cleared > first_set)
        fail($sformatf("FLAGS %h after a clear across a row of tag errors: a flag raised in cycle %0d was cleared, one raised in cycle %0d kept",
                       value, last_cleared, first_set));
      for (int line = 0; line < LINES; line++)
        if (!value[line] && error_cycle[line] > acknowledged)
          fail($sformatf("FLAGS %h: the tag error of line %0d in cycle %0d, after the clear's acknowledge, was lost",
                         value, line, error_cycle[line]));
      if (set_count != 0 && set_count != 8) split_trials++;
      model.tag_flag = value[7:0];
      write_register(FLAGS, 32'h0001_FFFF);
    end
    $display("registers: %0d of 24 clears landed inside their row of tag errors", split_trials);
    if (split_trials == 0) fail("no clear landed inside its row of tag errors, so the sweep tested nothing");
    check_register(TAG_ERRORS);

    // the clear of tick_dropped in and around the cycle of a dropped tick
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 0);
    sweep_tick_dropped(1, 20, meetings);
    $display("registers: %0d of 20 clears of bit 17 were performed in the cycle of their dropped tick", meetings);
    if (meetings == 0) fail("no clear of bit 17 met its dropped tick, so the sweep tested nothing");

    // TAG_ERRORS saturates: nine faulty slots a frame until past 0xFFFF
    wait_frame(model.frame + 1);
    for (int s = 0; s < 8; s++) plan_valid[s] = 0;
    plan_valid[8] = 1;
    wait_frame(model.frame + (16'hFFFF - model.tag_errors) / FRAME_CYCLES + 3);
    restore_plan(map);
    wait_frame(model.frame + 2);
    expect_register(TAG_ERRORS, 32'h0000_FFFF);
    expect_register(FLAGS, 32'h0001_00FF);
    write_register(FLAGS, 32'h0001_FFFF);

    // the register port on clk in test mode, switched while both clocks are low
    do begin
      @(negedge clk);
      #(0.5);
    end while (reg_clk !== 1'b0 || reg_busy);
    test_mode = 1'b1;
    write_register(BASE + 1, 32'h0000_1234);
    check_register(BASE + 1);
    expect_register(ID, ID_VALUE);
    check_register(TAG_ERRORS);
    if (test_mode_changes < 6)
      fail($sformatf("only %0d changes of reg_ack and reg_rdata were seen in test mode", test_mode_changes));
    do begin
      @(negedge clk);
      #(0.5);
    end while (reg_clk !== 1'b0 || reg_busy);
    test_mode = 1'b0;
    foreach (defined[i]) check_register(defined[i]);
  endtask

  // Timing error port: back-pressure, the last error wins, the tick's own cycle
  task automatic run_te_port();
    bit [2:0] map [8] = '{6, 2, 4, 0, 7, 3, 5, 1};
    te_request_t request;
    longint tick_at;
    int mean_old_reads;
    int mean_new_reads;
    int meetings;
    watchdog_cycles = 20000;
    minimum_window_beats = 16 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(4000 + 100 * line));
    write_register(GAIN, 32'h0000_0602);
    write_register(CTRL, 32'h0000_0001);
    wait_frame(2);
    tick(8);

    // one error offered only inside the update window, one held through it
    tick_slot = 8;
    do @(cycle_done); while (tick_slot >= 0);
    tick_at = tick_cycle;
    request.line = 0;
    request.error = 50;
    request.deadline = tick_at + UPDATE_CYCLES;
    request.with_tick = 0;
    te_queue.push_back(request);
    send_error(1, 70);
    wait_errors_taken();
    if (te_taken_cycle != tick_at + UPDATE_CYCLES + 1)
      fail($sformatf("the held error was taken %0d cycles after the tick, expected %0d",
                     te_taken_cycle - tick_at, UPDATE_CYCLES + 1));
    check_loop_registers();
    wait_frame(model.frame + 4);
    tick(8);
    check_loop_registers();
    expect_register(ERROR_MEAN, 32'h0001_0046);

    // the second error of a line replaces the first
    send_error(4, 100);
    send_error(5, 33);
    send_error(4, -60);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_register(ERROR_MEAN, 32'h0002_FFF3);

    // an error taken in the tick's own cycle counts for that tick's update
    request.line = 6;
    request.error = 44;
    request.deadline = -1;
    request.with_tick = 1;
    te_queue.push_back(request);
    tick(8);
    if (te_taken_cycle != tick_cycle) fail("the error offered with the tick was not taken in the tick's cycle");
    check_loop_registers();
    expect_register(ERROR_MEAN, 32'h0001_002C);

    // the mean truncates toward zero
    send_error(0, -10);
    send_error(1, -10);
    send_error(2, -2);
    wait_errors_taken();
    tick(8);
    expect_register(ERROR_MEAN, 32'h0003_FFF9);
    for (int line = 0; line < LINES; line++) send_error(line, 3 * line - 11);
    wait_errors_taken();
    tick(8);
    check_loop_registers();
    expect_register(ERROR_MEAN, 32'h0008_0000);

    // a tick inside the update window is ignored and not remembered
    tick_slot = 8;
    do @(cycle_done); while (tick_slot >= 0);
    tick_at = tick_cycle;
    wait_cycles(5);
    tick_now = 1;
    send_error(3, 96);
    wait_errors_taken();
    if (te_taken_cycle != tick_at + UPDATE_CYCLES + 1)
      fail("te_ready came back early after a tick inside the update window");
    check_loop_registers();
    if (model.ticks_accepted != 8) fail($sformatf("the model accepted %0d ticks, the test expects 8", model.ticks_accepted));
    expect_tick_dropped(1, "te_port: tick in T+6");

    // ERROR_MEAN read across its own update, posted one cycle later after the tick in each
    // trial. Mean and count both change at the end of T+11, so a read returns the whole old
    // value or the whole new one, never a mix.
    mean_old_reads = 0;
    mean_new_reads = 0;
    for (int trial = 0; trial < 12; trial++) begin
      bit [31:0] mean_before;
      bit [31:0] mean_after;
      bit [31:0] value;
      int count;
      count = trial % 2 == 0 ? 5 : 2;
      for (int line = 0; line < count; line++) send_error(line, 40 * trial - 200 + 3 * line);
      wait_errors_taken();
      mean_before = model.read(ERROR_MEAN);
      tick_now = 1;
      do @(cycle_done); while (tick_now);
      mean_after = model.read(ERROR_MEAN);
      if (model.update_end != tick_cycle + UPDATE_CYCLES || mean_before[19:16] == mean_after[19:16] ||
          mean_before[15:0] == mean_after[15:0])
        fail($sformatf("ERROR_MEAN sweep: the tick was not taken or the value stays %h", mean_before));
      wait_cycles(trial);
      reg_access(0, ERROR_MEAN, 0, CHECK_EITHER, mean_before, mean_after, value);
      if (value == mean_before) mean_old_reads++;
      if (value == mean_after) mean_new_reads++;
      while (cycle <= model.update_end) @(cycle_done);
    end
    $display("te_port: %0d ERROR_MEAN reads before the update landed, %0d after", mean_old_reads, mean_new_reads);
    if (mean_old_reads == 0 || mean_new_reads == 0)
      fail("the ERROR_MEAN reads did not straddle the update, so the sweep tested nothing");
    check_loop_registers();

    // a tick in each cycle of the update window and one just after it
    write_register(FLAGS, TICK_DROPPED);
    expect_tick_dropped(0, "te_port: FLAGS after a write of 1 to bit 17");
    for (int late = 1; late <= UPDATE_CYCLES + 1; late++) begin
      tick_twice(late % FRAME_CYCLES, late);
      expect_tick_dropped(late <= UPDATE_CYCLES, $sformatf("te_port: ticks in T and T+%0d", late));
      if (late <= UPDATE_CYCLES) begin
        write_register(FLAGS, TICK_DROPPED);
        expect_tick_dropped(0, $sformatf("te_port: a write of 1 to bit 17 after the ticks in T and T+%0d", late));
      end
    end

    // FLAGS read in and around the cycle of a dropped tick
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 0);
    sweep_tick_dropped(0, 20, meetings);
    $display("te_port: %0d of 20 FLAGS reads were performed in the cycle of their dropped tick", meetings);
    if (meetings == 0) fail("no FLAGS read met its dropped tick, so the sweep tested nothing");
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(4000 + 100 * line));
    check_loop_registers();

    // a window with the offsets the loop reached
    wait_frame(FILL_FRAMES - 1);
    tick(8);
    check_loop_registers();
    wait_frame(model.frame0_index + 176);
    tick(8);
  endtask

  // Ticks in every slot of a frame
  task automatic run_tick_midframe();
    bit [2:0] map [8] = '{7, 3, 5, 1, 6, 2, 4, 0};
    int slots [8] = '{0, 3, 5, 1, 7, 6, 2, 4};
    watchdog_cycles = 18000;
    minimum_window_beats = 8 * 5 * 8;
    bring_up(map, 1);
    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(scaled(300 + 4000 * line + 3 * line)));
    wait_frame(2);
    tick(8);
    wait_frame(FILL_FRAMES - 1);
    tick(8);
    foreach (slots[i]) begin
      // the last tick also moves two offsets, whose later beats in the tick's frame keep the old ones
      if (i == 7) begin
        write_register(BASE + 2, 12345);
        write_register(BASE + 5, 777);
      end
      wait_frame(model.frame0_index + 165);
      tick_slot = slots[i];
      do @(cycle_done); while (tick_slot >= 0);
      if (i == 0) begin
        wait_cycles(6);
        tick_now = 1;
      end
      wait_cycles(UPDATE_CYCLES + 2);
      check_register(STATUS);
    end
    check_loop_registers();
    expect_tick_dropped(1, "tick_midframe: tick in T+7");
    wait_frame(model.frame0_index + 170);
  endtask

  // Run selection

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    if (DEPTH != 512 && DEPTH != 256) fail($sformatf("SWA_DEPTH is %0d, the block is built with 512 or 256", DEPTH));
    if (!model.load_coefficients($sformatf("tests/cases/coef_taps%0d.hex", TAPS))) begin
      fail(model.problem);
      model.problem = "";
    end
    case (test_name)
      "workload": run_workload();
      "bounds": run_bounds();
      "loop_common": run_loop_common();
      "loop_single": run_loop_single();
      "windup": run_windup();
      "slot_change": run_slot_change();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "early_tick": run_early_tick();
      "registers": run_registers();
      "te_port": run_te_port();
      "tick_midframe": run_tick_midframe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(PIPELINE_CYCLES + 2);
    finish_run();
  end

endmodule
