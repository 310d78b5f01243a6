#!/usr/bin/env bash
# Sign-off (make signoff): every outline's layout from a clean checkout to GDS, the sign-off command
# and the project's own checks of what that command does not measure. Each step runs whatever the
# others did, and the last line counts the steps that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_all
source scripts/steps.sh

# Layout to GDS and the whole sign-off of the block at both grades, in both modes at every corner
step layout make layout-final
step signoff signoff run signoff/swa.toml -j 12
step signoff_fast signoff run signoff/swa_fast.toml -j 12

# Hand-off views of the signed layout: abstract, timing models and parasitics at three corners
step handoff make handoff-check
step handoff_pins make handoff-pins handoff-pins-bad
step handoff_sdc make handoff-sdc-check handoff-sdc-check-bad
step reset_root make reset-report reset-report-bad

# The metal-only change tried on a copy of the routed layout: frozen base layers, slack, routing,
# antenna, DRC and LVS of the trial, and the trial's routed netlist simulated against the
# reference, ID reading the new revision
step eco_trial make eco-trial
step eco_trial_function make eco-trial-function eco-trial-function-bad

# IHP reference: timing at both corners and the checks that a netlist allows
step ihp_timing make ihp-timing
step ihp_checks make ihp-checks

# Own checks: floorplan and chains, scan flush, clock trees, SRAM pin slew, four-state run, kit comparisons
# of the synthesized and the routed sky130 netlist
step floorplan make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad
step floorplan_final make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final
step scan_flush make scan-flush
step clocks make clock-report
step macro_pins make macro-pin-report
step fourstate make fourstate
step kits make compare-kits
step kits_final make compare-kits-final

# The compact derivative: its layout to GDS, its sign-off at 79.488 MHz, its hand-off and the same
# own checks on its layout
step layout_compact make layout-final OUTLINE=compact
step signoff_compact signoff run signoff/swa_compact.toml -j 12
step handoff_compact make handoff-check OUTLINE=compact
step handoff_pins_compact make handoff-pins handoff-pins-bad OUTLINE=compact
step handoff_sdc_compact make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact
step reset_root_compact make reset-report reset-report-bad OUTLINE=compact
step eco_trial_compact make eco-trial OUTLINE=compact
step eco_trial_function_compact make eco-trial-function eco-trial-function-bad OUTLINE=compact
step floorplan_compact make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad \
  floorplan-check-upper-bad OUTLINE=compact
step floorplan_final_compact make floorplan-check floorplan-check-upper-bad OUTLINE=compact \
  FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final
step scan_flush_compact make scan-flush OUTLINE=compact
step clocks_compact make clock-report OUTLINE=compact
step macro_pins_compact make macro-pin-report OUTLINE=compact
step fourstate_compact make fourstate-final OUTLINE=compact
step kits_final_compact make compare-kits-final OUTLINE=compact

# The short-reach derivative: its layout to GDS, its sign-off at 79.488 MHz, its IHP reference,
# its hand-off and the same own checks on its layout
step layout_short make layout-final OUTLINE=short
step signoff_short signoff run signoff/swa_short.toml -j 12
step ihp_timing_short make ihp-timing IHP_LEVEL=short
step ihp_checks_short make ihp-checks IHP_LEVEL=short
step handoff_short make handoff-check OUTLINE=short
step handoff_pins_short make handoff-pins handoff-pins-bad OUTLINE=short
step handoff_sdc_short make handoff-sdc-check handoff-sdc-check-bad OUTLINE=short
step reset_root_short make reset-report reset-report-bad OUTLINE=short
step eco_trial_short make eco-trial OUTLINE=short
step eco_trial_function_short make eco-trial-function eco-trial-function-bad OUTLINE=short
step floorplan_short make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad \
  floorplan-check-upper-bad OUTLINE=short
step floorplan_final_short make floorplan-check floorplan-check-upper-bad OUTLINE=short \
  FLOORPLAN_DEF=build/pnr/short/final.def FLOORPLAN_OPTIONS=--final
step scan_flush_short make scan-flush OUTLINE=short
step clocks_short make clock-report OUTLINE=short
step macro_pins_short make macro-pin-report OUTLINE=short
step fourstate_short make fourstate-short fourstate-final OUTLINE=short
step kits_short make compare-kits-short compare-kits-final OUTLINE=short

finish
