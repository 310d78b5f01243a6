# Petworth-SWA short-reach derivative on sky130hd: the specification's limits with eight
# 256x32 SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8), which halve the skew range to 14.5 us.
# Corners are the kit's defaults: ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold).

kind = "block"
kit = "sky130hd"
cells = 36000                  # the specification's size; synthesis is held to 1.5 times this

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Clocks: core 79.488 MHz, register port 50 MHz, scan shift 25 MHz.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.58
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.38]

# Port budgets in functional mode.

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["te_*", "sym_tick"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Figures printed by the testbench's sustained workload.

[[goal]]
figure = "bench_beats_per_cycle"
min = 0.888                    # one beat per cycle in eight cycles of nine

[[goal]]
figure = "bench_latency_cycles"
max = 11                       # input to aligned output, beyond the programmed delay

# Derivative outline: the same L (3:2 box less a northeast notch of 40% by 45%) at 45% starting
# utilization, with the standard block's synthesized cell area (0.1869 mm2) and eight macros of
# 479.78 x 397.5 um (1.5257 mm2). The core needs 3.806 mm2, a box of about 2656.6 x 1771.1 um.

[[goal]]
figure = "die_area_um2"
max = 4.71e6

# Workload power at tt with each SRAM port clocked only when selected, the standard block's
# budget. The figure includes the 6 mW that [power] adds to each SRAM.

[[goal]]
figure = "power_mw"
max = 95
