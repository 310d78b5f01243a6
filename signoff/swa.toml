include = ["signoff/swa.limits.toml", "signoff/swa_standard.toml", "signoff/swa_block.toml"]

# The standard outline
[vars]
layout = "build/pnr/sky130"
synth = "build/syn/sky130"

# Functional mode first, as the main mode; scan shift with clk at 25 MHz. CORE_PERIOD sets the
# grade's core clock in the constraint source.
[[mode]]
name = "func"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }

[[mode]]
name = "shift"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "12.58" }
