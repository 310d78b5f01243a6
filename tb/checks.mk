# Four-state testbench with the bound assertions on the gated SRAM clocks and the read capture
# make -f tb/checks.mk gate-checks gate-checks-bad [BENCH_THREADS=4]

GATE_DIR := build/tb/gate_checks
GATE_CHECK_FILES := swa_reg_cdc_checks.sv swa_loop_hold_checks.sv swa_sram_clock_checks.sv
GATE_MUTANTS := gate_open gate_late
GATE_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate

.PHONY: gate-checks gate-checks-bad $(addprefix gate-checks-bad-,$(GATE_MUTANTS))

# Every run passes, and every run pulses both ports of every line
gate-checks:
	$(GATE_BENCH) BENCH_DIR=$(GATE_DIR)/design BENCH_CHECKS="$(addprefix tb/,$(GATE_CHECK_FILES))"
	@status=0; \
	for log in $(GATE_DIR)/design/*.log; do \
	  lines=$$(grep -c '^sram clock checks ' $$log); \
	  idle=$$(grep '^sram clock checks ' $$log | grep -c ': 0 write and \|and 0 read pulses'); \
	  awk -v run=$$(basename $$log .log) -v lines=$$lines '/^sram clock checks / { \
	      write += $$5; read += $$8; cycles = $$12 } \
	    END { printf "%-14s %d lines, %d write and %d read pulses in %d clk cycles per line\n", \
	      run, lines, write / (lines ? lines : 1), read / (lines ? lines : 1), cycles }' $$log; \
	  if [ $$lines -ne 8 ] || [ $$idle -ne 0 ]; then \
	    echo "FAIL  $$log: $$lines summary lines, $$idle with a port never clocked"; status=1; \
	  fi; \
	done; \
	exit $$status
	@grep -h '^sram clock checks \|^sram read checks \|^read capture checks ' $(GATE_DIR)/design/workload.log

# A copy of rtl/ and tb/ with one mutant patch, which must fail the bound assertions
gate-checks-bad: $(addprefix gate-checks-bad-,$(GATE_MUTANTS))

$(addprefix gate-checks-bad-,$(GATE_MUTANTS)): gate-checks-bad-%:
	rm -rf $(GATE_DIR)/$*
	mkdir -p $(GATE_DIR)/$*
	cp -r rtl tb $(GATE_DIR)/$*/
	patch -d $(GATE_DIR)/$* -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_$*.patch
	sed -e 's|"rtl/|"$(GATE_DIR)/$*/rtl/|' -e 's|"tb/|"$(GATE_DIR)/$*/tb/|' design.json > $(GATE_DIR)/$*/design.json
	! $(GATE_BENCH) BENCH_DESIGN=$(GATE_DIR)/$*/design.json BENCH_DIR=$(GATE_DIR)/$*/fourstate \
	  BENCH_CHECKS="$(addprefix $(GATE_DIR)/$*/tb/,$(GATE_CHECK_FILES))"
	@for log in $(GATE_DIR)/$*/fourstate/*.log; do \
	  printf '%-14s %6d errors from the SRAM clock checks, testbench verdict: %s\n' $$(basename $$log .log) \
	    $$(grep -c '^ERROR.*\(u_clock_checks\|u_capture_checks\)' $$log) \
	    "$$(grep -h -o '^BENCH [A-Z]*' $$log | head -1)"; \
	done
	grep -h -m 3 'pulsed\|did not pulse\|read_data \|read_word ' $(GATE_DIR)/$*/fourstate/workload.log
	grep -q 'u_clock_checks.*port clock\|u_clock_checks.*read_data\|u_capture_checks.*read_word' \
	  $(GATE_DIR)/$*/fourstate/workload.log

# Scan shift with the SRAM port clocks running, on the design and on a mutant
# make -f tb/checks.mk shift-checks shift-checks-bad [BENCH_THREADS=4]

SHIFT_DIR := build/tb/shift_checks
SHIFT_CHECK_FILES := swa_reg_cdc_checks.sv swa_loop_hold_checks.sv swa_sram_clock_checks.sv
SHIFT_MUTANTS := csb_low
SHIFT_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate BENCH_TESTS=shift

# The design description names the shift testbench as the bench and its top
SHIFT_DESIGN = sed -e '/"tb\/swa_reference.sv",/d' \
  -e 's|"tb/swa_tb.sv"|"tb/swa_shift_tb.sv"|' \
  -e 's|"top": "swa_tb"|"top": "swa_shift_tb"|'

.PHONY: shift-checks shift-checks-bad $(addprefix shift-checks-bad-,$(SHIFT_MUTANTS))

# Every macro is clocked at every shift edge and never selected, and no word changes
shift-checks:
	rm -rf $(SHIFT_DIR)/design
	mkdir -p $(SHIFT_DIR)/design
	$(call SHIFT_DESIGN,$(SHIFT_DIR)/design) design.json > $(SHIFT_DIR)/design/design.json
	$(SHIFT_BENCH) BENCH_DESIGN=$(SHIFT_DIR)/design/design.json BENCH_DIR=$(SHIFT_DIR)/design/fourstate \
	  BENCH_CHECKS="$(addprefix tb/,$(SHIFT_CHECK_FILES))"
	@grep -h '^test shift\|^BENCH ' $(SHIFT_DIR)/design/fourstate/shift.log

# A copy of rtl/ and tb/ with one mutant patch, which the shift checks must catch
shift-checks-bad: $(addprefix shift-checks-bad-,$(SHIFT_MUTANTS))

$(addprefix shift-checks-bad-,$(SHIFT_MUTANTS)): shift-checks-bad-%:
	rm -rf $(SHIFT_DIR)/$*
	mkdir -p $(SHIFT_DIR)/$*
	cp -r rtl tb $(SHIFT_DIR)/$*/
	patch -d $(SHIFT_DIR)/$* -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_$*.patch
	$(call SHIFT_DESIGN,$(SHIFT_DIR)/$*) -e 's|"rtl/|"$(SHIFT_DIR)/$*/rtl/|' -e 's|"tb/|"$(SHIFT_DIR)/$*/tb/|' \
	  design.json > $(SHIFT_DIR)/$*/design.json
	! $(SHIFT_BENCH) BENCH_DESIGN=$(SHIFT_DIR)/$*/design.json BENCH_DIR=$(SHIFT_DIR)/$*/fourstate \
	  BENCH_CHECKS="$(addprefix $(SHIFT_DIR)/$*/tb/,$(SHIFT_CHECK_FILES))"
	@grep -h -m 3 'port selected in scan shift\|changed in scan shift' $(SHIFT_DIR)/$*/fourstate/shift.log
	@grep -h '^test shift\|^BENCH ' $(SHIFT_DIR)/$*/fourstate/shift.log
	grep -q 'u_shift_checks.*port selected in scan shift' $(SHIFT_DIR)/$*/fourstate/shift.log

# Testbench in four states on copies of rtl/, each with one fault in FLAGS.tick_dropped or in
# the banks' write data
# make -f tb/checks.mk flag-bench-bad [BENCH_THREADS=4]

FLAG_DIR := build/tb/flag_bench_bad
FLAG_MUTANTS := dropped_unlocked dropped_ignored dropped_late dropped_window_late dropped_clear_ignored \
  dropped_clear_any dropped_clear_wins dropped_read_next dropped_reset_swapped dropped_reg_reset \
  bank_high_early
FLAG_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate

# Runs that each copy must fail, every one of them, and a line that one of their logs must hold
runs_dropped_unlocked := core_reset
runs_dropped_ignored := early_tick core_reset
runs_dropped_late := te_port registers
runs_dropped_window_late := te_port
runs_dropped_clear_ignored := te_port registers
runs_dropped_clear_any := registers
runs_dropped_clear_wins := registers
runs_dropped_read_next := te_port
# Since the register side takes the core reset too, a flag on the register-side reset is still
# cleared by a core reset, and only reg_reset sees the swap
runs_dropped_reset_swapped := reg_reset
runs_dropped_reg_reset := reg_reset
runs_bank_high_early := workload

message_dropped_unlocked := through a core reset until lock: FLAGS expected 00000000
message_dropped_ignored := tick in the learning frame: FLAGS expected 00000000
message_dropped_late := read as 0
message_dropped_window_late := ticks in T and T+13: FLAGS expected 00000000
message_dropped_clear_ignored := a write of 1 to bit 17 after the ticks
message_dropped_clear_any := read of 0004 expected 0003
message_dropped_clear_wins := was cleared
message_dropped_read_next := read as 1
message_dropped_reset_swapped := read of 0004 expected 00020000, seen 00000000
message_dropped_reg_reset := read of 0004 expected 00020000, seen 00000000
message_bank_high_early := writes a high word that is not the beat

.PHONY: flag-bench-bad $(addprefix flag-bench-bad-,$(FLAG_MUTANTS))
flag-bench-bad: $(addprefix flag-bench-bad-,$(FLAG_MUTANTS))

$(addprefix flag-bench-bad-,$(FLAG_MUTANTS)): flag-bench-bad-%:
	rm -rf $(FLAG_DIR)/$*
	mkdir -p $(FLAG_DIR)/$*
	cp -r rtl $(FLAG_DIR)/$*/
	patch -d $(FLAG_DIR)/$* -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_$*.patch
	sed 's|"rtl/|"$(FLAG_DIR)/$*/rtl/|' design.json > $(FLAG_DIR)/$*/design.json
	$(FLAG_BENCH) BENCH_DESIGN=$(FLAG_DIR)/$*/design.json BENCH_DIR=$(FLAG_DIR)/$*/fourstate BENCH_TESTS="$(runs_$*)" \
	  > $(FLAG_DIR)/$*/runs.txt; status=$$?; cat $(FLAG_DIR)/$*/runs.txt; test $$status -ne 0
	$(foreach run,$(runs_$*),grep -q '^FAIL  $(run) ' $(FLAG_DIR)/$*/runs.txt &&) true
	grep -h -m 1 -F '$(message_$*)' $(FLAG_DIR)/$*/fourstate/*.log

# A copy of the timing loop that keeps the integrator on a refused candidate and has no step by
# the error alone after it, as before the fix of design review row 91, must fail windup, where a
# line pulled in towards the top then sticks there, and bounds
# make -f tb/checks.mk loop-limit-bad [LIMIT_DESIGN=designs/swa_short.json] [BENCH_THREADS=4]

LIMIT_DESIGN ?= design.json
LIMIT_DIR := build/tb/loop_limit/bad_$(basename $(notdir $(LIMIT_DESIGN)))
LIMIT_RUNS := windup bounds
LIMIT_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate

.PHONY: loop-limit-bad
loop-limit-bad:
	rm -rf $(LIMIT_DIR)
	mkdir -p $(LIMIT_DIR)
	cp -r rtl tb $(LIMIT_DIR)/
	patch -d $(LIMIT_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_loop_stuck.patch
	sed -e 's|"rtl/|"$(LIMIT_DIR)/rtl/|' -e 's|"tb/|"$(LIMIT_DIR)/tb/|' $(LIMIT_DESIGN) > $(LIMIT_DIR)/design.json
	$(LIMIT_BENCH) BENCH_DESIGN=$(LIMIT_DIR)/design.json BENCH_DIR=$(LIMIT_DIR)/fourstate BENCH_TESTS="$(LIMIT_RUNS)" \
	  > $(LIMIT_DIR)/runs.txt; status=$$?; cat $(LIMIT_DIR)/runs.txt; test $$status -ne 0
	$(foreach run,$(LIMIT_RUNS),grep -q '^FAIL  $(run) ' $(LIMIT_DIR)/runs.txt &&) true
	grep -h -m 3 '^MISMATCH' $(LIMIT_DIR)/fourstate/windup.log
	grep -h '^windup: \|^BENCH ' $(LIMIT_DIR)/fourstate/windup.log
	grep -q -E '^windup: line 3 refused at ([2-9]|[1-9][0-9]+) of 80 updates' $(LIMIT_DIR)/fourstate/windup.log

# A copy of the timing loop that empties the integrator on a refused candidate but runs the next
# update at the gains, as before the fix of design review row 93, must fail windup. There the
# pull-ins at kp_shift 0 or ki_shift 0 whose first candidate lies beyond a bound get that
# candidate at every update.
# make -f tb/checks.mk loop-gain-bad [GAIN_DESIGN=designs/swa_short.json] [BENCH_THREADS=4]

GAIN_DESIGN ?= design.json
GAIN_DIR := build/tb/loop_gain/bad_$(basename $(notdir $(GAIN_DESIGN)))
GAIN_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate BENCH_TESTS=windup

.PHONY: loop-gain-bad
loop-gain-bad:
	rm -rf $(GAIN_DIR)
	mkdir -p $(GAIN_DIR)
	cp -r rtl tb $(GAIN_DIR)/
	patch -d $(GAIN_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_loop_overshoot.patch
	sed -e 's|"rtl/|"$(GAIN_DIR)/rtl/|' -e 's|"tb/|"$(GAIN_DIR)/tb/|' $(GAIN_DESIGN) > $(GAIN_DIR)/design.json
	$(GAIN_BENCH) BENCH_DESIGN=$(GAIN_DIR)/design.json BENCH_DIR=$(GAIN_DIR)/fourstate \
	  > $(GAIN_DIR)/runs.txt; status=$$?; cat $(GAIN_DIR)/runs.txt; test $$status -ne 0
	grep -q '^FAIL  windup ' $(GAIN_DIR)/runs.txt
	grep -h -m 3 '^MISMATCH' $(GAIN_DIR)/fourstate/windup.log
	grep -h '^windup: \|^BENCH ' $(GAIN_DIR)/fourstate/windup.log
	grep -q -E '^windup: line 5 at GAIN 0004 refused at 6 of 6 updates from update 1, ends at ([0-9]+) against its delay 195, from \1$$' \
	  $(GAIN_DIR)/fourstate/windup.log
	grep -q -E '^windup: line 2 at GAIN 0600 refused at 6 of 6 updates from update 1, ends at ([0-9]+) against its delay [0-9]+, from \1$$' \
	  $(GAIN_DIR)/fourstate/windup.log

# A copy of the timing loop that clears a line's refusal at every accepted candidate, as in
# release 4.2, must fail windup. Where a line's error reaches only every other update, the update
# without one re-accepts the offset and clears the refusal, so the next error goes through the
# gains again. The pull-ins refused at the first update then get the same candidate at every
# applied update, and a line refused before an update that holds it or runs with the loop disabled
# is refused again at its next error.
# make -f tb/checks.mk loop-refusal-bad [REFUSAL_DESIGN=designs/swa_short.json] [BENCH_THREADS=4]

REFUSAL_DESIGN ?= design.json
REFUSAL_DIR := build/tb/loop_refusal/bad_$(basename $(notdir $(REFUSAL_DESIGN)))
REFUSAL_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate BENCH_TESTS=windup
REFUSAL_LOG := $(REFUSAL_DIR)/fourstate/windup.log

.PHONY: loop-refusal-bad
loop-refusal-bad:
	rm -rf $(REFUSAL_DIR)
	mkdir -p $(REFUSAL_DIR)
	cp -r rtl tb $(REFUSAL_DIR)/
	patch -d $(REFUSAL_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < tests/cases/mutant_refusal_cleared.patch
	sed -e 's|"rtl/|"$(REFUSAL_DIR)/rtl/|' -e 's|"tb/|"$(REFUSAL_DIR)/tb/|' $(REFUSAL_DESIGN) > $(REFUSAL_DIR)/design.json
	$(REFUSAL_BENCH) BENCH_DESIGN=$(REFUSAL_DIR)/design.json BENCH_DIR=$(REFUSAL_DIR)/fourstate \
	  > $(REFUSAL_DIR)/runs.txt; status=$$?; cat $(REFUSAL_DIR)/runs.txt; test $$status -ne 0
	grep -q '^FAIL  windup ' $(REFUSAL_DIR)/runs.txt
	grep -h -m 3 '^MISMATCH' $(REFUSAL_LOG)
	grep -h '^windup: \|^BENCH ' $(REFUSAL_LOG)
	grep -q -E '^windup: line 5 at GAIN 0004 with errors at every other update refused at ([0-9]+) of \1 applied updates from update 1, ends at 1989 against its delay 195, from 1989$$' \
	  $(REFUSAL_LOG)
	grep -q -E '^windup: line 2 at GAIN 0600 with errors at every other update refused at ([0-9]+) of \1 applied updates from update 1, ends at ([0-9]+) against its delay [0-9]+, from \2$$' \
	  $(REFUSAL_LOG)
	grep -q '^windup: line 5 at GAIN 0004 with LOOP_HOLD f1 at updates 2 and 3 refused at 2 of ' $(REFUSAL_LOG)
	grep -q '^windup: line 2 at GAIN 0600 with the loop disabled at update 2 refused at 2 of ' $(REFUSAL_LOG)

# Testbench in four states on a copy of rtl/ and tb/ whose register side is reset by reg_rst_n
# alone, as up to release 4.0. The core reset run must fail, both in its own checks
# and on the bound rule that ties reg_ack to the core being out of reset.
# make -f tb/checks.mk crossing-reset-bad [BENCH_THREADS=4]

CROSSING_DIR := build/tb/crossing_reset/old
CROSSING_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-fourstate BENCH_TESTS=core_reset

.PHONY: crossing-reset-bad
crossing-reset-bad:
	rm -rf $(CROSSING_DIR)
	mkdir -p $(CROSSING_DIR)
	cp -r rtl tb $(CROSSING_DIR)/
	patch -d $(CROSSING_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < tests/cases/mutant_reg_reset_core.patch
	sed 's|"rtl/|"$(CROSSING_DIR)/rtl/|; s|"tb/|"$(CROSSING_DIR)/tb/|' design.json > $(CROSSING_DIR)/design.json
	! $(CROSSING_BENCH) BENCH_DESIGN=$(CROSSING_DIR)/design.json BENCH_DIR=$(CROSSING_DIR)/fourstate \
	  BENCH_CHECKS=$(CROSSING_DIR)/tb/swa_reg_cdc_checks.sv
	grep -h -m 4 '^MISMATCH' $(CROSSING_DIR)/fourstate/core_reset.log
	grep -h -m 2 -A 1 'reg_ack raised at a register clock edge with the core in reset' \
	  $(CROSSING_DIR)/fourstate/core_reset.log
	@printf '%d errors from the bound rule\n' \
	  $$(grep -c 'Scope: .*u_checks.reg_ack_core_out_of_reset' $(CROSSING_DIR)/fourstate/core_reset.log)
	grep -h '^core_reset: \|^BENCH ' $(CROSSING_DIR)/fourstate/core_reset.log
	grep -q 'acknowledged after the reset\|^MISMATCH.*reg_ack while the core is in reset' \
	  $(CROSSING_DIR)/fourstate/core_reset.log
	grep -q 'Scope: .*u_checks.reg_ack_core_out_of_reset' $(CROSSING_DIR)/fourstate/core_reset.log
