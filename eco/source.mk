# Release 2.2's patched copy: release 2.1's RTL, testbench and constraints with the patches of
# eco/ applied, under build/, never in the checkout. make eco-source builds it again when a
# patch or a patched file changes in content.
ECO_SRC := build/eco/src
ECO_PATCH_FILES := $(wildcard eco/rtl.patch eco/tb.patch eco/fourstate.patch eco/constraints.patch)
ECO_PATCHED_TREES := rtl tb constraints

$(ECO_SRC)/source.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCH_FILES) design.json designs/swa_ihp.json eco/design_copy.py \
	  $(shell find $(ECO_PATCHED_TREES) -type f | sort))

$(ECO_SRC)/design.json: $(ECO_SRC)/source.stamp
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_PATCHED_TREES) designs design.json)
	mkdir -p $(ECO_SRC)/designs
	cp -r $(ECO_PATCHED_TREES) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCH_FILES),patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(patch) &&) true
	python3 eco/design_copy.py designs/swa_ihp.json $(ECO_SRC) > $(ECO_SRC)/designs/swa_ihp.json
	python3 eco/design_copy.py design.json $(ECO_SRC) > $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# Synthesis and equivalence of the patched copy, in folders of their own
ECO_SYN_DIR := build/eco/syn
ECO_SYN = $(MAKE) --no-print-directory SYN_DIR=$(ECO_SYN_DIR) DESIGN_sky130=$(ECO_SRC)/design.json \
  DESIGN_ihp=$(ECO_SRC)/designs/swa_ihp.json

.PHONY: eco-synth eco-equivalence
eco-synth: eco-source
	$(ECO_SYN) synth synth-ihp

eco-equivalence: eco-synth
	$(ECO_SYN) equivalence

# The IHP reference of release 2.2: the checks and timing of release 2.1's reference, on the
# patched copy's IHP netlist
ECO_IHP = $(MAKE) --no-print-directory IHP_CONFIG=signoff/swa_ihp_eco.toml IHP_DIR=build/ihp_eco \
  IHP_NETLIST=$(ECO_SYN_DIR)/ihp/swa.v SDC=$(ECO_SRC)/constraints/swa.sdc

.PHONY: ihp-eco-timing ihp-eco-checks
ihp-eco-timing: eco-synth
	$(ECO_IHP) ihp-timing

ihp-eco-checks: eco-synth
	$(ECO_IHP) ihp-checks

# Release 2.2's testbench on copies of the patched RTL, each with one fault in tick_dropped. Each
# copy must fail the runs named for it, with the message named for it.
ECO_BENCH_BAD_DIR := build/eco/bench_bad
ECO_BAD := dropped_unlocked dropped_ignored dropped_late dropped_window_late dropped_clear_ignored \
  dropped_clear_any dropped_clear_wins dropped_read_next dropped_reset_swapped dropped_reg_reset
ECO_BAD_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate

runs_dropped_unlocked := core_reset
runs_dropped_ignored := early_tick core_reset
runs_dropped_late := te_port registers
runs_dropped_window_late := te_port
runs_dropped_clear_ignored := te_port registers
runs_dropped_clear_any := registers
runs_dropped_clear_wins := registers
runs_dropped_read_next := te_port
runs_dropped_reset_swapped := core_reset reg_reset
runs_dropped_reg_reset := reg_reset

message_dropped_unlocked := through a core reset until lock: FLAGS expected 00000000
message_dropped_ignored := tick in the learning frame: FLAGS expected 00000000
message_dropped_late := read as 0
message_dropped_window_late := ticks in T and T+13: FLAGS expected 00000000
message_dropped_clear_ignored := a write of 1 to bit 17 after the ticks
message_dropped_clear_any := read of 0004 expected 0003
message_dropped_clear_wins := was cleared
message_dropped_read_next := read as 1
message_dropped_reset_swapped := through a core reset until lock: FLAGS expected 00000000
message_dropped_reg_reset := read of 0004 expected 00020000, seen 00000000

.PHONY: eco-bench-bad $(addprefix eco-bench-bad-,$(ECO_BAD))
eco-bench-bad: $(addprefix eco-bench-bad-,$(ECO_BAD))

$(addprefix eco-bench-bad-,$(ECO_BAD)): eco-bench-bad-%: eco-source
	rm -rf $(ECO_BENCH_BAD_DIR)/$*
	mkdir -p $(ECO_BENCH_BAD_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BENCH_BAD_DIR)/$*/
	patch -d $(ECO_BENCH_BAD_DIR)/$* -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_$*.patch
	python3 eco/design_copy.py design.json $(ECO_BENCH_BAD_DIR)/$* > $(ECO_BENCH_BAD_DIR)/$*/design.json
	! $(ECO_BAD_BENCH) BENCH_DESIGN=$(ECO_BENCH_BAD_DIR)/$*/design.json BENCH_DIR=$(ECO_BENCH_BAD_DIR)/$*/fourstate \
	  BENCH_TESTS="$(runs_$*)"
	grep -h -m 1 -F '$(message_$*)' $(ECO_BENCH_BAD_DIR)/$*/fourstate/*.log
