#!/usr/bin/env bash
# Sign-off (make signoff): release 1.0's layout from a clean checkout to GDS, then the ECO of
# release 1.1 on it, the sign-off command on both and the project's own checks of what that
# command does not measure. Each step runs whatever the others did, and the last line counts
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

# IHP reference: timing at both corners and the checks that a netlist allows
step ihp_timing make ihp-timing
step ihp_checks make ihp-checks

# Own checks: floorplan and chains, scan flush, clock trees, SRAM pin slew, four-state run, kit comparisons
# of the synthesized and the routed sky130 netlist
step floorplan make floorplan-check
step scan_flush make scan-flush
step clocks make clock-report
step macro_pins make macro-pin-report
step fourstate make fourstate
step kits make compare-kits
step kits_final make compare-kits-final

# Release 1.1: the ECO on the routed release database, its sign-off, views and IHP reference
step eco_layout make eco-layout
step eco_signoff signoff run signoff/swa_eco.toml -j 12
step eco_handoff make handoff-eco-check
step eco_ihp_timing make eco-ihp-timing
step eco_ihp_checks make eco-ihp-checks

# Own checks on the ECO layout, with the paths through the new cells and the hold scenario
step eco_floorplan make eco-floorplan-check
step eco_scan_flush make eco-scan-flush
step eco_clocks make eco-clock-report
step eco_macro_pins make eco-macro-pin-report
step eco_paths make eco-paths-report
step eco_fourstate make eco-fourstate
step eco_kits make eco-compare-kits
step eco_kits_final make eco-compare-kits-final

finish
