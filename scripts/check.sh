#!/usr/bin/env bash
# The project's test command (make check): each step runs whatever the others did, and the
# last line counts the steps that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/check
source scripts/steps.sh

# Specification and model
step documents bash -c 'for page in doc/*.rst; do python3 -m docutils --halt=warning "$page" /dev/null || exit 1; done'
step model python3 -m pytest -q tests

# Testbench, coverage and mutants on the RTL
step function signoff run signoff/swa.toml --only lock,design,bench,coverage,mutants -j 8 --out build/check/function

# Testbench in four states, with the assertions bound into the register port crossing and the
# timing loop, and a copy that takes the loop hold a cycle late
step checker make checker checker-hold-late

# Copies with the faults that the crossing's core reset and the loop's limit handling mend,
# at both depths for the loop, each failing its own runs
step fault_copies make crossing-reset-bad loop-limit-bad loop-gain-bad loop-refusal-bad
step fault_copies_short make loop-limit-bad loop-gain-bad loop-refusal-bad LIMIT_DESIGN=designs/swa_short.json \
  GAIN_DESIGN=designs/swa_short.json REFUSAL_DESIGN=designs/swa_short.json

# Bound assertions on the gated SRAM port clocks and the read capture, and two copies that
# must fire them
step gate_checks make gate-checks gate-checks-bad

# Scan shift with every port clock running: no macro selected and no word changed, and a copy
# whose write port is always selected must fail
step shift_checks make shift-checks shift-checks-bad

# Copies with one fault each in FLAGS.tick_dropped or the banks' write data, each failing its
# own runs
step flag_checks make flag-bench-bad

# Synthesis of both kits and equivalence of the sky130 netlist
step synthesis make synth synth-ihp
step equivalence make equivalence

# Mutant 32 against the pointers unit, mutant 28 against its held form, and two planted faults;
# -k runs every proof when one fails
step mutant_proof make -k -f tools/mutant.mk mutant-proof

# Mutant 28 and its held form against the design's timing loop by induction, at both depths,
# and a planted fault that the same proof must refute
step mutant_pair make -k -j 4 mutant-pair mutant-pair-bad

# The register crossing's handshake rules over every interleaving of the clocks and resets, and
# the wiring before release 4.1, which the same proof must refute
step crossing_proof make -k -j 2 crossing-proof crossing-proof-bad

# Layout through global placement at 10.00 ns and its netlist against the RTL, then constraints,
# taps and floorplan at both grades
step placement make layout-place
step placed_equivalence make placed-equivalence placed-equivalence-bad
step early make early
step early_fast make early-fast
step early_ihp make early-ihp
step floorplan make floorplan-check floorplan-check-spares-bad

# The compact outline through placement, its floorplan check and its constraints and taps at
# 79.488 MHz
step placement_compact make layout-place OUTLINE=compact
step floorplan_compact make floorplan-check floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=compact
step early_compact make early-compact

# The short-reach derivative: its testbench at 256 words, its synthesis on both kits, placement
# with its floorplan check and its constraints and taps at 79.488 MHz
step function_short signoff run signoff/swa_short.toml --only lock,design,bench -j 8 --out build/check/function_short
step synthesis_short make synth-short synth-short-ihp
step placement_short make layout-place OUTLINE=short
step floorplan_short make floorplan-check floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=short
step early_short make early-short

# Four-state run after reset and the cycle comparison of the two kits
step fourstate make fourstate
step kits make compare-kits

finish
