# Petworth-SWA build

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
THREADS := 4

# Core period of synthesis and layout: the 100 MHz grade, on a layout that the 79.488 MHz
# grade's sign-off judges too. The IHP reference keeps 12.58 ns.
CORE_PERIOD ?= 10.0
export CORE_PERIOD
.DELETE_ON_ERROR:
SYN_DIR := build/syn

.PHONY: all
all: synth synth-ihp

# Content stamps
# $(call stamp,FILE,INPUT FILES,WORDS) rewrites FILE only when the inputs' content or the
# words change, so a stage that depends on it reruns after real edits and not after a touch.
define stamp
	@mkdir -p $(dir $1)
	@{ printf '%s\n' $3; sha256sum $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; fi
endef

.PHONY: FORCE
FORCE:

# Sources, as each kit's design description lists them
DESIGN_sky130 := design.json
DESIGN_ihp := designs/swa_ihp.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
SOURCES_sky130 := $(call design_files,$(DESIGN_sky130))
SOURCES_ihp := $(call design_files,$(DESIGN_ihp))
SDC := constraints/swa.sdc

# SRAM derates, derived from the kit's corner views and held against the SDC
$(SYN_DIR)/sram_derate.stamp: FORCE
	$(call stamp,$@,constraints/sram_derate.py $(SDC),$(PDK_ROOT))

$(SYN_DIR)/sram_derate.txt: $(SYN_DIR)/sram_derate.stamp
	python3 constraints/sram_derate.py --sdc $(SDC) --out $@

.PHONY: derate
derate: $(SYN_DIR)/sram_derate.txt

# Stages
include tools/synth.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/eco.mk
ifeq ($(filter %tools/pnr.mk,$(MAKEFILE_LIST)),)
-include tools/pnr.mk
endif
-include flow/ihp.mk
-include tb/checks.mk
include formal/formal.mk

# The layout starts from the synthesized netlist, so a clean checkout synthesizes first
$(LAYOUT_DIR)/inputs.stamp: $(LAYOUT_NETLIST)

# Early sign-off: constraints on the IHP netlist, constraints and taps on the placed sky130 block
.PHONY: early-ihp early early-fast
early-ihp: $(SYN_DIR)/ihp/swa.v
	signoff run signoff/swa_ihp.toml -j $(THREADS) --early $< --out $(SYN_DIR)/early_ihp

early: build/pnr/sky130/placed.def
	signoff run signoff/swa.toml -j $(THREADS) --early $< --out $(SYN_DIR)/early

early-fast: build/pnr/sky130/placed.def
	signoff run signoff/swa_fast.toml -j $(THREADS) --early $< --out $(SYN_DIR)/early_fast

# The short-reach derivative, placed from its own netlist in its own folder, at 79.488 MHz
.PHONY: early-short
early-short:
	$(MAKE) --no-print-directory layout-place OUTLINE=short
	signoff run signoff/swa_short.toml -j $(THREADS) --early build/pnr/short/placed.def --out $(SYN_DIR)/early_short

# The compact outline, placed in its own folder, at its 79.488 MHz grade
.PHONY: early-compact
early-compact:
	$(MAKE) --no-print-directory layout-place OUTLINE=compact
	signoff run signoff/swa_compact.toml -j $(THREADS) --early build/pnr/compact/placed.def --out $(SYN_DIR)/early_compact

# Everything that CI runs
.PHONY: check
check:
	bash scripts/check.sh

# Sign-off from a clean checkout: layout to GDS, the sign-off command and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Testbench in four states, with the handshake assertions bound into the register port crossing
# and the loop hold timing bound into the timing loop
CHECKER_DIR := build/tb/fourstate
CHECKER_FILES := tb/swa_reg_cdc_checks.sv tb/swa_loop_hold_checks.sv
CHECKER = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate

.PHONY: checker checker-hold-late
checker:
	$(CHECKER) BENCH_DIR=$(CHECKER_DIR) BENCH_CHECKS="$(CHECKER_FILES)"
	@grep -h "^loop hold checks" $(CHECKER_DIR)/loop_single.log
	@grep -q "^loop hold checks: [0-9]* selections, [1-9][0-9]* with" $(CHECKER_DIR)/loop_single.log \
	  || { echo "loop_single: no hold bit changed in the cycle its line was selected"; exit 1; }

# A copy that takes the hold bit one cycle late must fire the bound assertion in loop_single
LATE_DIR := build/tb/hold_late

checker-hold-late:
	rm -rf $(LATE_DIR)
	mkdir -p $(LATE_DIR)
	cp -r rtl tb $(LATE_DIR)/
	patch -d $(LATE_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_hold_late.patch
	sed 's|"rtl/|"$(LATE_DIR)/rtl/|; s|"tb/|"$(LATE_DIR)/tb/|' design.json > $(LATE_DIR)/design.json
	! $(CHECKER) BENCH_DESIGN=$(LATE_DIR)/design.json BENCH_DIR=$(LATE_DIR)/fourstate BENCH_TESTS=loop_single \
	  BENCH_CHECKS="$(addprefix $(LATE_DIR)/,$(CHECKER_FILES))"
	grep -h "hold bit was" $(LATE_DIR)/fourstate/loop_single.log | head -3
	grep -q "hold bit was" $(LATE_DIR)/fourstate/loop_single.log
