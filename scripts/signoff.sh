#!/usr/bin/env bash
# Sign-off (make signoff): release 2.1's layout from a clean checkout to GDS and release 2.2's
# change in metal on it, the sign-off command and the project's own checks of what that command
# does not measure. Each step runs whatever the others did, and the last line counts
# the steps that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_all
source scripts/steps.sh

# Layout to GDS and the whole sign-off of the block, in both modes at every corner
step layout make layout-final
step signoff signoff run signoff/swa.toml -j 12

# Hand-off views of the signed layout: abstract, timing models and parasitics at three corners
step handoff make handoff-check
step handoff_pins make handoff-pins handoff-pins-bad
step handoff_sdc make handoff-sdc-check handoff-sdc-check-bad
step reset_root make reset-report reset-report-bad

# Release 2.1 against release 2.0, spares aside, and the metal-only change tried on a copy of
# the routed layout: frozen base layers, slack, routing, antenna, DRC and LVS of the trial, and the
# trial's routed netlist simulated against the reference, ID reading the new revision
step release make release-equivalence release-equivalence-bad
step eco_trial make eco-trial
step eco_trial_function make eco-trial-function eco-trial-function-bad

# IHP reference: timing at both corners and the checks that a netlist allows
step ihp_timing make ihp-timing
step ihp_checks make ihp-checks

# Release 2.2: the patched copy and its proofs, the change in metal on release 2.1's routed
# layout, its whole sign-off, its hand-off and the release's own checks on it
step eco_source make eco-synth eco-equivalence eco-bench-bad
step eco_list make eco-changes-check eco-changes-check-bad eco-estimate eco-estimate-bad eco-list-equivalence eco-list-equivalence-bad
step eco_layout make layout-eco-repair
step eco_signoff signoff run signoff/swa_eco.toml -j 12
step eco_equivalence make eco-final-equivalence
step eco_handoff make handoff-eco handoff-eco-sdc
step eco_reset_root make eco-reset-report
step eco_ihp make ihp-eco-timing ihp-eco-checks
step eco_floorplan make eco-floorplan
step eco_scan_flush make eco-scan-flush
step eco_clocks make eco-clock-report
step eco_macro_pins make eco-macro-pins
step eco_fourstate make fourstate-eco
step eco_kits make compare-kits-eco compare-kits-eco-bad

# Own checks: floorplan and chains, scan flush, clock trees, SRAM pin slew, four-state run, kit comparisons
# of the synthesized and the routed sky130 netlist
step floorplan make floorplan-check floorplan-check-spares-bad
step floorplan_final make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final
step scan_flush make scan-flush
step clocks make clock-report
step macro_pins make macro-pin-report
step fourstate make fourstate
step kits make compare-kits
step kits_final make compare-kits-final

finish
