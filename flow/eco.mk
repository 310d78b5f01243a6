# Metal-only change on a routed layout
# make layout-eco ECO_START=<layout dir> ECO_CHANGES=<list> ECO_DIR=<new layout dir>
ECO_START ?= $(LAYOUT_DIR)
ECO_CHANGES ?= $(ECO_TRIAL_LIST)
ECO_TRIAL_DIR_standard := build/pnr/eco_trial
ECO_TRIAL_DIR_compact := build/pnr/compact_eco_trial
ECO_TRIAL_DIR_short := build/pnr/short_eco_trial
ECO_DIR ?= $(ECO_TRIAL_DIR_$(OUTLINE))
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
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) SRAM=$(LAYOUT_SRAM) \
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
ECO_BAD_DIR := $(ECO_TRIAL_DIR_$(OUTLINE))_bad

layout-eco-bad:
	! $(MAKE) --no-print-directory $(ECO_BAD_DIR)/results/sky130hd/swa/base/5_eco.odb \
	  ECO_START=$(ECO_START) ECO_DIR=$(ECO_BAD_DIR) ECO_CHANGES=tests/cases/eco_bad_name.txt
	grep -q "FLW-1132.*no instance is named 'g_spare.*99" $(ECO_BAD_DIR)/logs/sky130hd/swa/base/5_5_metal_eco.log
	test ! -f $(ECO_BAD_DIR)/results/sky130hd/swa/base/5_eco.odb

# Trial sign-off of the changed layout against its start
ECO_SIGNOFF_standard := swa_eco_trial
ECO_SIGNOFF_compact := swa_compact_eco_trial
ECO_SIGNOFF_short := swa_short_eco_trial
ECO_SIGNOFF_DIR ?= build/so_$(patsubst swa_%,%,$(ECO_SIGNOFF_$(OUTLINE)))

eco-signoff: layout-eco
	signoff run signoff/$(ECO_SIGNOFF_$(OUTLINE)).toml -j $(THREADS) -D layout=$(ECO_DIR) \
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

# Trial of the method on the release, which is not released: revision 0x03, and the spare mux2
# nearest a static control register put into that register's output net, its select tied low
ECO_TRIAL_LIST = $(ECO_TRIAL_DIR_$(OUTLINE))_changes.txt
ECO_TRIAL_NET := u_regs.kp_shift\[0\]

$(ECO_TRIAL_LIST): $(LAYOUT_DIR)/final.def scripts/eco_trial_list.py
	python3 scripts/eco_trial_list.py $< --revision 0x02 0x03 --net '$(ECO_TRIAL_NET)' --out $@

.PHONY: eco-trial
eco-trial: $(ECO_TRIAL_LIST)
	$(MAKE) --no-print-directory eco-signoff eco-base-check eco-base-check-bad layout-eco-bad \
	  ECO_START=$(LAYOUT_DIR) ECO_CHANGES=$(ECO_TRIAL_LIST) ECO_DIR=$(ECO_TRIAL_DIR_$(OUTLINE))
