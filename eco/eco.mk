# Release 1.1 engineering change: the patched copy of the RTL and testbench

ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)

# The patches apply to a copy, never to the checkout, and the copy is made again only when
# the released files or the patches change in content.
$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$@,$(ECO_RELEASED) $(ECO_PATCHES),eco)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_DIR)/source.done

# Synthesis of the patched copy for both kits, and equivalence of its sky130 netlist
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_SYN = $(MAKE) --no-print-directory SYN_DIR=$(ECO_SYN_DIR) DESIGN_sky130=eco/design.json DESIGN_ihp=eco/swa_ihp.json

.PHONY: eco-synth eco-equivalence
eco-synth: eco-source
	$(ECO_SYN) synth synth-ihp

eco-equivalence: eco-synth
	$(ECO_SYN) equivalence

# The patched testbench in four states, with the crossing's handshake rules and the loop hold
# timing as bound assertions
ECO_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate BENCH_DESIGN=eco/design.json \
  BENCH_CHECKS="$(ECO_DIR)/tb/swa_reg_cdc_checks.sv $(ECO_DIR)/tb/swa_loop_hold_checks.sv"

.PHONY: eco-bench-fourstate eco-bench-hold-late
eco-bench-fourstate: eco-source
	$(ECO_BENCH) BENCH_DIR=$(ECO_DIR)/tb/fourstate
	@grep -h "^loop hold checks" $(ECO_DIR)/tb/fourstate/loop_single.log
	@grep -q "^loop hold checks: [0-9]* selections, [1-9][0-9]* with" $(ECO_DIR)/tb/fourstate/loop_single.log \
	  || { echo "loop_single: no hold bit changed in the cycle its line was selected"; exit 1; }

# A copy that takes the hold bit one cycle late must fire the bound assertion in loop_single
ECO_LATE_DIR := $(ECO_DIR)/hold_late
eco-bench-hold-late: eco-source
	rm -rf $(ECO_LATE_DIR)
	mkdir -p $(ECO_LATE_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_LATE_DIR)/
	patch -d $(ECO_LATE_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_hold_late.patch
	sed 's|$(ECO_DIR)/|$(ECO_LATE_DIR)/|' eco/design.json > $(ECO_LATE_DIR)/design.json
	! $(ECO_BENCH) BENCH_DESIGN=$(ECO_LATE_DIR)/design.json BENCH_DIR=$(ECO_LATE_DIR)/fourstate BENCH_TESTS=loop_single \
	  BENCH_CHECKS="$(ECO_LATE_DIR)/tb/swa_reg_cdc_checks.sv $(ECO_LATE_DIR)/tb/swa_loop_hold_checks.sv"
	grep -h "hold bit was" $(ECO_LATE_DIR)/fourstate/loop_single.log | head -3
	grep -q "hold bit was" $(ECO_LATE_DIR)/fourstate/loop_single.log

# The ECO layout: a variant of the release's layout that starts from its routed database
ECO_LAYOUT_DIR := $(ECO_DIR)/pnr
ECO_RESULTS = $(LAYOUT_DIR)/results/sky130hd/swa/eco
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco
ECO_NETLIST := $(ECO_SYN_DIR)/sky130/swa.v

$(ECO_RESULTS)/5_0_release.odb: $(LAYOUT_ROUTED)
	@mkdir -p $(dir $@)
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_release.sdc
	cp $< $@

# First round: the change itself. Second round: repair of the nets it made or touched.
ECO_NETS := $(abspath $(ECO_LAYOUT_DIR)/eco_nets.txt)

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_0_release.odb eco/loop_hold.tcl $(ECO_NETLIST)
	@mkdir -p $(ECO_LAYOUT_DIR)
	rm -f $@
	env ECO_NETLIST=$(abspath $(ECO_NETLIST)) SCAN_CHAINS_IN=$(abspath $(LAYOUT_DIR)/scan_chains.txt) \
	  SCAN_CHAINS_OUT=$(abspath $(ECO_LAYOUT_DIR)/scan_chains.txt) ECO_PLACED_DEF=$(abspath $(ECO_LAYOUT_DIR)/placed.def) \
	  ECO_NETS=$(ECO_NETS) $(ECO_MAKE) RUN_SCRIPT=$(CURDIR)/eco/loop_hold.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@
	cp $(ECO_RESULTS)/5_0_release.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_4_eco.odb eco/repair.tcl
	rm -f $@
	env ECO_NETS=$(ECO_NETS) $(ECO_MAKE) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair run
	test -s $@

# Finishing as for the release: metal fill, reports, parasitics, netlist and stream
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/fill.tcl
	$(ECO_MAKE) do-finish

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_RESULTS)/6_final.def $(LAYOUT_STREAM_TECH)
	$(ECO_MAKE) KLAYOUT_TECH_FILE=$(abspath $(LAYOUT_STREAM_TECH)) do-gds
	$(PYTHON_EXE) flow/stream.py pins $(ECO_RESULTS)/6_final.gds --out $@

$(ECO_LAYOUT_DIR)/final.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_LAYOUT_DIR)/final.v: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_LAYOUT_DIR)/final.sdc: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.sdc $@

.PHONY: eco-layout eco-layout-files
eco-layout: eco-synth
	$(MAKE) --no-print-directory eco-layout-files

eco-layout-files: $(addprefix $(ECO_LAYOUT_DIR)/,final.def final.gds final.v final.sdc)

# The project's own checks on the ECO layout. The hold flops join the chain that passes nearest,
# so that chain is eight flops longer than the others.
ECO_OWN = $(MAKE) --no-print-directory CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
  SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHAINS_FILE=$(ECO_LAYOUT_DIR)/scan_chains.txt

.PHONY: eco-floorplan-check eco-scan-flush eco-clock-report eco-macro-pin-report eco-paths-report
eco-floorplan-check:
	$(ECO_OWN) FLOORPLAN_DEF=$(ECO_LAYOUT_DIR)/placed.def LAYOUT_NETLIST=$(ECO_NETLIST) \
	  FLOORPLAN_OPTIONS="--chain-spread 9" floorplan-check

eco-scan-flush:
	$(ECO_OWN) scan-flush

eco-clock-report:
	$(ECO_OWN) CLOCK_DIR=$(ECO_LAYOUT_DIR) CLOCK_SINKS='u_regs.loop_hold*' clock-report

eco-macro-pin-report:
	$(ECO_OWN) MACRO_PIN_DIR=$(ECO_LAYOUT_DIR) macro-pin-report

eco-paths-report:
	$(ECO_OWN) PATHS_DIR=$(ECO_LAYOUT_DIR) PATHS_CELLS='eco_* u_regs.loop_hold*' paths-report

# Picture of the ECO's corner, with the new cells highlighted
$(ECO_LAYOUT_DIR)/eco.png: $(ECO_LAYOUT_DIR)/final.def eco/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_WORK) ECO_DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  openroad -no_splash -exit eco/image.tcl

doc/eco.png: $(ECO_LAYOUT_DIR)/eco.png
	python3 flow/picture.py $< $@ --note "Made by eco/image.tcl from the routed ECO layout"
