=================================================
Run 032: release 3.2 from a clean checkout
=================================================

``make signoff`` ran end to end in a clean clone of commit 3646e52 (release 3.2's layout
scripts, checks and first records), beside the locked limits, with an empty ``build/`` linked
to a folder of its own, on 2026-12-24 from 17:16 to 19:38. It started once run 031 had passed
its last whole sign-off, so one whole sign-off ran at a time; run 031's last own checks shared
the machine for its first half hour. All 34 steps passed, in 141 minutes of wall time, with the
sign-off runs at ``-j 12`` as the script pins them.

The sign-offs (each step's log under ``build/signoff_all``)::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` applied and passed: the limits equal the lock beside the clone, and
each sign-off's figures equal those in ``runs/signoff.csv`` (release 3.0's for the standard
grades, release 3.2's from run 030 for the compact one). Both layouts came out byte for byte as
in the work tree: the standard final DEF has sha256 e51284358740..., as in runs/028 to 031, and
the compact one 814ad4eacc7f..., as in run 030. The compact floorplan check found 32 of 32
supply bars joined on the placed and the final DEF, and the stand-alone SDC checks were within
10 ps of the sign-off in 24 comparisons (standard) and 12 (compact).

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 3646e52
   :header-rows: 1
   :widths: 18 56 12 14

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 189 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1422 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1438 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 333 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 1 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 90 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 25 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1837 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 9 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 0 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 144 s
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
     - 2 s
   * - clocks
     - ``make clock-report``
     - passed
     - 8 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 14 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 4 s
   * - kits
     - ``make compare-kits``
     - passed
     - 18 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 18 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 141 s
   * - signoff_compact
     - ``signoff run signoff/swa_compact.toml -j 12``
     - passed
     - 994 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 179 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 2 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 53 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 30 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1446 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 7 s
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
     - 9 s
   * - fourstate_compact
     - ``make fourstate-final OUTLINE=compact``
     - passed
     - 1 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 14 s
