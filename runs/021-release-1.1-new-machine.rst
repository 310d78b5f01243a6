Release 1.1 rebuilt on a new machine, and the placed netlist's proof in CI
==========================================================================

The machine was replaced, so ``make signoff`` ran again in a fresh clone of commit 9f43efd with
an empty build folder, this time alone on the machine. All 25 steps passed in 46.7 minutes::

    == layout 117 s, signoff 1042 s, handoff 41 s, ihp_timing 0 s, ihp_checks 95 s
    == floorplan 2, scan_flush 1, clocks 5, macro_pins 9, fourstate 2, kits 4, kits_final 5 s
    == eco_layout 43 s, eco_signoff 1180 s, eco_handoff 37 s, eco_ihp_timing 1 s, eco_ihp_checks 155 s
    == eco_floorplan 2, eco_scan_flush 2, eco_clocks 7, eco_macro_pins 11, eco_paths 10,
       eco_fourstate 5, eco_kits 11, eco_kits_final 12 s
    25 passed, 0 failed

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed (18 of 18 items each), and every figure equals runs 019 and 020:
setup +2.8414 ns, hold +0.10156 ns (release 1.0) and +0.094422 ns (release 1.1), 119.57 and
119.58 mW. The frozen comparison gave 75 cells added, 0 removed, 0 moved, 0 resized and 216 nets
rerouted. The routed netlists are byte-identical to those of runs 017 to 020 (sha256
``38d529129cdf...`` for release 1.0, ``9ef07775f178...`` for release 1.1), so both releases
rebuild exactly from committed files on this machine too. The kit comparisons and own checks
gave the lines of run 020 (``scan flush: PASS, 8 chains, 506 shift cycles`` on the ECO netlist).

Placed netlist against the RTL
------------------------------

CI proved the synthesized netlist against the RTL, but not the last netlist of its own flow,
which is the placed one (scan flops, stitched chains, repair buffers and ties). ``make
placed-equivalence`` now writes that netlist from ``build/pnr/sky130/placed.def`` and proves
it against the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. Register
by register the proof stopped without an answer::

    diagnosis: registers without partner (none found): candidate scan_lockup_7_0, candidate scan_lockup_7_1
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...

The two lockup latches of chain 7 have no partner in the RTL, and they feed only scan inputs.
Dropping their cells left those inputs without a source, which the proof refuses. The job
therefore compares in mode ``settled`` with registers free, which passed in about 15 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

``make placed-equivalence-bad`` runs the same job on a copy whose first ``nand2_1`` is a
``nor2_1`` and gave ``Verdict: NOT-EQUIVALENT (exit 1)``, which it requires. Both are the CI
step ``placed_equivalence``.

CI
--

CI ran in a fresh clone of commit 0bec4d9 with an empty HOME, after the sign-off above had ended:
18 of 18 steps passed in 10.7 minutes, apt and pip installs included, among them::

    == placement: make layout-place                                       passed in 64 s
    == placed_equivalence: make placed-equivalence placed-equivalence-bad passed in 30 s
    18 passed, 0 failed

Not run
-------

Density was not checked, the shift mode's crossings were not searched, and the macros are black
boxes in DRC and LVS, as in release 1.0. The placed-netlist proof pairs no registers, so a
register that the layout flow merged or copied would pass it where the synthesized netlist's
register-by-register proof would not; sign-off's own equivalence of the routed netlist still
runs in both sign-offs.
