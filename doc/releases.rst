=====================
Petworth-SWA releases
=====================

The sky130 block was first signed off as release 1.0, took LOOP_HOLD as an ECO on that routed
database in release 1.1, was laid out again for releases 2.0 and 2.1, took a dropped-tick flag
and revision 0x02 as a change in metal alone in release 2.2, was laid out again for release 3.0
with a 100 MHz grade, took a compact derivative in release 3.1, whose supply grid release 3.2
completed, took a short-reach derivative on 256-word macros in release 4.0, and was laid out
again at every level for release 4.1 (README, runs/035). Each section below keeps the figures of
one release, with the commit that they come from and its run record. Every figure
that involves the SRAMs rests on their typical-only view with the derate of Petworth-SWA plan,
section "Timing", and is an estimate.


Release 4.0
===========

Release 4.0 added the short-reach derivative with a 256x32 SRAM per line (``SWA_DEPTH=256``,
``OUTLINE=short``) on its own L of 4.703 mm2 with the macros in turned rows (runs/033). The
standard logic was unchanged, but the macros moved into a generate block, so ``swa``,
``swa_fast`` and ``swa_compact`` were laid out again with release 3.2's figures. ``make
signoff`` from a clean checkout of commit 4c62785 passed all 52 steps with SIGNOFF PASS on all
four levels (runs/034). Final DEFs: standard 5007e58fc709..., compact 855ae7ce1918...,
short-reach a581d1e800a5....

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 14 13 13

   * - Target
     - Limit
     - Standard, 79.488 MHz
     - Standard, 100 MHz
     - Compact
     - Short-reach
   * - Setup at ss, func
     - met
     - +3.420 ns
     - +0.840 ns
     - +3.156 ns
     - +3.270 ns
   * - Hold at ff
     - met
     - +0.105 ns
     - +0.105 ns
     - +0.104 ns
     - +0.106 ns
   * - Workload power at tt
     - 95, 107, 95, 95 mW
     - 91.44 mW
     - 102.48 mW
     - 92.18 mW
     - 89.80 mW
   * - Static IR drop
     - 3%
     - 0.284%
     - 0.336%
     - 0.535%
     - 0.466%
   * - Clock port skew at ss
     - 0.5 ns
     - 0.172 ns
     - 0.172 ns
     - 0.155 ns
     - 0.228 ns
   * - Die area
     - 6.82e6, 5.12e6, 4.71e6 um2
     - 6.81816e6 um2
     - same layout
     - 5.11308e6 um2
     - 4.70313e6 um2
   * - Synthesized, placed cells
     - at most 54,000
     - 16,414; 29,057
     - same layout
     - 16,414; 29,536
     - 16,241; 30,002

Figures from each sign-off's ``report.json`` (runs/033, 034).


Release 3.2
===========

Release 3.2 completed release 3.1's compact derivative: each turned SRAM was joined to the grid
at its upper supply bars too, and density caps took global route from 533 to 86 tracks over
the adjusted capacity, all with free tracks (runs/030). ``signoff/swa_compact.toml`` gave
SIGNOFF PASS (recorded) on the layout of commit b26d0e2's scripts: setup +3.156 ns, hold
+0.104 ns, 92.18 mW, static IR drop 0.535% (release 3.1: 0.929%), 29,536 placed cells and
2.180 m of wire. The standard block kept its final DEF (e51284358740...) and its sign-offs.
``make signoff`` from clean checkouts of commits a6a0f23 (3.1) and 3646e52 (3.2) passed all 34
steps with SIGNOFF PASS on all three levels and both final DEFs as recorded (runs/031, 032).

Release 3.0 to 3.2 figures
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Target
     - Limit
     - Standard, 79.488 MHz
     - Standard, 100 MHz
     - Compact
   * - Setup at ss, func
     - met
     - +3.420 ns
     - +0.840 ns
     - +3.156 ns
   * - Hold at ff
     - met
     - +0.105 ns
     - +0.105 ns
     - +0.104 ns
   * - Workload power at tt
     - 95, 107, 95 mW
     - 91.44 mW
     - 102.48 mW
     - 92.18 mW
   * - Static IR drop
     - 3%
     - 0.284%
     - 0.336%
     - 0.535%
   * - Die area
     - 6.82e6, 5.12e6 um2
     - 6.81816e6 um2
     - same layout
     - 5.11308e6 um2
   * - Synthesized, placed cells
     - at most 54,000
     - 16,414; 29,057
     - same layout
     - 16,414; 29,536

Figures from each sign-off's ``report.json`` (runs/028, runs/030).

Earlier releases
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 30

   * - Release
     - Commits
     - What it is
     - How it is rebuilt
   * - 1.0
     - 4718bd0, 2c5364e
     - the block as first signed off
     - check out 2c5364e, ``make signoff``
   * - 1.1
     - dfa82da, 9f43efd
     - LOOP_HOLD as an ECO on release 1.0
     - check out 9f43efd, ``make signoff``
   * - 2.0
     - 6e2aead
     - new layout: LOOP_HOLD in the RTL, gated SRAM port clocks, reset tree
     - check out 6e2aead, ``make signoff``
   * - 2.1
     - 3c82b64, e6565a8
     - new layout: spare cells, metal revision, reset roots, hand-off SDC
     - check out e6565a8, ``make signoff``
   * - 2.2
     - b0bef91, 11670ec
     - change in metal on 2.1: FLAGS.tick_dropped, revision 0x02
     - check out 11670ec, ``make signoff`` (runs/026)

Release 2.1's proof against release 2.0 left the flow with the folded RTL, so it is rebuilt from
release 2.1's commit.


Release 3.1
===========

Release 3.1 added the compact derivative: release 3.0's netlist, constraint source and pins on an
L of 75% of the standard area (``OUTLINE=compact``), signed off at 79.488 MHz with
``signoff/swa_compact.toml``. The figures come from the layout of commit 24d3e13, and the run
record is runs/029-compact-derivative.rst: SIGNOFF PASS (29 passed, recorded), setup +2.911 ns
at ss, hold +0.121 ns at ff, workload power 91.80 mW at tt, static IR drop 0.929%, 30,195 placed
cells and 2.065 m of wire, with no router, DRC, LVS or antenna violation. Each turned SRAM was
joined to the grid at its lower supply bars only, which release 3.2 corrected (runs/030). The
standard block kept release 3.0's layout and sign-offs. ``make signoff`` from a clean checkout
of commit a6a0f23 is run 031.


Release 2.2
===========

Release 2.2 is a change in metal alone on release 2.1's routed layout. FLAGS[17]
(tick_dropped) records a ``sym_tick`` that was ignored because an update window ran, and ID
reads 0x5357_4102. No cell is added, removed, moved or resized, and all 34 layers from li1 down
equal release 2.1's. The RTL, testbench and constraint changes are patches in ``eco/``, applied
to a copy under ``build/eco/src``. The change in metal is two lists derived by query from the
layouts (``eco/changes.txt``, and ``eco/repair.txt`` after the first sign-off found a slew
miss). Petworth-SWA plan, section "Release 2.2 changes", works it out.

The figures come from commit b0bef91's files, and the run record is
runs/025-release-2.2.rst. They are the whole sign-off of the repaired layout (``signoff run
signoff/swa_eco.toml``, SIGNOFF PASS, 30 checks passed, figures recorded in
``runs/signoff.csv``), the IHP ECO reference's checks, our own checks on the repaired layout,
and CI (``.ci/run`` in a clean clone of b0bef91 with an empty HOME, 18 of 18 steps in 11.7
minutes). ``make signoff`` from a clean checkout of commit 11670ec, which rebuilds release
2.1 and then the change, passed all 33 steps, with SIGNOFF PASS on ``swa`` and ``swa_eco`` and
release 2.1's layout and trial byte-identical (runs/026).

.. list-table:: Release 2.2 against its limits
   :header-rows: 1
   :widths: 30 18 34 18

   * - target (release 2.2)
     - limit
     - release 2.2
     - run
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - sign-off (frozen)
   * - nets rerouted
     - at most 45 (44 touched and the fill)
     - 45
     - sign-off (frozen)
   * - base layers (li1 and below) equal to release 2.1
     - all
     - 34 of 34
     - ``make eco-release-base-check``
   * - setup at ss, func and shift
     - met
     - +1.943 ns, +17.703 ns
     - sign-off
   * - hold at ff, func and shift
     - met
     - +0.119 ns, +0.038 ns
     - sign-off
   * - workload power at tt (estimate)
     - at most 95 mW
     - 92.17 mW
     - sign-off
   * - routed netlist against the patched RTL's synthesized netlist
     - equivalent
     - EQUIVALENT
     - ``make eco-final-equivalence``
   * - routed netlist against the IHP ECO netlist, four scenarios
     - identical
     - identical in every cycle
     - ``make compare-kits-eco``
   * - masks changed
     -
     - mcon, met1, via, met2, via2, met3, via3, met4 and fill on met2 to met4
     - doc/integration.rst
   * - spare cells left, farthest register from a free spare flop
     - reported
     - 379 cells, 39 of 44 groups whole; 293.0 um
     - ``make eco-floorplan``

Open items of release 2.2:

- The three new registers (``hold_data[17]``, ``access_write_data[17]``, ``flags[17]``) are
  spare flops off the scan chains, so scan neither loads nor observes them (design review row
  54).
- The flag register's output net keeps its spare name ``_00579_``, because the repair needed
  its rename to stay within the 45 rerouted nets.
- The placement estimate of the change list did not show the slew miss that the sign-off
  found, and two repair forms missed by 16 and 7 ps before the third passed.
- The locked bench of release 2.1, which expects ID 0x5357_4101, was not run on the ECO
  netlist.
- ``make signoff`` from a clean checkout ran end to end for release 2.2 only after release
  3.0 had started (runs/026), and it passed.
- A register-side change still has no spare flop on its own clock. Release 2.2 moved one spare
  flop's clock pin to a register clock leaf.


Release 2.1
===========

Release 2.1 is a new layout of release 2.0's function, with the same outline, macro placement,
pins, pin order and ports. It prepares the base layers for a change in metal alone. 44 groups
of spare cells (440 cells: a scan flop with reset, inverters, nand2, nor2, a21oi, a mux2, a slew
buffer and a hold delay cell, tied in metal to one tie cell each) stand so that every register
lies within 200 um of a spare flop. ID[7:0], the revision, comes from eight tie cells that a
metal change can reconnect, and ID still reads 0x5357_4101. The core reset tree has three roots
and repeaters on its far loads, so no root net exceeds 0.40 ns of slew at ss. A scripted
metal-only change stage was tried on a copy of the routed layout (revision 0x02 and one spare
gate) and signed off with no cell added, removed, moved or resized. The hand-off carries
stand-alone SDC files for each mode and corner. Petworth-SWA plan, section "Release 2.1
changes", works all of this out.

The figures come from commit 3c82b64, and the run record is runs/024-release-2.1.rst. They are
its whole sign-off (``signoff run signoff/swa.toml``, SIGNOFF PASS, 29 checks passed, figures
recorded in ``runs/signoff.csv``). ``make signoff`` from a clean checkout of e6565a8 (inputs
of 3c82b64, with documents, the reset report's SPEF name and the trial's function step added)
passed 19 of 19 steps in 47.2 minutes. It gave a byte-identical final DEF, SIGNOFF PASS (30
passed, record 18 of 18), the hand-off and its checks, the release comparison, the metal-only
trial (frozen, slack, routing, antenna, DRC and LVS passed, 34 base layers equal) and its
simulated function, the IHP checks, the floorplan check with the spare measure, scan flush,
clock and SRAM pin reports, the four-state run and both kit comparisons. CI (``.ci/run`` in a
clean clone of e6565a8 with an empty HOME) passed 16 of 16 steps in 7.9 minutes.

.. list-table:: Release 2.1 against its limits
   :header-rows: 1
   :widths: 30 18 34 18

   * - target
     - limit
     - release 2.1
     - run
   * - setup at ss, func and shift
     - met
     - +1.946 ns, +17.703 ns
     - sign-off
   * - hold at ff, func and shift
     - met
     - +0.120 ns, +0.038 ns
     - sign-off
   * - recovery at ss, removal at ff
     - met
     - +8.459 ns, +0.157 ns
     - sign-off
   * - workload power at tt (``power_mw``, estimate)
     - at most 95 mW
     - 92.17 mW (macros 55.94 mW)
     - sign-off
   * - clock slew at tt
     - 150 ps
     - 110.2 ps
     - sign-off
   * - clock port skew at ss, func
     - 0.5 ns
     - 0.207 ns
     - sign-off
   * - IR drop
     - 3%
     - 0.271%
     - sign-off
   * - DRC, LVS, antenna, routing
     - none
     - none
     - sign-off
   * - coverage, mutants
     - 90%, 85% and 70%
     - 100% and 99.5%, 29 of 30 and 20 of 20
     - sign-off
   * - synthesized cells, placed cells
     - at most 54,000; about 36,000 planned
     - 15,811; 28,402, of which 440 spares and 8 revision ties
     - sign-off
   * - every register within 200 um of a spare flop
     - 200 um
     - 195.1 um at most, 44 groups
     - ``make floorplan-check``
   * - reset root net slew at ss
     - below 0.40 ns
     - 0.357 ns (release 2.0: 0.477 ns)
     - ``make reset-report``
   * - stand-alone hand-off timed alone against sign-off
     - within 10 ps
     - 0.0 ps in both modes
     - ``make handoff-sdc-check``
   * - metal-only trial: cells added, removed, moved, resized
     - all 0
     - 0, 0, 0, 0; slack, routing, antenna, DRC, LVS passed
     - ``make eco-trial``
   * - metal-only trial's routed netlist against the IHP netlist
     - identical but for ID
     - identical; 80 ID reads give 0x5357_4102
     - ``make eco-trial-function``
   * - netlist against release 2.0, spares aside
     - equivalent
     - EQUIVALENT
     - ``make release-equivalence``
   * - abstract's pins against release 1.1's
     - equal
     - 266 pins equal
     - ``make handoff-pins``

Closed for this release: the lock of release 2.1 (no file changed), the review of the three
changes (design review rows 36 to 51), the spare groups and their measure in the floorplan
check with a copy that lacks one group, the revision ties with the release comparison against
2.0 and its two planted faults, the split reset root with its slew report, the metal-only
change stage and its trial, the stand-alone hand-off SDC with its check, the whole sign-off at
92.17 mW, the IHP checks, the kit comparison, our own checks and CI.

Cell counts differ by what they count. ``placed_cells`` is every standard cell of the routed
layout, taps and fill aside, with the clock trees, the reset tree, repair, hold and pin
buffers, the antenna diodes, and in release 2.1 the 440 spare cells and 8 revision ties, which
the table gives apart. The placement stage counts fewer, since the tree and repair cells come
later.

The IR target counts each SRAM at 6 mW (``power.macro_mw``), and the workload power puts the
eight at 55.9 mW, about 7.0 mW each, from the same typical-only view. The grid is linear and
every current draws the same way, so scaling the SRAM currents by 7.0/6 raises no drop by more
than that factor, which gives at most 0.34%.

Open items of release 2.1:

- Spare cells: the 200 um reach is measured centre to centre and Manhattan on the final layout
  (farthest register 195.1 um), and a change may need a longer wire around a macro. Four
  capture bands and the west bank's column channel hold a group each, against the rule of
  keeping groups out of bands and channels, because nothing else reaches their registers.
  Every spare flop runs on ``clk``, so a change on the register port side (``reg_clk``) has no
  spare flop on its clock, and a spare flop put to use stays off the scan chains. The IHP
  reference has no spare cells, and the kit comparison holds for revision 0x01 only.
- The metal-only trial (runs/024) was judged by the frozen, slack, routing, antenna, DRC and
  LVS checks, the base layer comparison and a simulation of its routed netlist against the IHP
  netlist in the workload and resets scenarios (``make eco-trial-function``). The sign-off's
  bench was not run on it, since it holds the locked ID. The router drew new li1 to met1
  contacts (mcon) on rerouted pins, which the plan counts in the metal set, and on an earlier
  trial layout moved one net that the change list does not touch.


Release 2.0
===========

Release 2.0 is a new layout with LOOP_HOLD in the RTL, gated SRAM port clocks and a core reset
tree. It changes the RTL for the reasons that Petworth-SWA plan, section "Release 2.0 changes",
gives. The figures come from commit 6e2aead, and the run record is runs/023-release-2.0.rst.

.. list-table:: Release 2.0 against its limits
   :header-rows: 1
   :widths: 30 18 34 18

   * - target
     - limit
     - release 2.0
     - run
   * - setup at ss 1.60 V 100 C, routed and extracted, func and shift
     - met
     - +2.120 ns, +18.173 ns
     - sign-off, runs/023
   * - hold at ff 1.95 V -40 C, func and shift
     - met
     - +0.101 ns, +0.101 ns
     - sign-off, runs/023
   * - recovery and removal of the core reset, func
     - met
     - +8.898 ns at ss, +0.462 ns at ff
     - sign-off, runs/023
   * - workload power at tt 1.80 V 25 C (``power_mw``, estimate)
     - at most 95 mW
     - 93.06 mW: macros 55.94 mW (48.00 fixed, 7.77 clock pins)
     - sign-off, runs/023
   * - read capture at ss (estimate)
     - met
     - +3.545 ns
     - ``make macro-pin-report``, runs/023
   * - sum stage at ss
     - met
     - +2.492 ns
     - ``make macro-pin-report``, runs/023
   * - slew at the SRAM inputs at ss (estimate, beyond the view's 0.04 ns axis)
     - about 0.15 ns
     - 0.115 ns (``din0``), clock pins 0.126 ns
     - ``make macro-pin-report``, runs/023
   * - clock slew at tt
     - 150 ps
     - 104.8 ps
     - sign-off, runs/023
   * - scan chains
     - equal lengths
     - 435 or 436 flops
     - floorplan check, scan flush, runs/023
   * - throughput (``bench_beats_per_cycle``)
     - at least 0.888
     - 0.8889
     - sign-off, runs/023
   * - latency beyond the programmed delay (``bench_latency_cycles``)
     - at most 11 cycles
     - 10
     - sign-off, runs/023
   * - static IR drop per rail, SRAMs at 6 mW (estimate)
     - 3%
     - 0.289% (5.20 mV)
     - sign-off, runs/023
   * - clock port skew at ss, func
     - 0.5 ns (clk)
     - 0.154 ns
     - sign-off, runs/023
   * - DRC, LVS, antenna, routing faults
     - none
     - none (density not checked)
     - sign-off, runs/023
   * - coverage of lines and branches
     - 90%
     - 100% and 99.5%
     - sign-off, runs/023
   * - mutants caught
     - 85% and 70%
     - 29 of 30 and 20 of 20
     - sign-off, runs/023
   * - one constraint source, no unconstrained endpoint, both kits and modes
     - none
     - none
     - sign-off and the IHP early run, runs/023
   * - die area of the frozen outline (``die_area_um2``)
     - at most 6.82e6 um2
     - 6,818,157 um2 (3197.92 x 2132.06 um)
     - sign-off, runs/023
   * - cells held by synthesis (``synth_cells``)
     - at most 54,000 (1.5 x the planned 36,000)
     - 15,299
     - sign-off, runs/023
   * - placed cells (``placed_cells``)
     - about 36,000 planned, about 27,000 corrected in the plan
     - 27,960
     - sign-off, runs/023
   * - abstract's pins against release 1.1's
     - equal
     - 266 pins equal
     - ``make handoff-pins``, runs/023
   * - bit-identical outputs of the sky130 routed and IHP netlists
     - identical
     - identical in the workload, reset and loop_hold scenarios (scan_out left out)
     - ``make compare-kits-final``, runs/023

The IHP netlist is the same RTL with the IHP wrappers, the port clock gates included.
Synthesis builds it as a netlist that no layout follows (no port buffers, a free period held
at 12.58 ns), into 24,015 cells, and the netlist is buffered for its Liberty limits without
placement. ``make ihp-timing`` times it at slow 1.08 V 125 C and fast 1.32 V -40 C in both
modes with ideal clocks. Setup is +5.016 ns at slow in func with no wires and +0.566 ns with
the synthesis wire estimate. Hold misses remain at the SRAM inputs (-0.611 ns at slow, -0.247
ns at fast, in func) and at input ports that go straight into registers (-0.026 ns at fast in
shift), which belong to a layout's hold repair. ``make ihp-checks`` runs the checks of
``signoff/swa_ihp.toml`` that a netlist allows: lock, design, bench, gatesim, size, equiv, rtl,
structure and crossings (9 passed), and an early run for sdc, constrained and exceptions
(4 passed). The other checks need a layout that the reference does not have. The netlist and
its timing summary are handed off with the sky130 views (runs/023).


Release 1.1
===========

Release 1.1 adds LOOP_HOLD as an ECO on release 1.0's routed database. The figures come from
commit dfa82da, and the run record is runs/019-eco-loop-hold.rst. They are quoted beside
release 2.0's in runs/023-release-2.0.rst, and a figure marked (1.0) is release 1.0's. ``make signoff`` from a clean
checkout of 9f43efd rebuilds both releases (runs/021-release-1.1-new-machine.rst).

.. list-table:: Release 1.1 against its limits
   :header-rows: 1
   :widths: 30 18 34 18

   * - target
     - limit
     - release 1.1
     - run
   * - setup at ss 1.60 V 100 C, routed and extracted, func and shift
     - met
     - +2.841, +17.390 ns
     - sign-off, runs/023
   * - hold at ff 1.95 V -40 C, func and shift
     - met
     - +0.119, +0.094 ns
     - sign-off, runs/023
   * - recovery and removal of the core reset, func
     - met
     - reset through a string of about 35 buffers, 7.6 ns at ss
     - sign-off, runs/023
   * - workload power at tt 1.80 V 25 C (``power_mw``, estimate)
     - at most 95 mW
     - 119.58 mW: macros 83.30 mW (48.00, 35.12)
     - sign-off, runs/023
   * - read capture at ss (estimate)
     - met
     - +3.679 ns (1.0)
     - ``make macro-pin-report``, runs/023
   * - sum stage at ss
     - met
     - +2.889 ns (1.0)
     - ``make macro-pin-report``, runs/023
   * - slew at the SRAM inputs at ss (estimate, beyond the view's 0.04 ns axis)
     - about 0.15 ns
     - 0.128 ns, clock pins 0.103 ns (1.0)
     - ``make macro-pin-report``, runs/023
   * - clock slew at tt
     - 150 ps
     - 147.6 ps
     - sign-off, runs/023
   * - scan chains
     - equal lengths
     - 434 to 442
     - floorplan check, scan flush, runs/023
   * - throughput (``bench_beats_per_cycle``)
     - at least 0.888
     - 0.8889
     - sign-off, runs/023
   * - latency beyond the programmed delay (``bench_latency_cycles``)
     - at most 11 cycles
     - 10
     - sign-off, runs/023
   * - static IR drop per rail, SRAMs at 6 mW (estimate)
     - 3%
     - 0.356%
     - sign-off, runs/023
   * - clock port skew at ss, func
     - 0.5 ns (clk)
     - 0.183 ns
     - sign-off, runs/023
   * - DRC, LVS, antenna, routing faults
     - none
     - none
     - sign-off, runs/023
   * - coverage of lines and branches
     - 90%
     - 100% and 99.5%
     - sign-off, runs/023
   * - mutants caught
     - 85% and 70%
     - 29 of 30 and 20 of 20
     - sign-off, runs/023
   * - one constraint source, no unconstrained endpoint, both kits and modes
     - none
     - none
     - sign-off and the IHP early run, runs/023
   * - die area of the frozen outline (``die_area_um2``)
     - at most 6.82e6 um2
     - the same as release 2.0 (6,818,157 um2, 3197.92 x 2132.06 um)
     - sign-off, runs/023
   * - cells held by synthesis (``synth_cells``)
     - at most 54,000 (1.5 x the planned 36,000)
     - 15,423 (patched copy)
     - sign-off, runs/023
   * - placed cells (``placed_cells``)
     - about 36,000 planned, about 27,000 corrected in the plan
     - 28,249
     - sign-off, runs/023
   * - abstract's pins against release 1.1's
     - equal
     - equal to 1.0's
     - ``make handoff-pins``, runs/023
   * - bit-identical outputs of the sky130 routed and IHP netlists
     - identical
     - identical
     - ``make compare-kits-final``, runs/023


Release 1.0
===========

Release 1.0 is the block as first signed off. Its figures come from commit 4718bd0 (run record
runs/017-clock-tree-family.rst), and ``make signoff`` from a clean checkout of 2c5364e rebuilt
it (runs/018-release-signoff.rst). The figures marked (1.0) in the release 1.1 table are this
release's.

The RTL was frozen at commit c02a5c9 with ``TAPS`` = 5. Synthesis at the slow corner gave
12,932, 14,082 and 15,311 cells for ``TAPS`` 3, 4 and 5 (runs/synthesis.rst). The
specification estimated 36,000 placed cells, and the plan gives about 27,000, because the
coefficient table holds Booth digits per phase, so no general 16x12 multiplier is built
(Petworth-SWA plan, section "Interpolator and coefficients"). The design is neither padded nor
cut. The outline follows from the synthesized area at 45% starting utilization. It is 3197.92
x 2132.06 um, less the 1279.26 x 959.74 um northeast notch, which gives a die of 6.818 mm2 and
an L-shaped core of 5.528 mm2. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test.
