Sign-off of the final commit
============================

After the testbench changes of run 010, ``make signoff`` ran again in a fresh clone of commit
a1813a6 with an empty build folder. The layout, rebuilt from the committed files, was the same
as in run 009, and every step passed::

    == layout: make layout-final          passed in 132 s
    == signoff: signoff run ... -j 12     passed in 1122 s
    == handoff: make handoff-check        passed in 23 s
    == ihp_timing, ihp_checks             passed in 9 s and 83 s
    == floorplan, scan_flush, clocks      passed
    == fourstate, kits                    passed
    10 passed, 0 failed

The sign-off ended ``SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, its record check included. Every figure of the run equals run 009's, the run time of
the RTL simulations aside: setup +2.3275 ns, hold +0.0914 ns, cell area 292,735 um2, wire
2.086 m, power 119.79 mW, IR drop 0.36%. The bench passed its twelve runs on the RTL and on the
synthesized and final netlists from four start states each, coverage stayed at 100% of lines
and 99.5% of branches, and the default mutant draw caught 30 of 30 and 20 of 20.
