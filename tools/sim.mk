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
# OUTLINE=compact takes the compact layout's netlist and folders, OUTLINE=short the derivative's,
# with its IHP netlist and its design descriptions, whose defines give the harness the depth
OUTLINE_SUFFIX := $(if $(filter compact short,$(OUTLINE)),_$(OUTLINE))
FINAL_NETLIST ?= build/pnr/$(if $(OUTLINE_SUFFIX),$(OUTLINE),sky130)/final.v
FINAL_VERIFY ?= build/verify/final$(OUTLINE_SUFFIX)
FINAL_IHP_NETLIST := $(SYN_DIR)/$(if $(filter short,$(OUTLINE)),short_ihp,ihp)/swa.v
FINAL_DESIGNS := $(if $(filter short,$(OUTLINE)),--sky130-design designs/swa_short.json --ihp-design designs/swa_short_ihp.json)
FINAL_COMPARE = $(COMPARE) --view netlist --ignore scan_out --build $(FINAL_VERIFY) $(FINAL_DESIGNS) \
  --sky130-netlist $(FINAL_NETLIST) --ihp-netlist $(FINAL_IHP_NETLIST)

compare-kits-final: $(FINAL_NETLIST) $(FINAL_IHP_NETLIST)
	$(FINAL_COMPARE) --scenario workload
	$(FINAL_COMPARE) --scenario resets --cycles 8000
	$(FINAL_COMPARE) --scenario loop_hold
	$(FINAL_COMPARE) --scenario dropped_ticks

# The routed netlist in four states after reset
.PHONY: fourstate-final
fourstate-final: $(FINAL_NETLIST)
	$(FOURSTATE) --kit sky130 --view netlist --netlist $(FINAL_NETLIST) --build $(FINAL_VERIFY) --name sky130_final \
	  $(if $(filter short,$(OUTLINE)),--design designs/swa_short.json)

# The derivative's synthesized netlists: four states after reset on each kit, and the kits by cycle
SHORT_DESIGNS := --sky130-design designs/swa_short.json --ihp-design designs/swa_short_ihp.json
SHORT_NETLISTS := --sky130-netlist $(SYN_DIR)/short/swa.v --ihp-netlist $(SYN_DIR)/short_ihp/swa.v
SHORT_COMPARE = $(COMPARE) --view netlist --build build/verify/short $(SHORT_DESIGNS) $(SHORT_NETLISTS)

.PHONY: fourstate-short compare-kits-short
fourstate-short: $(SYN_DIR)/short/swa.v $(SYN_DIR)/short_ihp/swa.v
	$(FOURSTATE) --kit sky130 --view rtl --design designs/swa_short.json --build build/verify/short
	$(FOURSTATE) --kit sky130 --view netlist --netlist $(SYN_DIR)/short/swa.v --design designs/swa_short.json \
	  --build build/verify/short
	$(FOURSTATE) --kit ihp --view netlist --netlist $(SYN_DIR)/short_ihp/swa.v --design designs/swa_short_ihp.json \
	  --build build/verify/short

compare-kits-short: $(SYN_DIR)/short/swa.v $(SYN_DIR)/short_ihp/swa.v
	$(SHORT_COMPARE) --scenario workload
	$(SHORT_COMPARE) --scenario resets --cycles 8000
	$(SHORT_COMPARE) --scenario loop_hold
	$(SHORT_COMPARE) --scenario dropped_ticks

compare-kits-rtl:
	$(COMPARE) --view rtl --scenario workload
	$(COMPARE) --view rtl --scenario resets --cycles 8000
	$(COMPARE) --view rtl --scenario loop_hold
	$(COMPARE) --view rtl --scenario dropped_ticks

# The metal-only trial's routed netlist against the IHP netlist: every output port equal in every
# cycle, except that each ID read gives the trial's revision 0x03 where the reference gives 0x02
ECO_TRIAL_NETLIST ?= build/pnr/$(if $(OUTLINE_SUFFIX),$(OUTLINE)_eco_trial,eco_trial)/final.v
TRIAL_VERIFY ?= build/verify/eco_trial$(OUTLINE_SUFFIX)
TRIAL_ID := $(if $(filter short,$(OUTLINE)),535753,535741)
TRIAL_COMPARE = $(COMPARE) --view netlist --ignore scan_out --changed-read 0x$(TRIAL_ID)02 0x$(TRIAL_ID)03 \
  $(FINAL_DESIGNS) --ihp-netlist $(FINAL_IHP_NETLIST)

.PHONY: eco-trial-function eco-trial-function-bad

eco-trial-function: $(ECO_TRIAL_NETLIST) $(FINAL_IHP_NETLIST)
	$(TRIAL_COMPARE) --scenario workload --build $(TRIAL_VERIFY) --sky130-netlist $(ECO_TRIAL_NETLIST)
	$(TRIAL_COMPARE) --scenario resets --cycles 8000 --build $(TRIAL_VERIFY) --sky130-netlist $(ECO_TRIAL_NETLIST)

# The release's routed netlist, which still reads 0x02, must fail the same comparison
eco-trial-function-bad: $(FINAL_NETLIST) $(FINAL_IHP_NETLIST)
	@mkdir -p $(TRIAL_VERIFY)_bad
	! $(TRIAL_COMPARE) --scenario resets --cycles 8000 --build $(TRIAL_VERIFY)_bad --sky130-netlist $(FINAL_NETLIST) \
	  > $(TRIAL_VERIFY)_bad/compare.log 2>&1
	grep "reads the reference value $(TRIAL_ID)02" $(TRIAL_VERIFY)_bad/compare.log
