include = ["signoff/swa_compact.limits.toml", "signoff/swa_standard.toml", "signoff/swa_block.toml"]

# The compact derivative: the standard block's netlist and constraint source on an outline of
# 75% of its area (make layout-final OUTLINE=compact), at 79.488 MHz in both modes
[vars]
layout = "build/pnr/compact"
synth = "build/syn/sky130"

[[mode]]
name = "func"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }

[[mode]]
name = "shift"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }
