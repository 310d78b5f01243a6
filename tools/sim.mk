# Four-state simulation targets (poppy), included by the top Makefile

PYTHON ?= python3
SYN_DIR ?= build/syn
SIM_THREADS ?= 2
SIMULATE := tools/simulate.sh
FOURSTATE := $(PYTHON) scripts/fourstate.py --simulator $(SIMULATE)
COMPARE := $(PYTHON) scripts/compare_kits.py --simulator $(SIMULATE)
NETLISTS := --sky130-netlist $(SYN_DIR)/sky130/swa.v --ihp-netlist $(SYN_DIR)/ihp/swa.v

export SIM_THREADS

.PHONY: fourstate fourstate-rtl fourstate-netlist compare-kits compare-kits-rtl compare-kits-final

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(FOURSTATE) --kit sky130 --view rtl
	$(FOURSTATE) --kit ihp --view rtl

fourstate-netlist: $(SYN_DIR)/sky130/swa.v $(SYN_DIR)/ihp/swa.v
	$(FOURSTATE) --kit sky130 --view netlist --netlist $(SYN_DIR)/sky130/swa.v
	$(FOURSTATE) --kit ihp --view netlist --netlist $(SYN_DIR)/ihp/swa.v

# The two kits run side by side, so each run gets half of the four threads.
compare-kits: $(SYN_DIR)/sky130/swa.v $(SYN_DIR)/ihp/swa.v
	$(COMPARE) --view netlist --scenario workload $(NETLISTS)
	$(COMPARE) --view netlist --scenario resets --cycles 8000 $(NETLISTS)
	$(COMPARE) --view netlist --scenario loop_hold $(NETLISTS)
	$(COMPARE) --view netlist --scenario dropped_ticks $(NETLISTS)

# The routed sky130 netlist against the IHP one. scan_out is left out, because the sky130 chains
# end on functional registers there, some without a reset, while the IHP netlist has no chains
# and ties it low. With scan_en low it carries no function.
FINAL_NETLIST ?= build/pnr/sky130/final.v

compare-kits-final: $(FINAL_NETLIST) $(SYN_DIR)/ihp/swa.v
	$(COMPARE) --view netlist --scenario workload --ignore scan_out --build build/verify/final \
	  --sky130-netlist $(FINAL_NETLIST) --ihp-netlist $(SYN_DIR)/ihp/swa.v
	$(COMPARE) --view netlist --scenario resets --cycles 8000 --ignore scan_out --build build/verify/final \
	  --sky130-netlist $(FINAL_NETLIST) --ihp-netlist $(SYN_DIR)/ihp/swa.v
	$(COMPARE) --view netlist --scenario loop_hold --ignore scan_out --build build/verify/final \
	  --sky130-netlist $(FINAL_NETLIST) --ihp-netlist $(SYN_DIR)/ihp/swa.v
	$(COMPARE) --view netlist --scenario dropped_ticks --ignore scan_out --build build/verify/final \
	  --sky130-netlist $(FINAL_NETLIST) --ihp-netlist $(SYN_DIR)/ihp/swa.v

compare-kits-rtl:
	$(COMPARE) --view rtl --scenario workload
	$(COMPARE) --view rtl --scenario resets --cycles 8000
	$(COMPARE) --view rtl --scenario loop_hold
	$(COMPARE) --view rtl --scenario dropped_ticks

# The metal-only trial's routed netlist against the IHP netlist: every output port equal in every
# cycle, except that each ID read gives the trial's revision 0x03 where the reference gives 0x02
ECO_TRIAL_NETLIST ?= build/pnr/eco_trial/final.v
TRIAL_COMPARE = $(COMPARE) --view netlist --ignore scan_out --changed-read 0x53574102 0x53574103 \
  --ihp-netlist $(SYN_DIR)/ihp/swa.v

.PHONY: eco-trial-function eco-trial-function-bad

eco-trial-function: $(ECO_TRIAL_NETLIST) $(SYN_DIR)/ihp/swa.v
	$(TRIAL_COMPARE) --scenario workload --build build/verify/eco_trial --sky130-netlist $(ECO_TRIAL_NETLIST)
	$(TRIAL_COMPARE) --scenario resets --cycles 8000 --build build/verify/eco_trial --sky130-netlist $(ECO_TRIAL_NETLIST)

# The release's routed netlist, which still reads 0x02, must fail the same comparison
eco-trial-function-bad: $(FINAL_NETLIST) $(SYN_DIR)/ihp/swa.v
	@mkdir -p build/verify/eco_trial_bad
	! $(TRIAL_COMPARE) --scenario resets --cycles 8000 --build build/verify/eco_trial_bad --sky130-netlist $(FINAL_NETLIST) \
	  > build/verify/eco_trial_bad/compare.log 2>&1
	grep "reads the reference value 53574102" build/verify/eco_trial_bad/compare.log
