diff -ru a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -1,4 +1,4 @@
-// Four-state harness: both resets, workload replay, unknown-value check and port trace
+// Four-state harness: both resets, loop hold, workload replay, unknown-value check and port trace
 `timescale 1ns / 1ps
 
 module fourstate_tb;
@@ -25,6 +25,7 @@
   longint extra_tick_line = 3600;
   longint reg_reset_line = 5000;
   int reg_reset_length = 3;
+  longint hold_start_line = 4000;
 
   initial begin
     void'($value$plusargs("stimulus=%s", stimulus_path));
@@ -37,6 +38,7 @@
     void'($value$plusargs("core_reset_line=%d", core_reset_line));
     void'($value$plusargs("extra_tick_line=%d", extra_tick_line));
     void'($value$plusargs("reg_reset_line=%d", reg_reset_line));
+    void'($value$plusargs("hold_start_line=%d", hold_start_line));
     if ($test$plusargs("no_core_reset")) core_reset_used = 0;
     if ($test$plusargs("no_reg_reset")) reg_reset_used = 0;
   end
@@ -206,9 +208,10 @@
   longint    reg_checked;
   bit        reg_reset_pending;
   int        reg_reset_left;
+  bit [31:0] last_read [bit [15:0]];
 
   initial begin
-    for (int address = 'h00; address <= 'h07; address++) poll_address.push_back(16'(address));
+    for (int address = 'h00; address <= 'h08; address++) poll_address.push_back(16'(address));
     for (int address = 'h10; address <= 'h2F; address++) poll_address.push_back(16'(address));
   end
 
@@ -247,6 +250,7 @@
       if (busy && ack_now === 1'b1 && started != reg_cycle) begin
         busy = 0;
         accesses_done++;
+        if (!current.write) last_read[current.address] = data_now;
       end else if (busy && reg_cycle - started > ACK_TIMEOUT_CYCLES) begin
         problem($sformatf("no reg_ack for the access to %h within %0d reg_clk cycles",
                           current.address, ACK_TIMEOUT_CYCLES));
@@ -295,6 +299,116 @@
     problem($sformatf("unknown %s = %s in %s", port, value, where));
   endfunction
 
+  // Loop hold scenario
+
+  // Line 7 is held over one loop update and released for the next, with an error of its own
+  // pending for each, while line 0 goes on tracking. The bases of both lines keep the
+  // candidates of these errors in range, so no update is refused.
+  localparam int HOLD_LINE = 7;
+  localparam int TRACKING_LINE = 0;
+  localparam logic [15:0] HOLD_ERROR = 16'd48;
+  localparam logic [15:0] ADDRESS_LOOP_HOLD = 16'h0008;
+  localparam logic [15:0] ADDRESS_OFFSET = 16'h0018;
+  localparam logic [15:0] ADDRESS_PHASE = 16'h0020;
+  localparam logic [15:0] ADDRESS_INTEG = 16'h0028;
+
+  int        hold_checks;
+  bit [31:0] held_phase;
+  bit [31:0] held_integ;
+  bit [31:0] kept_phase;
+  bit [31:0] kept_integ;
+  bit [31:0] tracking_phase;
+  bit [31:0] released_phase;
+  bit [31:0] released_integ;
+
+  function automatic void queue_access(bit write, bit [15:0] address, bit [31:0] data);
+    access_queue.push_back('{write: write, address: address, data: data});
+  endfunction
+
+  function automatic bit [31:0] read_back(bit [15:0] address);
+    if (!last_read.exists(address)) begin
+      problem($sformatf("loop hold: no read of %h completed", address));
+      return '0;
+    end
+    return last_read[address];
+  endfunction
+
+  function automatic void drive_error(int error_line);
+    te_valid_drive = 1'b1;
+    te_line_drive = 3'(error_line);
+    te_error_drive = HOLD_ERROR;
+  endfunction
+
+  // Steps count workload lines from hold_start_line. Reads are checked 600 lines after they
+  // are queued, which leaves room for the poll in flight and the crossing.
+  function automatic void hold_step(longint step);
+    bit [31:0] value;
+    case (step)
+      0: begin
+        queue_access(1, ADDRESS_LOOP_HOLD, 32'(1) << HOLD_LINE);
+        queue_access(0, ADDRESS_LOOP_HOLD, 0);
+        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_PHASE + TRACKING_LINE, 0);
+      end
+      600: begin
+        value = read_back(ADDRESS_LOOP_HOLD);
+        if (value != 32'(1) << HOLD_LINE)
+          problem($sformatf("loop hold: LOOP_HOLD reads %h after the write of %h", value, 32'(1) << HOLD_LINE));
+        held_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
+        held_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
+        tracking_phase = read_back(ADDRESS_PHASE + TRACKING_LINE);
+        hold_checks++;
+      end
+      1000: drive_error(HOLD_LINE);
+      1009: drive_error(TRACKING_LINE);
+      2000: sym_tick_drive = 1'b1;
+      2200: begin
+        queue_access(0, ADDRESS_LOOP_HOLD, 0);
+        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_OFFSET + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_PHASE + TRACKING_LINE, 0);
+      end
+      2800: begin
+        kept_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
+        kept_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
+        if (kept_phase != held_phase || kept_integ != held_integ)
+          problem($sformatf("loop hold: held line %0d moved, PHASE %h to %h, INTEG %h to %h", HOLD_LINE,
+                            held_phase, kept_phase, held_integ, kept_integ));
+        if (read_back(ADDRESS_PHASE + TRACKING_LINE) == tracking_phase)
+          problem($sformatf("loop hold: line %0d did not track while line %0d was held, PHASE stays %h",
+                            TRACKING_LINE, HOLD_LINE, tracking_phase));
+        hold_checks++;
+      end
+      3000: begin
+        queue_access(1, ADDRESS_LOOP_HOLD, 0);
+        queue_access(0, ADDRESS_LOOP_HOLD, 0);
+      end
+      3600: begin
+        value = read_back(ADDRESS_LOOP_HOLD);
+        if (value != 0) problem($sformatf("loop hold: LOOP_HOLD reads %h after the write of 0", value));
+        hold_checks++;
+      end
+      4000: drive_error(HOLD_LINE);
+      5000: sym_tick_drive = 1'b1;
+      5200: begin
+        queue_access(0, ADDRESS_PHASE + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_INTEG + HOLD_LINE, 0);
+        queue_access(0, ADDRESS_OFFSET + HOLD_LINE, 0);
+      end
+      5800: begin
+        released_phase = read_back(ADDRESS_PHASE + HOLD_LINE);
+        released_integ = read_back(ADDRESS_INTEG + HOLD_LINE);
+        if (released_phase == held_phase || released_integ == held_integ)
+          problem($sformatf("loop hold: line %0d did not move after its release, PHASE %h, INTEG %h",
+                            HOLD_LINE, released_phase, released_integ));
+        hold_checks++;
+      end
+      default: ;
+    endcase
+  endfunction
+
   always @(negedge clk) begin
     logic [103:0] word;
     clk_cycle++;
@@ -335,6 +449,7 @@
       te_valid_drive = word[24];
       te_line_drive = word[22:20];
       te_error_drive = word[15:0];
+      if (scenario == "loop_hold") hold_step(line - hold_start_line);
       if (sym_tick_drive) ticks++;
       line++;
     end else begin
@@ -370,7 +485,8 @@
       "scan_in": floating[13] = 1;
       default: problem($sformatf("no input named %s to float", float_name));
     endcase
-    if (scenario != "workload" && scenario != "resets") problem($sformatf("no scenario named %s", scenario));
+    if (scenario != "workload" && scenario != "resets" && scenario != "loop_hold")
+      problem($sformatf("no scenario named %s", scenario));
     if (trace_path != "") begin
       trace_file = $fopen(trace_path, "w");
       if (trace_file == 0) problem($sformatf("cannot write %s", trace_path));
@@ -404,6 +520,13 @@
     if (ticks == 0) problem("the run drove no sym_tick");
     if (accesses_done == 0) problem("no register access completed");
     if (beats == 0) problem("no output beat with out_valid = 1 was seen");
+    if (scenario == "loop_hold") begin
+      if (hold_checks < 4) problem("the run ended before the loop hold was released and checked");
+      else
+        $display("fourstate: loop hold on line %0d, PHASE and INTEG %0d and %0d before the held update, %0d and %0d after it, %0d and %0d after the release",
+                 HOLD_LINE, $signed(held_phase), $signed(held_integ), $signed(kept_phase), $signed(kept_integ),
+                 $signed(released_phase), $signed(released_integ));
+    end
     $display("fourstate: scenario %s, %0d workload lines, %0d ticks, %0d clk and %0d reg_clk cycles checked",
              scenario, line < 0 ? 0 : line, ticks,
              clk_checked, reg_checked);
