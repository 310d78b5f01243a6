Proof of mutant 32
==================

Survivor 32 of the seed-2 review draw sets ``wrapped`` in ``swa_pointers`` when ``frame`` is
239 rather than 255. The record "Review draw of mutants" (section Diagnosis) called it
equivalent at the ports by reasoning alone. The fill flag rises at the first ``frame == 0``
after ``wrapped``, and ``frame`` counts up from 0 after reset, so that is frame 256 whatever
value sets ``wrapped``. We have now put it to the equivalence checker, from reset, on the
working tree on 02977e7.

How it was checked
------------------

The mutation is kept as a patch against ``rtl/swa_pointers.sv`` in ``tests/cases/``, and
``make -f tools/mutant.mk mutant-proof`` applies it to a copy under ``build/mutant/``. Synthesis
builds the copy alone, with ``TAPS`` = 5 as ``swa`` sets it and the register rules of the
block's own synthesis. Two checks follow:

1. The mutant's netlist against the mutant's RTL, register by register.
2. The same netlist against the design's RTL of the unit, at the unit's ports, with registers
   free to differ, over every input sequence that starts with ``rst_n`` low.

A pass of both means that the mutated RTL and the design agree at the unit's ports from reset
on. That is enough for the block, because the patch changes nothing outside the unit, and the
unit's reset in ``swa`` is the core reset, which is low whenever ``rst_n`` is low. The unit's
inputs are free in the check, so every sequence that the deframer and the timing loop can drive
is covered.

The target fails unless mutant 32 proves equivalent and the bad mutant below proves different.
Each of these was seen to fail it: a wrong exit, a log without a verdict line, a patch without an
expected exit, a missing checker, a patch whose context no longer matches and a patch that
touches another file. The first version of the unit's synthesis joined two equal registers
(``write_hi_enable`` and ``read_a_enable``), so the first check had no partner for one of them
and gave no answer, which also failed the target. The unit is now built with every register
kept, as the block is.

The whole block first
---------------------

We first asked the question of the whole block, synthesized from the mutated RTL, against the
design's RTL: both clocks, ``rst_n`` and ``reg_rst_n`` low for three ticks, ``scan_en`` and
``test_mode`` held at 0, registers free. The checker paired the registers by name and pointed at
the data pin of ``u_pointers.wrapped``, but it found neither a relation between the registers
that covers ``wrapped`` nor a trace on which the two designs part, and it stopped without an
answer when its search had used its share of the 30-minute budget. A second run, with registers
that have no reset taken to start alike in both designs, ended the same way. So did a third, in
which such registers may take any value after the reset, although that was the checker's own
suggestion and claims less. The bad mutant below also ended without an answer on the whole
block, so at this size the checker can neither prove nor refute a change in this logic. That is
why the proof is made on the unit.

Bad input
---------

``tests/cases/mutant_early_fill.patch`` resets ``wrapped`` to 1. The fill flag then rises at the
end of the first frame after reset, 256 frames early, so ``STATUS.filled`` reads 1 long before
the design's does, and a window that starts in those frames is output where the design keeps
it silent. Note that changing the constant of the ``wrapped`` test alone, for example to 254,
makes no such mutant, because every such value still leads to frame 256. The unit check found
the difference at once, at the ``active`` output, with a trace of four clock cycles after reset.

Results
-------

The target's own summary::

    mutant 32 (expected exit 0)
      mutant_synthesis: equivalent (exit 0, expected 0) in 1 s
      mutant_unit: equivalent (exit 0, expected 0) in 1 s
    mutant early_fill (expected exit 1)
      mutant_synthesis: equivalent (exit 0, expected 0) in 0 s
      mutant_unit: different (exit 1, expected 1) in 0 s

===============================================  ======================  =====================
check, from reset                                mutant 32               early fill
===============================================  ======================  =====================
mutant netlist against mutant RTL, unit          equivalent, 1 s         equivalent, under 1 s
mutant against the design, unit                  equivalent, 1 s         different, under 1 s
mutant against the design, whole block           no answer, 1,176 s      not run
same, unreset registers starting alike           no answer, 1,198 s      no answer, 1,206 s
same, unreset registers free after the reset     no answer, 1,206 s      not run
===============================================  ======================  =====================

The whole target takes 3 s. On the whole block the times are those of the search. Each of those
runs took 20 minutes in all, on 4 threads and in about 1.7 GB, and
``make -f tools/mutant.mk mutant-top`` gave the first row again (1,193 s).

=====================================  =========================  ==========================
figure                                 before                     after
=====================================  =========================  ==========================
mutant 32                              equivalent by reasoning    equivalent by proof (unit)
bad mutant in the same logic, proof    none                       different, in 4 cycles
=====================================  =========================  ==========================

Unchecked
---------

- The whole-block check gives no answer, so the result rests on the unit argument above.
  ``make -f tools/mutant.mk mutant-top`` repeats it and fails for that reason.
- The sign-off's mutant runs still count 32 as a survivor, since their own proof stops at its
  depth limit. Survivors 103 and 109 are untouched by this run.
- The target is not part of ``make check``.
- No open tool was needed, because the equivalence checker decided on the unit.
