Sign-off of release 1.0
=======================

``make signoff`` ran in a fresh clone of commit 559d390 with an empty build folder. Its
layout, constraints and sign-off configuration are those of commit 993c24e (run 015), and the
commits between add reports, records and documents. All twelve steps passed in 20.5 minutes
on this machine::

    == layout: make layout-final             passed in 108 s
    == signoff: signoff run signoff/swa.toml  passed in 971 s
    == handoff: make handoff-check           passed in 37 s
    == ihp_timing: make ihp-timing           passed in 0 s (built by the hand-off step)
    == ihp_checks: make ihp-checks           passed in 87 s
    == floorplan, scan_flush, clocks, macro_pins, fourstate, kits, kits_final
                                             passed in 2, 0, 5, 8, 2, 3 and 5 s
    12 passed, 0 failed

The sign-off ended::

    figures: bench_beats_per_cycle=0.8889 bench_latency_cycles=10 bench_cycles=42737 synth_cells=15303
    die_area_um2=6.8182e+06 core_area_um2=6.7526e+06 cell_area_um2=2.9808e+05 wire_length_um=2.0734e+06
    power_mw=120.08 period_ns=12.58 setup_slack_ns=3.0316 hold_slack_ns=0.1053 timed_endpoints=17166
    exceptions=16 excepted_endpoints=2368 max_delays_ns=72.58
    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed netlist is byte-identical to the one of run 015 (sha256 ``2dff653e...``), and
global routing ended alike (29 gcell edges over the adjusted capacity by 30 tracks, all with
free tracks). The record check passed against ``runs/signoff.csv``.

Figures that changed from run 012
---------------------------------

==============================================  ================  ================
figure                                          run 012           run 016
==============================================  ================  ================
setup, ss, func                                 +2.328 ns         +3.032 ns
hold, ff, func and shift                        +0.092, +0.091    +0.105, +0.105
worst SRAM input slew, ss (sign-off)            0.431 ns          0.125 ns
read capture, ss (estimate)                     +3.820 ns         +3.339 ns
clk insertion at ss, registers (own report)     2.845 to 3.268    3.806 to 4.170
clock port skew, ss, func (clk)                 0.251 ns          0.201 ns
cell area                                       292,735 um2       298,081 um2
placed cells (sign-off's count)                 27,517            27,722
wire length                                     2.086 m           2.073 m
power, workload, tt (estimate)                  119.8 mW          120.1 mW
IR drop, worst rail                             0.36%             0.357%
==============================================  ================  ================

The SRAM pin report of this run gave 0.122 ns at ss on the flow's own parasitics. Run again on
this sign-off's parasitics it gave the figures of run 015: 0.126 ns worst SRAM input slew at
ss, read capture +3.339 ns and the sum stage +3.266 ns. The IHP reference's timing summary and the kit comparisons on the
synthesized and routed netlists (42,262 and 8,162 ``clk`` cycles identical, ``scan_out`` left
out on the routed one) passed with the new IHP netlist of run 014.

Not run
-------

The whole-block proof of mutant 32 (``mutant-top``) is not part of ``make signoff``, since it
ends without an answer. Metal density, the shift mode's crossings and the inside of the SRAMs
are not checked, as before.

The clock tree of this layout was changed afterwards (runs/017), and the release was signed
off again (runs/018).
