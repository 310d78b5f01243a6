diff -ru a/rtl/swa.sv b/rtl/swa.sv
--- a/rtl/swa.sv
+++ b/rtl/swa.sv
@@ -97,6 +97,7 @@
   // Timing loop
 
   logic             accept;
+  logic             tick_dropped;
   logic [7:0][16:0] offset;
   logic [7:0][23:0] phase;
   logic [7:0][23:0] integ;
@@ -128,6 +129,7 @@
     .base       (base),
     .loop_hold  (loop_hold),
     .accept     (accept),
+    .tick_dropped(tick_dropped),
     .offset     (offset),
     .phase      (phase),
     .integ      (integ),
@@ -409,10 +411,10 @@
   logic        access;
   logic        access_write;
   logic [15:0] access_address;
-  logic [16:0] access_write_data;
+  logic [17:0] access_write_data;
   logic [31:0] read_data;
 
-  // No register holds bits above 16, so the crossing carries only those
+  // No register holds bits above 17 (FLAGS.tick_dropped), so the crossing carries only those
   swa_reg_cdc u_reg_cdc (
     .clk              (clk),
     .rst_n            (core_rst_n),
@@ -421,7 +423,7 @@
     .reg_req          (reg_req),
     .reg_write        (reg_write),
     .reg_addr         (reg_addr),
-    .reg_wdata        (reg_wdata[16:0]),
+    .reg_wdata        (reg_wdata[17:0]),
     .reg_ack          (reg_ack),
     .reg_rdata        (reg_rdata),
     .access           (access),
@@ -447,6 +449,7 @@
     .slot_map         (slot_map),
     .tag_error        (tag_error),
     .empty_slot       (empty_slot),
+    .tick_dropped     (tick_dropped),
     .tag_error_count  (tag_error_count),
     .overrun          (overrun),
     .error_mean       (error_mean),
diff -ru a/rtl/swa_reg_cdc.sv b/rtl/swa_reg_cdc.sv
--- a/rtl/swa_reg_cdc.sv
+++ b/rtl/swa_reg_cdc.sv
@@ -15,14 +15,14 @@
   input  logic        reg_req,
   input  logic        reg_write,
   input  logic [15:0] reg_addr,
-  input  logic [16:0] reg_wdata,
+  input  logic [17:0] reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
 
   output logic        access,
   output logic        access_write,
   output logic [15:0] access_address,
-  output logic [16:0] access_write_data,
+  output logic [17:0] access_write_data,
   input  logic [31:0] read_data
 );
 
@@ -39,7 +39,7 @@
   logic        flush;
   logic        hold_write;
   logic [15:0] hold_address;
-  logic [16:0] hold_data;
+  logic [17:0] hold_data;
   logic        acknowledge;
   logic        flush_acknowledge;
   logic        acknowledge_sync;
diff -ru a/rtl/swa_regs.sv b/rtl/swa_regs.sv
--- a/rtl/swa_regs.sv
+++ b/rtl/swa_regs.sv
@@ -13,7 +13,7 @@
   input  logic             access,
   input  logic             access_write,
   input  logic [15:0]      access_address,
-  input  logic [16:0]      access_write_data,
+  input  logic [17:0]      access_write_data,
   output logic [31:0]      read_data,
 
   input  logic             locked,
@@ -23,6 +23,7 @@
   input  logic [23:0]      slot_map,
   input  logic [7:0]       tag_error,
   input  logic             empty_slot,
+  input  logic             tick_dropped,
   input  logic [15:0]      tag_error_count,
   input  logic [7:0]       overrun,
   input  logic [15:0]      error_mean,
@@ -40,7 +41,7 @@
 );
 
   localparam logic [23:0] ID_PREFIX         = 24'h5357_41;
-  localparam logic [7:0]  REVISION          = 8'h01;
+  localparam logic [7:0]  REVISION          = 8'h02;
   localparam logic [15:0] ADDRESS_CTRL      = 16'h0001;
   localparam logic [15:0] ADDRESS_GAIN      = 16'h0002;
   localparam logic [15:0] ADDRESS_FLAGS     = 16'h0004;
@@ -107,24 +108,25 @@
 
   // Sticky flags, write 1 to clear
 
-  logic [16:0] flags;
-  logic [16:0] flags_clear;
+  logic [17:0] flags;
+  logic [17:0] flags_clear;
+  logic [17:0] flags_set;
 
-  assign flags_clear = (register_write && access_address == ADDRESS_FLAGS) ? access_write_data[16:0] : 17'd0;
+  assign flags_clear = (register_write && access_address == ADDRESS_FLAGS) ? access_write_data[17:0] : 18'd0;
+  assign flags_set = {tick_dropped, empty_slot, overrun, tag_error};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flags <= 17'd0;
+      flags <= 18'd0;
     end else begin
-      flags <= (flags & ~flags_clear) | {empty_slot, overrun, tag_error};
+      flags <= (flags & ~flags_clear) | flags_set;
     end
   end
 
   // A flag raised in the cycle of its clearing write stays set. The crossing fixes no
   // core cycle for an access, so the ports cannot show this rule.
   assert property (@(posedge clk) disable iff (!rst_n)
-    (flags & $past(flags_clear & {empty_slot, overrun, tag_error}))
-      == $past(flags_clear & {empty_slot, overrun, tag_error}));
+    (flags & $past(flags_clear & flags_set)) == $past(flags_clear & flags_set));
 
   // Read mux
 
@@ -140,7 +142,7 @@
             3'd1: read_value = {30'd0, loop_clear, loop_enable};
             3'd2: read_value = {20'd0, ki_shift, 4'd0, kp_shift};
             3'd3: read_value = {8'd0, {8{active}}, {8{filled}}, 6'd0, framed, locked};
-            3'd4: read_value = {15'd0, flags};
+            3'd4: read_value = {14'd0, flags};
             3'd5: read_value = {16'd0, tag_error_count};
             3'd6: read_value = {12'd0, error_count, error_mean};
             default: read_value = {8'd0, slot_map};
diff -ru a/rtl/swa_timing_loop.sv b/rtl/swa_timing_loop.sv
--- a/rtl/swa_timing_loop.sv
+++ b/rtl/swa_timing_loop.sv
@@ -29,6 +29,7 @@
   input  logic [7:0]       loop_hold,
 
   output logic             accept,
+  output logic             tick_dropped,
   output logic [7:0][16:0] offset,
   output logic [7:0][23:0] phase,
   output logic [7:0][23:0] integ,
@@ -52,6 +53,10 @@
   // Ticks count from the slot-0 cycle of frame 0, right after the learning frame
   assign tick_accept = sym_tick & locked_next & te_ready;
 
+  // Release 2.2: a tick that only the update window refuses is dropped. Once locked, te_ready
+  // is 0 only in the window (cycles T+1 to T+12), since lock ends with the core reset alone.
+  assign tick_dropped = sym_tick & locked_next & ~te_ready;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       accept <= 1'b0;
