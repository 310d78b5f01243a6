==================================================================
Run 041: release 4.3, the loop's refusal kept through idle updates
==================================================================

Release 4.3 mends one fault in the timing loop that every level shares, and lays out and signs
off every level again. Everything below ran on 2026-12-26 in the work tree unless it says
otherwise: the layouts on the netlists of commit 3b4786a (the RTL of release 4.3, flow
unchanged since d2843b0), the sign-offs and own checks at commit f10ff2f (the bench of release
4.3).

The fault
---------

Release 4.2 gave each line a refusal bit, set when its candidate is refused and cleared when one
is accepted, so that the line's next applied update takes its error at unit gain from an empty
integrator and lands on the measured delay. An update that applies no error for the line (none
pending, ``CTRL.loop_enable`` 0 or the line held) re-accepts the unchanged offset, so it cleared
the bit as well, and the next error went through the gains again to the same refused
candidate. A tracker that sends one error per line per symbol, every other one inside the
update window so that it counts for the next symbol and replaces the one there, leaves the line
without an error at every other update:

* GAIN 0x0000_0004, a line at 1989 with a delay of 195: update 1, e = -1794, candidate 82,
  refused; update 2, no error, 1989 accepted and the bit cleared; update 3 as update 1. The
  line stays at 1989, 56 samples off its delay.
* GAIN 0x0000_0600, a line at 29693 with a delay of 32647 (13309 and 16263 at 256 words):
  candidate 32693 (16309) refused and 29693 accepted in turn.

The same pull-in in the middle of the range (BASE 17794, delay 16000) settles under either
release.

The repair
----------

Every refused candidate still sets the bit, and only an accepted candidate of an update that
applies an error clears it (``line_refused`` written only where stage 3 applies an error or
refuses the candidate, commit 3b4786a). An update without an applied error keeps it, so the
first applied update after a refusal is the step by the error alone however many updates
without one come between; ``CTRL.loop_clear`` and BASE writes keep it too. The Loop update rule,
its corner-case rows for a held line and a BASE written out of range, the plan's Timing loop
paragraph and its row for ``windup``, both reference models, design review row 94 and the
README follow (commits 3b4786a, c9b4ca2, f10ff2f, 063b2ae).

Tests and fault copies
----------------------

The model's tests (``tests/test_model.py``, 94 passed) gain cases A and B with errors at every
other update, the same with the line held or the loop disabled between the refusal and the next
error, at both depths, and a sweep of all 256 gains with pull-ins near both ends whose errors
reach every other update. With release 4.2's rule put into the model, the 13 new tests fail
(865 of the sweep's 2,048 pull-ins go wrong) and the 81 earlier ones still pass.

The bench's ``windup`` run gains four GAIN groups (0x0004, 0x0600, 0x0003, 0x0900) whose errors
reach every other update, driven on the port as such a tracker would: at odd updates 20 to 30
cycles before the tick, at even updates 1 to 12 cycles after it (each of the 12 places once in
the run), so the late error waits out the window and is replaced by the next. Two more groups
put LOOP_HOLD 0xF1 on updates 2 and 3, or ``CTRL.loop_enable`` 0 on update 2, between the
refusal and the next error. Every update is compared register by register with the reference
model; a line whose delay lies inside the range may be refused once and must be on its delay
from its next applied update on, and the line beyond a bound must be flagged at every applied
update and stay at its offset. Some of its summary lines at 512 words::

    windup: line 5 at GAIN 0004 with errors at every other update refused at 1 of 4 applied updates from update 1, ends at 195 against its delay 195, from 1989
    windup: line 2 at GAIN 0600 with errors at every other update refused at 1 of 4 applied updates from update 1, ends at 32647 against its delay 32647, from 29693
    windup: line 7 at GAIN 0600 with errors at every other update refused at 0 of 4 applied updates, ends at 15973 against its delay 16000, from 17794
    windup: line 5 at GAIN 0004 with LOOP_HOLD f1 at updates 2 and 3 refused at 1 of 3 applied updates from update 1, ends at 195 against its delay 195, from 1989
    windup: line 2 at GAIN 0600 with the loop disabled at update 2 refused at 1 of 3 applied updates from update 1, ends at 32647 against its delay 32647, from 29693

At 256 words case B ends at 16263 from 13309, and the mid-range line runs from 9602 towards
7808. The earlier near-bound groups now send an error of 0 to every line at their clearing
update, and ``bounds`` at the update that sets BASE back, since an update without an applied
error no longer clears a refusal left from before; ``loop_single``'s hold sweep keeps the
refusal bit that the observed outcome implies. ``windup`` grew from 44,265 to 64,191 clk
cycles (43,311 to 63,246 at 256 words); all twelve runs pass at both depths.

Copies of the RTL with the earlier loops fail (``make loop-refusal-bad loop-gain-bad
loop-limit-bad``, and with ``REFUSAL_DESIGN``, ``GAIN_DESIGN`` and ``LIMIT_DESIGN`` set to
``designs/swa_short.json``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Copy
     - Result at 512 and 256 words
   * - ``loop-refusal-bad``, release 4.2's loop (``mutant_refusal_cleared.patch``)
     - ``windup`` BENCH FAIL, 386 mismatches at both depths; line 5 at GAIN 0004 refused at 4 of
       4 applied updates and left at 1989, line 2 at GAIN 0600 left at its start, the held and
       disabled lines refused twice
   * - ``loop-gain-bad``, release 4.1's loop (``mutant_loop_overshoot.patch``)
     - ``windup`` BENCH FAIL, 1630 mismatches at both depths
   * - ``loop-limit-bad``, release 4.0's loop (``mutant_loop_stuck.patch``)
     - ``windup`` BENCH FAIL, 1797 and 1790 mismatches; ``bounds`` BENCH FAIL, 15 mismatches

Proofs
------

``make mutant-pair mutant-pair-bad`` on the new loop: mutants 28 and 28_held proved equal to the
design's timing loop at 512 words (65 and 63 s) and 256 words (43 and 48 s), ``clear_stuck``
refuted at both depths (16 and 13 s); the pair's equal state needed no change. ``make -k -f
tools/mutant.mk mutant-proof``: mutant 32 equivalent, ``early_fill`` different, mutant 28
equivalent to the held form, ``clear_stuck`` different (28 s in all). ``make -f
tools/mutant.mk mutant-proof-held`` ran once, beside the layouts, and gave no answer (its search
for a relation used up its share at 461 s), as in some runs on release 4.2's loop.

Layout
------

``make layout-final`` for the three outlines from the new netlists (16,339 synthesized cells at
512 words, 17,006 at 256), 180, 142 and 143 s. The routed repair stage at 10.00 ns::

    standard      before  setup 0.432 ns  hold 0.096 ns   0 cells added or changed
    compact       before  setup 0.546 ns  hold 0.081 ns   4 cells changed, then setup 0.549 ns
    short-reach   before  setup 0.777 ns  hold 0.096 ns   0 cells added or changed

Final DEFs: standard b4d22903830b..., compact c951b44855c5..., short-reach e5eaa8ee69f1....
The short-reach outline follows its netlist's cell area, which grew by 230 cells: it came out
at 2,657.88 x 1,771.77 um (4.7092 mm2 against the limit of 4.71 mm2), 0.92 um wider and 0.61 um
taller than release 4.2's. No ECO or metal change of an earlier layout is needed by these
layouts.

Sign-offs
---------

``signoff run signoff/NAME.toml -j 10 --record``, one at a time, from 06:20 to 07:52::

    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_short: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure (release 4.2 in brackets)
     - ``swa``
     - ``swa_fast``
     - ``swa_compact``
     - ``swa_short``
   * - Setup at ss, func
     - +3.107 (+3.057) ns
     - +0.527 (+0.477) ns
     - +3.202 (+3.290) ns
     - +3.480 (+3.431) ns
   * - Hold at ff
     - +0.089 (+0.108) ns
     - +0.089 (+0.108) ns
     - +0.066 (+0.106) ns
     - +0.114 (+0.084) ns
   * - Workload power at tt
     - 90.35 (90.80) mW
     - 101.08 (101.67) mW
     - 92.35 (92.74) mW
     - 89.52 (88.61) mW
   * - Static IR drop
     - 0.286 (0.293)%
     - 0.338 (0.346)%
     - 0.532 (0.534)%
     - 0.465 (0.463)%
   * - Clock port skew at ss
     - 0.258 (0.154) ns
     - 0.258 (0.154) ns
     - 0.096 (0.085) ns
     - 0.197 (0.080) ns
   * - Synthesized, placed cells
     - 16,339; 28,561
     - same layout
     - 16,339; 29,452
     - 17,006; 29,581
   * - Mutants, coverage
     - 29/30, 20/20; 100%, 99.5%
     - as ``swa``
     - as ``swa``
     - 29/30, 20/20; 100%, 99.5%

The one survivor at every level is mutant 29, ``u_timing_loop.stage1_clear`` never reset, the
mutant that release 4.1's draws also left and whose held form ``make mutant-pair`` proves equal
to the design's timing loop (above); release 4.2's draws caught all 30. At 256 words mutant 104
is set aside by rule, as before. The one uncovered branch is the ``else`` of
``rtl/swa_regs.sv`` line 92, as before. Compact hold fell to +0.066 ns, on a scan input
(``u_line_buffer_3.capture_enable`` to ``read_word[13]``'s SCD pin at ff in func and shift);
the standard's worst hold figure is +0.089 ns and its worst setup path runs inside
``u_interp``. The clock port skew of the standard and short-reach layouts rose, to 0.258 and
0.197 ns against the sign-off's 0.5 ns with macros.

A sign-off of ``swa`` run before the bench was final (``--out build/so46_pre``, not recorded)
passed every physical check with the same figures and failed ``bench``, ``coverage`` and
``mutants`` on ``bounds``: it read ``tb/`` while the bench was being changed for the new rule,
and release 4.2's bench fails ``windup``, ``loop_single`` and ``bounds`` on the new loop.

IHP references, kit comparison, own checks and hand-off views
--------------------------------------------------------------

IHP references (``make ihp-timing ihp-checks``, and with ``IHP_LEVEL=short``): 24,091 and
24,080 synthesized cells, setup +5.110 and +5.161 ns at slow in func, the hold misses
unrepaired as before (-0.637 and -0.635 ns, 400 and 388 endpoints at slow in func), early
sign-off 4 and checks 9 passed at both levels (SIGNOFF PARTIAL, as the references have no
layout). Their ``bench`` and ``gatesim`` checks run the twelve runs, ``windup`` with its new
groups among them, on the IHP kit's RTL and on its synthesized netlist, at both depths.

The own checks ran as the 47 steps of ``scripts/signoff.sh`` without its four sign-off steps,
in five groups: the steps that read the layouts only (the IHP references, floorplan, scan,
clock and macro pin checks and the three metal-only trials) from 05:45, beside the sign-offs;
the four-state runs and kit comparisons from 06:20, after the bench's commit; and each level's
hand-off, constraint, reset tree and trial function steps after its sign-off. The short-reach
hand-off LEF was made first on its own (``make build/handoff_short/swa.lef OUTLINE=short``) to
write ``tests/cases/short_supply_pins.txt`` again with ``scripts/lef_pins.py --supply-only`` (its east-edge feed pins moved 0.92 um east with the outline), and ``handoff_pins_short``
then passed against the new list. All 47 steps passed at once.

.. list-table:: Own checks, the steps of ``scripts/signoff.sh`` less its sign-offs
   :header-rows: 1
   :widths: 24 52 12 12

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 1 s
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
     - 94 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 31 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 2072 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 8 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 19 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 202 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 8 s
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
     - 7 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 12 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 5 s
   * - kits
     - ``make compare-kits``
     - passed
     - 20 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 21 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 0 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 183 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 1 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - passed
     - 49 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 29 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1700 s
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
     - 12 s
   * - scan_flush_compact
     - ``make scan-flush OUTLINE=compact``
     - passed
     - 1 s
   * - clocks_compact
     - ``make clock-report OUTLINE=compact``
     - passed
     - 7 s
   * - macro_pins_compact
     - ``make macro-pin-report OUTLINE=compact``
     - passed
     - 9 s
   * - fourstate_compact
     - ``make fourstate-final OUTLINE=compact``
     - passed
     - 2 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 21 s
   * - layout_short
     - ``make layout-final OUTLINE=short``
     - passed
     - 1 s
   * - ihp_timing_short
     - ``make ihp-timing IHP_LEVEL=short``
     - passed
     - 12 s
   * - ihp_checks_short
     - ``make ihp-checks IHP_LEVEL=short``
     - passed
     - 158 s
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
     - 51 s
   * - reset_root_short
     - ``make reset-report reset-report-bad OUTLINE=short``
     - passed
     - 34 s
   * - eco_trial_short
     - ``make eco-trial OUTLINE=short``
     - passed
     - 1691 s
   * - eco_trial_function_short
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=short``
     - passed
     - 12 s
   * - floorplan_short
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=short``
     - passed
     - 12 s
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
     - 8 s
   * - macro_pins_short
     - ``make macro-pin-report OUTLINE=short``
     - passed
     - 11 s
   * - fourstate_short
     - ``make fourstate-short fourstate-final OUTLINE=short``
     - passed
     - 8 s
   * - kits_short
     - ``make compare-kits-short compare-kits-final OUTLINE=short``
     - passed
     - 38 s

CI
--

``.ci/run`` in a clean clone of 063b2ae with an empty ``HOME``, at a low priority beside the
sign-offs, from 06:20 on 2026-12-26: all 30 steps passed (``30 passed, 0 failed``) in 20.5
minutes, among them ``function`` (the bench, coverage and mutants at 512 words, 191 s),
``fault_copies`` and ``fault_copies_short`` with ``loop-refusal-bad`` (12 and 11 s),
``mutant_proof`` (31 s), ``mutant_pair`` (76 s) and ``crossing_proof`` (93 s).
The same in a clean clone of 2af0dc7 (the records of this run), from 08:05 beside the clean
``make signoff`` below: all 30 steps passed in 20.2 minutes.

From a clean checkout
---------------------

``make signoff`` in a clean clone of 2af0dc7 beside the locked limits, with an empty ``build/``
linked to a folder of its own, from 08:02 to 11:05 on 2026-12-26 (3 h 3 min, CI beside it for
the first 20 minutes): all 51 steps passed (``51 passed, 0 failed``), with the sign-off steps
pinned at ``-j 12``::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` passed in all four, and every final DEF came out byte for byte as in the
work tree (b4d22903830b..., c951b44855c5..., e5eaa8ee69f1...); the clone's tracked files were
unchanged at the end. Commits after 2af0dc7 change the README and this record only.

What failed or went unchecked
-----------------------------

* Mutant 29 (``stage1_clear`` never reset) survives the bench at every level, as in release
  4.1's draws. ``make mutant-pair`` proves its held form equal to the design's timing loop at
  both depths on the RTL; the equivalence tool's proof of the held form gave no answer in its
  one run (``mutant-proof-held``, 461 s), and CI does not run it.
* The sign-off of ``swa`` into ``build/so46_pre`` failed ``bench``, ``coverage`` and
  ``mutants`` (above); it is not a record, and the recorded run passed.
* The mid-range pull-in (17794 to 16000 at GAIN 0x0600, errors at every other update) ends at
  15973 after seven updates under either release; the bench holds it to the model and to never
  being refused, not to settling. At GAIN 0x0004 the same pull-in rings by about 2,000 steps
  for many updates, so it is not among the cases. Lines never refused are checked against the
  model only, as before.
* On release 4.2's loop ``loop_single`` also fails, but its message blames the LOOP_HOLD bit's
  timing (``used the LOOP_HOLD bit from before a write``), since it infers the bit used from the
  phase that results; the fault copy that names the refusal is ``loop-refusal-bad``.
* The short-reach outline has 848 um2 left below its limit of 4.71 mm2; compact hold is
  +0.066 ns; the standard and short-reach clock port skew rose to 0.258 and 0.197 ns.
* The step by the error alone takes a noisy error's noise whole, and the refusal bit cannot be
  read (README open items).
