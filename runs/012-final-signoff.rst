Kit comparison on the routed netlist, and the last sign-off
===========================================================

The kit comparison had run on the synthesized sky130 netlist only. On the routed netlist it
first stopped at once::

    compare: FAIL, first difference in clk cycle 14 (workload line -1): scan_out is XX in
    netlist_workload_sky130.trace and 00 in netlist_workload_ihp.trace

Each chain of the routed block ends on a functional register without a reset
(``sdfxtp``, for example ``u_regs.read_data[7]`` at the end of chain 3), and ``scan_out``
shows it, while the IHP netlist has no chains and ties ``scan_out`` low. With ``scan_en`` low
the port carries no function, so ``make compare-kits-final`` leaves it out by name
(``--ignore scan_out``) and the verdict says so. Every other output is identical on every
cycle::

    compare: PASS, 42262 clk cycles, 26580 reg_clk cycles, 32768 output beats, 1813 register
    reads identical, scan_out left out
    compare: PASS, 8162 clk cycles, 5131 reg_clk cycles, 2617 output beats, 268 register reads
    identical, scan_out left out

``make signoff`` then ran in a fresh clone of commit a8257a0 with an empty build folder and
passed all eleven steps (layout 232 s, sign-off 1,510 s, views, IHP timing and checks,
floorplan, scan flush, clocks, four-state run and both kit comparisons). The sign-off ended
``SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with every
figure equal to runs 009 and 011.
