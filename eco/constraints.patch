diff -ru a/constraints/swa.sdc b/constraints/swa.sdc
--- a/constraints/swa.sdc
+++ b/constraints/swa.sdc
@@ -184,7 +184,10 @@
     # The held write flag, address and data are loaded at the reg_clk edge that raises the request
     # and stay until the acknowledge is seen. The core takes them one clk edge after the request
     # has passed both synchronizer stages, so one clk period bounds them with room to spare.
-    set held [get_cells {u_reg_cdc.hold_write* u_reg_cdc.hold_address* u_reg_cdc.hold_data*}]
+    # Held data bits are found by their output nets: bit 17 is a spare flop wired in metal, which
+    # keeps the spare's instance name.
+    set held_data [get_pins -of_objects [get_nets u_reg_cdc.hold_data*] -filter "direction == output"]
+    set held [concat [get_cells {u_reg_cdc.hold_write* u_reg_cdc.hold_address*}] [get_cells -of_objects $held_data]]
     set_max_delay 12.58 -ignore_clock_latency -from $held -to [get_clocks clk]
     set_false_path -hold -from $held -to [get_clocks clk]
 
