diff -ru a/tb/swa_reference.sv b/tb/swa_reference.sv
--- a/tb/swa_reference.sv
+++ b/tb/swa_reference.sv
@@ -16,7 +16,7 @@
   localparam int HISTORY = 4096;
   localparam int RING = 16;
 
-  localparam logic [31:0] ID_VALUE = 32'h5357_4101;
+  localparam logic [31:0] ID_VALUE = 32'h5357_4102;
 
   localparam int STATE_SEARCH = 0;
   localparam int STATE_LEARN = 1;
@@ -71,6 +71,7 @@
     bit [7:0] tag_flag;
     bit [7:0] overrun_flag;
     bit empty_flag;
+    bit tick_dropped;
     int tag_errors;
 
     // reset and framing
@@ -205,6 +206,7 @@
       tag_flag = 0;
       overrun_flag = 0;
       empty_flag = 0;
+      tick_dropped = 0;
       tag_errors = 0;
       in_reset = 1;
       first_cycle = 0;
@@ -431,6 +433,9 @@
         pending_error[te_line] = int'(signed'(te_error));
       end
 
+      // update_end falls back to -1 with a core reset, so a tick after one is never dropped
+      if (sym_tick && cycle <= update_end) tick_dropped = 1;
+
       if (sym_tick && was_locked && cycle > update_end) begin
         framed = 1;
         frame0_pending = 1;
@@ -450,7 +455,7 @@
       else if (address == 16'h0002) value = {20'b0, 4'(ki_shift), 4'b0, 4'(kp_shift)};
       else if (address == 16'h0003) value = {8'b0, active && running ? 8'hFF : 8'h00,
                                              filled() ? 8'hFF : 8'h00, 6'b0, framed, locked()};
-      else if (address == 16'h0004) value = {15'b0, empty_flag, overrun_flag, tag_flag};
+      else if (address == 16'h0004) value = {14'b0, tick_dropped, empty_flag, overrun_flag, tag_flag};
       else if (address == 16'h0005) value = 32'(tag_errors);
       else if (address == 16'h0006) value = {12'b0, 4'(mean_count), 16'(mean)};
       else if (address == 16'h0007) begin
@@ -476,6 +481,7 @@
         tag_flag &= ~data[7:0];
         overrun_flag &= ~data[15:8];
         empty_flag &= ~data[16];
+        tick_dropped &= ~data[17];
       end else if (address == 16'h0008) begin
         loop_hold = data[7:0];
       end else if (address >= 16'h0010 && address < 16'h0018) begin
diff -ru a/tb/swa_tb.sv b/tb/swa_tb.sv
--- a/tb/swa_tb.sv
+++ b/tb/swa_tb.sv
@@ -25,6 +25,8 @@
   localparam bit [15:0] PHASE = 16'h0020;
   localparam bit [15:0] INTEG = 16'h0028;
 
+  localparam bit [31:0] TICK_DROPPED = 32'h0002_0000;
+
   // Clocks
 
   real clk_period_ns = 12.58;
@@ -517,6 +519,40 @@
     while (te_queue.size() != 0) @(cycle_done);
   endtask
 
+  task automatic tick_next();
+    tick_now = 1;
+    do @(cycle_done); while (tick_now);
+  endtask
+
+  // Drives a tick in the next cycle of the given slot and a second one late cycles after
+  // it, then waits out the update window. Late up to 12 is a dropped tick.
+  task automatic tick_twice(int slot, int late);
+    longint first;
+    tick_slot = slot;
+    do @(cycle_done); while (tick_slot >= 0);
+    first = tick_cycle;
+    if (model.update_end != first + UPDATE_CYCLES)
+      fail($sformatf("the tick in cycle %0d was not taken", first));
+    wait_cycles(late - 1);
+    tick_next();
+    if (tick_cycle != first + late)
+      fail($sformatf("the second tick came %0d cycles after the first, the test needs %0d", tick_cycle - first, late));
+    if ((model.update_end == tick_cycle + UPDATE_CYCLES) != (late > UPDATE_CYCLES))
+      fail($sformatf("the reference took the tick in T+%0d as %s", late,
+                     late > UPDATE_CYCLES ? "dropped" : "accepted"));
+    while (cycle <= model.update_end) @(cycle_done);
+  endtask
+
+  // FLAGS against the reference, whose tick_dropped must be what the test expects
+  task automatic expect_tick_dropped(bit dropped, string what);
+    bit [31:0] value;
+    if (model.tick_dropped != dropped)
+      fail($sformatf("%s: the reference holds tick_dropped %0d, the test expects %0d", what, model.tick_dropped, dropped));
+    read_register(FLAGS, value);
+    if (value !== model.read(FLAGS))
+      fail($sformatf("%s: FLAGS expected %h, seen %h", what, model.read(FLAGS), value));
+  endtask
+
   task automatic start_traffic(bit [2:0] map [8]);
     for (int s = 0; s < 8; s++) begin
       plan_line[s] = map[s];
@@ -556,6 +592,92 @@
     reg_rst_n = 1'b1;
   endtask
 
+  // A FLAGS access around a dropped tick, located by the overrun row
+  //
+  // The caller puts every BASE out of range, so each update sets overrun[map[s]] at the end
+  // of cycle T+5+s, and the overrun bits give the core cycle A of an access, which the
+  // crossing does not fix. A clear of bits 17 and 15:8 keeps the overrun flags set in or
+  // after A, and a read returns those set before A. The tick dropped in cycle D must then stay set after the
+  // clear if D >= A, and read as 1 if D < A. Where the row leaves A open, only what holds
+  // for every A in the range is judged. A meeting is a trial with A pinned and D = A.
+  task automatic sweep_tick_dropped(bit clear, int trials, output int meetings);
+    bit [31:0] mask;
+    mask = TICK_DROPPED | 32'h0000_FF00;
+    meetings = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      int post_lead;
+      int drop_late;
+      int id;
+      int count;
+      int position;
+      longint tick_at;
+      longint drop_at;
+      longint earliest;
+      longint latest;
+      bit [7:0] row;
+      bit [31:0] value;
+      bit expected;
+      bit decided;
+
+      post_lead = 2 + trial % 5;
+      drop_late = 3 + post_lead + trial / 5;
+
+      // the crossing idle, so that the access starts when it is posted
+      repeat (6) @(reg_cycle_done);
+      tick_next();
+      tick_at = tick_cycle;
+      if (model.update_end != tick_at + UPDATE_CYCLES || model.overrun_flag != 8'hFF)
+        fail("FLAGS sweep: the tick was not taken or not every line was refused");
+      while (cycle < tick_at + UPDATE_CYCLES) begin
+        if (cycle == tick_at + post_lead)
+          id = reg_post(clear, FLAGS, clear ? mask : 32'd0, CHECK_NONE, 0, 0);
+        if (cycle == tick_at + drop_late - 1) tick_now = 1;
+        @(cycle_done);
+        if (cycle == tick_at + drop_late && (tick_cycle != cycle || !model.tick_dropped))
+          fail($sformatf("FLAGS sweep: no tick was dropped in cycle %0d", cycle));
+      end
+      drop_at = tick_at + drop_late;
+      wait (reg_done_id >= id);
+      value = reg_result;
+      while (cycle <= model.update_end) @(cycle_done);
+      if (clear) read_register(FLAGS, value);
+
+      count = 0;
+      for (int s = 0; s < 8; s++) begin
+        row[s] = value[8 + model.map[s]];
+        count += row[s];
+        if (s > 0 && row[s] != row[s - 1] && row[s] != clear)
+          fail($sformatf("FLAGS %h: the overrun flags of the update in cycle %0d are not kept in slot order", value, tick_at));
+      end
+      position = clear ? 8 - count : count;
+      earliest = position == 0 ? -1 : tick_at + 5 + position;
+      latest = position == 8 ? longint'(1) << 40 : tick_at + 5 + position;
+
+      decided = drop_at < earliest || drop_at >= latest;
+      expected = clear ? drop_at >= latest : drop_at < earliest;
+      if (decided && value[17] != expected)
+        fail($sformatf("FLAGS %h after a %s in cycle %s: the tick dropped in cycle T+%0d %s",
+                       value, clear ? "clear of bit 17" : "read",
+                       earliest == latest ? $sformatf("T+%0d", earliest - tick_at) :
+                       position == 0 ? "T+5 or earlier" : "T+13 or later",
+                       drop_late, clear ? (expected ? "was cleared" : "was kept")
+                                        : (expected ? "read as 0" : "read as 1")));
+      if ((value & ~mask) !== (model.read(FLAGS) & ~mask))
+        fail($sformatf("FLAGS %h, the reference has %h outside bits 17 and 15:8", value, model.read(FLAGS)));
+      if (earliest == latest && earliest == drop_at) meetings++;
+
+      // the reference takes the outcome seen, as the access's cycle is not known to it
+      if (clear) begin
+        model.overrun_flag = value[15:8];
+        model.tick_dropped = value[17];
+        check_register(FLAGS);
+      end else begin
+        expect_tick_dropped(1, "FLAGS read after a read across a dropped tick");
+      end
+      write_register(FLAGS, mask);
+    end
+  endtask
+
   task automatic bring_up(bit [2:0] map [8], bit traffic);
     wait_cycles(6);
     release_register_reset();
@@ -1328,6 +1450,7 @@
   task automatic run_core_reset();
     bit [2:0] map [8] = '{6, 3, 0, 5, 2, 7, 4, 1};
     int id;
+    longint tick_at;
     watchdog_cycles = 14000;
     minimum_window_beats = 24 * 8;
     bring_up(map, 1);
@@ -1442,6 +1565,31 @@
     tick(8);
     check_loop_registers();
     expect_register(OFFSET, 132);
+
+    // A core reset in the update window after a dropped tick clears tick_dropped. Ticks in
+    // every cycle from the window through the reset until lock set nothing, the one in the
+    // first cycle after the reset among them. A FLAGS read posted in reset waits for the
+    // core and is performed as soon as it leaves reset.
+    tick_twice(8, 3);
+    expect_tick_dropped(1, "core_reset: ticks in T and T+3");
+    tick_next();
+    tick_at = tick_cycle;
+    while (!(rst_n === 1'b1 && cycle > tick_at + 12 && model.locked())) begin
+      if (cycle == tick_at + 3) begin
+        #(1.0);
+        rst_n = 1'b0;
+        id = reg_post(0, FLAGS, 0, CHECK_VALUE, 0, 0);
+      end
+      if (cycle == tick_at + 12) begin
+        #(1.0);
+        rst_n = 1'b1;
+      end
+      tick_now = 1;
+      @(cycle_done);
+    end
+    wait (reg_done_id >= id);
+    expect_tick_dropped(0, "core_reset: ticks from an update window through a core reset until lock");
+    expect_register(STATUS, 32'h0000_0001);
   endtask
 
   // Register-side reset alone, cutting a request at several points
@@ -1454,7 +1602,8 @@
     wait_frame(2);
     tick(8);
     wait_frame(256);
-    tick(8);
+    tick_twice(8, 4);
+    expect_tick_dropped(1, "reg_reset: ticks in T and T+4");
 
     // lines 0, 2, 5 and 7 held through every register-side reset
     write_register(LOOP_HOLD, 32'h0000_00A5);
@@ -1464,6 +1613,7 @@
       int cut_id;
       int next_id;
       int hold_id;
+      int flags_id;
       int delay;
       bit cut_write;
       bit [31:0] old_base;
@@ -1489,9 +1639,10 @@
         fail($sformatf("reg_ack %b and reg_rdata %h did not fall with reg_rst_n", reg_ack, reg_rdata));
       next_id = reg_post(0, BASE + 5, 0, CHECK_VALUE, 1005, 0);
       hold_id = reg_post(0, LOOP_HOLD, 0, CHECK_VALUE, 32'h0000_00A5, 0);
+      flags_id = reg_post(0, FLAGS, 0, CHECK_VALUE, TICK_DROPPED, 0);
       repeat (2 + trial % 3) @(reg_cycle_done);
       release_register_reset();
-      wait (reg_done_id >= hold_id);
+      wait (reg_done_id >= flags_id);
 
       // the cut write lands once or not at all
       reg_access(0, BASE + 2, 0, CHECK_EITHER, old_base, cut_write ? 32'(2000 + trial) : old_base, value);
@@ -1530,6 +1681,7 @@
     do @(cycle_done); while (tick_slot >= 0);
     wait_locked();
     expect_register(STATUS, 32'h0000_0001);
+    expect_tick_dropped(0, "early_tick: tick in the learning frame");
 
     // frame 0 at m = 4: this symbol stays silent although the buffers fill during it
     wait_frame(3);
@@ -1563,6 +1715,7 @@
     bit [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0A04};
     bit [31:0] flags;
     int split_trials;
+    int meetings;
     watchdog_cycles = 90000;
     minimum_window_beats = 0;
     for (int address = 0; address < 8; address++) defined.push_back(16'(address));
@@ -1654,9 +1807,9 @@
     plan_line[8] = map[0];
     wait_frame(model.frame + 1);
     restore_plan(map);
-    tick(8);
+    tick_twice(8, UPDATE_CYCLES);
     wait_frame(model.frame + 2);
-    flags = 32'h0001_8000;
+    flags = 32'h0003_8000;
     flags[map[2]] = 1;
     flags[map[5]] = 1;
     expect_register(FLAGS, flags);
@@ -1670,7 +1823,11 @@
     check_register(FLAGS);
     write_register(FLAGS, 32'h0001_0000);
     check_register(FLAGS);
+    write_register(FLAGS, 32'hFFFC_0000);
+    expect_register(FLAGS, TICK_DROPPED | 32'(1) << map[5]);
     write_register(FLAGS, 32'(1) << map[5]);
+    expect_register(FLAGS, TICK_DROPPED);
+    write_register(FLAGS, TICK_DROPPED);
     expect_register(FLAGS, 0);
 
     // A clear that meets a row of new flags: a gap of nine cycles puts one tag error on
@@ -1726,6 +1883,12 @@
     if (split_trials == 0) fail("no clear landed inside its row of tag errors, so the sweep tested nothing");
     check_register(TAG_ERRORS);
 
+    // the clear of tick_dropped in and around the cycle of a dropped tick
+    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 0);
+    sweep_tick_dropped(1, 20, meetings);
+    $display("registers: %0d of 20 clears of bit 17 were performed in the cycle of their dropped tick", meetings);
+    if (meetings == 0) fail("no clear of bit 17 met its dropped tick, so the sweep tested nothing");
+
     // TAG_ERRORS saturates: nine faulty slots a frame until past 0xFFFF
     wait_frame(model.frame + 1);
     for (int s = 0; s < 8; s++) plan_valid[s] = 0;
@@ -1764,7 +1927,8 @@
     longint tick_at;
     int mean_old_reads;
     int mean_new_reads;
-    watchdog_cycles = 12000;
+    int meetings;
+    watchdog_cycles = 20000;
     minimum_window_beats = 16 * 8;
     bring_up(map, 1);
     for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(4000 + 100 * line));
@@ -1838,6 +2002,7 @@
       fail("te_ready came back early after a tick inside the update window");
     check_loop_registers();
     if (model.ticks_accepted != 8) fail($sformatf("the model accepted %0d ticks, the test expects 8", model.ticks_accepted));
+    expect_tick_dropped(1, "te_port: tick in T+6");
 
     // ERROR_MEAN read across its own update, posted one cycle later after the tick in each
     // trial. Mean and count both change at the end of T+11, so a read returns the whole old
@@ -1870,6 +2035,26 @@
       fail("the ERROR_MEAN reads did not straddle the update, so the sweep tested nothing");
     check_loop_registers();
 
+    // a tick in each cycle of the update window and one just after it
+    write_register(FLAGS, TICK_DROPPED);
+    expect_tick_dropped(0, "te_port: FLAGS after a write of 1 to bit 17");
+    for (int late = 1; late <= UPDATE_CYCLES + 1; late++) begin
+      tick_twice(late % FRAME_CYCLES, late);
+      expect_tick_dropped(late <= UPDATE_CYCLES, $sformatf("te_port: ticks in T and T+%0d", late));
+      if (late <= UPDATE_CYCLES) begin
+        write_register(FLAGS, TICK_DROPPED);
+        expect_tick_dropped(0, $sformatf("te_port: a write of 1 to bit 17 after the ticks in T and T+%0d", late));
+      end
+    end
+
+    // FLAGS read in and around the cycle of a dropped tick
+    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 0);
+    sweep_tick_dropped(0, 20, meetings);
+    $display("te_port: %0d of 20 FLAGS reads were performed in the cycle of their dropped tick", meetings);
+    if (meetings == 0) fail("no FLAGS read met its dropped tick, so the sweep tested nothing");
+    for (int line = 0; line < LINES; line++) write_register(BASE + 16'(line), 32'(4000 + 100 * line));
+    check_loop_registers();
+
     // a window with the offsets the loop reached
     wait_frame(256);
     tick(8);
@@ -1907,6 +2092,7 @@
       check_register(STATUS);
     end
     check_loop_registers();
+    expect_tick_dropped(1, "tick_midframe: tick in T+7");
     wait_frame(model.frame0_index + 170);
   endtask
 
