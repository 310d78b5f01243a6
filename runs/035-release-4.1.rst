=====================================================================
Run 035: release 4.1, the crossing's core reset and the loop's bound
=====================================================================

Release 4.1 mends two faults in the RTL that every level shares, and lays out and signs off
every level again. Everything below ran on 2026-12-25 in the work tree, on the netlists of
commit 36430a1 (the RTL of release 4.1) with the flow of commit d2843b0 and the bench of
commit 98445f0.

The two faults
--------------

*Register crossing under a core reset.* The core reset cleared only the core half of the
register crossing. An acknowledge already in the register side's synchronizer completed the
access while the core was in reset, and the reset then cleared the write that had been
acknowledged. After a core reset of under two ``clk`` cycles, the register side took the low
that the reset made for the end of the handshake, went idle and raised the next request, while
the core, out of reset, took the old request again and answered the new one with the old data.
The register side's reset synchronizer now takes the AND of ``reg_rst_n`` and ``rst_n``, so
either reset drops the register side's request and runs the flush handshake, which the core
answers only once it is out of reset.

*Loop stuck on a refused candidate.* A refused candidate discarded the line's whole update,
integrator included. A line whose integrator had carried it onto a bound got the same refused
candidate at every later update and never came back. A refused candidate now keeps the offset
and phase, sets the overrun flag and empties the integrator of a line whose error was applied.

Both are caught by the bench and fail on copies with the old RTL (``make crossing-reset-bad
loop-limit-bad``, and ``loop-limit-bad LIMIT_DESIGN=designs/swa_short.json``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Release 4.0 RTL (fault copy)
     - Release 4.1 RTL
   * - ``core_reset``, 512 words
     - BENCH FAIL, 79 mismatches (31 acknowledges in reset, 21 lost writes, 21 stale reads, 2
       reads with the previous access's data, 2 following reads); 37 errors from
       ``reg_ack_core_out_of_reset``
     - BENCH PASS; 245 trials, 180 accesses performed after the reset and 65 before it;
       ``reg_ack`` at most 6 cycles after an undisturbed request and 27 after a reset ended
   * - ``windup``, 512 words
     - BENCH FAIL, 356 mismatches; line 3 refused at 32 of 80 updates from update 49, ends at
       32670 against 32600; line 6 held at 31885, then 32589 at every reversed error
     - BENCH PASS; line 3 refused once (update 49), ends at 32599; line 6 at 31725, 31533,
       31309, 31053
   * - ``windup``, 256 words
     - BENCH FAIL, 358 mismatches; line 3 ends at 16286; line 6 stays at 15678
     - BENCH PASS; line 3 ends at 16215; line 6 at 15518 and falling
   * - ``bounds``
     - BENCH FAIL, 8 mismatches (INTEG kept after a refusal)
     - BENCH PASS

The register master now waits on its cycle event instead of on the completion counter, which
wakes in the same step. The sign-off's twelve runs took 5.2 s instead of about 31 s
(``rtl_simulation_s``), with every run's cycle count unchanged by that edit.

Layout
------

All three outlines were laid out again from the new netlists (``make layout-final``,
``OUTLINE=compact``, ``OUTLINE=short``). The short-reach layout stopped in its final report on
35 open nets::

    [INFO FLW-1120] before  setup -1.025 ns  hold 0.074 ns  nets with a slew over 0.45 ns 0
    [WARNING GRT-1347] This repair removed the detailed wires of 35 net(s) that it changed. Run detailed_route to wire them again.
    [INFO FLW-1121] routed repair: 0 cells added or changed
    [ERROR RCX-0577] 35 faults of the layout; no parasitics are kept.

The routed repair stage times the block at 10.00 ns with ``scan_en`` free, and the worst path
ran from ``scan_en`` to the write gate of line 3's macro (a path that sign-off holds off by case
analysis). Repair took its changes back but left 35 nets without their wires, and the stage
rerouted only nets whose cells had changed. It now also routes every net that had wires before
repair and has none after it (commit 18ddc97). The stage then ran again from its own start::

    0 cells added, removed or changed, 35 nets routed again (35 of them unchanged but unwired)

and detailed routing of those nets ended with no violation. The standard and compact layouts
had nothing to reroute, so the change leaves them as they are.

That layout then failed its sign-off on equivalence alone::

    FAIL  equiv        4 of 6 items passed, 195 s
        fail registers: 1 of 3606 registers' next states differ from the synthesised netlist: u_line_buffer_3.u_sram.u_write_gate.u_cell
        fail macros: 1 of 456 macro inputs differ from the synthesised netlist: u_line_buffer_3.u_sram.g_256x32.u_macro/clk0
    FAIL  rtl          4 of 6 items passed, 319 s

Line 3's write gate was 166 um from its leaf, so ``flow/clock_built.tcl`` fed it through a row
of buffers that started on the net ahead of the leaf's driver. That driver was an inverter, and
the gate's clock pin reached ``clk`` through three inverters (every other gate: four, or two).
The half-cycle path was also the routed repair's -1.025 ns miss. The kit comparison by cycle of
the routed netlist passed on this layout, since a write one half cycle late changes nothing in
a simulation without delays, so only the sign-off's equivalence saw it. Each tree net now keeps
its polarity, a row whose start would carry the inverted clock starts one driver further up,
and a leaf with the inverted clock stops the flow (commit d2843b0). The clock stage and all
after it ran again for all three outlines. The standard and compact final DEFs came out
byte-identical, so their sign-offs stand; on the short-reach layout every macro gate sees an
even number of inverters and the routed repair found nothing to mend (+0.068 ns at 10.00 ns).

Sign-offs
---------

``signoff run signoff/NAME.toml -j 12 --record`` in the work tree, one at a time (final DEFs:
standard 4a59e86f53de..., compact 5cffb3a513de..., short-reach dbf47f2757a6...)::

    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_short: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure (release 4.0 in brackets)
     - ``swa``
     - ``swa_fast``
     - ``swa_compact``
     - ``swa_short``
   * - Setup at ss, func
     - +3.032 (+3.420) ns
     - +0.452 (+0.840) ns
     - +2.798 (+3.156) ns
     - +2.762 (+3.270) ns
   * - Hold at ff
     - +0.123 (+0.105) ns
     - +0.123 (+0.105) ns
     - +0.078 (+0.104) ns
     - +0.110 (+0.106) ns
   * - Workload power at tt
     - 89.67 (91.44) mW
     - 100.25 (102.48) mW
     - 91.85 (92.18) mW
     - 88.26 (89.80) mW
   * - Static IR drop
     - 0.280 (0.284)%
     - 0.329 (0.336)%
     - 0.534 (0.535)%
     - 0.463 (0.466)%
   * - Clock port skew at ss
     - 0.163 (0.172) ns
     - 0.163 (0.172) ns
     - 0.154 (0.155) ns
     - 0.171 (0.228) ns
   * - Synthesized, placed cells
     - 16,349; 28,687
     - same layout
     - 16,349; 30,499
     - 16,428; 29,166
   * - Mutants, coverage
     - 29/30, 20/20; 100%, 99.5%
     - as ``swa``
     - as ``swa``
     - 29/30, 20/20; 100%, 99.5%

The one survivor is the mutant that leaves ``stage1_clear`` without reset (28 in earlier
draws, 29 in this one), and at 256 words mutant 104 is set aside by rule, as in release 4.0.
Setup fell by 0.36 to 0.51 ns at every level. The worst paths still end at macro data pins
(``u_pointers.write_hi_enable`` to ``din0`` on the short-reach layout), and every level keeps
more than 2.7 ns at 79.488 MHz and 0.45 ns at 100 MHz. Compact hold fell to +0.078 ns.

IHP references, kit comparison and own checks
---------------------------------------------

``make ihp-timing ihp-checks`` and the same with ``IHP_LEVEL=short`` (the checks again after
the bench was final): setup +5.110 and +5.161 ns at slow in func, the hold misses unrepaired as
before (-0.628 and -0.636 ns), early sign-off 4 and checks 9 passed at both levels. The kit
comparisons by cycle passed on the synthesized netlists of both depths and on the routed
netlists of every outline (workload, resets, loop hold and dropped ticks; 42,262 or 41,110
``clk`` cycles each), and so did the four-state runs after reset. On every outline these
passed: the hand-off views and their pins, with the failing copies, the stand-alone SDC check
against each sign-off (standard within 10 ps in 24 comparisons), the reset report with its
failing copy, the metal-only trial with its function check (ID 0x...03 on the trial, the
release netlist failing the same comparison), the floorplan checks on the placed and the final
DEF with their failing copies, the scan flush (8 chains), the clock and SRAM pin reports.

What failed or went unchecked
-----------------------------

* The first short-reach layout failed its sign-off on equivalence, as above; the kit
  comparison and the four-state run of that layout had passed.
* The bench's ``reg_clk`` keeps a fixed offset to ``clk``, so their edges never coincide, and
  the sweep places ``rst_n`` on ``reg_clk`` edges instead; each place and width is tried once.
  The design never uses the first-edge allowance of ``reg_ack``, so no run has seen one.
* ``reg_ack_core_out_of_reset`` runs in ``make checker`` and the fault copy only, since the
  sign-off's bench may not reach inside the design.
* The old release's ``standard-netlist-check`` was retired, since the logic changed.
* The own proof that the ``stage1_clear`` mutant is harmless now has no answer. Its held form
  against the design's timing loop (``make -f tools/mutant.mk mutant-proof``) found no relation
  between the registers::

      mutant_unit: no answer (exit 2, expected 0) in 446 s     budget 600 s, share used up
      mutant_unit: no answer (exit 2, expected 0) in 631 s     budget 2400 s, no relation found
      mutant_unit: no answer (exit 2, expected 0) in 664 s     the same with unset registers chosen after reset

  Release 4.0's loop proved in 106 to 146 s. The checker points at ``stage1_clear`` and finds
  no run in which the two differ. By hand, the held value reaches only ``stage2_clear`` and the
  unreset ``stage3_integ`` and ``stage3_phase`` in the first cycles after reset, and those
  reach a line only with ``stage3_valid``, which the reset clears three stages upstream. The
  step stays in ``make check`` with its expectation and fails, so CI reports it; the proofs of
  mutant 32 and the two planted faults still run (``make -k``) and give their expected
  verdicts. The sign-off's own mutant run keeps it as survivor 29, as it kept it as 28.
* Everything that runs 028 to 034 list as unchecked stays so: the SRAMs are black boxes in DRC
  and LVS, and their timing and power rest on typical-only views (estimates).
