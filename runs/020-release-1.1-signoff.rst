Sign-off of release 1.1 from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit 5c77a5a with an empty build folder. It rebuilt
release 1.0 to GDS, signed it off with its views, IHP reference and own checks, then made the
ECO of release 1.1 on the routed release database and did the same for it. All 25 steps passed
in 52.4 minutes on this machine, with another proof running beside it for the first half::

    == layout: make layout-final               passed in 180 s
    == signoff: signoff run signoff/swa.toml    passed in 1152 s
    == handoff, ihp_timing, ihp_checks          passed in 49, 1 and 131 s
    == floorplan, scan_flush, clocks, macro_pins, fourstate, kits, kits_final
                                               passed in 2, 1, 7, 10, 4, 6 and 6 s
    == eco_layout: make eco-layout              passed in 66 s
    == eco_signoff: signoff run signoff/swa_eco.toml
                                               passed in 1355 s
    == eco_handoff, eco_ihp_timing, eco_ihp_checks
                                               passed in 31, 0 and 102 s
    == eco_floorplan, eco_scan_flush, eco_clocks, eco_macro_pins, eco_paths, eco_fourstate,
       eco_kits, eco_kits_final                passed in 1, 1, 5, 8, 8, 2, 6 and 6 s
    25 passed, 0 failed

The two sign-offs ended::

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=15303 ... cell_area_um2=2.8892e+05 ... setup_slack_ns=2.8414 hold_slack_ns=0.10156

    SIGNOFF PASS swa_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... synth_cells=15415 ... cell_area_um2=2.8976e+05 ... setup_slack_ns=2.8414 hold_slack_ns=0.094422

Both record checks passed against ``runs/signoff.csv`` (18 of 18 items each), so the rebuilt
release 1.0 still matches its table and the ECO matches the figures that run 019 wrote. The
routed netlists are byte-identical to those of run 019 (sha256 ``38d529129cdf...`` for release
1.0, ``9ef07775f178...`` for release 1.1), so the ECO rounds repeat exactly from committed
files.

The frozen comparison gave the figures of run 019: 75 cells added, 0 removed, 0 moved, 0
resized and 216 nets rerouted, within the plan's targets. The kit comparisons of the routed
ECO netlist against the IHP netlist of the patched RTL ended::

    compare: PASS, 42262 clk cycles, 26580 reg_clk cycles, 32768 output beats, 1766 register reads identical, scan_out left out
    compare: PASS, 8162 clk cycles, 5131 reg_clk cycles, 2617 output beats, 267 register reads identical, scan_out left out
    compare: PASS, 42262 clk cycles, 26580 reg_clk cycles, 30208 output beats, 2025 register reads identical, scan_out left out

The last is the ``loop_hold`` scenario, which holds line 7 over a tick with its error pending
and releases it. The IHP runs gave ``SIGNOFF PARTIAL swa_ihp_eco: 4 passed`` (early run:
lock, sdc, constrained, exceptions) and ``9 passed`` (lock, design, bench, gatesim, size,
equiv, rtl, structure, crossings), the checks that a netlist allows, as for release 1.0.

Hand-off views
--------------

``make handoff-eco-check`` passed on ``build/eco/handoff``. Its LEF has the same 266 pins and
pin shapes as release 1.0's. The 507 lines in which the two differ are all obstruction
rectangles of the ``OBS`` section, where the ECO placed cells and routed wires.

Not run
-------

CI ran separately, in a fresh clone of commit 350b21a with an empty HOME, and passed 17 of 17
steps in 8.2 minutes, among them the patched copy's bench, coverage and mutants (122 s) and
the proof of mutant 28 (94 s). Density
was not checked, the shift mode's crossings were not searched, and the macros are black boxes
in DRC and LVS, as in release 1.0.
