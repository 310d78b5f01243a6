Clock tree family
=================

The layout of runs 015 and 016 passed every check, but its clk registers sat at a mean of
4.15 ns at ss, against about 3.1 ns in run 012. The tree builder's log gave the cause::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree
    keeps to the families of sky130_fd_sc_hd__clkbuf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 37 % to the latency of the tree.

In run 012 it had kept to the family of ``sky130_fd_sc_hd__buf_1``. Nothing in the flow chose
the family. The switch came with the flow's hold margin at the core inputs, which changed the
builder's own weighing. The flow now names the families in
the tree's cell list (``buf`` and ``inv``, sizes 1 to 16), so that the choice no longer moves
with the constraints.

Results
-------

Both layouts are the release's, before and after this change (commits 5b08965 and 4718bd0).
Tree figures are from the tree builder's log, the rest from the quick sign-off (slack,
electrical, clocks, routing, antenna, placement and macros) and from ``make macro-pin-report``
on its parasitics.

=============================================  =================  =================
figure                                         clkbuf family      buf and inv
=============================================  =================  =================
tree cells, levels                             326, 14            513, 12
tree latency at ss, builder's estimate         4.04 to 4.14 ns    2.79 to 2.93 ns
mean clk register arrival, ss (sign-off)       4.153 ns           2.997 ns
clock port skew, ss, func and shift            0.201, 0.324 ns    0.183 ns at most
clock pin slew, tt                             121 ps             127 ps
setup, ss                                      +3.032 ns          +2.841 ns
hold, ff, func and shift                       +0.105, +0.105 ns  +0.121, +0.102 ns
worst SRAM input slew, ss                      0.126 ns           0.128 ns
read capture, ss (estimate)                    +3.339 ns          +3.679 ns
sum stage, ss                                  +3.266 ns          +2.889 ns
hold at the SRAM inputs, ff                    +0.283 ns          +0.226 ns
cell area                                      298,081 um2        288,920 um2
placed cells (sign-off's count)                27,722             28,174
=============================================  =================  =================

Global routing ended with 40 tracks over the adjusted capacity on 37 gcell edges, all with
free tracks, and detailed routing with 0 violations. All seven checks of the quick sign-off
passed.

The whole sign-off of commit 4718bd0, in a work tree with the same layout, passed every check
but ``record``, whose table held run 015's cell area (298,081 um2 against 288,922 now).
``runs/signoff.csv`` was taken from this run::

    figures: bench_beats_per_cycle=0.8889 bench_latency_cycles=10 bench_cycles=42737 synth_cells=15303
    die_area_um2=6.8182e+06 core_area_um2=6.7526e+06 cell_area_um2=2.8892e+05 wire_length_um=2.0699e+06
    power_mw=119.57 period_ns=12.58 setup_slack_ns=2.8414 hold_slack_ns=0.10156 timed_endpoints=17166
    SIGNOFF FAIL swa (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

IR drop is 0.356% on VSS and 0.354% on VDD, the workload power 119.6 mW with 83.3 mW in the
SRAMs, and the clock power 6.2 mW (5.8 mW with the clkbuf family).

Not checked
-----------

Why the builder's weighing changed with the hold margins is not known. The cell list now
fixes the family, and a later change of the tree builder may still choose other sizes within
it.
