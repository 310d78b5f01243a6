Sign-off of release 1.0
=======================

``make signoff`` ran in a fresh clone of commit 2c5364e with an empty build folder. Its
layout, constraints and sign-off configuration are those of commit 4718bd0 (run 017), and the
commits between add records and documents. All twelve steps passed in 28.5 minutes on this
machine::

    == layout: make layout-final             passed in 183 s
    == signoff: signoff run signoff/swa.toml  passed in 1376 s
    == handoff: make handoff-check           passed in 38 s
    == ihp_timing: make ihp-timing           passed in 0 s (built by the hand-off step)
    == ihp_checks: make ihp-checks           passed in 84 s
    == floorplan, scan_flush, clocks, macro_pins, fourstate, kits, kits_final
                                             passed in 1, 0, 5, 8, 3, 6 and 5 s
    12 passed, 0 failed

The sign-off ended::

    figures: bench_beats_per_cycle=0.8889 bench_latency_cycles=10 bench_cycles=42737 synth_cells=15303
    die_area_um2=6.8182e+06 core_area_um2=6.7526e+06 cell_area_um2=2.8892e+05 wire_length_um=2.0699e+06
    power_mw=119.57 period_ns=12.58 setup_slack_ns=2.8414 hold_slack_ns=0.10156 timed_endpoints=17166
    exceptions=16 excepted_endpoints=2368 max_delays_ns=72.58
    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed netlist is byte-identical to the one of run 017 (sha256 ``38d52912...``), and the
record check passed against ``runs/signoff.csv``, which run 017 wrote.

Figures that changed from run 012
---------------------------------

==============================================  ================  ================
figure                                          run 012           run 018
==============================================  ================  ================
setup, ss, func                                 +2.328 ns         +2.841 ns
hold, ff, func and shift                        +0.092, +0.091    +0.121, +0.102
worst SRAM input slew, ss (sign-off)            0.431 ns          0.125 ns
read capture, ss (estimate)                     +3.820 ns         +3.679 ns
sum stage, ss                                   +2.735 ns         +2.889 ns
clk insertion at ss, registers (own report)     2.845 to 3.268    2.532 to 2.976
clock port skew, ss, func (clk)                 0.251 ns          0.183 ns
cell area                                       292,735 um2       288,922 um2
placed cells (sign-off's count)                 27,517            28,174
wire length                                     2.086 m           2.070 m
power, workload, tt (estimate)                  119.8 mW          119.6 mW
IR drop, worst rail                             0.36%             0.356%
==============================================  ================  ================

Read capture and the sum stage are from ``make macro-pin-report`` on run 017's sign-off
parasitics, of the same layout. The step of this run, on the flow's own parasitics, gave a
worst SRAM input slew of 0.125 ns at ss. The kit comparisons on the synthesized and the routed
netlist (42,262 and 8,162 ``clk`` cycles identical, ``scan_out`` left out on the routed one)
passed with the IHP netlist of run 014.

Not run
-------

The whole-block proof of mutant 32 (``mutant-top``) is not part of ``make signoff``, since it
ends without an answer. Metal density, the shift mode's crossings and the inside of the SRAMs
are not checked, as before.
