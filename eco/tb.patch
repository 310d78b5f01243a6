--- a/tb/swa_reference.sv
+++ b/tb/swa_reference.sv
@@ -56,6 +56,7 @@
     int kp_shift;
     int ki_shift;
     int base [LINES];
+    bit [7:0] loop_hold;
 
     // loop
     int offset [LINES];
@@ -188,6 +189,7 @@
       loop_clear = 0;
       kp_shift = 4;
       ki_shift = 10;
+      loop_hold = 0;
       for (int line = 0; line < LINES; line++) begin
         base[line] = 128;
         offset[line] = 128;
@@ -288,37 +290,42 @@
       if (tag_errors < 16'hFFFF) tag_errors++;
     endfunction
 
+    // One line's step of the next update with the given hold bit. It changes nothing, so
+    // the testbench can also ask for the outcome under the other value of the bit.
+    function void line_update(int line, bit hold, output int offset_new, output int integ_new,
+                              output int phase_new, output bit refused);
+      int candidate;
+      integ_new = integ[line];
+      phase_new = phase[line];
+      if (pending[line] && loop_enable && !hold) begin
+        integ_new = sat(longint'(integ[line]) + ((pending_error[line] * 256) >>> ki_shift), 24);
+        phase_new = sat(longint'(phase[line]) + ((pending_error[line] * 256) >>> kp_shift) + integ_new, 24);
+      end
+      if (loop_clear) begin
+        integ_new = 0;
+        phase_new = 0;
+      end
+      candidate = base[line] + (phase_new >>> 8);
+      refused = candidate < OFFSET_MIN || candidate > OFFSET_MAX;
+      offset_new = candidate;
+      if (refused) begin
+        offset_new = offset[line];
+        integ_new = integ[line];
+        phase_new = phase[line];
+      end
+    endfunction
+
     function void update();
       int total;
       int count;
       total = 0;
       count = 0;
       for (int line = 0; line < LINES; line++) begin
-        int error_value;
-        int integ_new;
-        int phase_new;
-        int candidate;
-        error_value = pending[line] ? pending_error[line] : 0;
-        integ_new = integ[line];
-        phase_new = phase[line];
-        if (pending[line] && loop_enable) begin
-          integ_new = sat(longint'(integ[line]) + ((error_value * 256) >>> ki_shift), 24);
-          phase_new = sat(longint'(phase[line]) + ((error_value * 256) >>> kp_shift) + integ_new, 24);
-        end
-        if (loop_clear) begin
-          integ_new = 0;
-          phase_new = 0;
-        end
-        candidate = base[line] + (phase_new >>> 8);
-        if (candidate >= OFFSET_MIN && candidate <= OFFSET_MAX) begin
-          offset[line] = candidate;
-          integ[line] = integ_new;
-          phase[line] = phase_new;
-        end else begin
-          overrun_flag[line] = 1;
-        end
+        bit refused;
+        line_update(line, loop_hold[line], offset[line], integ[line], phase[line], refused);
+        if (refused) overrun_flag[line] = 1;
         if (pending[line]) begin
-          total += error_value;
+          total += pending_error[line];
           count++;
         end
         pending[line] = 0;
@@ -450,6 +457,7 @@
         if (locked())
           for (int s = 0; s < 8; s++) value[3*s +: 3] = map[s];
       end
+      else if (address == 16'h0008) value = {24'b0, loop_hold};
       else if (address >= 16'h0010 && address < 16'h0018) value = 32'(base[line]);
       else if (address >= 16'h0018 && address < 16'h0020) value = 32'(offset[line]);
       else if (address >= 16'h0020 && address < 16'h0028) value = 32'(phase[line]);
@@ -468,6 +476,8 @@
         tag_flag &= ~data[7:0];
         overrun_flag &= ~data[15:8];
         empty_flag &= ~data[16];
+      end else if (address == 16'h0008) begin
+        loop_hold = data[7:0];
       end else if (address >= 16'h0010 && address < 16'h0018) begin
         base[address[2:0]] = data[14:0];
       end
--- a/tb/swa_tb.sv
+++ b/tb/swa_tb.sv
@@ -19,6 +19,7 @@
   localparam bit [15:0] TAG_ERRORS = 16'h0005;
   localparam bit [15:0] ERROR_MEAN = 16'h0006;
   localparam bit [15:0] SLOT_MAP = 16'h0007;
+  localparam bit [15:0] LOOP_HOLD = 16'h0008;
   localparam bit [15:0] BASE = 16'h0010;
   localparam bit [15:0] OFFSET = 16'h0018;
   localparam bit [15:0] PHASE = 16'h0020;
@@ -300,6 +301,8 @@
   int reg_cuts = 0;
   bit [31:0] reg_result = 0;
   bit reg_judging = 0;
+  longint reg_started_cycle = 0;
+  longint reg_done_cycle = 0;
   event reg_cycle_done;
 
   function automatic void reg_complete(logic [31:0] data_now);
@@ -331,6 +334,7 @@
         default: ;
       endcase
     end
+    reg_done_cycle = cycle;
     reg_done_id = reg_current.id;
   endfunction
 
@@ -382,6 +386,7 @@
           reg_current = reg_queue.pop_front();
           reg_busy = 1;
           reg_started = reg_cycle;
+          reg_started_cycle = cycle;
           reg_req = 1'b1;
           reg_write = reg_current.write;
           reg_addr = reg_current.address;
@@ -961,6 +966,269 @@
 
   task automatic run_loop_single();
     run_loop(0);
+    run_loop_hold();
+  endtask
+
+  task automatic read_loop_state(int line, output bit [31:0] offset_value, output bit [31:0] phase_value,
+                                 output bit [31:0] integ_value);
+    read_register(OFFSET + 16'(line), offset_value);
+    read_register(PHASE + 16'(line), phase_value);
+    read_register(INTEG + 16'(line), integ_value);
+  endtask
+
+  task automatic expect_loop_state(int line, bit [31:0] offset_value, bit [31:0] phase_value,
+                                   bit [31:0] integ_value);
+    expect_register(OFFSET + 16'(line), offset_value);
+    expect_register(PHASE + 16'(line), phase_value);
+    expect_register(INTEG + 16'(line), integ_value);
+  endtask
+
+  // LOOP_HOLD on single lines in mid-traffic, against loop_clear and a refused candidate,
+  // and written across the update window
+  task automatic run_loop_hold();
+    bit [31:0] offset_kept;
+    bit [31:0] phase_kept;
+    bit [31:0] integ_kept;
+    bit [31:0] phase_before [8];
+    bit [31:0] value;
+    int total;
+    int refused_base;
+    int split_trials;
+    bit [8:0] first_new_seen;
+    watchdog_cycles = 40000;
+
+    // line 6 held for three updates while the others track
+    for (int line = 0; line < LINES; line++) send_error(line, 20 + 6 * line);
+    wait_errors_taken();
+    tick(8);
+    check_loop_registers();
+    write_register(LOOP_HOLD, 32'h0000_0040);
+    expect_register(LOOP_HOLD, 32'h0000_0040);
+    for (int update = 0; update < 3; update++) begin
+      read_loop_state(6, offset_kept, phase_kept, integ_kept);
+      read_register(PHASE + 1, phase_before[1]);
+      read_register(PHASE + 2, phase_before[2]);
+      total = 0;
+      for (int line = 0; line < LINES; line++) begin
+        int error;
+        error = (update % 2 == 0 ? -1 : 1) * (12 + 5 * line);
+        send_error(line, error);
+        total += error;
+      end
+      wait_errors_taken();
+      tick(8);
+      check_loop_registers();
+      expect_loop_state(6, offset_kept, phase_kept, integ_kept);
+      for (int line = 1; line <= 2; line++) begin
+        read_register(PHASE + 16'(line), value);
+        if (value == phase_before[line])
+          fail($sformatf("line %0d stopped tracking while only line 6 was held", line));
+      end
+      expect_register(ERROR_MEAN, {12'b0, 4'd8, 16'(total / 8)});
+    end
+
+    // Released in mid-traffic. The error taken while the line was held was cleared unused,
+    // so line 6 stays until its next error.
+    write_register(LOOP_HOLD, 0);
+    expect_register(LOOP_HOLD, 0);
+    read_loop_state(6, offset_kept, phase_kept, integ_kept);
+    for (int line = 0; line < LINES; line++)
+      if (line != 6) send_error(line, 9 - 2 * line);
+    wait_errors_taken();
+    tick(8);
+    check_loop_registers();
+    expect_loop_state(6, offset_kept, phase_kept, integ_kept);
+
+    // an error taken while line 6 is held again counts once the hold is lifted before the update
+    write_register(LOOP_HOLD, 32'h0000_0040);
+    send_error(6, 40);
+    wait_errors_taken();
+    write_register(LOOP_HOLD, 0);
+    tick(8);
+    check_loop_registers();
+    read_register(PHASE + 6, value);
+    if (value == phase_kept) fail("line 6 did not track its error after LOOP_HOLD was released");
+
+    // loop_clear wins over the hold of lines 1 and 6
+    if (model.phase[1] == 0 || model.integ[1] == 0 || model.phase[6] == 0 || model.integ[6] == 0)
+      fail("loop hold: lines 1 and 6 have no phase term for loop_clear to clear");
+    write_register(LOOP_HOLD, 32'h0000_0042);
+    write_register(CTRL, 32'h0000_0003);
+    send_error(1, 30);
+    send_error(6, -30);
+    send_error(0, 30);
+    wait_errors_taken();
+    tick(8);
+    check_loop_registers();
+    expect_loop_state(1, 32'(model.base[1]), 0, 0);
+    expect_loop_state(6, 32'(model.base[6]), 0, 0);
+
+    // both lines stay held from zero once the clear is lifted
+    write_register(CTRL, 32'h0000_0001);
+    send_error(1, 30);
+    send_error(6, -30);
+    send_error(4, 30);
+    wait_errors_taken();
+    tick(8);
+    check_loop_registers();
+    expect_loop_state(1, 32'(model.base[1]), 0, 0);
+    expect_loop_state(6, 32'(model.base[6]), 0, 0);
+
+    // Line 2 held with a kept phase term that puts its candidate below 4.0 samples. The
+    // candidate is refused and flagged, although its error would have brought it into range.
+    write_register(LOOP_HOLD, 0);
+    for (int update = 0; update < 2; update++) begin
+      send_error(2, -32);
+      wait_errors_taken();
+      tick(8);
+    end
+    check_loop_registers();
+    refused_base = OFFSET_MIN - 1 - (model.phase[2] >>> 8);
+    write_register(FLAGS, 32'h0001_FFFF);
+    write_register(LOOP_HOLD, 32'h0000_0004);
+    write_register(BASE + 2, 32'(refused_base));
+    send_error(2, 32);
+    send_error(5, -20);
+    wait_errors_taken();
+    begin
+      int offset_free;
+      int integ_free;
+      int phase_free;
+      bit refused_free;
+      model.line_update(2, 0, offset_free, integ_free, phase_free, refused_free);
+      if (refused_free) fail("loop hold: line 2's error no longer brings its candidate into range");
+    end
+    read_loop_state(2, offset_kept, phase_kept, integ_kept);
+    tick(8);
+    check_loop_registers();
+    expect_loop_state(2, offset_kept, phase_kept, integ_kept);
+    expect_register(FLAGS, 32'h0000_0400);
+
+    // the kept phase term from an accepted base
+    write_register(FLAGS, 32'h0000_0400);
+    write_register(BASE + 2, 640);
+    send_error(2, 32);
+    wait_errors_taken();
+    tick(8);
+    check_loop_registers();
+    expect_loop_state(2, 32'(640 + (int'(phase_kept) >>> 8)), phase_kept, integ_kept);
+    expect_register(FLAGS, 0);
+
+    // LOOP_HOLD written around the update window with every bit inverted, posted from 9
+    // cycles before the tick to 9 after it, and three times at each step where the write
+    // lands inside the window. Each trial starts in step with the register port, so the
+    // passes start 0, 1 and 2 cycles apart to meet reg_clk at other phases. Lines handled
+    // after the write's cycle must use the new bit and the others the old one, so the lines
+    // split at most once in slot order, between the line handled in the write's cycle and
+    // the next. That cycle lies between the write's request and its acknowledge.
+    write_register(LOOP_HOLD, 32'h0000_005A);
+    split_trials = 0;
+    first_new_seen = 0;
+    for (int trial = 0; trial < 29; trial++) begin
+      int lead;
+      int id;
+      bit [7:0] old_hold;
+      bit [7:0] new_hold;
+      int offset_old [8];
+      int integ_old [8];
+      int phase_old [8];
+      int offset_new [8];
+      int integ_new [8];
+      int phase_new [8];
+      bit uses_new [8];
+      longint tick_at;
+      longint rise;
+      longint acknowledged;
+      int first_new;
+      int last_old;
+      lead = trial == 0 ? 9 : trial == 28 ? -9 : 2 - (trial - 1) % 9;
+      old_hold = model.loop_hold;
+      new_hold = ~old_hold;
+      for (int line = 0; line < LINES; line++)
+        send_error(line, ((trial / 2) % 2 == 0 ? 1 : -1) * (3 + line));
+      wait_errors_taken();
+      for (int line = 0; line < LINES; line++) begin
+        bit refused_old;
+        bit refused_new;
+        model.line_update(line, old_hold[line], offset_old[line], integ_old[line], phase_old[line], refused_old);
+        model.line_update(line, new_hold[line], offset_new[line], integ_new[line], phase_new[line], refused_new);
+        if (refused_old || refused_new || phase_old[line] == phase_new[line])
+          fail($sformatf("loop hold sweep: the errors no longer tell line %0d's two outcomes apart", line));
+      end
+
+      if (trial > 0 && trial < 28) wait_cycles((trial - 1) / 9);
+      if (lead >= 0) begin
+        id = reg_post(1, LOOP_HOLD, 32'(new_hold), CHECK_NONE, 0, 0);
+        wait_cycles(lead);
+        tick_now = 1;
+        do @(cycle_done); while (tick_now);
+      end else begin
+        tick_now = 1;
+        do @(cycle_done); while (tick_now);
+        wait_cycles(-lead - 1);
+        id = reg_post(1, LOOP_HOLD, 32'(new_hold), CHECK_NONE, 0, 0);
+      end
+      tick_at = tick_cycle;
+      if (model.update_end != tick_at + UPDATE_CYCLES) fail("loop hold sweep: the tick was not taken");
+      wait (reg_done_id >= id);
+      rise = reg_started_cycle;
+      acknowledged = reg_done_cycle;
+      while (cycle <= model.update_end) @(cycle_done);
+
+      // the bit each line used, told by its phase term
+      first_new = 8;
+      last_old = -1;
+      for (int s = 0; s < 8; s++) begin
+        int line;
+        longint handled;
+        line = model.map[s];
+        handled = tick_at + 2 + s;
+        reg_access(0, PHASE + 16'(line), 0, CHECK_EITHER, 32'(phase_old[line]), 32'(phase_new[line]), value);
+        uses_new[line] = value == 32'(phase_new[line]);
+        if (uses_new[line] && first_new == 8) first_new = s;
+        if (!uses_new[line]) last_old = s;
+        if (uses_new[line] && handled <= rise)
+          fail($sformatf("line %0d, handled in cycle %0d, used the LOOP_HOLD bit of a write whose request rose in cycle %0d",
+                         line, handled, rise));
+        if (!uses_new[line] && handled > acknowledged)
+          fail($sformatf("line %0d, handled in cycle %0d, used the LOOP_HOLD bit from before a write acknowledged in cycle %0d",
+                         line, handled, acknowledged));
+      end
+      if (last_old > first_new)
+        fail($sformatf("LOOP_HOLD %h written in the update window of cycle %0d: slot %0d used the new bit but the later slot %0d the old one",
+                       new_hold, tick_at, first_new, last_old));
+      first_new_seen[first_new] = 1;
+      if (first_new > 0 && first_new < 8) split_trials++;
+
+      // the model takes the outcome seen, as the write's cycle is not known to it
+      for (int line = 0; line < LINES; line++) begin
+        model.offset[line] = uses_new[line] ? offset_new[line] : offset_old[line];
+        model.integ[line] = uses_new[line] ? integ_new[line] : integ_old[line];
+        model.phase[line] = uses_new[line] ? phase_new[line] : phase_old[line];
+        if (!model.frame0_pending) model.symbol_offset[line] = model.offset[line];
+      end
+      check_loop_registers();
+      expect_register(LOOP_HOLD, 32'(new_hold));
+    end
+    $display("loop_single: %0d of 29 LOOP_HOLD writes split the lines of their update window, first slots with the new bit %b",
+             split_trials, first_new_seen);
+    if (first_new_seen != 9'h1FF)
+      fail($sformatf("the LOOP_HOLD writes did not reach every place in the update window (first slots with the new bit %b)",
+                     first_new_seen));
+
+    // A read decode that ignores an address bit shows only while the register it lands on
+    // holds a value, so the undefined addresses next to LOOP_HOLD and above the loop
+    // registers are read again here.
+    for (int line = 0; line < LINES; line++)
+      if (model.phase[line] == 0 || model.integ[line] == 0 || model.loop_hold == 0)
+        fail($sformatf("loop hold: line %0d's registers hold no value for the undefined reads to alias", line));
+    for (int address = 16'h0009; address < 16'h0010; address++) expect_register(16'(address), 0);
+    for (int address = 16'h0030; address < 16'h0040; address++) expect_register(16'(address), 0);
+
+    // a window with the offsets reached
+    write_register(LOOP_HOLD, 0);
+    wait_frame(model.frame0_index + 176);
+    tick(8);
   endtask
 
   // A line held at its bound by refusal moves back on the first reversed error
@@ -1068,8 +1336,18 @@
     write_register(CTRL, 32'h0000_0001);
     wait_frame(2);
     tick(8);
+
+    // line 4 held while line 0 tracks
+    write_register(LOOP_HOLD, 32'h0000_0010);
+    send_error(4, 64);
+    send_error(0, 64);
+    wait_errors_taken();
     wait_frame(256);
     tick(8);
+    check_loop_registers();
+    if (model.phase[0] == 0) fail("core reset: line 0 took no error, so the stimulus no longer shows line 4 held");
+    expect_register(PHASE + 4, 0);
+    expect_register(LOOP_HOLD, 32'h0000_0010);
     wait_frame(430);
 
     // a read in flight, a timing error and a tick during the reset
@@ -1088,9 +1366,12 @@
     expect_register(SLOT_MAP, slot_map_value(map));
     expect_register(STATUS, 32'h0000_0001);
     expect_register(CTRL, 0);
+    expect_register(LOOP_HOLD, 0);
     expect_register(BASE + 2, 128);
     check_register(FLAGS);
     check_register(TAG_ERRORS);
+
+    // line 4, held before the reset, takes the error that waited through it
     write_register(CTRL, 32'h0000_0001);
     wait_frame(3);
     tick(8);
@@ -1142,8 +1423,9 @@
     tick(8);
     check_register(STATUS);
 
-    // a core reset inside an update window, then an error for line 0 taken in the first
-    // cycle with te_ready, which the first update after the reset must apply
+    // a core reset inside an update window with line 0 held, then an error for line 0 taken
+    // in the first cycle with te_ready, which the first update after the reset must apply
+    write_register(LOOP_HOLD, 32'h0000_0001);
     tick_slot = 8;
     do @(cycle_done); while (tick_slot >= 0);
     assert_core_reset();
@@ -1155,6 +1437,7 @@
       fail($sformatf("the error waiting through the reset was taken %0d cycles after the core's first cycle, expected 1",
                      te_taken_cycle - model.first_cycle));
     wait_locked();
+    expect_register(LOOP_HOLD, 0);
     write_register(CTRL, 32'h0000_0001);
     tick(8);
     check_loop_registers();
@@ -1172,11 +1455,15 @@
     tick(8);
     wait_frame(256);
     tick(8);
+
+    // lines 0, 2, 5 and 7 held through every register-side reset
+    write_register(LOOP_HOLD, 32'h0000_00A5);
     wait_frame(420);
 
     for (int trial = 0; trial < 14; trial++) begin
       int cut_id;
       int next_id;
+      int hold_id;
       int delay;
       bit cut_write;
       bit [31:0] old_base;
@@ -1201,9 +1488,10 @@
       if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
         fail($sformatf("reg_ack %b and reg_rdata %h did not fall with reg_rst_n", reg_ack, reg_rdata));
       next_id = reg_post(0, BASE + 5, 0, CHECK_VALUE, 1005, 0);
+      hold_id = reg_post(0, LOOP_HOLD, 0, CHECK_VALUE, 32'h0000_00A5, 0);
       repeat (2 + trial % 3) @(reg_cycle_done);
       release_register_reset();
-      wait (reg_done_id >= next_id);
+      wait (reg_done_id >= hold_id);
 
       // the cut write lands once or not at all
       reg_access(0, BASE + 2, 0, CHECK_EITHER, old_base, cut_write ? 32'(2000 + trial) : old_base, value);
@@ -1216,6 +1504,10 @@
     check_register(STATUS);
     check_register(FLAGS);
 
+    // the held lines keep their phase while the others track
+    write_register(CTRL, 32'h0000_0001);
+    for (int line = 0; line < LINES; line++) send_error(line, 24 + 8 * line);
+    wait_errors_taken();
     wait_frame(model.frame0_index + 310);
     tick(8);
     check_loop_registers();
@@ -1264,15 +1556,17 @@
   task automatic run_registers();
     bit [2:0] map [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
     bit [15:0] defined [$];
-    bit [15:0] undefined [$] = '{16'h0008, 16'h0009, 16'h000C, 16'h000F, 16'h0030, 16'h0037,
-                                 16'h0038, 16'h003F, 16'h0040, 16'h0100, 16'h1001, 16'h1010,
-                                 16'h2018, 16'h4020, 16'h8028, 16'h8000, 16'hFFF0, 16'hFFFF};
+    bit [15:0] undefined [$] = '{16'h0009, 16'h000C, 16'h000F, 16'h0030, 16'h0037, 16'h0038,
+                                 16'h003F, 16'h0040, 16'h0048, 16'h0100, 16'h0808, 16'h1001,
+                                 16'h1010, 16'h2018, 16'h4020, 16'h8008, 16'h8028, 16'h8000,
+                                 16'hFFF0, 16'hFFFF};
     bit [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0A04};
     bit [31:0] flags;
     int split_trials;
     watchdog_cycles = 90000;
     minimum_window_beats = 0;
     for (int address = 0; address < 8; address++) defined.push_back(16'(address));
+    defined.push_back(LOOP_HOLD);
     for (int address = 16; address < 48; address++) defined.push_back(16'(address));
     bring_up(map, 0);
 
@@ -1285,6 +1579,7 @@
     expect_register(TAG_ERRORS, 0);
     expect_register(ERROR_MEAN, 0);
     expect_register(SLOT_MAP, 0);
+    expect_register(LOOP_HOLD, 0);
     for (int line = 0; line < LINES; line++) begin
       expect_register(BASE + 16'(line), 128);
       expect_register(OFFSET + 16'(line), 128);
@@ -1300,7 +1595,7 @@
 
     // read-only registers ignore writes
     foreach (defined[i])
-      if (defined[i] != CTRL && defined[i] != GAIN && defined[i] != FLAGS &&
+      if (defined[i] != CTRL && defined[i] != GAIN && defined[i] != FLAGS && defined[i] != LOOP_HOLD &&
           !(defined[i] >= BASE && defined[i] < BASE + 8)) begin
         write_register(defined[i], 32'hFFFF_FFFF);
         check_register(defined[i]);
@@ -1314,11 +1609,30 @@
       check_register(CTRL);
       write_register(GAIN, patterns[i]);
       check_register(GAIN);
+      write_register(LOOP_HOLD, patterns[i]);
+      check_register(LOOP_HOLD);
       for (int line = 0; line < LINES; line++) begin
         write_register(BASE + 16'(line), patterns[i] ^ 32'(line * 4097));
         check_register(BASE + 16'(line));
       end
     end
+
+    // LOOP_HOLD keeps bits 7:0 of every write, and the rest read 0
+    write_register(LOOP_HOLD, 32'hFFFF_FFFF);
+    expect_register(LOOP_HOLD, 32'h0000_00FF);
+    write_register(LOOP_HOLD, 32'hFFFF_FF00);
+    expect_register(LOOP_HOLD, 0);
+    write_register(LOOP_HOLD, 32'h8000_01A5);
+    expect_register(LOOP_HOLD, 32'h0000_00A5);
+    write_register(LOOP_HOLD, 32'h0000_005A);
+    expect_register(LOOP_HOLD, 32'h0000_005A);
+    check_register(CTRL);
+    check_register(GAIN);
+    check_register(FLAGS);
+    check_register(BASE);
+    foreach (undefined[i]) expect_register(undefined[i], 0);
+    write_register(LOOP_HOLD, 0);
+
     write_register(CTRL, 0);
     write_register(GAIN, 32'h0000_0A04);
     for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(128 + 1000 * line));
