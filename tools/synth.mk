# Synthesis with gatesyn and equivalence with eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -1)
EQ_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)
SYN_KITS := sky130 ihp short short_ihp
COUNT_TAPS := 3 4 5
SYN_NETS := $(foreach kit,$(SYN_KITS),$(SYN_DIR)/$(kit)/swa.v)
COUNT_NETS := $(foreach taps,$(COUNT_TAPS),$(SYN_DIR)/count/taps$(taps)/swa.v)
SRAM_VIEW := $(SYN_DIR)/kit/sky130/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SHORT_SRAM_VIEW := $(SYN_DIR)/kit/sky130/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The short-reach derivative: the same sources at 256 words a line, on each kit
KIT_sky130 := sky130
KIT_ihp := ihp
KIT_short := sky130
KIT_short_ihp := ihp
DEPTH_sky130 := 512
DEPTH_ihp := 512
DEPTH_short := 256
DEPTH_short_ihp := 256
SYN_INPUTS = $(SDC) tools/synth.tcl constraints/sram_liberty.py

# $(call synthesize,KIT,TAPS or rtl,FOLDER)
define synthesize
	@test -n "$(SYN_VERSION)" || { echo "synthesis: $(GATESYN) not found"; exit 1; }
	@mkdir -p $3
	python3 constraints/sram_liberty.py $(SYN_DIR)/kit/sky130 > /dev/null
	python3 constraints/sram_liberty.py --macro sky130_sram_1kbyte_1rw1r_32x256_8 $(SYN_DIR)/kit/sky130 > /dev/null
	printf '%s\n' $(SOURCES_$(KIT_$1)) > $3/files.f
	rm -rf $3/stages
	$(GATESYN) tools/synth.tcl $(KIT_$1) $2 $3 $3/files.f $(SYN_DIR)/kit/sky130 $(DEPTH_$1) > $3/synth.log 2>&1 || { tail -30 $3/synth.log; exit 1; }
	@grep -h "FLOW-04[012]" $3/synth.log || true
endef

# A clock that is out of reach is relaxed as a whole (FLOW-042), so such a netlist is no
# guide for layout: the path in estimate.txt has to be mended first.
define refuse_relaxed_clock
	@if grep -q "FLOW-042" $1/synth.log; then echo "synthesis: clock out of reach, see $1/estimate.txt"; rm -f $1/swa.v; exit 1; fi
endef

$(SYN_NETS:swa.v=inputs.stamp): $(SYN_DIR)/%/inputs.stamp: FORCE
	$(call stamp,$@,$(SYN_INPUTS) $(DESIGN_$(KIT_$*)) $(SOURCES_$(KIT_$*)),$* rtl "$(SYN_VERSION)" $(CORE_PERIOD))

$(SYN_NETS): $(SYN_DIR)/%/swa.v: $(SYN_DIR)/%/inputs.stamp
	$(call synthesize,$*,rtl,$(SYN_DIR)/$*)
	$(call refuse_relaxed_clock,$(SYN_DIR)/$*)

$(SYN_DIR)/sky130/swa.v $(SYN_DIR)/short/swa.v: $(SYN_DIR)/sram_derate.txt

# TAPS trials for the cell count
$(COUNT_NETS:swa.v=inputs.stamp): $(SYN_DIR)/count/taps%/inputs.stamp: FORCE
	$(call stamp,$@,$(SYN_INPUTS) $(DESIGN_sky130) $(SOURCES_sky130),sky130 $* "$(SYN_VERSION)")

$(COUNT_NETS): $(SYN_DIR)/count/taps%/swa.v: $(SYN_DIR)/count/taps%/inputs.stamp
	$(call synthesize,sky130,$*,$(SYN_DIR)/count/taps$*)

# Cells by class from each run's flat cell report; the macros are counted apart.
$(SYN_DIR)/count/counts.txt: $(COUNT_NETS)
	@for taps in $(COUNT_TAPS); do \
	  folder=$(SYN_DIR)/count/taps$$taps; \
	  awk -v taps=$$taps -v slack="$$(awk '/^worst slack/ {print $$3}' $$folder/results.txt)" ' \
	    $$3 ~ /^sky130_sram/ {macros += $$1; macro_area += $$2; next} \
	    $$3 ~ /^sky130_fd_sc_hd__/ { \
	      cells += $$1; area += $$2; \
	      if ($$3 ~ /__(df|sdf|edf|sedf)/) flops += $$1; \
	      else if ($$3 ~ /__s?dlclkp/) gates += $$1; \
	      else if ($$3 ~ /__(buf|clkbuf)_/) buffers += $$1; \
	      else if ($$3 ~ /__(inv|clkinv)_/) inverters += $$1; \
	      else if ($$3 ~ /__conb/) ties += $$1; } \
	    END {printf "%s %d %d %d %d %d %d %.0f %d %.0f %s\n", taps, cells, flops, gates, buffers, inverters, ties, area, macros, macro_area, slack}' \
	    $$folder/cells.txt; \
	done | { echo "taps cells flops clock_gates buffers inverters ties cell_area_um2 macros macro_area_um2 worst_slack_ns"; cat; } > $@
	@cat $@

.PHONY: synth synth-ihp synth-short synth-short-ihp count equivalence placed-equivalence placed-equivalence-bad
synth: $(SYN_DIR)/sky130/swa.v
synth-ihp: $(SYN_DIR)/ihp/swa.v
synth-short: $(SYN_DIR)/short/swa.v
synth-short-ihp: $(SYN_DIR)/short_ihp/swa.v
count: $(SYN_DIR)/count/counts.txt

# Equivalence of the sky130 netlist with the RTL. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one level down.
EQ_DIR = $(realpath $(SYN_DIR))/eqcheck

$(SYN_DIR)/eqcheck/inputs.stamp: $(SYN_DIR)/sky130/swa.v FORCE
	$(call stamp,$@,$(SYN_DIR)/sky130/swa.v $(SOURCES_sky130) $(SRAM_VIEW) tools/eqcheck/job.yaml,"$(SYN_VERSION)" "$(EQ_VERSION)")

$(SYN_DIR)/eqcheck/verdict.txt: $(SYN_DIR)/eqcheck/inputs.stamp
	@test -n "$(EQ_VERSION)" || { echo "equivalence: $(EQCHECK) not found"; exit 1; }
	rm -rf $(EQ_DIR)/reference $(EQ_DIR)/netlist $(EQ_DIR)/stages $(EQ_DIR)/verdict.txt
	mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	$(GATESYN) ref --top swa --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --lib $(realpath $(SRAM_VIEW)) --findings $(EQ_DIR)/reference/findings.txt \
	  -o $(EQ_DIR)/reference/swa.v $(SOURCES_sky130) > $(EQ_DIR)/reference/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference/ref.log; exit 1; }
	cp $(SYN_DIR)/sky130/swa.v $(EQ_DIR)/netlist/swa.v
	cp -r $(SYN_DIR)/sky130/stages $(EQ_DIR)/stages
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e 's|@SRAM_VIEW@|$(realpath $(SRAM_VIEW))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq 0
	grep -h "Verdict" $(EQ_DIR)/run.log > $@

equivalence: $(SYN_DIR)/eqcheck/verdict.txt

# Equivalence of the placed netlist with the RTL. The scan chains are stitched in placement and
# end on scan_out, so that port leaves the reference and the netlist, and scan_en is held at 0.
PLACED_DEF_FILE := build/pnr/sky130/placed.def
PLACED_EQ_DIR = $(realpath $(SYN_DIR))/eqcheck_placed
PLACED_SRAM_LEF = build/pnr/sky130/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SYN_DIR)/eqcheck_placed/inputs.stamp: $(PLACED_DEF_FILE) FORCE
	$(call stamp,$@,$(PLACED_DEF_FILE) $(SOURCES_sky130) $(SRAM_VIEW) tools/eqcheck/placed.yaml \
	  scripts/placed_netlist.tcl scripts/drop_output.py,"$(SYN_VERSION)" "$(EQ_VERSION)")

$(SYN_DIR)/eqcheck_placed/verdict.txt: $(SYN_DIR)/eqcheck_placed/inputs.stamp
	@test -n "$(EQ_VERSION)" || { echo "equivalence: $(EQCHECK) not found"; exit 1; }
	rm -rf $(PLACED_EQ_DIR)/reference $(PLACED_EQ_DIR)/netlist $(PLACED_EQ_DIR)/stages $(PLACED_EQ_DIR)/verdict.txt
	mkdir -p $(PLACED_EQ_DIR)/reference $(PLACED_EQ_DIR)/netlist
	$(GATESYN) ref --top swa --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --lib $(realpath $(SRAM_VIEW)) --remove-port scan_out --findings $(PLACED_EQ_DIR)/reference/findings.txt \
	  -o $(PLACED_EQ_DIR)/reference/swa.v $(SOURCES_sky130) > $(PLACED_EQ_DIR)/reference/ref.log 2>&1 \
	  || { tail -20 $(PLACED_EQ_DIR)/reference/ref.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(abspath $(PLACED_DEF_FILE)) SRAM_LEF=$(abspath $(PLACED_SRAM_LEF)) \
	  NETLIST=$(PLACED_EQ_DIR)/placed.v openroad -exit -no_init scripts/placed_netlist.tcl > $(PLACED_EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(PLACED_EQ_DIR)/netlist.log; exit 1; }
	python3 scripts/drop_output.py $(PLACED_EQ_DIR)/placed.v scan_out --out $(PLACED_EQ_DIR)/netlist/swa.v
	cp -r $(SYN_DIR)/sky130/stages $(PLACED_EQ_DIR)/stages
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e 's|@SRAM_VIEW@|$(realpath $(SRAM_VIEW))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/placed.yaml > $(PLACED_EQ_DIR)/job.yaml
	cd $(PLACED_EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq 0
	grep -h "Verdict" $(PLACED_EQ_DIR)/run.log > $@

placed-equivalence: $(SYN_DIR)/eqcheck_placed/verdict.txt

# The same proof on a copy of the placed netlist whose out_valid driver is inverted must find a
# difference (exit 1)
placed-equivalence-bad: $(SYN_DIR)/eqcheck_placed/verdict.txt
	rm -rf $(PLACED_EQ_DIR)_bad
	mkdir -p $(PLACED_EQ_DIR)_bad/netlist
	cp -r $(PLACED_EQ_DIR)/reference $(PLACED_EQ_DIR)/stages $(PLACED_EQ_DIR)/job.yaml $(PLACED_EQ_DIR)_bad/
	python3 scripts/invert_port.py $(PLACED_EQ_DIR)/netlist/swa.v --port out_valid --out $(PLACED_EQ_DIR)_bad/netlist/swa.v
	! cmp -s $(PLACED_EQ_DIR)/netlist/swa.v $(PLACED_EQ_DIR)_bad/netlist/swa.v
	cd $(PLACED_EQ_DIR)_bad && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq 1
