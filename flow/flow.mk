# Layout of swa on sky130hd
FLOW_HOME ?= /opt/orfs/flow

# Outline: the specification's L (standard), the same L on 75% of its area (compact), or the
# short-reach derivative's L on its own netlist (short, and short_banks for its trial in two banks).
# It chooses the outline, the macro arrangement and the sizes derived from them, and each outline
# has its own layout, hand-off and sign-off folders.
OUTLINE ?= standard
export OUTLINE
LAYOUT_DIR_standard := build/pnr/sky130
LAYOUT_DIR_compact := build/pnr/compact
LAYOUT_DIR_short := build/pnr/short
LAYOUT_DIR_short_banks := build/pnr/short_banks
ifeq ($(LAYOUT_DIR_$(OUTLINE)),)
$(error OUTLINE is standard, compact, short or short_banks, not '$(OUTLINE)')
endif
LAYOUT_DIR ?= $(LAYOUT_DIR_$(OUTLINE))
# Hand-off folders, set here because the reset report's prerequisites name them
HANDOFF_DIR_standard := build/handoff
HANDOFF_DIR_compact := build/handoff_compact
HANDOFF_DIR_short := build/handoff_short
HANDOFF_DIR ?= $(HANDOFF_DIR_$(OUTLINE))
LAYOUT_CONFIG := $(CURDIR)/flow/sky130/config.mk
SHORT_OUTLINES := short short_banks
LAYOUT_NETLIST ?= build/syn/$(if $(filter $(SHORT_OUTLINES),$(OUTLINE)),short,sky130)/swa.v
LAYOUT_SDC ?= constraints/swa.sdc
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
PYTHON_EXE ?= python3
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/sky130hd/swa/base
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef
LAYOUT_SRAM := $(if $(filter $(SHORT_OUTLINES),$(OUTLINE)),sky130_sram_1kbyte_1rw1r_32x256_8,sky130_sram_2kbyte_1rw1r_32x512_8)
LAYOUT_DEF = $(LAYOUT_DIR)/placed.def
# Hooks of the later stages start their own stage again, not the placement
LAYOUT_LATER := flow/layout_image.tcl flow/clock_prepare.tcl flow/clock_built.tcl flow/route_prepare.tcl flow/antennas.tcl \
  flow/routed_repair.tcl flow/via_resistance.tcl \
  flow/fill.tcl flow/stream.py flow/views.tcl
LAYOUT_INPUTS := $(filter-out flow/images.tcl flow/picture.py $(LAYOUT_LATER),$(wildcard flow/*.tcl flow/*.py)) \
  flow/sky130/config.mk $(LAYOUT_NETLIST) $(LAYOUT_SDC) constraints/sram_liberty.py

include $(CURDIR)/tools/pnr.mk

LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) LAYOUT_DIR=$(LAYOUT_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) SRAM=$(LAYOUT_SRAM) $(LAYOUT_TOOL)

.PHONY: layout-views layout-plan layout-floorplan layout-place layout-images floorplan-check layout-clean \
  layout-cts layout-grt layout-route layout-final clock-report scan-flush floorplan-check-spares-bad \
  macro-pin-report paths-report

layout-views: layout-engine
	python3 flow/platform.py --macro $(LAYOUT_SRAM) $(LAYOUT_DIR)/views
	python3 constraints/sram_liberty.py --macro $(LAYOUT_SRAM) $(LAYOUT_DIR)/views --pin-slew $(MACRO_PIN_SLEW)

layout-plan: layout-views
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --tech-lef $(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --outline $(OUTLINE) --out $(LAYOUT_DIR) > $(LAYOUT_DIR)/floorplan.txt
	cat $(LAYOUT_DIR)/floorplan.txt

# The netlist comes from synthesis, so the flow starts from its own copy of it
layout-floorplan: layout-plan
	rm -f $(LAYOUT_DEF)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan

# The placed layout is made again when the content of an input, or the netlist chosen, changes
$(LAYOUT_DIR)/inputs.stamp: FORCE_LAYOUT
	@mkdir -p $(dir $@)
	@{ echo $(abspath $(LAYOUT_NETLIST) $(LAYOUT_SDC)) $(MACRO_PIN_SLEW) $(CORE_PERIOD) $(OUTLINE); sha256sum $(LAYOUT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE_LAYOUT
FORCE_LAYOUT:

$(LAYOUT_DEF): $(LAYOUT_DIR)/inputs.stamp
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk layout-floorplan LAYOUT_DIR=$(LAYOUT_DIR) \
	  LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	test -s $@

layout-place: $(LAYOUT_DEF)

# Stages after placement, each from the database of the one before
LAYOUT_CTS = $(LAYOUT_RESULTS)/4_cts.odb
LAYOUT_GRT = $(LAYOUT_RESULTS)/5_1_grt.odb
LAYOUT_ROUTED = $(LAYOUT_RESULTS)/5_route.odb
LAYOUT_FINISHED = $(LAYOUT_RESULTS)/6_final.def
LAYOUT_STREAM_TECH = $(LAYOUT_DIR)/views/sky130hd.lyt

$(LAYOUT_CTS): $(LAYOUT_DEF) flow/clock_prepare.tcl flow/clock_built.tcl
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_GRT): $(LAYOUT_CTS) flow/route_prepare.tcl flow/antennas.tcl
	$(LAYOUT_MAKE) do-5_1_grt

# Routing, then repair on the routed block, which reports what it changed (zero included)
LAYOUT_FILLED = $(LAYOUT_RESULTS)/5_3_fillcell.odb

$(LAYOUT_FILLED): $(LAYOUT_GRT)
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc

$(LAYOUT_ROUTED): $(LAYOUT_FILLED) flow/routed_repair.tcl flow/via_resistance.tcl
	rm -f $@
	env VIA_LEF=$(HANDOFF_KIT_LEFS)/sky130_fd_sc_hd__max.tlef RC_RULES=$(HANDOFF_RULES)/rules.openrcx.sky130A.max.calibre \
	  $(LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_routed_repair run
	cat $(LAYOUT_DIR)/reports/sky130hd/swa/base/routed_repair.rpt
	test -s $@

$(LAYOUT_FINISHED): $(LAYOUT_ROUTED) flow/fill.tcl
	$(LAYOUT_MAKE) do-finish

$(LAYOUT_STREAM_TECH): flow/stream.py
	python3 flow/stream.py technology --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --base $(FLOW_HOME)/platforms/sky130hd/ --out $@

# The stream copies each pin shape to the drawing datatype for the level above
$(LAYOUT_DIR)/final.gds: $(LAYOUT_FINISHED) $(LAYOUT_STREAM_TECH)
	$(LAYOUT_MAKE) KLAYOUT_TECH_FILE=$(abspath $(LAYOUT_STREAM_TECH)) do-gds
	$(PYTHON_EXE) flow/stream.py pins $(LAYOUT_RESULTS)/6_final.gds --out $@

$(LAYOUT_DIR)/final.def: $(LAYOUT_FINISHED)
	cp $< $@

$(LAYOUT_DIR)/final.v: $(LAYOUT_FINISHED)
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_DIR)/final.sdc: $(LAYOUT_FINISHED)
	cp $(LAYOUT_RESULTS)/6_final.sdc $@

layout-cts: $(LAYOUT_CTS)
layout-grt: $(LAYOUT_GRT)
layout-route: $(LAYOUT_ROUTED)
layout-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.sdc

# Clock skew and insertion at each corner, one session a corner, on the extracted final layout
LAYOUT_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LAYOUT_SRAM_LIB = $(LAYOUT_DIR)/views/$(LAYOUT_SRAM)_TT_1p8V_25C.lib
LAYOUT_LIBS_slow = $(LAYOUT_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(LAYOUT_SRAM_LIB)
LAYOUT_LIBS_fast = $(LAYOUT_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(LAYOUT_SRAM_LIB)
# The reports read the layout's own constraint source, which a metal-only change may patch
TIMING_SDC ?= $(LAYOUT_SDC)
CLOCK_DEF ?= $(LAYOUT_FINISHED)
CLOCK_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
# A built tree spreads its register arrivals over well under a nanosecond, an unbuilt one over tens
CLOCK_SPREAD_LIMIT ?= 1.0
CLOCK_DIR ?= $(LAYOUT_DIR)
CLOCK_SINKS ?=

clock-report: $(CLOCK_DEF)
	$(foreach corner,slow fast,env CORNER_LIBS="$(LAYOUT_LIBS_$(corner))" \
	  LEFS="$(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef" \
	  DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) SDC=$(TIMING_SDC) KIT=sky130 SIGNOFF_MODE=func \
	  REPORT=$(CLOCK_DIR)/clock_$(corner).rpt SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) SINKS='$(CLOCK_SINKS)' \
	  $(LAYOUT_ENGINE) -no_splash -exit scripts/clock_report.tcl && head -4 $(CLOCK_DIR)/clock_$(corner).rpt &&) true

# Slew and slack at the SRAM pins, each corner and mode in its own session
MACRO_PIN_SLEW ?= 0.15
MACRO_PIN_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,$(corner)_$(mode)))
MACRO_PIN_SPEF_slow ?= $(CLOCK_SPEF)
MACRO_PIN_SPEF_fast ?= $(CLOCK_SPEF)
MACRO_PIN_DIR ?= $(LAYOUT_DIR)

macro-pin-report: $(CLOCK_DEF)
	$(foreach run,$(MACRO_PIN_RUNS),env CORNER_LIBS="$(LAYOUT_LIBS_$(firstword $(subst _, ,$(run))))" \
	  LEFS="$(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef" \
	  DEF=$(CLOCK_DEF) SPEF=$(MACRO_PIN_SPEF_$(firstword $(subst _, ,$(run)))) SDC=$(TIMING_SDC) KIT=sky130 \
	  SIGNOFF_MODE=$(lastword $(subst _, ,$(run))) REPORT=$(MACRO_PIN_DIR)/macro_pins_$(run).rpt SLEW_LIMIT=$(MACRO_PIN_SLEW) \
	  $(LAYOUT_ENGINE) -no_splash -exit scripts/macro_pins.tcl > $(MACRO_PIN_DIR)/macro_pins_$(run).log 2>&1 \
	  || { tail -20 $(MACRO_PIN_DIR)/macro_pins_$(run).log; exit 1; }; \
	  echo "== $(run)"; cat $(MACRO_PIN_DIR)/macro_pins_$(run).rpt;) true

# Slew of every net of the core reset tree at ss, on the hand-off's extraction, which is the
# sign-off's. A root net must stay below 0.40 ns, and a copy of the SPEF with three times the
# root nets' capacitance must fail.
RESET_ROOT_LIMIT ?= 0.40
RESET_SPEF ?= $(or $(HANDOFF_DIR),build/handoff)/swa_slow.spef
RESET_DEF ?= $(LAYOUT_DIR)/final.def
RESET_DIR ?= $(LAYOUT_DIR)

define reset_report
	env CORNER_LIBS="$(LAYOUT_LIBS_slow)" \
	  LEFS="$(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef" \
	  DEF=$(RESET_DEF) SPEF=$1 SDC=$(TIMING_SDC) SIGNOFF_MODE=func ROOT_LIMIT=$(RESET_ROOT_LIMIT) REPORT=$2 \
	  openroad -no_splash -exit scripts/reset_slew.tcl > $2.log 2>&1
endef

.PHONY: reset-report reset-report-bad
reset-report: $(RESET_SPEF) $(RESET_DEF)
	$(call reset_report,$(RESET_SPEF),$(RESET_DIR)/reset_slew.rpt) || { tail -5 $(RESET_DIR)/reset_slew.rpt.log; exit 1; }
	sort -k3 -n -r $(RESET_DIR)/reset_slew.rpt | head -5
	grep " root$$" $(RESET_DIR)/reset_slew.rpt

reset-report-bad: $(RESET_SPEF) $(RESET_DEF)
	awk '/^\*NAME_MAP/ { names = 1; print; next } names && /^\*[0-9]+ / { if ($$2 ~ /^reset_tree_root.*_net/) root[$$1] = 1; print; next } \
	  /^\*D_NET/ { names = 0; heavy = ($$2 in root) } /^\*CAP/ { section = heavy } /^\*(RES|CONN|END)/ { section = 0 } \
	  section && /^[0-9]+ / { $$NF = 3 * $$NF } { print }' $(RESET_SPEF) > $(RESET_DIR)/reset_heavy.spef
	! $(call reset_report,$(RESET_DIR)/reset_heavy.spef,$(RESET_DIR)/reset_slew_bad.rpt)
	grep "^FAIL root net" $(RESET_DIR)/reset_slew_bad.rpt

# A pattern shifted through every chain of the final netlist
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS_FILE ?= $(LAYOUT_DIR)/scan_chains.txt

scan-flush: $(SCAN_NETLIST)
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_FILE) \
	  --simulator tools/simulate.sh

layout-images: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_WORK) LAYOUT_SRAM=$(LAYOUT_SRAM) openroad -no_splash -exit flow/images.tcl

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_WORK) LAYOUT_SRAM=$(LAYOUT_SRAM) openroad -no_splash -exit flow/layout_image.tcl

LAYOUT_PICTURE_standard := doc/layout.png
LAYOUT_PICTURE_compact := doc/layout_compact.png
LAYOUT_PICTURE_short := doc/layout_short.png

$(LAYOUT_PICTURE_$(OUTLINE)): $(LAYOUT_DIR)/layout.png
	python3 flow/picture.py $< $@ --note "Made by flow/layout_image.tcl from the routed layout"

$(LAYOUT_DIR)/trees.png: $(LAYOUT_DIR)/final.def flow/tree_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_WORK) LAYOUT_SRAM=$(LAYOUT_SRAM) IMAGE=$(abspath $@) openroad -no_splash -exit flow/tree_image.tcl

doc/trees.png: $(LAYOUT_DIR)/trees.png
	python3 flow/picture.py $< $@ --note "Made by flow/tree_image.tcl from the routed layout"

doc/floorplan.png: $(LAYOUT_DIR)/placement.png
	python3 flow/picture.py $< $@ --note "Made by flow/images.tcl from the placed layout"

FLOORPLAN_DEF ?= $(LAYOUT_DEF)
FLOORPLAN_OPTIONS ?=

floorplan-check: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config $(LAYOUT_CONFIG) \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS_FILE) --outline $(OUTLINE) $(FLOORPLAN_OPTIONS)

# A copy of the layout without the spare group that alone reaches the most registers must fail
# the spare measure
SPARE_BAD_DEF = $(LAYOUT_DIR)/without_spare_group.def

floorplan-check-spares-bad: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config $(LAYOUT_CONFIG) \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE) > $(LAYOUT_DIR)/spare_groups.txt || true
	group=$$(awk '/^spare group .* alone for/ { if ($$NF > most) { most = $$NF; group = $$3 } } \
	  END { print group }' $(LAYOUT_DIR)/spare_groups.txt); \
	test -n "$$group" || { echo "no spare group reported"; exit 1; }; \
	grep -v "^ *- g_spare\\\\\[$$group\\\\\]\.u_spare\." $(FLOORPLAN_DEF) > $(SPARE_BAD_DEF); \
	echo "spare group $$group removed: $$(grep -c '^ *- g_spare' $(SPARE_BAD_DEF)) spare cells left"; \
	! python3 scripts/check_floorplan.py --def $(SPARE_BAD_DEF) --config $(LAYOUT_CONFIG) \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE) > $(LAYOUT_DIR)/spare_groups_bad.txt
	grep "from every spare flop" $(LAYOUT_DIR)/spare_groups_bad.txt

# A copy of the layout with line 0's macro turned the other way must fail the orientation check
TURNED_BAD_DEF = $(LAYOUT_DIR)/turned_macro.def

.PHONY: floorplan-check-turned-bad
floorplan-check-turned-bad: $(FLOORPLAN_DEF)
	sed -E '/^ *- u_line_buffer_0\.u_sram\.g_[0-9x]+\.u_macro /{s/ E ;/ W ;/;t;s/ FS ;/ N ;/}' $(FLOORPLAN_DEF) > $(TURNED_BAD_DEF)
	! cmp -s $(FLOORPLAN_DEF) $(TURNED_BAD_DEF)
	! python3 scripts/check_floorplan.py --def $(TURNED_BAD_DEF) --config $(LAYOUT_CONFIG) \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE) > $(LAYOUT_DIR)/turned_macro.txt
	grep -E "FAIL macro u_line_buffer_0\.u_sram\.g_[0-9x]+\.u_macro is" $(LAYOUT_DIR)/turned_macro.txt

# A copy of the compact layout with line 4's upper supply straps cut away over its macro must fail
# the check that every supply bar is joined to met5
UPPER_BAD_DEF = $(LAYOUT_DIR)/without_upper_straps.def

.PHONY: floorplan-check-upper-bad
floorplan-check-upper-bad: $(FLOORPLAN_DEF)
	python3 scripts/strip_upper_straps.py --def $(FLOORPLAN_DEF) --floorplan $(LAYOUT_DIR)/floorplan.json --line 4 \
	  --out $(UPPER_BAD_DEF)
	! python3 scripts/check_floorplan.py --def $(UPPER_BAD_DEF) --config $(LAYOUT_CONFIG) \
	  --lef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef \
	  --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE) $(FLOORPLAN_OPTIONS) > $(LAYOUT_DIR)/without_upper_straps.txt
	grep "FAIL line 4's upper VDD bar" $(LAYOUT_DIR)/without_upper_straps.txt
	grep "FAIL line 4's upper VSS bar" $(LAYOUT_DIR)/without_upper_straps.txt

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects $(LAYOUT_DEF)

# Hand-off views

HANDOFF_LAYOUT ?= $(LAYOUT_DIR)/final
# The SRAM abstract and timing view that the layout was built with
HANDOFF_MACRO_VIEWS ?= $(LAYOUT_DIR)/views
HANDOFF_SDC ?= $(LAYOUT_SDC)
# Three threads and one session at a time, so that a sign-off run can share the machine
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_PVT_slow := ss_100C_1v60
HANDOFF_PVT_fast := ff_n40C_1v95
HANDOFF_PVT_typical := tt_025C_1v80
HANDOFF_RC_slow := max
HANDOFF_RC_fast := min
HANDOFF_RC_typical := nom
# Speed grades, each with the core clock period that its sign-off gives CORE_PERIOD. The compact
# outline is signed off at 79.488 MHz only.
HANDOFF_GRADES_standard := 79mhz 100mhz
HANDOFF_GRADES_compact := 79mhz
HANDOFF_GRADES_short := 79mhz
HANDOFF_GRADES := $(HANDOFF_GRADES_$(OUTLINE))
HANDOFF_PERIOD_79mhz := 12.58
HANDOFF_PERIOD_100mhz := 10.0
HANDOFF_KIT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef
HANDOFF_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane
# The sign-off's extraction takes the nominal cut resistance at every corner
HANDOFF_VIA_LEF := $(HANDOFF_KIT_LEFS)/sky130_fd_sc_hd__nom.tlef
# Parasitics and constraints are written by the open tool that the sign-off times with, and the
# check reads the hand-off in the open timer alone
HANDOFF_TIMER ?= openroad
HANDOFF_STA ?= sta
HANDOFF_SRAM_LIB = $(notdir $(LAYOUT_SRAM_LIB))
HANDOFF_LEFS = $(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(HANDOFF_MACRO_VIEWS)/$(LAYOUT_SRAM).lef
HANDOFF_LIBS = $(LAYOUT_CELL_LIBS)/sky130_fd_sc_hd__$(HANDOFF_PVT_$1).lib $(HANDOFF_MACRO_VIEWS)/$(HANDOFF_SRAM_LIB)
HANDOFF_INPUTS = $(HANDOFF_LAYOUT).def $(HANDOFF_SDC) flow/views.tcl
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),swa_$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS = swa.gds swa.def swa.v swa.lef $(HANDOFF_SRAM_LIB) $(HANDOFF_SDCS) \
  $(foreach corner,$(HANDOFF_CORNERS),swa_$(corner).lib swa_$(corner).spef)

# $(call handoff_corner,CORNER,ABSTRACT): parasitics in one session, then the model and abstract in another
# The model follows no clock period: its arcs are measured from the clock edges with the port
# constraints set aside, and the minimum period that it gives clk is the block's own. Written at
# 10.00 ns it was the same file as at 12.58 ns at every corner, so one set serves both grades.
define handoff_corner
	@mkdir -p $(HANDOFF_DIR)/work
	env STEP=parasitics CORNER=$1 CORNER_LIBS="$(call HANDOFF_LIBS,$1)" LEFS="$(HANDOFF_LEFS)" \
	  DEF=$(HANDOFF_LAYOUT).def VIA_LEF=$(HANDOFF_VIA_LEF) \
	  RC_RULES=$(HANDOFF_RULES)/rules.openrcx.sky130A.$(HANDOFF_RC_$1).calibre SPEF=$(HANDOFF_DIR)/swa_$1.spef \
	  $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -no_splash -exit flow/views.tcl \
	  > $(HANDOFF_DIR)/work/parasitics_$1.log 2>&1 || { tail -30 $(HANDOFF_DIR)/work/parasitics_$1.log; exit 1; }
	env STEP=views CORNER=$1 CORNER_LIBS="$(call HANDOFF_LIBS,$1)" LEFS="$(HANDOFF_LEFS)" DEF=$(HANDOFF_LAYOUT).def \
	  SDC=$(HANDOFF_SDC) KIT=sky130 SIGNOFF_MODE=func CORE_PERIOD=$(HANDOFF_PERIOD_79mhz) WORK_DIR=$(HANDOFF_DIR)/work \
	  LIBRARY=swa_$(HANDOFF_PVT_$1) MODEL=$(HANDOFF_DIR)/swa_$1.lib SPEF=$(HANDOFF_DIR)/swa_$1.spef ABSTRACT=$2 \
	  $(LAYOUT_ENGINE) -threads $(HANDOFF_THREADS) -no_splash -exit flow/views.tcl \
	  > $(HANDOFF_DIR)/work/views_$1.log 2>&1 || { tail -30 $(HANDOFF_DIR)/work/views_$1.log; exit 1; }
endef

$(HANDOFF_DIR)/swa_slow.lib $(HANDOFF_DIR)/swa_slow.spef $(HANDOFF_DIR)/swa.lef &: $(HANDOFF_INPUTS)
	$(call handoff_corner,slow,$(HANDOFF_DIR)/swa.lef)

$(HANDOFF_DIR)/swa_%.lib $(HANDOFF_DIR)/swa_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_corner,$*,)

# Stand-alone constraints, one file a grade, mode and corner
# Each is written from a session that reads the constraint source as the sign-off does: one mode,
# the grade's CORE_PERIOD, no FLOW_SCAN_PATHS, the corner's parasitics, and the reference pins its
# helper picks at that corner. The helper's pin differs by corner: a file written at ss moves the
# port slacks at ff by 4 to 8 ps, and one written at ff moves them at ss by up to 57 ps, so each
# corner has its own file. The shift files of the two grades are the same, and both are written so
# that the chip reads one set per grade.
# $(call handoff_sdc,GRADE,MODE,CORNER)
define handoff_sdc
$(HANDOFF_DIR)/swa_$1_$2_$3.sdc: $(HANDOFF_DIR)/swa_$3.spef $(HANDOFF_LAYOUT).def $(HANDOFF_SDC) flow/handoff_sdc.tcl scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_DIR)/work
	env -u FLOW_SCAN_PATHS KIT=sky130 SIGNOFF_MODE=$2 CORE_PERIOD=$(HANDOFF_PERIOD_$1) \
	  CORNER_LIBS="$(call HANDOFF_LIBS,$3)" LEFS="$(HANDOFF_LEFS)" DEF=$(HANDOFF_LAYOUT).def SPEF=$(HANDOFF_DIR)/swa_$3.spef \
	  SDC=$(HANDOFF_SDC) RAW_SDC=$(HANDOFF_DIR)/work/written_$1_$2_$3.sdc \
	  $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/work/sdc_$1_$2_$3.log 2>&1 || { tail -30 $(HANDOFF_DIR)/work/sdc_$1_$2_$3.log; exit 1; }
	python3 scripts/handoff_sdc.py finish $(HANDOFF_DIR)/work/written_$1_$2_$3.sdc --grade $1 --mode $2 \
	  --corner $(HANDOFF_PVT_$3) --out $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(grade),$(mode),$(corner))))))

# The SRAM view that the layout and its timing read
$(HANDOFF_DIR)/$(HANDOFF_SRAM_LIB): $(HANDOFF_MACRO_VIEWS)/$(HANDOFF_SRAM_LIB)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/swa.gds: $(HANDOFF_LAYOUT).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/swa.def: $(HANDOFF_LAYOUT).def
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/swa.v: $(HANDOFF_LAYOUT).v
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff handoff-check handoff-sdc-check handoff-sdc-check-bad
.NOTPARALLEL: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

handoff-check: handoff
	python3 scripts/check_views.py --folder $(HANDOFF_DIR) $(addprefix --grade ,$(HANDOFF_GRADES))

# The hand-off timed alone: netlist, parasitics, one grade's constraints, the SRAM view and the kit's
# cells, each mode at ss and ff in its own session, against that grade's sign-off: worst setup at ss
# and hold at ff, the port groups, and the constraints as the sign-off read them
HANDOFF_SIGNOFF_standard := build/signoff/swa
HANDOFF_SIGNOFF_compact := build/signoff/swa_compact
HANDOFF_SIGNOFF_short := build/signoff/swa_short
HANDOFF_SIGNOFF_79mhz ?= $(HANDOFF_SIGNOFF_$(OUTLINE))
HANDOFF_SIGNOFF_100mhz ?= build/signoff/swa_fast
HANDOFF_CHECK_RUNS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(grade)_$(mode)_slow $(grade)_$(mode)_fast))
HANDOFF_CHECK_FIGURES = $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_DIR)/work/check_%.tsv)

# $(call handoff_alone,CORNER,SDC,FIGURES): one stand-alone session
handoff_alone = env LIBS="$(LAYOUT_CELL_LIBS)/sky130_fd_sc_hd__$(HANDOFF_PVT_$1).lib $(HANDOFF_DIR)/$(HANDOFF_SRAM_LIB)" \
  NETLIST=$(HANDOFF_DIR)/swa.v SPEF=$(HANDOFF_DIR)/swa_$1.spef SDC=$2 FIGURES=$3.tsv \
  $(HANDOFF_STA) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_sdc_check.tcl > $3.log 2>&1

# $(call handoff_check_run,GRADE,MODE,CORNER)
define handoff_check_run
$(HANDOFF_DIR)/work/check_$1_$2_$3.tsv: $(addprefix $(HANDOFF_DIR)/,swa.v $(HANDOFF_SRAM_LIB) swa_$3.spef swa_$1_$2_$3.sdc) \
  scripts/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_alone,$3,$(HANDOFF_DIR)/swa_$1_$2_$3.sdc,$(HANDOFF_DIR)/work/check_$1_$2_$3) \
	  || { rm -f $$@; tail -20 $(HANDOFF_DIR)/work/check_$1_$2_$3.log; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
  $(eval $(call handoff_check_run,$(grade),$(mode),$(corner))))))

handoff-sdc-check: $(HANDOFF_CHECK_FIGURES) $(addprefix $(HANDOFF_DIR)/,swa.def $(HANDOFF_SDCS))
	python3 scripts/handoff_sdc.py check --folder $(HANDOFF_DIR) \
	  $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) $(HANDOFF_SIGNOFF_$(grade)))

# A copy that sources a file outside the hand-off must stop the stand-alone session there, and one
# grade's files held against the other grade's sign-off must fail on the clock. The compact
# outline's 79.488 MHz files are held against the standard layout's 100 MHz sign-off.
HANDOFF_BAD_GRADE := $(lastword $(HANDOFF_GRADES))
HANDOFF_OTHER_SIGNOFF = $(if $(filter 100mhz,$(HANDOFF_BAD_GRADE)),$(HANDOFF_SIGNOFF_79mhz),$(HANDOFF_SIGNOFF_100mhz))

handoff-sdc-check-bad: $(filter $(HANDOFF_DIR)/work/check_$(HANDOFF_BAD_GRADE)_%,$(HANDOFF_CHECK_FIGURES)) \
  $(addprefix $(HANDOFF_DIR)/,swa.def $(filter swa_$(HANDOFF_BAD_GRADE)_%,$(HANDOFF_SDCS)))
	{ echo "source $(HANDOFF_DIR)/work/missing_helper.tcl"; cat $(HANDOFF_DIR)/swa_$(HANDOFF_BAD_GRADE)_func_slow.sdc; } \
	  > $(HANDOFF_DIR)/work/sourcing.sdc
	! $(call handoff_alone,slow,$(HANDOFF_DIR)/work/sourcing.sdc,$(HANDOFF_DIR)/work/check_sourcing)
	grep -F "missing_helper.tcl" $(HANDOFF_DIR)/work/check_sourcing.log
	! python3 scripts/handoff_sdc.py finish $(HANDOFF_DIR)/work/sourcing.sdc --grade $(HANDOFF_BAD_GRADE) --mode func \
	  --corner $(HANDOFF_PVT_slow) --out $(HANDOFF_DIR)/work/sourcing_finished.sdc
	! python3 scripts/handoff_sdc.py check --folder $(HANDOFF_DIR) --grade $(HANDOFF_BAD_GRADE) $(HANDOFF_OTHER_SIGNOFF) \
	  > $(HANDOFF_DIR)/work/check_other_grade.txt 2>&1
	grep "clk at .* ns, the sign-off's at" $(HANDOFF_DIR)/work/check_other_grade.txt

# The abstract's pins against those of release 1.1, and a copy with one pin shape stretched,
# which must differ. The compact abstract keeps the pins, their layers, sizes, edges and order,
# and only their places differ.
HANDOFF_PINS := tests/fixtures/release_1.1_pins.txt
HANDOFF_PIN_OPTIONS_standard :=
# The compact and short outlines keep release 1.1's signal pin order on new edges. Their supply
# pins are held to lists of their own, since they lie at the ends of each one's met5 straps.
HANDOFF_SUPPLY_PINS_compact := tests/cases/compact_supply_pins.txt
HANDOFF_PIN_OPTIONS_compact := --order-only --supply-like $(HANDOFF_SUPPLY_PINS_compact)
HANDOFF_SUPPLY_PINS_short := tests/cases/short_supply_pins.txt
HANDOFF_PIN_OPTIONS_short := --order-only --supply-like $(HANDOFF_SUPPLY_PINS_short)
HANDOFF_PIN_OPTIONS := $(HANDOFF_PIN_OPTIONS_$(OUTLINE))

.PHONY: handoff-pins handoff-pins-bad
handoff-pins: $(HANDOFF_DIR)/swa.lef
	python3 scripts/lef_pins.py $< --like $(HANDOFF_PINS) $(HANDOFF_PIN_OPTIONS)

handoff-pins-bad: $(HANDOFF_DIR)/swa.lef
	awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$2 = $$2 + 0.46; pin = 0 } { print }' $< > $(HANDOFF_DIR)/work/moved_pin.lef
	! python3 scripts/lef_pins.py $(HANDOFF_DIR)/work/moved_pin.lef --like $(HANDOFF_PINS) $(HANDOFF_PIN_OPTIONS)
	$(if $(HANDOFF_SUPPLY_PINS_$(OUTLINE)),awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *RECT / { $$3 = $$3 + 8.16; \
	  $$5 = $$5 + 8.16; pin = 0 } { print }' $< > $(HANDOFF_DIR)/work/moved_supply.lef && \
	  ! cmp -s $< $(HANDOFF_DIR)/work/moved_supply.lef && \
	  ! python3 scripts/lef_pins.py $(HANDOFF_DIR)/work/moved_supply.lef --like $(HANDOFF_PINS) $(HANDOFF_PIN_OPTIONS))

# Worst setup and hold path through named cells, each corner and mode in its own session
PATHS_CELLS ?= routed_repair_*
PATHS_DIR ?= $(LAYOUT_DIR)

paths-report: $(CLOCK_DEF)
	$(foreach run,$(MACRO_PIN_RUNS),env CORNER_LIBS="$(LAYOUT_LIBS_$(firstword $(subst _, ,$(run))))" \
	  LEFS="$(LAYOUT_LEFS)/sky130_fd_sc_hd.tlef $(LAYOUT_LEFS)/sky130_fd_sc_hd_merged.lef $(LAYOUT_DIR)/views/$(LAYOUT_SRAM).lef" \
	  DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) SDC=$(TIMING_SDC) KIT=sky130 \
	  SIGNOFF_MODE=$(lastword $(subst _, ,$(run))) REPORT=$(PATHS_DIR)/paths_$(run).rpt CELLS='$(PATHS_CELLS)' \
	  $(LAYOUT_ENGINE) -no_splash -exit scripts/paths_through.tcl > $(PATHS_DIR)/paths_$(run).log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/paths_$(run).log; exit 1; }; \
	  echo "== $(run)"; grep -E "^(Startpoint|Endpoint|Path Type)|slack" $(PATHS_DIR)/paths_$(run).rpt;) true
