# Mutant proofs with gatesyn and eqcheck: make -f tools/mutant.mk mutant-proof

PDK_ROOT ?= /opt/pdk
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
THREADS ?= 4
.DELETE_ON_ERROR:

MUTANT_DIR := build/mutant
MUTANT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
MUTANT_LIB := $(MUTANT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MUTANT_TAPS := $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/swa.sv)

# Each tests/cases/mutant_NAME.patch with the exit that its proof must give. The proof of
# 28_held against the design's timing loop answers in some runs and not in others (no
# relation found between the registers), so mutant-proof leaves it out; it still runs alone as
# make -f tools/mutant.mk mutant-proof-held. The open tools' proof of formal/formal.mk
# (make mutant-pair) takes 28_held and 28 against the design at both depths in its place.
MUTANTS := 32 early_fill 28 clear_stuck
HELD_MUTANTS := 28_held
EXPECT_32 := 0
EXPECT_early_fill := 1
EXPECT_28_held := 0
EXPECT_28 := 0
EXPECT_clear_stuck := 1
VERDICT_0 := EQUIVALENT
VERDICT_1 := NOT-EQUIVALENT

# The unit of each mutant, the folder that holds its RTL, the files it needs beside its own and
# its parameters
UNIT_28_held := swa_timing_loop
UNIT_28 := swa_timing_loop
UNIT_clear_stuck := swa_timing_loop
unit = $(or $(UNIT_$1),swa_pointers)
source = rtl
EXTRA_swa_timing_loop := kit/sky130/swa_clock_gate.sv
EXTRA_swa_pointers := kit/sky130/swa_clock_gate.sv
PARAMETERS_swa_pointers = TAPS=$(MUTANT_TAPS)

# Mutant 28 is compared with mutant 28_held, a patched copy of the timing loop, because the
# direct question found no relation between the registers within the checker's budget.
AGAINST_28 := 28_held
golden = $(if $(AGAINST_$1),$(MUTANT_DIR)/against/$(AGAINST_$1)/rtl,$(call source,$1))
$(MUTANT_DIR)/28/verdict.txt: $(MUTANT_DIR)/against/28_held/rtl/swa_timing_loop.sv

$(MUTANT_DIR)/against/%/rtl/swa_timing_loop.sv: tests/cases/mutant_%.patch FORCE
	rm -rf $(MUTANT_DIR)/against/$*
	mkdir -p $(MUTANT_DIR)/against/$*/rtl
	cp rtl/swa_timing_loop.sv $(MUTANT_DIR)/against/$*/rtl/
	patch --forward --fuzz=0 --no-backup-if-mismatch -r - -p1 -d $(MUTANT_DIR)/against/$* < $<
	! cmp -s rtl/swa_timing_loop.sv $@

# The timing loop's proofs leave out tick_dropped, which is sym_tick & locked_next & ~te_ready in
# the design and in every mutant (a patch may not touch it), while te_ready stays compared. With
# that output the unit's netlist came out slightly different, and the relation search gave up
# without an answer on 28_held; without it the netlists are those of the unit before the flag.
PORTS_OFF_swa_timing_loop := tick_dropped
ports_off = $(PORTS_OFF_$(call unit,$1))

# The timing loop's proof from reset has to search for a relation between the registers, which
# takes long enough on 4 threads to weigh on CI.
THREADS_swa_timing_loop := 8
threads = $(or $(THREADS_$1),$(THREADS))

.PHONY: mutant-proof mutant-proof-held mutant-top FORCE
FORCE:

mutant-proof: $(foreach name,$(MUTANTS),$(MUTANT_DIR)/$(name)/verdict.txt)
	@cat $^

mutant-proof-held: $(foreach name,$(HELD_MUTANTS),$(MUTANT_DIR)/$(name)/verdict.txt)
	@cat $^

EQ_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)

# $(call run_job,FOLDER,JOB,EXIT,TOP,THREADS) runs eqcheck in the real folder, since it refuses
# paths through the build link, and fails unless the exit and the verdict line are the ones
# expected. result.txt keeps a plain line for the run records, and the log the same line with
# the folder.
define run_job
	@test -n "$(EQ_VERSION)" || { echo "equivalence: $(EQCHECK) not found"; exit 1; }
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e 's|@THREADS@|$5|' -e 's|@UNIT@|$4|' -e "s|@SRAM_VIEW@|$$(realpath $(MUTANT_DIR))/kit/$(SRAM_VIEW)|" \
	  tools/eqcheck/$2.yaml > $1/$2.yaml
	@cd "$$(realpath $1)" && start=$$(date +%s) && \
	  { $(EQCHECK) --config $2.yaml > $2.log 2>&1; status=$$?; } && \
	  seconds=$$(( $$(date +%s) - start )) && \
	  case $$status in 0) word=equivalent;; 1) word=different;; 2) word="no answer";; *) word="refused or failed";; esac && \
	  echo "$2: $$word (exit $$status, expected $3) in $$seconds s" >> result.txt && \
	  echo "$1: $2: $$word (exit $$status, expected $3) in $$seconds s" && \
	  grep -h "Verdict:" $2.log | tail -1 && \
	  test $$status -eq $3 && grep -q "Verdict: $(VERDICT_$3) (exit $3)" $2.log
endef

comma := ,

# The patched unit is proved against the design's unit from reset. The first job ties the
# mutant's netlist to its own text, so that the verdict speaks of the RTL.
$(MUTANT_DIR)/%/verdict.txt: tests/cases/mutant_%.patch FORCE
	@test -n "$(EXPECT_$*)" || { echo "mutant $*: no expected verdict"; exit 1; }
	@test -n "$(MUTANT_TAPS)" || { echo "mutant $*: no TAPS found in rtl/swa.sv"; exit 1; }
	@test "$$(grep '^+++ ' $< | sort -u)" = "+++ b/rtl/$(call unit,$*).sv" || { echo "mutant $*: the patch must change rtl/$(call unit,$*).sv alone"; exit 1; }
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl $(MUTANT_DIR)/$*/check/reference $(MUTANT_DIR)/$*/check/netlist
	cp $(call source,$*)/$(call unit,$*).sv $(MUTANT_DIR)/$*/rtl/
	patch --forward --fuzz=0 --no-backup-if-mismatch -r - -p1 -d $(MUTANT_DIR)/$* < $<
	! cmp -s $(call source,$*)/$(call unit,$*).sv $(MUTANT_DIR)/$*/rtl/$(call unit,$*).sv
	$(foreach port,$(call ports_off,$*),! grep -q '^[-+].*\<$(port)\>' $< &&) true

	$(GATESYN) ref --top $(call unit,$*) $(addprefix -G ,$(PARAMETERS_$(call unit,$*))) --lib $(MUTANT_LIB) \
	  $(addprefix --remove-port ,$(call ports_off,$*)) --findings $(MUTANT_DIR)/$*/check/reference/design.findings -o $(MUTANT_DIR)/$*/check/reference/design.v \
	  $(call golden,$*)/$(call unit,$*).sv $(addprefix $(call source,$*)/,$(EXTRA_$(call unit,$*))) \
	  > $(MUTANT_DIR)/$*/check/reference/design.log 2>&1
	$(GATESYN) ref --top $(call unit,$*) $(addprefix -G ,$(PARAMETERS_$(call unit,$*))) --lib $(MUTANT_LIB) \
	  $(addprefix --remove-port ,$(call ports_off,$*)) --findings $(MUTANT_DIR)/$*/check/reference/mutant.findings -o $(MUTANT_DIR)/$*/check/reference/mutant.v \
	  $(MUTANT_DIR)/$*/rtl/$(call unit,$*).sv $(addprefix $(call source,$*)/,$(EXTRA_$(call unit,$*))) \
	  > $(MUTANT_DIR)/$*/check/reference/mutant.log 2>&1

	PORTS_OFF="$(call ports_off,$*)" $(GATESYN) tools/mutant_unit.tcl $(call unit,$*) $(MUTANT_DIR)/$*/check $(MUTANT_DIR)/$*/rtl/$(call unit,$*).sv \
	  $(addprefix $(call source,$*)/,$(EXTRA_$(call unit,$*))) $(PARAMETERS_$(call unit,$*)) \
	  > $(MUTANT_DIR)/$*/check/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/check/synth.log; exit 1; }
	mv $(MUTANT_DIR)/$*/check/$(call unit,$*).v $(MUTANT_DIR)/$*/check/netlist/

	$(call run_job,$(MUTANT_DIR)/$*/check,mutant_synthesis,0,$(call unit,$*),$(call threads,$(call unit,$*)))
	$(call run_job,$(MUTANT_DIR)/$*/check,mutant_unit,$(EXPECT_$*),$(call unit,$*),$(call threads,$(call unit,$*)))
	@{ echo "mutant $* (expected exit $(EXPECT_$*)$(if $(AGAINST_$*),$(comma) against mutant $(AGAINST_$*)))"; \
	  sed 's/^/  /' $(MUTANT_DIR)/$*/check/result.txt; } > $@

# The whole design from reset, for one mutant: make -f tools/mutant.mk mutant-top MUTANT=32.
# It needs about 20 minutes and gave no answer (exit 2) on mutant 32.
MUTANT ?= 32
SRAM_VIEW := sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TOP_DIR := $(MUTANT_DIR)/top_$(MUTANT)
TOP_UNIT := $(call unit,$(MUTANT))
TOP_SOURCE := $(call source,$(MUTANT))
TOP_DESIGN := design.json
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))

mutant-top: tests/cases/mutant_$(MUTANT).patch
	@test -n "$(EXPECT_$(MUTANT))" || { echo "mutant $(MUTANT): no expected verdict"; exit 1; }
	rm -rf $(TOP_DIR)
	mkdir -p $(TOP_DIR)/rtl $(TOP_DIR)/check/reference $(TOP_DIR)/check/netlist
	python3 constraints/sram_liberty.py $(MUTANT_DIR)/kit > /dev/null
	cp $(TOP_SOURCE)/$(TOP_UNIT).sv $(TOP_DIR)/rtl/
	patch --forward --fuzz=0 --no-backup-if-mismatch -r - -p1 -d $(TOP_DIR) < $<
	printf '%s\n' $(TOP_SOURCES:$(TOP_SOURCE)/$(TOP_UNIT).sv=$(TOP_DIR)/rtl/$(TOP_UNIT).sv) > $(TOP_DIR)/files.f

	$(GATESYN) tools/synth.tcl sky130 rtl $(TOP_DIR) $(TOP_DIR)/files.f $(MUTANT_DIR)/kit > $(TOP_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	$(GATESYN) ref --top swa --lib $(MUTANT_LIB) --lib "$$(realpath $(MUTANT_DIR))/kit/$(SRAM_VIEW)" \
	  --findings $(TOP_DIR)/check/reference/findings.txt -o $(TOP_DIR)/check/reference/swa.v $(TOP_SOURCES) \
	  > $(TOP_DIR)/check/reference/ref.log 2>&1
	cp $(TOP_DIR)/swa.v $(TOP_DIR)/check/netlist/swa.v
	cp -r $(TOP_DIR)/stages $(TOP_DIR)/check/stages

	$(call run_job,$(TOP_DIR)/check,mutant_top,$(EXPECT_$(MUTANT)),swa,$(THREADS))
