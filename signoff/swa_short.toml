include = ["signoff/swa_short.limits.toml", "signoff/swa_block.toml"]

# The short-reach derivative: the same sources at 256 words a line (SWA_DEPTH), its own netlist
# and layout (make layout-final OUTLINE=short), at 79.488 MHz in both modes
design = "designs/swa_short.json"

[vars]
layout = "build/pnr/short"
synth = "build/syn/short"

# The layout's copy of the SRAM's LEF carries an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }

[[mode]]
name = "shift"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }
