Release 2.2 from a clean checkout
=================================

``make signoff`` ran end to end in a clean clone of commit 11670ec, with an empty ``build/``
linked to a folder of its own, on 2026-12-24. It rebuilt release 2.1's layout, the change in
metal of release 2.2 on it, the whole sign-off of ``swa`` and ``swa_eco``, both IHP
configurations and every own check of both releases. All 33 steps passed, in 2 hours 7 minutes
of wall time (249% of one core on average), while other work shared the machine. One whole
sign-off of release 3.0 ran in the same hours; to keep one whole sign-off at a time, the clean
run was held for 60 s at the start of its ``eco_signoff`` step and then went on.

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 11670ec
   :header-rows: 1
   :widths: 18 56 12 14

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 145 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1290 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 237 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 1 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 51 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 30 s
   * - release
     - ``make release-equivalence release-equivalence-bad``
     - passed
     - 10 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 2293 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 11 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 0 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 180 s
   * - eco_source
     - ``make eco-synth eco-equivalence eco-bench-bad``
     - passed
     - 48 s
   * - eco_list
     - ``make eco-changes-check eco-changes-check-bad eco-estimate eco-estimate-bad eco-list-equivalence eco-list-equivalence-bad``
     - passed
     - 153 s
   * - eco_layout
     - ``make layout-eco-repair``
     - passed
     - 1008 s
   * - eco_signoff
     - ``signoff run signoff/swa_eco.toml -j 12``
     - passed
     - 1515 s
   * - eco_equivalence
     - ``make eco-final-equivalence``
     - passed
     - 10 s
   * - eco_handoff
     - ``make handoff-eco handoff-eco-sdc``
     - passed
     - 274 s
   * - eco_reset_root
     - ``make eco-reset-report``
     - passed
     - 37 s
   * - eco_ihp
     - ``make ihp-eco-timing ihp-eco-checks``
     - passed
     - 169 s
   * - eco_floorplan
     - ``make eco-floorplan``
     - passed
     - 14 s
   * - eco_scan_flush
     - ``make eco-scan-flush``
     - passed
     - 4 s
   * - eco_clocks
     - ``make eco-clock-report``
     - passed
     - 12 s
   * - eco_macro_pins
     - ``make eco-macro-pins``
     - passed
     - 18 s
   * - eco_fourstate
     - ``make fourstate-eco``
     - passed
     - 4 s
   * - eco_kits
     - ``make compare-kits-eco compare-kits-eco-bad``
     - passed
     - 29 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad``
     - passed
     - 7 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 9 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 2 s
   * - clocks
     - ``make clock-report``
     - passed
     - 11 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 15 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 4 s
   * - kits
     - ``make compare-kits``
     - passed
     - 15 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 15 s

The two whole sign-offs ended::

    SIGNOFF PASS swa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked copy beside it; it passed in the
main checkout's runs of both configurations (runs/024 and runs/025).

Final layouts
-------------

.. list-table:: sha256 of the final DEFs
   :header-rows: 1
   :widths: 26 34 40

   * - Layout
     - This run
     - Earlier record
   * - release 2.1 (``build/pnr/sky130``)
     - 5b0f47ac8c33e708...
     - the same (runs/024, runs/025)
   * - release 2.1's metal-only trial (``build/pnr/eco_trial``)
     - ce4b572efb73...
     - the same (runs/024)
   * - release 2.2 (``build/pnr/eco_repair``)
     - 70d9e50313c5...
     - runs/025 recorded no hash of the repaired layout

Release 2.1 and its trial rebuilt byte for byte. The release 2.2 layout's sign-off gave the
figures of runs/025 (SIGNOFF PASS with the record check among the 30 passed, so its figures
lie within the record's 2% of ``runs/signoff.csv``).

What was not run
----------------

CI was not run on commit 11670ec in this session; it last passed on b0bef91 (runs/025), and
the commits after it add records only.
