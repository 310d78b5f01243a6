==================================================
Run 036: release 4.1 from a clean checkout, and CI
==================================================

``make signoff`` ran in a clean clone of commit 8e66088 (release 4.1's RTL, layout
scripts, checks and the records of run 035), beside the locked limits, with an empty
``build/`` linked to a folder of its own, on 2026-12-25 from 14:13 to 17:07. CI ran beside it
twice in clean clones, at a low priority. The sign-off runs are pinned at ``-j 12`` by the
script.

When the run was stopped at 17:07 to land the release, 42 of its 51 steps had passed and none
had failed. The nine that did not run are the short-reach layout's metal-only trial with its
function check, its floorplan, scan, clock and pin checks, its four-state run and its kit
comparison. They all passed in the work tree on the same final DEF (run 035). Every layout came
out byte for byte as recorded: 4a59e86f53de... (standard), 5cffb3a513de... (compact) and
dbf47f2757a6... (short-reach), and ``lock`` and ``record`` passed in all four sign-offs.

The sign-offs (each step's log under ``build/signoff_all``)::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 8e66088
   :header-rows: 1
   :widths: 22 54 11 13

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 176 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1280 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1400 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 379 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 2 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 101 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 32 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 2153 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 11 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 1 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 149 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 9 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 10 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 2 s
   * - clocks
     - ``make clock-report``
     - passed
     - 9 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 15 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 5 s
   * - kits
     - ``make compare-kits``
     - passed
     - 17 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 19 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 160 s
   * - signoff_compact
     - ``signoff run signoff/swa_compact.toml -j 12``
     - passed
     - 1038 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 209 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 2 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 65 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 33 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1602 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 9 s
   * - floorplan_compact
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=compact``
     - passed
     - 12 s
   * - floorplan_final_compact
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 11 s
   * - scan_flush_compact
     - ``make scan-flush OUTLINE=compact``
     - passed
     - 2 s
   * - clocks_compact
     - ``make clock-report OUTLINE=compact``
     - passed
     - 6 s
   * - macro_pins_compact
     - ``make macro-pin-report OUTLINE=compact``
     - passed
     - 12 s
   * - fourstate_compact
     - ``make fourstate-final OUTLINE=compact``
     - passed
     - 2 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 17 s
   * - layout_short
     - ``make layout-final OUTLINE=short``
     - passed
     - 139 s
   * - signoff_short
     - ``signoff run signoff/swa_short.toml -j 12``
     - passed
     - 976 s
   * - ihp_timing_short
     - ``make ihp-timing IHP_LEVEL=short``
     - passed
     - 14 s
   * - ihp_checks_short
     - ``make ihp-checks IHP_LEVEL=short``
     - passed
     - 119 s
   * - handoff_short
     - ``make handoff-check OUTLINE=short``
     - passed
     - 152 s
   * - handoff_pins_short
     - ``make handoff-pins handoff-pins-bad OUTLINE=short``
     - passed
     - 2 s
   * - handoff_sdc_short
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=short``
     - passed
     - 39 s
   * - reset_root_short
     - ``make reset-report reset-report-bad OUTLINE=short``
     - passed
     - 25 s
   * - eco_trial_short
     - ``make eco-trial OUTLINE=short``
     - stopped
     - 

CI
--

``.ci/run`` in clean clones with an empty ``HOME`` (``env -i PATH=... HOME=<empty folder>``):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Commit
     - Result
     - Failed steps and cause
   * - 8e66088
     - 26 of 28 passed, 23.2 minutes
     - ``flag_checks``: the planted fault that puts FLAGS.tick_dropped on the register-side
       reset no longer fails ``core_reset``, because the register side now takes the core reset
       too; it fails ``reg_reset`` as before, and the expectation was changed (3a1774c).
       ``mutant_proof``: the held form of the ``stage1_clear`` mutant has no answer (run 035).
   * - 9e7e276
     - 27 of 28 passed, 23.6 minutes
     - ``mutant_proof`` alone, as listed; ``make -k`` ran the other three proofs, which gave
       their expected verdicts

Every other step passed at both commits: the documents, the model's 74 tests, the bench with
coverage and mutants (``signoff run signoff/swa.toml --only lock,design,bench,coverage,mutants``,
109 s), the bound checks with the late-hold copy, both fault copies of release 4.1 at both
depths, the gate, shift and flag checks, synthesis and equivalence, placement with its proof,
early sign-off and floorplan checks of all three outlines, the derivative's bench, the
four-state run and the kit comparison. Commits after 9e7e276 change run records and the README
only.

What failed or went unchecked
-----------------------------

* CI fails on ``mutant_proof`` (run 035), and keeps doing so until that proof gets an answer.
* The step table gives each step's own time; CI shared the machine for about 47 of the
  clean run's minutes.
* Everything that run 035 lists as unchecked stays so.
