Loop hold timing checked inside the design
==========================================

The specification has the update read a line's LOOP_HOLD bit in the same cycle as CTRL, GAIN
and BASE[L] (T+2+s for the line in slot s). A write reaches the register in a core cycle that
the crossing does not fix, so the testbench's ``loop_single`` sweep accepts any outcome
between the write's request and its acknowledge. It checks that the lines split at most once in
slot order and that every place in the window is reached, but a design that took the bit one
cycle late would split at a place that the sweep also accepts.

Assertions bound into the timing loop of the patched copy (``eco/checks.patch``, which adds
``tb/swa_loop_hold_checks.sv`` there) now check the cycle itself. A line selected while its
hold bit is set must not be applied, and a line selected while its bit is clear, with an error
pending and the loop enabled, must be. The checker also counts selections at which the line's
bit had changed in that very cycle, the case that the ports cannot aim at.

``make eco-bench-fourstate`` runs the twelve runs of the patched testbench in four states with
these assertions and the crossing's handshake assertions. All twelve passed in 8.6 s, and
``loop_single`` printed::

    loop hold checks: 488 selections, 23 with the hold bit changed in the selection cycle

The target fails if that second count is 0, so the exact-cycle case stays exercised.

Bad input
---------

``tests/cases/mutant_hold_late.patch`` takes each line's bit from a register loaded one cycle
earlier. ``make eco-bench-hold-late`` applies it to a copy of the patched RTL and runs
``loop_single``, which failed as it must::

    ERROR: .../swa_loop_hold_checks.sv:18: line 4 updated although its hold bit was set when it was selected
    ERROR: .../swa_loop_hold_checks.sv:23: line 1 not updated although its hold bit was clear when it was selected

The same copy without the loop hold assertions also failed ``loop_single``, but not on the
timing: the sweep passed (19 of 29 writes split their window, every place reached), and the
run failed afterwards on its precondition for the aliasing reads, ``line 0's registers hold no
value for the undefined reads to alias``, because the late bit happened to leave lines 0 and 1
with a phase of 0. The ``registers``, ``core_reset`` and ``reg_reset`` runs passed on it. So
the black-box bench catches this copy only by chance, and the assertions are what checks the
cycle.

Not run
-------

The sign-off's bench runs in Verilator on the ports alone, so these assertions are not part of
the sign-off's bench or mutant runs. They run in CI (step ``eco_checker``), which passed 19 of 19 steps in 9.8 minutes in a clean
clone of e673fc2 with an empty HOME. The release-1.0
four-state runs (``make -f tools/bench.mk bench-fourstate``) are unchanged.
