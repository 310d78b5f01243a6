=====================================================================
Run 040: the held stage1_clear mutant's proof out of CI, CI passing
=====================================================================

Commits 35db8b7 and 9fc4b58 (release 4.2's RTL, layouts and sign-offs unchanged from run 039),
in the work tree and in a clean clone on 2026-12-26.

Why
---

The CI run of 288c557 failed one step: ``mutant_proof``, after 476 s, with the other 29 steps passed
(1,484 s in all). The step's last lines show only the last mutant (``clear_stuck``, different,
as expected); the rest of its log was not returned. In run 039 the same step passed in 181 s
on this machine, with the equivalence tool's proof of ``mutant_28_held`` against the design's
timing loop taking 149 s of it.

The held form on fewer cores
----------------------------

The job of ``make -f tools/mutant.mk`` for ``mutant_28_held`` (its settings as listed in
``tools/``, 8 threads, 600 s) on release 4.2's loop, in the work tree, in order::

    15 cores, mutant-proof at 288c557                  equivalent, 138 s
    15 cores, same job, keeping its certificate         equivalent, 141 s
    taskset to 6 cores                                  no answer, 485 s
    taskset to 4 cores                                  no answer, 503 s
    taskset to 4 cores, 1,800 s budget                  no answer, 781 s (beside CI below)
    15 cores, mutant-proof-held at 9fc4b58              no answer, 445 s
    15 cores, mutant-proof-held at 9fc4b58 again        equivalent, 143 s

Run 039 had it equivalent in 114, 106 and 149 s on 15 cores. In the runs on 600 s without an
answer the search for a relation between the registers used up its share of the time without
finding one; on 1,800 s it ended without one before the time ran out. Each pointed at
``stage1_clear`` and found no run in which the designs part. The search thus answers in some
runs and not in others, more rarely on fewer cores, and the CI step's 476 s matches the runs
without an answer. The equivalence tool can keep the certificate of a pass and check it later
without a search, but this job's certificate holds 354 MB in 106 files, too large to commit,
so CI cannot check a kept one.

What changed
------------

* ``tools/mutant.mk`` (35db8b7): ``mutant-proof`` runs mutant 32, ``early_fill``, mutant 28
  (against the held form's RTL) and ``clear_stuck``, which answer in seconds; the new target
  ``mutant-proof-held`` runs the held form alone with its expectation (exit 0) and fails
  without an answer. Each job's result line in the log names its folder.
* ``scripts/steps.sh`` (9fc4b58): a failed step also prints the lines of its log whose exit is
  not the one expected, seen on a made-up step that prints one such line above twenty others.

The open tools' induction proof (``make mutant-pair``, in CI since run 037) proves the held
form and mutant 28 equal to the design's timing loop at 512 and 256 words and refutes
``clear_stuck``; it stands in for the equivalence tool's proof of the held form in CI.

``make -k -f tools/mutant.mk mutant-proof mutant-proof-held`` in the work tree at 9fc4b58:
mutant 32 equivalent (9 s), ``early_fill`` different (1 s), mutant 28 equivalent to the held
form (10 s), ``clear_stuck`` different (3 s), and the held form without an answer (445 s), so
the command failed (exit 2); ``mutant-proof-held`` alone then passed (143 s).

CI
--

``.ci/run`` in a clean clone of 9fc4b58 with an empty ``HOME``, at a low priority, from 04:06
on 2026-12-26: all 30 steps passed (``30 passed, 0 failed``) in 18.2 minutes, ``mutant_proof``
with its four proofs in 29 s, ``mutant_pair`` in 74 s and ``crossing_proof`` in 110 s.
The same in a clean clone of 773ef69 (the commits after 9fc4b58 change the notes of the
mutant proof, this record and the README), from 04:37: all 30 steps passed in 22.2 minutes,
``mutant_proof`` in 28 s and ``mutant_pair`` in 81 s.

What failed or went unchecked
-----------------------------

* The equivalence tool's proof of the held form gives no answer on 4 or 6 cores within its
  600 s budget, and on 15 cores in one run of four here; CI no longer runs it.
  ``mutant-proof-held`` passes only in a run whose search finds the relation.
* Which proof failed in CI's run of 288c557 is inferred from the step's time and the runs on
  fewer cores; that run's full log was not returned.
* Layouts, sign-offs and the clean rebuild were not run again: no RTL, constraint or flow file
  changed. The figures stay those of run 039.
