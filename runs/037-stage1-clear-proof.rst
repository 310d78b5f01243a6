==================================================================================
Run 037: the stage1_clear mutants and the register crossing proved, and CI passing
==================================================================================

Commits 97bb6d5, 78fdfd3 and the crossing proof after them (release 4.1's RTL unchanged), in the
work tree and in clean clones on 2026-12-25.

Why
---

Release 4.1 left CI failing one step, ``mutant_proof``: the equivalence tool's proof that the
mutant which keeps ``stage1_clear`` through a reset (``tests/cases/mutant_28_held.patch``)
matches the design's timing loop ended without an answer (run 035). That proof is what lets
the sign-off's surviving mutant (29 in release 4.1's draw, 28 before) stand as harmless.

The equivalence tool, tried again
---------------------------------

The held form against the design's unit, on the netlists of ``make -f tools/mutant.mk``::

    mode reset                                       no answer, 446 s of 600     (run 035)
    mode reset                                       no answer, 631 s of 2,400   (run 035)
    mode reset, unset_registers: chosen_after_reset  no answer, 664 s of 2,400   (run 035)
    mode replace, 6 threads                          no answer, 765 s of 2,400   (this run)

Each ended with "no relation between the registers was found"; the tool's diagnosis pointed at
``stage1_clear`` and found no run in which the two differ. The job stays runnable alone
(``make -f tools/mutant.mk build/mutant/28_held/verdict.txt``, expected exit 0), and it fails.
``mutant-proof`` now runs the other four proofs: mutant 32 equivalent, ``early_fill``
different, mutant 28 equivalent to a patched copy of the held form (10 s on 8 threads) and
``clear_stuck`` different, in 30 s in all.

The open tools' proof
---------------------

``formal/swa_loop_pair.sv`` puts the design's timing loop and a patched copy (module renamed
``swa_timing_loop_mutant``) on the same inputs. At the start both are in reset and every
register is equal in the two except the mutant's ``stage1_clear``; ``rst_n`` is free after
that, so every later reset is covered. Asserted at every step: the outputs are equal, and so is
every register except ``stage1_clear``, ``stage2_clear``, ``stage3_integ`` and
``stage3_phase``, each of which may differ only while the valid bit of its stage is 0. The
second assertion is the induction invariant. The loop's clock gate is modelled as the kit's
cell behaves (``formal/swa_clock_gate_latch.sv``: a latch open while ``clk`` is low, and an AND),
with every clock change a step of its own (SymbiYosys ``multiclock on``), so the gate is not
taken for an enable. Yosys reads the RTL with read_slang; SymbiYosys runs mode ``prove`` with
smtbmc and Yices, 10 steps deep.

``make -j 4 mutant-pair mutant-pair-bad`` in the work tree::

    mutant 28_held at 512 words: PASS, exit 0 (expected PASS) in 65 s
    mutant 28 at 512 words: PASS, exit 0 (expected PASS) in 68 s
    mutant 28_held at 256 words: PASS, exit 0 (expected PASS) in 58 s
    mutant 28 at 256 words: PASS, exit 0 (expected PASS) in 71 s
    mutant clear_stuck at 512 words: FAIL, exit 2 (expected FAIL) in 14 s
    mutant clear_stuck at 256 words: FAIL, exit 2 (expected FAIL) in 11 s

Each PASS is "successful proof by k-induction" with the base case passed; each FAIL is a base
case counterexample, the relation broken at step 9, where stage 3 carries an update whose
integrator differs (``loop_clear`` reached the design and not the stuck copy). A target that
sees another result, an undecided induction included, fails; both directions were seen to fail
on purpose (``PAIR_EXPECT_clear_stuck=PASS`` and ``PAIR_EXPECT_28_held=FAIL``). Before the latch
model, a gate model that passed every clock edge (each step a clock cycle) proved the same two
pairs 8 steps deep and refuted ``clear_stuck`` at step 5; 3 steps deep, ``clear_stuck`` gave an
undecided induction (exit 4), which is why the targets ask for a base case counterexample.

What the proof does not say: it is a proof on the RTL as Yosys reads it, not on a netlist; the
start ties the two copies' power-up values register by register (the gate latch excepted), so
it shows that each power-up of the mutant acts as the same power-up of the design; and the
invariant is written for these two mutants, so another mutant needs its own.

The register crossing, proved over every interleaving
------------------------------------------------------

The bench's ``reg_clk`` keeps a fixed offset to ``clk``, so its runs never see coinciding edges
(run 035). ``formal/swa_crossing_proof.sv`` takes the crossing (``rtl/swa_reg_cdc.sv``) with both
reset synchronizers wired as ``rtl/swa.sv`` wires them (``test_mode`` 0; the make rule fails if
``swa.sv`` no longer feeds the register side ``reg_rst_n & rst_n``), a register master that holds
each access until it samples ``reg_ack`` and may start the next one at that edge, and a stand-in
for the register bank whose read data, loaded at the end of a read access as
``rtl/swa_regs.sv`` loads it, names the address read. Both clocks, both resets and the master's
choices are free at every step, from a start with both resets low. Asserted at every step:
while ``reg_ack`` is 1 both sides are out of reset, the core performed the access that the
master holds (write, address and, for a write, data) since ``rst_n`` last fell, and a read
returns the data of that access; ``access`` is 1 only with the core out of reset; and, with both
resets high, the master has not waited more than 16 ``reg_clk`` edges for ``reg_ack`` or the last
reset ended no more than 40 edges before (the bounds of Ports and registers, Register port,
Protocol). The one rule
on the clocks (``formal/swa_crossing_top.v``, on the global step) is that at least one rising
``clk`` edge lies between two rising ``reg_clk`` edges, one in the same step counting, which
79.488 or 100 MHz against 50 MHz always gives. SymbiYosys proves it with ABC's property-directed
reachability::

    crossing design: PASS, exit 0 (expected PASS) in 101 s
    crossing old_wiring: FAIL, exit 2 (expected FAIL) in 2 s
      failed assertions at swa_crossing_proof.sv lines 166 and 167, step 34
    crossing free_clocks: FAIL, exit 2 (expected FAIL) in 9 s
      failed assertions at swa_crossing_proof.sv lines 167 and 168, step 66

``old_wiring`` is the register-side reset fed by ``reg_rst_n`` alone, as before release 4.1: the
proof shows ``reg_ack`` with the core in reset and an acknowledged access not performed since
the reset (design review row 90). ``free_clocks`` drops the clock rule and the wait bounds (a stopped ``clk`` ends every wait).
Two counterexamples were read step by step. In the first, found before the wait bounds were
added, three register-side resets come while ``clk`` runs slower than ``reg_clk``; the register
side takes the flush acknowledge of an earlier reset as the answer to its new flush request, the
core still holds the request that the last reset cut and performs it, the register side's new
request is completed by that acknowledge, the core performs the same request a second time, and
that second acknowledge completes the master's next access (address 0) with the read data of
the one before (address 0x8000). In the one that the committed target gives, two
register-side resets come while ``clk`` runs slower; a write to address 0 is performed twice,
and the second acknowledge completes the master's next access, a read of address 4, before the
core has performed it, with data that no read of address 4 loaded. An earlier draft of the same rule, a two-bit
count of ``clk`` edges read on ``reg_clk``, also proved, but it left out windows with a multiple
of four ``clk`` edges, so the rule moved to global-step registers. The finding is design review
row 92, and the integration notes state the rule.

The wait bounds were seen to bite: with 4 in place of 16 the proof fails at step 36, and with
10 in place of 40 at step 111. They are proved under a clock rule that allows a slower ``clk``
than the chip's (one edge per ``reg_clk`` cycle is enough), so the chip's clocks are covered;
the proof gives no tighter figure.

What this proof does not cover: the bank stand-in in place of ``rtl/swa_regs.sv``, scan
(``test_mode`` 1), metastability (each synchronizer flop takes its input at the edge), and a
master that drops its request before ``reg_ack``.

CI
--

``.ci/run`` in a clean clone of 78fdfd3 with an empty ``HOME``, at a low priority, from 17:53:
all 29 steps passed (``29 passed, 0 failed``) in 14.3 minutes, to
18:07. ``mutant_proof`` took 24 s and ``mutant_pair`` 47 s; the other steps took what they took
in run 036.

Again in a clean clone of 462282d (the crossing proof added), beside a clean ``make signoff``
(run 038), from 18:28: all 30 steps passed (``30 passed, 0 failed``) in 13.0 minutes;
``crossing_proof`` took 40 s. Once more at 78e7c7c (the wait bounds added), from 18:49: all 30
steps passed in 17.5 minutes, ``crossing_proof`` in 120 s, beside the same ``make signoff``.

What was not run: no layout or sign-off changed, since the RTL, constraints and flow did not.
