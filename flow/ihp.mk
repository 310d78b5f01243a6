# IHP reference: buffers for the Liberty limits, then timing at the slow and fast corners

# IHP_LEVEL=short takes the short-reach derivative's reference, as OUTLINE=short does
IHP_LEVEL ?= $(if $(filter short,$(OUTLINE)),short,standard)
ifeq ($(IHP_LEVEL),short)
IHP_CONFIG ?= signoff/swa_short_ihp.toml
IHP_DIR ?= build/ihp_short
IHP_NETLIST ?= $(SYN_DIR)/short_ihp/swa.v
IHP_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
endif
IHP_CONFIG ?= signoff/swa_ihp.toml
IHP_DIR ?= build/ihp
IHP_NETLIST ?= $(SYN_DIR)/ihp/swa.v
IHP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_LEFS := $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(IHP_KIT)/sg13g2_sram/lef/$(IHP_SRAM).lef
IHP_CORNERS := slow_1p08V_125C fast_1p32V_m40C
IHP_MODES := func shift
IHP_RUNS := $(foreach corner,$(IHP_CORNERS),$(foreach mode,$(IHP_MODES),$(corner)/$(mode)))
IHP_SETTINGS = LEFS="$(IHP_LEFS)" TOP=swa KIT=ihp SDC=$(SDC) CORE_PERIOD=12.58
STA ?= sta

# The SRAM has no view at -40 C, so the fast corner takes its -55 C view
IHP_SRAM_VIEW_slow_1p08V_125C := slow_1p08V_125C
IHP_SRAM_VIEW_fast_1p32V_m40C := fast_1p32V_m55C
ihp_libs = $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$1.lib $(IHP_KIT)/sg13g2_sram/lib/$(IHP_SRAM)_$(IHP_SRAM_VIEW_$1).lib

# $(call ihp_run,CORNER/MODE) sets the corner, mode and libraries of one timing run
ihp_run = CORNER=$(word 1,$(subst /, ,$1)) MODE=$(word 2,$(subst /, ,$1)) LIBS="$(call ihp_libs,$(word 1,$(subst /, ,$1)))"

# Synthesis leaves wide nets to layout, which the reference never gets, so the layout engine's
# design repair buffers them here, with nothing placed.
$(IHP_DIR)/buffered/swa.v: $(IHP_NETLIST) scripts/ihp_buffer.tcl $(SDC) | layout-engine
	@mkdir -p $(dir $@)
	$(IHP_SETTINGS) LIBS="$(call ihp_libs,slow_1p08V_125C)" NETLIST=$< OUT=$(dir $@) \
	  $(LAYOUT_ENGINE) -exit scripts/ihp_buffer.tcl > $(dir $@)buffer.log 2>&1 \
	  || { tail -20 $(dir $@)buffer.log; exit 1; }
	test -s $(IHP_DIR)/buffered/swa.def
	@grep -h "RSZ-0038\|RSZ-0039" $(dir $@)buffer.log || true

# Ideal clocks and no wires, setup and hold
IHP_TIMING := $(IHP_RUNS:%=$(IHP_DIR)/timing/%/summary.tsv)

$(IHP_TIMING): $(IHP_DIR)/timing/%/summary.tsv: $(IHP_DIR)/buffered/swa.v scripts/ihp_timing.tcl $(SDC)
	@mkdir -p $(dir $@)
	rm -f $@
	$(IHP_SETTINGS) $(call ihp_run,$*) NETLIST=$< OUT=$(dir $@) \
	  $(STA) -no_splash -exit scripts/ihp_timing.tcl > $(dir $@)sta.log 2>&1 \
	  || { tail -20 $(dir $@)sta.log; exit 1; }
	test -s $@

# Setup with synthesis's estimate of the wires
include $(CURDIR)/tools/ihp.mk

$(IHP_DIR)/timing/summary.tsv: $(IHP_TIMING) $(IHP_ESTIMATE)
	{ printf 'corner\tmode\tsetup_wns_ns\tsetup_tns_ns\tsetup_failing\thold_wns_ns\thold_tns_ns\thold_failing\twired_setup_wns_ns\twired_setup_tns_ns\twired_setup_failing\n'; \
	  for run in $(IHP_RUNS); do \
	    printf '%s\t%s\n' "$$(tail -1 $(IHP_DIR)/timing/$$run/summary.tsv)" "$$(tail -1 $(IHP_DIR)/estimate/$$run/summary.tsv | cut -f3-)"; \
	  done; } > $@

.PHONY: ihp-buffer ihp-timing ihp-checks
ihp-buffer: $(IHP_DIR)/buffered/swa.v

ihp-timing: $(IHP_DIR)/timing/summary.tsv
	@column -t $<

# The checks that a synthesized netlist allows: the constraints on the buffered netlist as an
# early run, then the function and logic checks, which read the buffered netlist from its DEF
IHP_CHECKS := lock,design,bench,gatesim,size,equiv,rtl,structure,crossings

ihp-checks: $(IHP_DIR)/buffered/swa.v
	signoff run $(IHP_CONFIG) -j $(THREADS) --early $(IHP_DIR)/buffered/swa.v --out $(IHP_DIR)/signoff_early
	signoff run $(IHP_CONFIG) -j $(THREADS) --only $(IHP_CHECKS) --out $(IHP_DIR)/signoff

# The IHP reference goes with the hand-off views: its buffered netlist and its timing summary
$(HANDOFF_DIR)/swa_ihp.v: $(IHP_DIR)/buffered/swa.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/swa_ihp_timing.tsv: $(IHP_DIR)/timing/summary.tsv
	@mkdir -p $(dir $@)
	cp $< $@

handoff: $(HANDOFF_DIR)/swa_ihp.v $(HANDOFF_DIR)/swa_ihp_timing.tsv
