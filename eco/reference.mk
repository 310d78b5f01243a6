# Release 1.1: IHP reference, kit comparison and hand-off views of the patched design

# IHP reference, through the release's own targets
ECO_IHP_DIR := $(ECO_DIR)/ihp
ECO_IHP_NETLIST := $(ECO_SYN_DIR)/ihp/swa.v
ECO_REFERENCE = $(MAKE) --no-print-directory IHP_CONFIG=signoff/swa_ihp_eco.toml IHP_DIR=$(ECO_IHP_DIR) \
  IHP_NETLIST=$(ECO_IHP_NETLIST)

.PHONY: eco-ihp-timing eco-ihp-checks
eco-ihp-timing: eco-synth
	$(ECO_REFERENCE) ihp-timing

eco-ihp-checks: eco-synth
	$(ECO_REFERENCE) ihp-checks

# Four-state runs and kit comparison with the patched harness
ECO_VERIFY_DIR := $(ECO_DIR)/verify
ECO_HARNESS := $(ECO_DIR)/tb/fourstate_tb.sv
ECO_FOURSTATE = $(FOURSTATE) --harness $(ECO_HARNESS) --build $(ECO_VERIFY_DIR)
ECO_COMPARE = $(COMPARE) --harness $(ECO_HARNESS) --sky130-design eco/design.json --ihp-design eco/swa_ihp.json
ECO_NETLISTS := --sky130-netlist $(ECO_SYN_DIR)/sky130/swa.v --ihp-netlist $(ECO_IHP_NETLIST)

.PHONY: eco-fourstate eco-compare-kits eco-compare-kits-final
eco-fourstate: eco-synth
	$(ECO_FOURSTATE) --kit sky130 --view rtl --design eco/design.json
	$(ECO_FOURSTATE) --kit ihp --view rtl --design eco/swa_ihp.json
	$(ECO_FOURSTATE) --kit sky130 --view netlist --netlist $(ECO_SYN_DIR)/sky130/swa.v
	$(ECO_FOURSTATE) --kit ihp --view netlist --netlist $(ECO_IHP_NETLIST)

eco-compare-kits: eco-synth
	$(ECO_COMPARE) --view netlist --scenario workload --build $(ECO_VERIFY_DIR) $(ECO_NETLISTS)
	$(ECO_COMPARE) --view netlist --scenario resets --cycles 8000 --build $(ECO_VERIFY_DIR) $(ECO_NETLISTS)
	$(ECO_COMPARE) --view netlist --scenario loop_hold --build $(ECO_VERIFY_DIR) $(ECO_NETLISTS)

# The routed ECO netlist against the IHP one, with scan_out left out as for the release
ECO_FINAL_NETLISTS := --sky130-netlist $(ECO_LAYOUT_DIR)/final.v --ihp-netlist $(ECO_IHP_NETLIST)

eco-compare-kits-final: eco-synth $(ECO_LAYOUT_DIR)/final.v
	$(ECO_COMPARE) --view netlist --scenario workload --ignore scan_out --build $(ECO_VERIFY_DIR)/final \
	  $(ECO_FINAL_NETLISTS)
	$(ECO_COMPARE) --view netlist --scenario resets --cycles 8000 --ignore scan_out --build $(ECO_VERIFY_DIR)/final \
	  $(ECO_FINAL_NETLISTS)
	$(ECO_COMPARE) --view netlist --scenario loop_hold --ignore scan_out --build $(ECO_VERIFY_DIR)/final \
	  $(ECO_FINAL_NETLISTS)

# Hand-off views of the ECO layout, made and checked as the release's
ECO_HANDOFF = $(ECO_REFERENCE) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_LAYOUT=$(ECO_LAYOUT_DIR)/final

.PHONY: handoff-eco handoff-eco-check
handoff-eco: eco-synth
	$(ECO_HANDOFF) handoff

handoff-eco-check: eco-synth
	$(ECO_HANDOFF) handoff-check
