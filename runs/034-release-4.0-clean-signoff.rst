===================================================
Run 034: release 4.0 from a clean checkout
===================================================

``make signoff`` ran end to end in a clean clone of commit 4c62785 (release 4.0's RTL, layout
scripts, checks and first records), beside the locked limits, with an empty ``build/`` linked to
a folder of its own, on 2026-12-25 from 02:03 to 04:54. CI ran beside it in two clean clones for
its first 45 minutes, at a low priority (run 033). All 52 steps passed, in 171 minutes of wall
time, with the sign-off runs at ``-j 12`` as the script pins them.

The sign-offs (each step's log under ``build/signoff_all``)::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` applied and passed: the limits equal the lock beside the clone, and each
sign-off's figures equal those recorded in ``runs/signoff.csv`` by run 033. Every layout came
out byte for byte as in run 033: the final DEFs have sha256 5007e58fc709... (standard),
855ae7ce1918... (compact) and a581d1e800a5... (short-reach). The compact and short-reach
floorplan checks found 32 of 32 supply bars joined on the placed and the final DEF, the stand-
alone SDC checks were within 10 ps of the sign-off in 24 comparisons (standard) and 12 each
(compact, short-reach), the standard netlists equalled release 3.2's with the macro names put
back, and the derivative's IHP reference gave 4 and 9 checks passed, as ``swa_ihp``.

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 4c62785
   :header-rows: 1
   :widths: 22 54 11 13

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 142 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1158 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1301 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 374 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 1 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 96 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 28 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1730 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 8 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 1 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 132 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 6 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 7 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 1 s
   * - clocks
     - ``make clock-report``
     - passed
     - 6 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 9 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 4 s
   * - kits
     - ``make compare-kits``
     - passed
     - 14 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 14 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 135 s
   * - signoff_compact
     - ``signoff run signoff/swa_compact.toml -j 12``
     - passed
     - 936 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 162 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 1 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 45 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 28 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1304 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 6 s
   * - floorplan_compact
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=compact``
     - passed
     - 9 s
   * - floorplan_final_compact
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 10 s
   * - scan_flush_compact
     - ``make scan-flush OUTLINE=compact``
     - passed
     - 1 s
   * - clocks_compact
     - ``make clock-report OUTLINE=compact``
     - passed
     - 5 s
   * - macro_pins_compact
     - ``make macro-pin-report OUTLINE=compact``
     - passed
     - 8 s
   * - fourstate_compact
     - ``make fourstate-final OUTLINE=compact``
     - passed
     - 1 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 14 s
   * - standard_netlist
     - ``make standard-netlist-check standard-netlist-check-bad``
     - passed
     - 18 s
   * - layout_short
     - ``make layout-final OUTLINE=short``
     - passed
     - 116 s
   * - signoff_short
     - ``signoff run signoff/swa_short.toml -j 12``
     - passed
     - 864 s
   * - ihp_timing_short
     - ``make ihp-timing IHP_LEVEL=short``
     - passed
     - 13 s
   * - ihp_checks_short
     - ``make ihp-checks IHP_LEVEL=short``
     - passed
     - 139 s
   * - handoff_short
     - ``make handoff-check OUTLINE=short``
     - passed
     - 141 s
   * - handoff_pins_short
     - ``make handoff-pins handoff-pins-bad OUTLINE=short``
     - passed
     - 2 s
   * - handoff_sdc_short
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=short``
     - passed
     - 41 s
   * - reset_root_short
     - ``make reset-report reset-report-bad OUTLINE=short``
     - passed
     - 22 s
   * - eco_trial_short
     - ``make eco-trial OUTLINE=short``
     - passed
     - 1145 s
   * - eco_trial_function_short
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=short``
     - passed
     - 6 s
   * - floorplan_short
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=short``
     - passed
     - 8 s
   * - floorplan_final_short
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=short FLOORPLAN_DEF=build/pnr/short/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 12 s
   * - scan_flush_short
     - ``make scan-flush OUTLINE=short``
     - passed
     - 1 s
   * - clocks_short
     - ``make clock-report OUTLINE=short``
     - passed
     - 5 s
   * - macro_pins_short
     - ``make macro-pin-report OUTLINE=short``
     - passed
     - 7 s
   * - fourstate_short
     - ``make fourstate-short fourstate-final OUTLINE=short``
     - passed
     - 4 s
   * - kits_short
     - ``make compare-kits-short compare-kits-final OUTLINE=short``
     - passed
     - 23 s

Commits after 4c62785 (to 38e5d7d and the records) change documents, run records, the shift
bench's bind, two planted-fault patches and the placed netlist proof's recipe. ``make signoff``
reads none of them, so this run stands for the release's last commit too.

What failed or went unchecked
-----------------------------

* The step table gives each step's own time. Steps ran one after another, so the sign-offs
  shared the machine only with CI's first 45 minutes.
* Everything that runs 028 to 033 list as unchecked stays so: the SRAMs are black boxes in DRC
  and LVS, and their timing and power rest on typical-only views (estimates).
* The banks arrangement (``OUTLINE=short_banks``) is a trial, not a release step, and is not
  rebuilt here.
