=================================================================
Run 039: release 4.2, the loop's step after a refused candidate
=================================================================

Release 4.2 mends one fault in the timing loop that every level shares, and lays out and signs
off every level again. Everything below ran on 2026-12-25 and 2026-12-26 in the work tree: the
layouts on the netlists of commit 0da8d0e (the RTL of release 4.2, flow unchanged since
d2843b0), the sign-offs and own checks at commit 406df43 (the bench of release 4.2).

The fault
---------

Release 4.1 empties a line's integrator when its candidate is refused, so that the momentum that
carried the line onto a bound is gone. At kp_shift 0 or ki_shift 0 that is not enough: one
update from an empty integrator moves the phase by (E >>> kp_shift) + (E >>> ki_shift), which is
more than the error E, so it passes the delay. A line whose delay lies closer to a bound than that
overshoot gets a candidate beyond the bound, and since the refusal leaves the state as it was
before the update, the same error gives the same refused candidate at every later update:

* GAIN 0x0000_0004, a line at 1989 with a delay of 195: e = -1794, candidate 82, refused at
  every update, 56 samples off its delay for good.
* GAIN 0x0000_0600, a line at 29693 with a delay of 32647 (13309 and 16263 at 256 words):
  e = 2954, candidate 32693 (16309), refused at every update, 92 samples off.

The repair
----------

Each line keeps one more bit, set when its candidate is refused and cleared when one is
accepted (``line_refused`` in the line's gated flops, reset to 0). An applied update of a line
whose last candidate was refused empties the integrator and adds the error to the phase at unit
gain (the phase shift taken as 0 in stage 0, the integrator set to 0 in stage 1). Its candidate
is the old offset plus the error, the delay that the tracker measured, which lies inside the
range whenever the delay does. A refused candidate still keeps the offset and phase and sets
FLAGS.overrun, and a line whose delay lies beyond the bound stays at its old offset with the
flag set at every update. The Loop update rule, the plan's Timing loop paragraph, both reference
models, design review rows 12, 91 and 93 and the README follow (commits 0da8d0e, 406df43).

Tests and fault copies
----------------------

The model's tests (``tests/test_model.py``, 81 passed) gain cases A and B and the ki_shift 7
pull-in (30678 to 32671) at both depths, and a sweep of pull-ins of 100 to 3,000 steps onto
delays 0 to 200 steps inside either end at all 256 gains, four lines a gain at each depth:
after any refusal the next update lands on the delay and the line stays there, and errors to a
delay beyond the bound are refused from the first refusal on. With the new step taken out of the
model, 11 of these tests fail.

The bench's ``windup`` run gains seven GAIN values with kp_shift or ki_shift at 0 (0x0004,
0x0001, 0x0002, 0x0000, 0x0600, 0x0400, 0x0700), eight pull-ins each onto delays near both
bounds, one of them beyond a bound, compared register by register with the reference model after
every update. Its summary lines at 512 words (256 words the same but for the offsets in
brackets)::

    windup: line 3 refused at 1 of 80 updates from update 49, ends at 32600 against its target 32600, up to 0/32 sample off in the last ten   [16216]
    windup: line 6 held at 31885 by refusals at updates 28 to 32, then at 27885 27865 27842 27815 under errors of -4000   [15678; 11678 11658 11635 11608]
    windup: line 5 at GAIN 0004 refused at 1 of 6 updates from update 1, ends at 195 against its delay 195, from 1989
    windup: line 2 at GAIN 0600 refused at 1 of 6 updates from update 1, ends at 32647 against its delay 32647, from 29693   [16263 from 13309]

The reversal after the limit used errors of -32768 after the refusal at update 28. Under the new
rule such an error is a step of unit gain to 31885 - 32768, beyond the lower bound, so it is
refused, as the rule asks of a delay beyond the bound. The run now checks that errors pointing
beyond the top and then beyond the bottom leave the line at its offset with the flag set and the
integrator empty, and that errors of -4000 then move it down, first by exactly 4000. ``bounds``
follows the rule where a line had been refused at the update before (line 7's phase term after
BASE 0 was refused, line 4 accepted again before the saturation case). All twelve runs pass at
both depths; ``windup`` grew from 21,045 to 44,265 clk cycles (43,311 at 256 words).

Copies of the RTL with the earlier loops fail (``make loop-gain-bad loop-limit-bad``, and with
``GAIN_DESIGN`` and ``LIMIT_DESIGN`` set to ``designs/swa_short.json``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Copy
     - Result at 512 and 256 words
   * - ``loop-gain-bad``, release 4.1's loop (``mutant_loop_overshoot.patch``)
     - ``windup`` BENCH FAIL, 1209 mismatches at both depths; line 5 at GAIN 0004 and line 2 at
       GAIN 0600 refused at 6 of 6 updates and left where they started (1989; 29693 and 13309)
   * - ``loop-limit-bad``, release 4.0's loop (``mutant_loop_stuck.patch``)
     - ``windup`` BENCH FAIL, 1296 and 1289 mismatches, line 3 refused at 32 of 80 updates and
       stuck at 32670 (16286); ``bounds`` BENCH FAIL, 15 mismatches

Proofs
------

``make mutant-pair mutant-pair-bad``: the pair's equal state gains ``line_refused`` and
``stage1_retry``; before that the induction gave no answer (UNKNOWN), after it mutants 28 and
28_held are proved equal to the design's timing loop at 512 and 256 words (45 to 54 s each) and
``clear_stuck`` is refuted at both depths (basecase, 9 to 10 s). ``make -f tools/mutant.mk
mutant-proof`` gives its four expected answers (mutant 32 equivalent, ``early_fill`` different,
mutant 28 equivalent to the held form, ``clear_stuck`` different). The equivalence tool's job
for the held form against the design's timing loop, which gave no answer on release 4.1's loop,
proves it equivalent on release 4.2's (114 s, and 106 s in a second run, mode reset on 8
threads), so ``mutant-proof`` runs all five proofs again (commit ca9ade4, 2 min 9 s).

Layout
------

``make layout-final`` for the three outlines from the new netlists (16,472 synthesized cells,
16,776 at 256 words), 151, 136 and 138 s. The routed repair stage at 10.00 ns::

    standard      before  setup 0.312 ns  hold 0.084 ns   0 cells added or changed
    compact       before  setup 0.585 ns  hold 0.095 ns   1 cell added or changed
    short-reach   before  setup 0.759 ns  hold 0.091 ns   0 cells added or changed

Final DEFs: standard b37f8f4eb576..., compact daf44f878f8a..., short-reach 8409b457d90b....
The short-reach outline follows its netlist's cell area and came out at 2,656.96 x 1,771.16 um
(4.7059 mm2 against the limit of 4.71 mm2), 0.92 um wider and 0.43 um taller than release 4.1's.
No ECO or metal change of an earlier layout is needed by these layouts.

Sign-offs
---------

``signoff run signoff/NAME.toml -j 10 --record``, one at a time::

    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_short: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure (release 4.1 in brackets)
     - ``swa``
     - ``swa_fast``
     - ``swa_compact``
     - ``swa_short``
   * - Setup at ss, func
     - +3.057 (+3.032) ns
     - +0.477 (+0.452) ns
     - +3.290 (+2.798) ns
     - +3.431 (+2.762) ns
   * - Hold at ff
     - +0.108 (+0.123) ns
     - +0.108 (+0.123) ns
     - +0.106 (+0.078) ns
     - +0.084 (+0.110) ns
   * - Workload power at tt
     - 90.80 (89.67) mW
     - 101.67 (100.25) mW
     - 92.74 (91.85) mW
     - 88.61 (88.26) mW
   * - Static IR drop
     - 0.293 (0.280)%
     - 0.346 (0.329)%
     - 0.534 (0.534)%
     - 0.463 (0.463)%
   * - Clock port skew at ss
     - 0.154 (0.163) ns
     - 0.154 (0.163) ns
     - 0.085 (0.154) ns
     - 0.080 (0.171) ns
   * - Synthesized, placed cells
     - 16,472; 29,155
     - same layout
     - 16,472; 29,450
     - 16,776; 28,852
   * - Mutants, coverage
     - 30/30, 20/20; 100%, 99.5%
     - as ``swa``
     - as ``swa``
     - 30/30, 20/20; 100%, 99.5%

The draws caught every mutant; at 256 words mutant 104 is set aside by rule, as before. The
one uncovered branch is the ``else`` of ``rtl/swa_regs.sv`` line 92, as before.

IHP references, kit comparison, own checks and hand-off views
--------------------------------------------------------------

IHP references (``make ihp-timing ihp-checks``, and with ``IHP_LEVEL=short``): 24,115 and
24,009 synthesized cells, setup +5.093 and +5.155 ns at slow in func, the hold misses
unrepaired as before (-0.630 and -0.639 ns, 400 and 384 endpoints at slow in func), early
sign-off 4 and checks 9 passed at both levels (SIGNOFF PARTIAL, as the references have no
layout).

The own checks ran as the steps of ``scripts/signoff.sh`` without its four sign-off steps, in
that order but with the standard and short-reach hand-off and metal-only trial steps last, beside
the sign-offs (the layout steps found their layouts built). The three ``handoff_sdc`` steps and
``handoff_pins_short`` failed at first and passed when run again (below). Totals: 47 steps, 43
passed at once and 4 on the second run.

.. list-table:: Own checks, from the steps of ``scripts/signoff.sh`` less its sign-offs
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
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 11 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 118 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad``
     - passed
     - 5 s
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
     - 5 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 8 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 3 s
   * - kits
     - ``make compare-kits``
     - passed
     - 13 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 14 s
   * - layout_compact
     - ``make layout-final OUTLINE=compact``
     - passed
     - 0 s
   * - handoff_compact
     - ``make handoff-check OUTLINE=compact``
     - passed
     - 144 s
   * - handoff_pins_compact
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passed
     - 2 s
   * - handoff_sdc_compact
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=compact``
     - failed, then passed
     - 38 s; 9 s
   * - reset_root_compact
     - ``make reset-report reset-report-bad OUTLINE=compact``
     - passed
     - 24 s
   * - eco_trial_compact
     - ``make eco-trial OUTLINE=compact``
     - passed
     - 1227 s
   * - eco_trial_function_compact
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=compact``
     - passed
     - 7 s
   * - floorplan_compact
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=compact``
     - passed
     - 10 s
   * - floorplan_final_compact
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 11 s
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
     - 2 s
   * - kits_final_compact
     - ``make compare-kits-final OUTLINE=compact``
     - passed
     - 11 s
   * - layout_short
     - ``make layout-final OUTLINE=short``
     - passed
     - 1 s
   * - ihp_timing_short
     - ``make ihp-timing IHP_LEVEL=short``
     - passed
     - 0 s
   * - ihp_checks_short
     - ``make ihp-checks IHP_LEVEL=short``
     - passed
     - 106 s
   * - floorplan_short
     - ``make floorplan-check floorplan-check-spares-bad floorplan-check-turned-bad floorplan-check-upper-bad OUTLINE=short``
     - passed
     - 11 s
   * - floorplan_final_short
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=short FLOORPLAN_DEF=build/pnr/short/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 13 s
   * - scan_flush_short
     - ``make scan-flush OUTLINE=short``
     - passed
     - 2 s
   * - clocks_short
     - ``make clock-report OUTLINE=short``
     - passed
     - 4 s
   * - macro_pins_short
     - ``make macro-pin-report OUTLINE=short``
     - passed
     - 9 s
   * - fourstate_short
     - ``make fourstate-short fourstate-final OUTLINE=short``
     - passed
     - 3 s
   * - kits_short
     - ``make compare-kits-short compare-kits-final OUTLINE=short``
     - passed
     - 25 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 4 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 2 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - failed, then passed
     - 69 s; 12 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 27 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1819 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 9 s
   * - handoff_short
     - ``make handoff-check OUTLINE=short``
     - passed
     - 5 s
   * - handoff_pins_short
     - ``make handoff-pins handoff-pins-bad OUTLINE=short``
     - failed, then passed
     - 1 s; 2 s
   * - handoff_sdc_short
     - ``make handoff-sdc-check handoff-sdc-check-bad OUTLINE=short``
     - failed, then passed
     - 42 s; 9 s
   * - reset_root_short
     - ``make reset-report reset-report-bad OUTLINE=short``
     - passed
     - 34 s
   * - eco_trial_short
     - ``make eco-trial OUTLINE=short``
     - passed
     - 1133 s
   * - eco_trial_function_short
     - ``make eco-trial-function eco-trial-function-bad OUTLINE=short``
     - passed
     - 6 s

CI
--

``.ci/run`` in a clean clone of e254307 with an empty ``HOME``, at a low priority beside the
clean ``make signoff`` below, from 00:09 on 2026-12-26: all 30 steps passed (``30 passed, 0
failed``) in 19.2 minutes, among them ``fault_copies`` and ``fault_copies_short`` with
``loop-gain-bad`` (5 and 4 s), ``mutant_proof`` with the held form back in (181 s),
``mutant_pair`` (55 s) and ``crossing_proof`` (195 s). The clean clone's standard layout
came out byte for byte as recorded (b37f8f4eb576...).

From a clean checkout
---------------------

``make signoff`` in a clean clone of e254307 beside the locked limits, with an empty ``build/``
linked to a folder of its own, from 00:09 to 03:20 on 2026-12-26 (3 h 11 min, CI beside it for
the first 19 minutes): all 51 steps passed (``51 passed, 0 failed``), with the sign-off steps
pinned at ``-j 12``::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` passed in all four, and every final DEF came out byte for byte as in the
work tree (b37f8f4eb576..., daf44f878f8a..., 8409b457d90b...). In this run the hand-off steps
ran after the sign-offs, and all passed at once.
Commits after e254307 change documents and run records only (27e0409 adds the step by the
error alone to two corner-case rows of the ports and registers document).

What failed or went unchecked
-----------------------------

* The own checks ran from a copy of ``scripts/signoff.sh`` without its sign-off steps, beside
  the sign-offs, so ``handoff_sdc``, ``handoff_sdc_compact`` and ``handoff_sdc_short`` first ran
  before the sign-off they compare with and failed (the standard one on a missing
  ``swa_fast`` report, the others on the previous layout's effective constraints). All three
  passed when run again after the sign-offs.
* ``handoff_pins_short`` failed: the east edge's supply feed pins had moved with the outline.
  ``tests/cases/short_supply_pins.txt`` was written again from release 4.2's hand-off LEF by
  its generator, and the step then passed, with its failing copy.
* The per-line refusal bit cannot be read, so the bench sees it only through the next update.
  No run drives a held line that is refused and then released with an error. Lines that are
  never refused are checked against the model only, not for settling.
* The step of unit gain lands on the delay only with an exact error and an unchanged BASE; a
  noisy error at the update after a refusal moves the line by all its noise.
* Everything that run 035 lists as unchecked stays so: the SRAMs are black boxes in DRC and LVS,
  and their timing and power rest on typical-only views (estimates).
