# Metal-only change on a routed layout
# make layout-eco ECO_START=<layout dir> ECO_CHANGES=<list> ECO_DIR=<new layout dir>
ECO_START ?= $(LAYOUT_DIR)
ECO_CHANGES ?= $(ECO_TRIAL_LIST)
ECO_DIR ?= build/pnr/eco_trial
ECO_THREADS ?= 4
# Constraints that the change adds to the start's SDC, such as an exception for a spare flop
ECO_SDC_LINES ?=
# 1 holds every other routed net as fixed wiring while the touched nets are routed
ECO_HOLD_WIRES ?= 0
ECO_WORK = $(abspath $(ECO_DIR))
ECO_FROM = $(ECO_START)/results/sky130hd/swa/base
ECO_RESULTS = $(ECO_DIR)/results/sky130hd/swa/base
ECO_REPORTS = $(ECO_DIR)/reports/sky130hd/swa/base
ECO_LOGS = $(ECO_DIR)/logs/sky130hd/swa/base
ECO_LAYOUT_FILES := floorplan.mk floorplan.tcl floorplan.json floorplan.txt scan_chains.txt

ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(ECO_WORK) LAYOUT_DIR=$(ECO_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=$(ECO_THREADS) $(LAYOUT_TOOL)

.PHONY: layout-eco layout-eco-bad eco-signoff eco-base-check eco-base-check-bad

# The start is copied again when its routed database or views change, and the stage runs
# again when the change list or the stage's script changes
$(ECO_DIR)/eco_start.stamp: FORCE
	@test "$(abspath $(ECO_START))" != "$(ECO_WORK)" || { echo "ECO_DIR must not be the start layout" >&2; exit 1; }
	@test -s $(ECO_FROM)/5_route.odb || { echo "$(ECO_FROM)/5_route.odb is missing" >&2; exit 1; }
	$(call stamp,$@,$(ECO_FROM)/5_route.odb $(ECO_FROM)/5_route.sdc $(ECO_START)/floorplan.mk $(ECO_START)/floorplan.tcl $(ECO_START)/views/*,$(abspath $(ECO_START)))

$(ECO_DIR)/eco_changes.stamp: FORCE
	@test -s $(ECO_CHANGES) || { echo "change list $(ECO_CHANGES) is missing" >&2; exit 1; }
	$(call stamp,$@,$(ECO_CHANGES) $(ECO_SDC_LINES) flow/metal_eco.tcl,$(ECO_THREADS) $(ECO_HOLD_WIRES))

$(ECO_RESULTS)/5_eco_start.odb: $(ECO_DIR)/eco_start.stamp
	rm -rf $(addprefix $(ECO_DIR)/,results logs reports objects views final.def final.gds final.v final.sdc eco_start.def)
	mkdir -p $(ECO_RESULTS)
	cp -r $(ECO_START)/views $(ECO_DIR)/
	cp $(wildcard $(addprefix $(ECO_START)/,$(ECO_LAYOUT_FILES))) $(ECO_DIR)/
	cp $(ECO_FROM)/5_route.sdc $(ECO_RESULTS)/
	cp $(ECO_FROM)/5_route.odb $@

# The start as DEF, for the frozen check of the sign-off
$(ECO_DIR)/eco_start.def: $(ECO_RESULTS)/5_eco_start.odb
	$(ECO_MAKE) 5_eco_start.odb.def
	mv $(ECO_RESULTS)/5_eco_start.odb.def $@

# The stage writes its database only when every count is as required
$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/5_eco_start.odb $(ECO_DIR)/eco_changes.stamp
	rm -f $@ $(ECO_RESULTS)/5_route.odb $(ECO_REPORTS)/metal_eco.rpt
	cat $(ECO_FROM)/5_route.sdc $(ECO_SDC_LINES) > $(ECO_RESULTS)/5_route.sdc
	$(ECO_MAKE) ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_HOLD_WIRES=$(ECO_HOLD_WIRES) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_metal_eco run > /dev/null || true
	@test -s $@ || { grep -h -E "^\[ERROR|^Error" $(ECO_LOGS)/5_5_metal_eco.log; test ! -f $(ECO_REPORTS)/metal_eco.rpt || cat $(ECO_REPORTS)/metal_eco.rpt; exit 1; }
	cat $(ECO_REPORTS)/metal_eco.rpt

# Finishing as for every layout: metal fill, final views and the stream
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_eco.odb flow/fill.tcl
	cp $< $(ECO_RESULTS)/5_route.odb
	$(ECO_MAKE) do-finish

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) KLAYOUT_TECH_FILE=$(ECO_WORK)/views/sky130hd.lyt do-gds
	$(PYTHON_EXE) flow/stream.py pins $(ECO_RESULTS)/6_final.gds --out $@

$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_DIR)/final.v: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_DIR)/final.sdc: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.sdc $@

layout-eco: $(addprefix $(ECO_DIR)/,final.def final.gds final.v final.sdc eco_start.def)

# A list with a name that matches nothing must stop the stage before any change
ECO_BAD_DIR := build/pnr/eco_bad

layout-eco-bad:
	! $(MAKE) --no-print-directory $(ECO_BAD_DIR)/results/sky130hd/swa/base/5_eco.odb \
	  ECO_START=$(ECO_START) ECO_DIR=$(ECO_BAD_DIR) ECO_CHANGES=tests/cases/eco_bad_name.txt
	grep -q "FLW-1132.*no instance is named 'g_spare.*99" $(ECO_BAD_DIR)/logs/sky130hd/swa/base/5_5_metal_eco.log
	test ! -f $(ECO_BAD_DIR)/results/sky130hd/swa/base/5_eco.odb

# Trial sign-off of the changed layout against its start
ECO_SIGNOFF_DIR ?= build/so_eco_trial

eco-signoff: layout-eco
	signoff run signoff/swa_eco_trial.toml -j $(THREADS) -D layout=$(ECO_DIR) \
	  --only frozen,slack,routing,antenna,drc,lvs --out $(ECO_SIGNOFF_DIR)

# Every base layer of the changed stream (li1 and below) equals the start's, and a copy of the
# start with one li1 or one poly square added must differ
ECO_BASE_CHECK = $(PYTHON_EXE) scripts/eco_base_layers.py --kit $(PDK_ROOT)/sky130A
ECO_BASE_OPTIONS ?=

eco-base-check: $(ECO_DIR)/final.gds
	$(ECO_BASE_CHECK) compare --threads $(ECO_THREADS) $(ECO_BASE_OPTIONS) $(ECO_START)/final.gds $< > $(ECO_DIR)/eco_base_layers.txt \
	  || { cat $(ECO_DIR)/eco_base_layers.txt; exit 1; }
	cat $(ECO_DIR)/eco_base_layers.txt

eco-base-check-bad: $(ECO_DIR)/final.gds
	$(foreach layer,li1 poly,$(ECO_BASE_CHECK) plant $(ECO_START)/final.gds --layer $(layer) --out $(ECO_DIR)/bad_$(layer).gds && \
	  ! $(ECO_BASE_CHECK) compare --threads $(ECO_THREADS) $(ECO_START)/final.gds $(ECO_DIR)/bad_$(layer).gds \
	  > $(ECO_DIR)/bad_$(layer).txt && grep "^FAIL: .*$(layer)\.drawing" $(ECO_DIR)/bad_$(layer).txt &&) true

# Trial of the method on the release, which is not released: revision 0x02, and the spare mux2
# nearest a static control register put into that register's output net, its select tied low
ECO_TRIAL_LIST = build/pnr/eco_trial_changes.txt
ECO_TRIAL_NET := u_regs.kp_shift\[0\]

$(ECO_TRIAL_LIST): $(LAYOUT_DIR)/final.def scripts/eco_trial_list.py
	python3 scripts/eco_trial_list.py $< --revision 0x01 0x02 --net '$(ECO_TRIAL_NET)' --out $@

.PHONY: eco-trial
eco-trial: $(ECO_TRIAL_LIST)
	$(MAKE) --no-print-directory eco-signoff eco-base-check eco-base-check-bad layout-eco-bad \
	  ECO_START=$(LAYOUT_DIR) ECO_CHANGES=$(ECO_TRIAL_LIST) ECO_DIR=build/pnr/eco_trial

# Release 2.2: FLAGS.tick_dropped and revision 0x02 in metal alone on release 2.1's routed layout.
# The start must be release 2.1's layout as recorded, and the committed change list must be the
# one that scripts/eco_changes.py derives from it.
ECO_RELEASE_DIR := build/pnr/eco
ECO_RELEASE_LIST := eco/changes.txt
ECO_RELEASE_SDC_LINES := eco/changes.sdc
RELEASE_2_1_DEF_SHA256 := 5b0f47ac8c33e70897b1157dff5ddb9607b8cf4d9c028c4342ca31bcddb4ac46

.PHONY: eco-start-check eco-changes-check eco-changes-check-bad layout-eco-release eco-release-signoff

eco-start-check: $(LAYOUT_DIR)/final.def
	echo "$(RELEASE_2_1_DEF_SHA256)  $<" | sha256sum --check

eco-changes-check: $(LAYOUT_DIR)/final.def scripts/eco_changes.py
	@mkdir -p build/pnr/eco_list
	python3 scripts/eco_changes.py $< --out build/pnr/eco_list/changes.txt --sdc build/pnr/eco_list/changes.sdc > /dev/null
	diff $(ECO_RELEASE_LIST) build/pnr/eco_list/changes.txt && echo "$(ECO_RELEASE_LIST) is the list derived from $<"
	diff $(ECO_RELEASE_SDC_LINES) build/pnr/eco_list/changes.sdc

# The trial's layout already reads revision 0x02, so no list may be derived from it
eco-changes-check-bad: build/pnr/eco_trial/final.def scripts/eco_changes.py
	@mkdir -p build/pnr/eco_list
	! python3 scripts/eco_changes.py $< --out build/pnr/eco_list/changes_bad.txt > build/pnr/eco_list/bad.log 2>&1
	cat build/pnr/eco_list/bad.log

ECO_RELEASE = $(MAKE) --no-print-directory ECO_START=$(LAYOUT_DIR) ECO_CHANGES=$(ECO_RELEASE_LIST) \
  ECO_DIR=$(ECO_RELEASE_DIR) ECO_SDC_LINES=$(ECO_RELEASE_SDC_LINES) ECO_HOLD_WIRES=1
ECO_RELEASE_RESULTS = $(ECO_RELEASE_DIR)/results/sky130hd/swa/base
ECO_RELEASE_SDC = $(ECO_SRC)/constraints/swa.sdc

# The changed layout, and its base layers against release 2.1's with a count of the shapes that
# differ on each mask of the metal set
layout-eco-release: eco-start-check eco-changes-check eco-source
	$(ECO_RELEASE) layout-eco eco-base-check eco-base-check-bad ECO_BASE_OPTIONS=--masks

# Repair round: the sign-off of the first change found the FLAGS read select over the slew limit
# (0.586 ns at ss), so a second list, derived from the changed layout, moves the select's long
# branch onto a spare mux2 next to the flag register and frees the net that this costs. It runs
# the same stage on the changed layout; the release's layout is release 2.1's start with both.
ECO_REPAIR_DIR := build/pnr/eco_repair
ECO_REPAIR_LIST := eco/repair.txt
ECO_FINAL_DIR := $(ECO_REPAIR_DIR)

.PHONY: eco-repair-check layout-eco-repair eco-release-base-check
eco-repair-check: $(ECO_RELEASE_DIR)/final.def scripts/eco_repair.py
	@mkdir -p build/pnr/eco_list
	python3 scripts/eco_repair.py $< --start $(LAYOUT_DIR)/final.def --out build/pnr/eco_list/repair.txt > /dev/null
	diff $(ECO_REPAIR_LIST) build/pnr/eco_list/repair.txt && echo "$(ECO_REPAIR_LIST) is the list derived from $<"

layout-eco-repair: layout-eco-release eco-repair-check
	$(MAKE) --no-print-directory ECO_START=$(ECO_RELEASE_DIR) ECO_CHANGES=$(ECO_REPAIR_LIST) ECO_DIR=$(ECO_REPAIR_DIR) \
	  ECO_HOLD_WIRES=1 layout-eco
	$(MAKE) --no-print-directory eco-release-base-check

# Base layers of the repaired layout against release 2.1's, with the masks that differ
eco-release-base-check:
	$(ECO_BASE_CHECK) compare --threads $(ECO_THREADS) --masks $(LAYOUT_DIR)/final.gds $(ECO_FINAL_DIR)/final.gds \
	  > $(ECO_FINAL_DIR)/eco_base_layers.txt || { cat $(ECO_FINAL_DIR)/eco_base_layers.txt; exit 1; }
	cat $(ECO_FINAL_DIR)/eco_base_layers.txt

eco-release-signoff: layout-eco-repair
	signoff run signoff/swa_eco.toml -j 12

# The release's own checks on the changed layout: floorplan with the spare cells left, clock trees,
# SRAM pins, reset tree, scan flush and the hand-off, each on the ECO's files and constraints
ECO_HANDOFF_DIR := build/handoff_eco
ECO_CHECK = $(MAKE) --no-print-directory ECO_START=$(ECO_RELEASE_DIR) ECO_CHANGES=$(ECO_REPAIR_LIST) \
  ECO_DIR=$(ECO_REPAIR_DIR) ECO_HOLD_WIRES=1 TIMING_SDC=$(ECO_RELEASE_SDC) CLOCK_DEF=$(ECO_FINAL_DIR)/results/sky130hd/swa/base/6_final.def \
  CLOCK_SPEF=$(ECO_FINAL_DIR)/results/sky130hd/swa/base/6_final.spef CLOCK_DIR=$(ECO_FINAL_DIR) MACRO_PIN_DIR=$(ECO_FINAL_DIR) \
  RESET_DEF=$(ECO_FINAL_DIR)/final.def RESET_DIR=$(ECO_FINAL_DIR) RESET_SPEF=$(ECO_HANDOFF_DIR)/swa_slow.spef \
  SCAN_NETLIST=$(ECO_FINAL_DIR)/final.v FLOORPLAN_DEF=$(ECO_FINAL_DIR)/final.def \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LAYOUT=$(ECO_FINAL_DIR)/final HANDOFF_SDC=$(ECO_RELEASE_SDC) \
  HANDOFF_SIGNOFF=build/signoff/swa_eco IHP_DIR=build/ihp_eco IHP_NETLIST=$(ECO_SYN_DIR)/ihp/swa.v

.PHONY: eco-floorplan eco-clock-report eco-macro-pins eco-reset-report eco-scan-flush handoff-eco
eco-floorplan:
	$(ECO_CHECK) floorplan-check FLOORPLAN_OPTIONS="--final --spare-use"

eco-clock-report:
	$(ECO_CHECK) clock-report

eco-macro-pins:
	$(ECO_CHECK) macro-pin-report

eco-reset-report: handoff-eco
	$(ECO_CHECK) reset-report reset-report-bad

eco-scan-flush:
	$(ECO_CHECK) scan-flush

# Release 2.2's hand-off: the views of release 2.1's hand-off from the changed layout, the IHP
# netlist of the patched copy and its timing summary, checked as release 2.1's are
handoff-eco: ihp-eco-timing
	$(ECO_CHECK) handoff-check handoff-pins handoff-pins-bad

# The stand-alone hand-off constraints timed against the ECO's sign-off
.PHONY: handoff-eco-sdc
handoff-eco-sdc: handoff-eco
	$(ECO_CHECK) handoff-sdc-check handoff-sdc-check-bad

# Slew and slack of the change list before routing, with wires estimated from placement: the
# changed layout may show no slew or capacitance miss at ss that release 2.1 does not show too
ECO_ESTIMATE = env FLOW_HOME=$(FLOW_HOME) KIT=sky130 SDC=$(ECO_RELEASE_SDC) DEF=$(LAYOUT_DIR)/final.def \
  LEFS="$(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef" \
  LIBS_SLOW="$(LAYOUT_LIBS_slow)" LIBS_FAST="$(LAYOUT_LIBS_fast)"

.PHONY: eco-estimate
eco-estimate: eco-source $(LAYOUT_DIR)/final.def
	@mkdir -p build/pnr/eco_list
	$(ECO_ESTIMATE) REPORT=build/pnr/eco_list/estimate_release.rpt openroad -no_splash -exit scripts/eco_estimate.tcl \
	  > build/pnr/eco_list/estimate_release.log 2>&1 || { tail -5 build/pnr/eco_list/estimate_release.log; exit 1; }
	$(ECO_ESTIMATE) REPORT=build/pnr/eco_list/estimate.rpt CHANGES=$(ECO_RELEASE_LIST) openroad -no_splash -exit \
	  scripts/eco_estimate.tcl > build/pnr/eco_list/estimate.log 2>&1 || { tail -5 build/pnr/eco_list/estimate.log; exit 1; }
	cat build/pnr/eco_list/estimate.rpt
	grep -h "VIOLATED" build/pnr/eco_list/estimate_release.rpt | awk '{ print $$1 }' | sort > build/pnr/eco_list/misses_release.txt
	grep -h "VIOLATED" build/pnr/eco_list/estimate.rpt | awk '{ print $$1 }' | sort > build/pnr/eco_list/misses.txt
	grep -h "^worst slack" build/pnr/eco_list/estimate.rpt | grep -c . | grep -qx 2
	! comm -13 build/pnr/eco_list/misses_release.txt build/pnr/eco_list/misses.txt | grep .

# The first draft of the list taps weak drivers, so the estimate must find new misses
.PHONY: eco-estimate-bad
eco-estimate-bad: eco-estimate
	$(ECO_ESTIMATE) REPORT=build/pnr/eco_list/estimate_bad.rpt CHANGES=tests/cases/eco_weak_drivers.txt openroad -no_splash \
	  -exit scripts/eco_estimate.tcl > build/pnr/eco_list/estimate_bad.log 2>&1 || { tail -5 build/pnr/eco_list/estimate_bad.log; exit 1; }
	grep -h "VIOLATED" build/pnr/eco_list/estimate_bad.rpt | awk '{ print $$1 }' | sort > build/pnr/eco_list/misses_bad.txt
	comm -13 build/pnr/eco_list/misses_release.txt build/pnr/eco_list/misses_bad.txt | grep .

# Worst setup and hold paths through the spare cells that the change put to use
.PHONY: eco-paths-report
eco-paths-report:
	$(ECO_CHECK) paths-report PATHS_CELLS='g_spare*' PATHS_DIR=$(ECO_FINAL_DIR)
