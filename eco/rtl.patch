diff -ru a/rtl/swa.sv b/rtl/swa.sv
--- a/rtl/swa.sv
+++ b/rtl/swa.sv
@@ -108,6 +108,7 @@
   logic [3:0]       kp_shift;
   logic [3:0]       ki_shift;
   logic [7:0][14:0] base;
+  logic [7:0]       loop_hold;
 
   swa_timing_loop u_timing_loop (
     .clk        (clk),
@@ -125,6 +126,7 @@
     .kp_shift   (kp_shift),
     .ki_shift   (ki_shift),
     .base       (base),
+    .loop_hold  (loop_hold),
     .accept     (accept),
     .offset     (offset),
     .phase      (phase),
@@ -456,7 +458,8 @@
     .loop_clear       (loop_clear),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
-    .base             (base)
+    .base             (base),
+    .loop_hold        (loop_hold)
   );
 
   // Scan chains are stitched after placement
diff -ru a/rtl/swa_regs.sv b/rtl/swa_regs.sv
--- a/rtl/swa_regs.sv
+++ b/rtl/swa_regs.sv
@@ -35,14 +35,16 @@
   output logic             loop_clear,
   output logic [3:0]       kp_shift,
   output logic [3:0]       ki_shift,
-  output logic [7:0][14:0] base
+  output logic [7:0][14:0] base,
+  output logic [7:0]       loop_hold
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'h5357_4101;
-  localparam logic [15:0] ADDRESS_CTRL  = 16'h0001;
-  localparam logic [15:0] ADDRESS_GAIN  = 16'h0002;
-  localparam logic [15:0] ADDRESS_FLAGS = 16'h0004;
-  localparam logic [15:0] ADDRESS_BASE  = 16'h0010;
+  localparam logic [31:0] ID_VALUE          = 32'h5357_4101;
+  localparam logic [15:0] ADDRESS_CTRL      = 16'h0001;
+  localparam logic [15:0] ADDRESS_GAIN      = 16'h0002;
+  localparam logic [15:0] ADDRESS_FLAGS     = 16'h0004;
+  localparam logic [15:0] ADDRESS_LOOP_HOLD = 16'h0008;
+  localparam logic [15:0] ADDRESS_BASE      = 16'h0010;
 
   logic       register_write;
   logic [2:0] index;
@@ -69,6 +71,7 @@
       loop_clear <= 1'b0;
       kp_shift <= 4'd4;
       ki_shift <= 4'd10;
+      loop_hold <= 8'd0;
       for (int line = 0; line < 8; line++) begin
         base[line] <= 15'd128;
       end
@@ -81,6 +84,9 @@
         kp_shift <= access_write_data[3:0];
         ki_shift <= access_write_data[11:8];
       end
+      if (access_address == ADDRESS_LOOP_HOLD) begin
+        loop_hold <= access_write_data[7:0];
+      end
       for (int line = 0; line < 8; line++) begin
         if (access_address == ADDRESS_BASE + 16'(line)) begin
           base[line] <= access_write_data[14:0];
@@ -130,6 +136,11 @@
             default: read_value = {8'd0, slot_map};
           endcase
         end
+        3'd1: begin
+          if (index == 3'd0) begin
+            read_value = {24'd0, loop_hold};
+          end
+        end
         3'd2: read_value = {17'd0, base[index]};
         3'd3: read_value = {15'd0, offset[index]};
         3'd4: read_value = {{8{phase[index][23]}}, phase[index]};
diff -ru a/rtl/swa_timing_loop.sv b/rtl/swa_timing_loop.sv
--- a/rtl/swa_timing_loop.sv
+++ b/rtl/swa_timing_loop.sv
@@ -26,6 +26,7 @@
   input  logic [3:0]       kp_shift,
   input  logic [3:0]       ki_shift,
   input  logic [7:0][14:0] base,
+  input  logic [7:0]       loop_hold,
 
   output logic             accept,
   output logic [7:0][16:0] offset,
@@ -208,7 +209,7 @@
     end else begin
       stage1_valid <= update_active;
       stage1_line <= update_line;
-      stage1_apply <= selected_pending & loop_enable;
+      stage1_apply <= selected_pending & loop_enable & ~loop_hold[update_line];
       stage1_clear <= loop_clear;
     end
   end
