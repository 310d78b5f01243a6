# Trial of a metal-only change on the short-reach derivative's layout: make layout-eco, then
# signoff run signoff/swa_short_eco_trial.toml -D layout=<ECO_DIR> --only frozen,slack,routing,antenna,drc,lvs
include = "signoff/swa_short.toml"

# The start is the routed database that the change began from, written as DEF by the layout-eco
# target from its copy in the changed layout's folder
[frozen]
start = "$layout/eco_start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after tape-out may rewire connections on met1 to met4 only, so every cell and filler keeps its master and place, and the pins, their order and the outline stay those of the release"
