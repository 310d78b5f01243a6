=================================================
Run 031: release 3.1 from a clean checkout
=================================================

``make signoff`` ran end to end in a clean clone of commit a6a0f23 (release 3.1's records),
beside the locked limits, with an empty ``build/`` linked to a folder of its own, on
2026-12-24 from 15:26 to 17:48. It rebuilt both outlines from the RTL, ran the whole sign-off
of ``swa``, ``swa_fast`` and ``swa_compact``, the hand-off of both outlines, both metal-only
trials, the IHP reference and every own check. All 34 steps passed, in 142 minutes of wall
time. The sign-off runs used ``-j 12`` as the script pins them; other work shared the machine
(release 3.2's layout trials at 8 threads, CI, and its compact sign-off at 12 threads between this
run's ``signoff_fast`` and ``signoff_compact`` steps, so that one whole sign-off ran at a time).

The sign-offs (each step's log under ``build/signoff_all``)::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``lock`` and ``record`` checks applied here, and passed: the limits equal the lock beside
the clone, and each sign-off's figures equal release 3.1's in ``runs/signoff.csv``. Both
layouts came out as recorded: the standard final DEF has sha256 e51284358740..., as in runs/028
and runs/029, and the compact one 0303f6069bbf..., as in runs/029. The stand-alone SDC
checks were within 10 ps of the sign-off in 24 comparisons (standard, both grades) and 12
(compact).

.. list-table:: Steps of ``scripts/signoff.sh`` at commit a6a0f23
   :header-rows: 1
   :widths: 18 56 12 14

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 179 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1398 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1374 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 377 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 2 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 89 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 36 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1962 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 9 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 1 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 157 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 6 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 6 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 1 s
   * - clocks
     - ``make clock-report``
     - passed
     - 7 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 12 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 3 s
   * - kits
     - ``make compare-kits``
     - passed
     - 14 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 15 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 140 s
   * - signoff_compact
     - ``signoff run signoff/swa_compact.toml -j 12``
     - passed
     - 863 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 174 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 1 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 50 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 29 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1592 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 10 s
   * - floorplan_compact
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad OUTLINE=compact``
     - passed
     - 7 s
   * - floorplan_final_compact
     - ``make floorplan-check OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 6 s
   * - scan_flush_compact
     - ``make scan-flush OUTLINE=compact``
     - passed
     - 1 s
   * - clocks_compact
     - ``make clock-report OUTLINE=compact``
     - passed
     - 8 s
   * - macro_pins_compact
     - ``make macro-pin-report OUTLINE=compact``
     - passed
     - 11 s
   * - fourstate_compact
     - ``make fourstate-final OUTLINE=compact``
     - passed
     - 2 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 18 s
