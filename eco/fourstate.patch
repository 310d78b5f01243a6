diff -ru a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -1,4 +1,4 @@
-// Four-state harness: both resets, loop hold, workload replay, unknown-value check and port trace
+// Four-state harness: both resets, loop hold, dropped ticks, workload replay, unknown-value check and port trace
 `timescale 1ns / 1ps
 
 module fourstate_tb;
@@ -26,6 +26,8 @@
   longint reg_reset_line = 5000;
   int reg_reset_length = 3;
   longint hold_start_line = 4000;
+  longint clear_period = 1500;
+  longint tick_period = 3000;
 
   initial begin
     void'($value$plusargs("stimulus=%s", stimulus_path));
@@ -39,10 +41,25 @@
     void'($value$plusargs("extra_tick_line=%d", extra_tick_line));
     void'($value$plusargs("reg_reset_line=%d", reg_reset_line));
     void'($value$plusargs("hold_start_line=%d", hold_start_line));
+    void'($value$plusargs("clear_period=%d", clear_period));
+    void'($value$plusargs("tick_period=%d", tick_period));
     if ($test$plusargs("no_core_reset")) core_reset_used = 0;
     if ($test$plusargs("no_reg_reset")) reg_reset_used = 0;
   end
 
+  // Dropped ticks
+
+  // A tick every tick_period lines, and after each tick one in every cycle from T+1 to T+13 (the
+  // last is accepted and opens the next window). A write of 1 clears FLAGS.tick_dropped every
+  // clear_period lines. Both kits see the same ticks, so the traces compare the flag.
+  localparam logic [15:0] ADDRESS_FLAGS = 16'h0004;
+  localparam logic [31:0] TICK_DROPPED = 32'h0002_0000;
+
+  longint last_tick_line = -1000;
+  int     extra_ticks;
+  int     flag_reads_set;
+  int     flag_reads_clear;
+
   // Clocks
 
   logic clk = 1'b0;
@@ -251,6 +268,10 @@
         busy = 0;
         accesses_done++;
         if (!current.write) last_read[current.address] = data_now;
+        if (!current.write && current.address == ADDRESS_FLAGS) begin
+          if (data_now[17] === 1'b1) flag_reads_set++;
+          else if (flag_reads_set > 0) flag_reads_clear++;
+        end
       end else if (busy && reg_cycle - started > ACK_TIMEOUT_CYCLES) begin
         problem($sformatf("no reg_ack for the access to %h within %0d reg_clk cycles",
                           current.address, ACK_TIMEOUT_CYCLES));
@@ -299,6 +320,17 @@
     problem($sformatf("unknown %s = %s in %s", port, value, where));
   endfunction
 
+  function automatic bit dropped_step(longint at, bit workload_tick);
+    bit tick;
+    bit extra;
+    tick = workload_tick || at % tick_period == tick_period / 3;
+    extra = !tick && at > last_tick_line && at <= last_tick_line + 13;
+    if (extra) extra_ticks++;
+    if (tick) last_tick_line = at;
+    if (at % clear_period == clear_period / 2) queue_access(1, ADDRESS_FLAGS, TICK_DROPPED);
+    return tick || extra;
+  endfunction
+
   // Loop hold scenario
 
   // Line 7 is held over one loop update and released for the next, with an error of its own
@@ -450,6 +482,7 @@
       te_line_drive = word[22:20];
       te_error_drive = word[15:0];
       if (scenario == "loop_hold") hold_step(line - hold_start_line);
+      if (scenario == "dropped_ticks" && dropped_step(line, word[28])) sym_tick_drive = 1'b1;
       if (sym_tick_drive) ticks++;
       line++;
     end else begin
@@ -485,7 +518,7 @@
       "scan_in": floating[13] = 1;
       default: problem($sformatf("no input named %s to float", float_name));
     endcase
-    if (scenario != "workload" && scenario != "resets" && scenario != "loop_hold")
+    if (scenario != "workload" && scenario != "resets" && scenario != "loop_hold" && scenario != "dropped_ticks")
       problem($sformatf("no scenario named %s", scenario));
     if (trace_path != "") begin
       trace_file = $fopen(trace_path, "w");
@@ -527,6 +560,13 @@
                  HOLD_LINE, $signed(held_phase), $signed(held_integ), $signed(kept_phase), $signed(kept_integ),
                  $signed(released_phase), $signed(released_integ));
     end
+    if (scenario == "dropped_ticks") begin
+      if (flag_reads_set == 0 || flag_reads_clear == 0)
+        problem($sformatf("dropped ticks: %0d FLAGS reads with tick_dropped set and %0d clear after it",
+                          flag_reads_set, flag_reads_clear));
+      $display("fourstate: %0d extra ticks, %0d FLAGS reads with tick_dropped set, %0d clear after a set",
+               extra_ticks, flag_reads_set, flag_reads_clear);
+    end
     $display("fourstate: scenario %s, %0d workload lines, %0d ticks, %0d clk and %0d reg_clk cycles checked",
              scenario, line < 0 ? 0 : line, ticks,
              clk_checked, reg_checked);
