=================================================================
Run 038: release 4.1 from a clean checkout, all 51 steps, and CI
=================================================================

``make signoff`` ran in a clean clone of commit 78fdfd3 (release 4.1's RTL, layout scripts and
checks, with the open tools' mutant proof of run 037), beside the locked limits, with an empty
``build/`` linked to a folder of its own, on 2026-12-25 from 18:15 to 21:03 (2 h 48 min). CI ran
beside it twice in clean clones at a low priority, from 18:28 to 18:41 and from 18:49 to 19:06
(run 037). The sign-off runs are pinned at ``-j 12`` by the script.

All 51 steps passed (``51 passed, 0 failed``): the nine short-reach steps that run 036 stopped
before (the metal-only trial with its function check, the floorplan, scan, clock and pin
checks, the four-state run and the kit comparison) now ran from clean too. Every layout came out
byte for byte as recorded: final DEFs 4a59e86f53de... (standard), 5cffb3a513de... (compact) and
dbf47f2757a6... (short-reach), and ``lock`` and ``record`` passed in all four sign-offs.

The sign-offs (each step's log under ``build/signoff_all``)::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures lines give the README's figures again: setup +3.0321, +0.45214, +2.7977 and
+2.7624 ns, hold +0.12262, +0.12262, +0.077835 and +0.11029 ns, 89.666, 100.25, 91.851 and
88.257 mW, with 16,349 synthesized cells (16,428 at 256 words). The mutants check names survivor
29, ``u_timing_loop.stage1_clear`` never reset, which run 037 proves harmless.

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 78fdfd3
   :header-rows: 1
   :widths: 22 54 11 13

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 136 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 999 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1195 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 339 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 1 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 98 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 30 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1870 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 8 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 0 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 112 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 6 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 5 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 2 s
   * - clocks
     - ``make clock-report``
     - passed
     - 5 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 9 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 3 s
   * - kits
     - ``make compare-kits``
     - passed
     - 12 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 14 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 127 s
   * - signoff_compact
     - ``signoff run signoff/swa_compact.toml -j 12``
     - passed
     - 859 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 175 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 2 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 45 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 25 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1178 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 7 s
   * - floorplan_compact
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=compact``
     - passed
     - 8 s
   * - floorplan_final_compact
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 9 s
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
     - 11 s
   * - layout_short
     - ``make layout-final OUTLINE=short``
     - passed
     - 111 s
   * - signoff_short
     - ``signoff run signoff/swa_short.toml -j 12``
     - passed
     - 891 s
   * - ihp_timing_short
     - ``make ihp-timing IHP_LEVEL=short``
     - passed
     - 13 s
   * - ihp_checks_short
     - ``make ihp-checks IHP_LEVEL=short``
     - passed
     - 102 s
   * - handoff_short
     - ``make handoff-check OUTLINE=short``
     - passed
     - 145 s
   * - handoff_pins_short
     - ``make handoff-pins handoff-pins-bad OUTLINE=short``
     - passed
     - 1 s
   * - handoff_sdc_short
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=short``
     - passed
     - 38 s
   * - reset_root_short
     - ``make reset-report reset-report-bad OUTLINE=short``
     - passed
     - 24 s
   * - eco_trial_short
     - ``make eco-trial OUTLINE=short``
     - passed
     - 1341 s
   * - eco_trial_function_short
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=short``
     - passed
     - 9 s
   * - floorplan_short
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=short``
     - passed
     - 13 s
   * - floorplan_final_short
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=short FLOORPLAN_DEF=build/pnr/short/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 13 s
   * - scan_flush_short
     - ``make scan-flush OUTLINE=short``
     - passed
     - 1 s
   * - clocks_short
     - ``make clock-report OUTLINE=short``
     - passed
     - 8 s
   * - macro_pins_short
     - ``make macro-pin-report OUTLINE=short``
     - passed
     - 10 s
   * - fourstate_short
     - ``make fourstate-short fourstate-final OUTLINE=short``
     - passed
     - 5 s
   * - kits_short
     - ``make compare-kits-short compare-kits-final OUTLINE=short``
     - passed
     - 31 s

CI
--

``.ci/run`` in a clean clone of af1cb69 (this record's README and table before this line) with an
empty ``HOME``, alone on the machine at a low priority, from 21:17: all 30 steps passed
(``30 passed, 0 failed``) in 18.9 minutes.

What failed or went unchecked
-----------------------------

* Nothing failed. The step table gives each step's own time; CI shared the machine for about 30
  of the run's minutes.
* Everything that run 035 lists as unchecked stays so: the SRAMs are black boxes in DRC and LVS,
  and their timing and power rest on typical-only views (estimates).
* Commits after 78fdfd3 add the register crossing's proof, records and documents; none touches
  the RTL, constraints, flow or bench that this run used.
