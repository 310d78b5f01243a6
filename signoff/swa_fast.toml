include = ["signoff/swa_fast.limits.toml", "signoff/swa_standard.toml", "signoff/swa_block.toml"]

# The standard outline
[vars]
layout = "build/pnr/sky130"
synth = "build/syn/sky130"

# Functional mode first, as the main mode; scan shift with clk at 25 MHz. CORE_PERIOD sets the
# grade's core clock in the constraint source.
[[mode]]
name = "func"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "sky130", CORE_PERIOD = "10.0" }

# The workload runs the core clock at the grade's period
[power]
workload = "test=workload +period_ns=10.0"
