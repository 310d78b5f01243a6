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

# Testbench in four states, with the handshake assertions bound into the register port crossing
step checker make -f tools/bench.mk bench-fourstate

# Synthesis of both kits and equivalence of the sky130 netlist
step synthesis make synth synth-ihp
step equivalence make eqcheck

# Mutant 32 against the design's pointers unit from reset, and a planted early fill
step mutant_proof make -f tools/mutant.mk mutant-proof

# Release 1.1: the patched copy's lock, testbench, coverage and mutants, its testbench in four
# states with the loop hold assertions, then its synthesis and equivalence
step eco_function bash -c 'make eco-source && signoff run signoff/swa_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/check/eco_function'
step eco_checker make eco-bench-fourstate eco-bench-hold-late
step eco_synthesis make eco-synth
step eco_equivalence make eco-equivalence
step eco_mutant_proof make -f tools/mutant.mk mutant-proof-eco

# Layout through global placement and its netlist against the RTL, then constraints, taps and
# floorplan
step placement make layout-place
step placed_equivalence make placed-equivalence placed-equivalence-bad
step early make early
step early_ihp make early-ihp
step floorplan make floorplan-check

# Four-state run after reset and the cycle comparison of the two kits
step fourstate make fourstate
step kits make compare-kits

finish
