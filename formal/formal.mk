# Proofs with the open formal tools (Yosys with read_slang, SymbiYosys, Yices, ABC):
#   make mutant-pair       each listed mutant of the timing loop against the design, at both depths
#   make mutant-pair-bad   a planted fault that the same proof must refute
#   make crossing-proof    the register crossing's handshake (further below)
#
# The pair (formal/swa_loop_pair.sv) holds the design's timing loop and a patched copy whose
# module is renamed swa_timing_loop_mutant. A pass is a proof by induction from a start in reset
# (SymbiYosys mode prove, each clock edge a step of its own, PAIR_STEPS steps deep); a
# refutation is a counterexample from that start within those steps. Anything else,
# such as an undecided induction, fails the target.

FORMAL_DIR := build/formal
PAIR_STEPS := 10
PAIR_DEPTHS := 512 256
PAIR_MUTANTS := 28_held 28
PAIR_BAD := clear_stuck

# What each mutant's proof must give
PAIR_EXPECT_28_held := PASS
PAIR_EXPECT_28 := PASS
PAIR_EXPECT_clear_stuck := FAIL
PAIR_RC_PASS := 0
PAIR_RC_FAIL := 2

PAIR_SOURCES := formal/swa_loop_pair.sv formal/swa_clock_gate_latch.sv rtl/swa_timing_loop.sv

.PHONY: mutant-pair mutant-pair-bad

mutant-pair: $(foreach depth,$(PAIR_DEPTHS),$(foreach name,$(PAIR_MUTANTS),$(FORMAL_DIR)/$(depth)/$(name)/verdict.txt))
	@cat $^

mutant-pair-bad: $(foreach depth,$(PAIR_DEPTHS),$(foreach name,$(PAIR_BAD),$(FORMAL_DIR)/$(depth)/$(name)/verdict.txt))
	@cat $^

# $(call pair_rule,DEPTH) proves the pairs at one depth
define pair_rule
$(FORMAL_DIR)/$1/%/verdict.txt: tests/cases/mutant_%.patch $(PAIR_SOURCES) FORCE
	@test -n "$$(PAIR_EXPECT_$$*)" || { echo "pair $$*: no expected result"; exit 1; }
	@test "$$$$(grep '^+++ ' $$< | sort -u)" = "+++ b/rtl/swa_timing_loop.sv" \
	  || { echo "pair $$*: the patch must change rtl/swa_timing_loop.sv alone"; exit 1; }
	rm -rf $$(@D)
	mkdir -p $$(@D)/src
	patch --forward --fuzz=0 --no-backup-if-mismatch -r - -o "$$$$(realpath $$(@D)/src)/patched.sv" rtl/swa_timing_loop.sv < $$<
	! cmp -s rtl/swa_timing_loop.sv $$(@D)/src/patched.sv
	sed 's/^module swa_timing_loop #/module swa_timing_loop_mutant #/' $$(@D)/src/patched.sv > $$(@D)/src/swa_timing_loop_mutant.sv
	grep -q '^module swa_timing_loop_mutant #' $$(@D)/src/swa_timing_loop_mutant.sv
	{ printf '%s\n' '[options]' 'mode prove' 'depth $(PAIR_STEPS)' 'multiclock on' '' \
	    '[engines]' 'smtbmc yices' '' '[script]' \
	    'read_slang --top swa_loop_pair -G DEPTH=$1 swa_loop_pair.sv swa_timing_loop.sv swa_timing_loop_mutant.sv swa_clock_gate_latch.sv' \
	    'prep -top swa_loop_pair' '' '[files]'; \
	  printf '%s\n' $$(abspath $(PAIR_SOURCES)) $$(abspath $$(@D)/src/swa_timing_loop_mutant.sv); } > $$(@D)/pair.sby
	@cd $$(@D) && start=$$$$(date +%s) && \
	  { sby -f -d work pair.sby > sby.log 2>&1; status=$$$$?; } && \
	  seconds=$$$$(( $$$$(date +%s) - start )) && \
	  echo "mutant $$* at $1 words: $$$$(sed -n 's/.*DONE (\([A-Z]*\), rc=\([0-9]*\)).*/\1, exit \2/p' sby.log | tail -1) (expected $$(PAIR_EXPECT_$$*)) in $$$$seconds s" > result.txt && \
	  cat result.txt && \
	  test $$$$status -eq $$(PAIR_RC_$$(PAIR_EXPECT_$$*)) && grep -q 'DONE ($$(PAIR_EXPECT_$$*), rc=$$(PAIR_RC_$$(PAIR_EXPECT_$$*)))' sby.log
	@if [ "$$(PAIR_EXPECT_$$*)" = PASS ]; then grep -q 'successful proof by k-induction' $$(@D)/sby.log; \
	  else grep -q 'returned FAIL for basecase' $$(@D)/sby.log; fi
	cp $$(@D)/result.txt $$@
endef

$(foreach depth,$(PAIR_DEPTHS),$(eval $(call pair_rule,$(depth))))

# The register port crossing with both reset synchronizers, a register master and a register
# bank stand-in (formal/swa_crossing_proof.sv, wired as rtl/swa.sv is) under the rule that clk
# is the faster clock (formal/swa_crossing_top.v), proved by property-directed reachability:
#   make crossing-proof       the design's crossing must PASS
#   make crossing-proof-bad   the register-side reset fed by reg_rst_n alone must FAIL
#   make crossing-proof-free-clocks   the same proof without the clock rule and the wait bounds
#                                     (FAIL, runs/037)
CROSSING_SOURCES := formal/swa_crossing_proof.sv formal/swa_crossing_top.v rtl/swa_reg_cdc.sv \
  rtl/swa_reset_sync.sv rtl/swa_sync.sv
CROSSING_WIRING := .rst_n_in (reg_rst_n & rst_n),

# Each case: the harness parameters CORE_RESET_TO_REGISTER_SIDE and CHECK_BOUNDS, the clock
# rule and the result it must give
CROSSING_design := 1 1 1 PASS
CROSSING_old_wiring := 0 1 1 FAIL
CROSSING_free_clocks := 1 0 0 FAIL

.PHONY: crossing-proof crossing-proof-bad crossing-proof-free-clocks
crossing-proof: $(FORMAL_DIR)/crossing/design/verdict.txt
	@cat $^
crossing-proof-bad: $(FORMAL_DIR)/crossing/old_wiring/verdict.txt
	@cat $^
crossing-proof-free-clocks: $(FORMAL_DIR)/crossing/free_clocks/verdict.txt
	@cat $^

$(FORMAL_DIR)/crossing/%/verdict.txt: $(CROSSING_SOURCES) rtl/swa.sv FORCE
	@test -n "$(CROSSING_$*)" || { echo "crossing proof $*: no such case"; exit 1; }
	@grep -qF '$(CROSSING_WIRING)' rtl/swa.sv \
	  || { echo "crossing proof: rtl/swa.sv no longer wires the register-side reset as the harness does"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	{ printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	    'read_slang --top swa_crossing_proof -G CORE_RESET_TO_REGISTER_SIDE=$(word 1,$(CROSSING_$*)) -G CHECK_BOUNDS=$(word 2,$(CROSSING_$*)) swa_crossing_proof.sv swa_reg_cdc.sv swa_reset_sync.sv swa_sync.sv' \
	    'read_verilog -formal swa_crossing_top.v' \
	    'chparam -set CLOCK_RULE $(word 3,$(CROSSING_$*)) swa_crossing_top' \
	    'prep -top swa_crossing_top' '' '[files]'; \
	  printf '%s\n' $(abspath $(CROSSING_SOURCES)); } > $(@D)/crossing.sby
	@cd $(@D) && start=$$(date +%s) && \
	  { sby -f -d work crossing.sby > sby.log 2>&1; status=$$?; } && \
	  seconds=$$(( $$(date +%s) - start )) && \
	  echo "crossing $*: $$(sed -n 's/.*DONE (\([A-Z]*\), rc=\([0-9]*\)).*/\1, exit \2/p' sby.log | tail -1) (expected $(word 4,$(CROSSING_$*))) in $$seconds s" > result.txt && \
	  cat result.txt && grep -h 'failed assertion' sby.log | sed 's/^SBY [0-9:]* \[[a-z]*\] summary: */  /' | sort -u && \
	  test $$status -eq $(PAIR_RC_$(word 4,$(CROSSING_$*))) && grep -q 'DONE ($(word 4,$(CROSSING_$*)), rc=$(PAIR_RC_$(word 4,$(CROSSING_$*))))' sby.log
	cp $(@D)/result.txt $@
