# Petworth-SWA short-reach derivative's IHP reference on ihp-sg13g2 (eight 256x32 two-port
# macros), synthesized only: the specification's limits.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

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
driver = "sg13g2_buf_4"
load_ff = 10

