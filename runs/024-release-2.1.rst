Release 2.1: spare cells, a metal-programmable revision and the reset root
===========================================================================

Release 2.1 is a new layout of release 2.0's function with 44 spare groups, a revision byte
that comes from tie cells, and a core reset tree with several roots. The outline, macro
places, pins and pin order are release 2.0's. The whole sign-off of the final layout passed
(``SIGNOFF PASS swa: 29 passed``, with ``--record``) on the layout that commit 3c82b64 builds,
which no later commit changes. Power figures rest on the SRAM's typical-only view and are estimates,
and so does every timing figure that involves a macro pin.

Trial layouts
-------------

The first layouts ran in ``build/pnr/t1`` from the new netlist (15,728 cells, 3,521
registers).

1. The reset tree builder stopped (FLW-1045) because synthesis now fed two logic loads
   (an ``or4b`` among them) straight from the bypass mux, with the other polarity than the
   registers. Such loads now share an inverter of their own on the tree.
2. The tree then failed to connect a spare flop's reset pin, since the flop was still
   ``dont_touch``. The spare flops now lose ``dont_touch`` after the floorplan, once dead
   logic removal has run, so the clock, reset and scan enable trees can take them.
3. Groups meant for the capture bands in the bank channels were pushed out of the bands by
   legalization, into the channels, because a band is a region of its own. Such a group now
   joins the band's region. Groups placed as one row also reached 40 um into a channel from a
   place just outside it; a group is now two rows centred on its place, and every zone is
   grown by 20 um for the candidates. Two line 0 capture registers ended 203.7 um from their
   group at 190 um of reach, so the cover now uses 185 um.
4. With one root for each three trunks the layout signed off on slack, electrical, clocks,
   power, structure, constraints and routing (92.79 mW), but the flow still saw two reset
   nets above 0.45 ns and the root net ``reset_tree_root_0`` measured 0.433 ns at ss on the
   sign-off's extraction, against the 0.40 ns wanted. Every load more than 600 um from its
   buffer now gets repeaters (14 of them), and the roots then measured 0.164 to 0.247 ns.
5. That layout, with 40 groups and a cover at 185 um, signed off in full (29 passed, 93.16 mW),
   but its farthest register stood 200.0 um from a spare flop on the final layout, with
   nothing left of the reach. The block now has 44 groups and covers at 178 um. Global
   placement then left four write enables of ``u_pointers`` in the west bank's column channel,
   about 360 um from any open place, and the flow stopped; such registers now get a group in
   their channel. One band group that the cover needed at 178 um found other groups within
   200 um in the final layout, so the floorplan check now asks only that a group in a band or
   channel be the nearest group of some registers. That layout is the final one.

The final layout
----------------

``make layout-final`` at commit 3c82b64's flow gave the final layout (routed repair: nothing to
repair). The whole sign-off passed, with ``--record``::

    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Release 2.0 and release 2.1 (sign-off figures)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at ss, func and shift
     - +2.120, +18.173 ns
     - +1.946, +17.703 ns
   * - hold at ff, func and shift
     - +0.101, +0.101 ns
     - +0.120, +0.038 ns
   * - core recovery at ss
     - +8.898 ns
     - +8.459 ns
   * - worst removal at ff (register side reset)
     - not recorded
     - +0.157 ns
   * - workload power at tt (estimate)
     - 93.06 mW
     - 92.17 mW
   * - internal, switching, leakage
     - 24.12, 20.80, 0.14 mW
     - 23.64, 20.38, 0.14 mW
   * - clock, sequential, combinational
     - 6.35, 8.08, 22.69 mW
     - 6.33, 8.23, 21.67 mW
   * - macros
     - 55.94 mW
     - 55.94 mW
   * - IR drop
     - 0.289%
     - 0.271%
   * - clock port skew at ss (clk)
     - 0.154 ns
     - 0.207 ns
   * - synthesized cells
     - 15,299
     - 15,811 (440 spares, 8 revision ties)
   * - placed cells (``placed_cells``)
     - 27,960
     - 28,402, of which 440 spares and 8 revision ties
   * - scan chains
     - 435 or 436 flops
     - 435 or 436 flops, no spare flop on a chain

The worst paths of each mode and corner in the sign-off's reports:

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Check
     - Slack
     - Path
     - Note
   * - setup, func, ss
     - +1.946 ns
     - sign-off's ``timing/func/ss_100C_1v60/setup.rpt``
     - worst of the block
   * - setup, shift, ss
     - +17.703 ns
     - sign-off's ``timing/shift/ss_100C_1v60/setup.rpt``
     - worst of the block
   * - hold, func, ff
     - +0.120 ns
     - sign-off's ``timing/func/ff_n40C_1v95/hold.rpt``
     - worst of the block
   * - hold, shift, ff
     - +0.038 ns
     - ``u_reg_cdc.flush_acknowledge`` to ``u_acknowledge_sync.stage1[1]``
     - core to register side in shift, where both run on clk
   * - removal, func, ff
     - +0.157 ns
     - ``u_reg_reset.stage2`` to ``u_reg_cdc.reg_rdata[5]``
     - register side reset

The shift hold of +0.038 ns (release 2.0: +0.101 ns) is the crossing path that the flow's
hold margin covers only with ``scan_en`` free in func; it passes, with less room than before.

Spare cells
-----------

.. list-table:: Spare inventory of the final layout (areas from the LEF, leakage from the tt
   Liberty)
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Cell
     - Count
     - Area each, um2
     - Area, um2
     - Leakage, nW
   * - ``sdfrtp_1``
     - 44
     - 31.28
     - 1,376.3
     - 0.65
   * - ``inv_2``
     - 88
     - 3.75
     - 330.3
     - 0.37
   * - ``nand2_2``
     - 44
     - 6.26
     - 275.3
     - 0.11
   * - ``nor2_2``
     - 44
     - 6.26
     - 275.3
     - 0.08
   * - ``a21oi_2``
     - 44
     - 8.76
     - 385.3
     - 0.08
   * - ``mux2_2``
     - 44
     - 11.26
     - 495.4
     - 0.17
   * - ``buf_4``
     - 44
     - 7.51
     - 330.3
     - 0.21
   * - ``dlygate4sd3_1``
     - 44
     - 10.01
     - 440.4
     - 0.18
   * - ``conb_1`` (ties)
     - 44
     - 3.75
     - 165.1
     - 0.14
   * - all
     - 440
     -
     - 4,073.7
     - 2.00

The floorplan check on the placed and on the final DEF found every group whole and every
register within reach: 44 groups of 10 cells, the farthest register
``u_framer.out_data[57]`` 195.1 um from group 6. Four groups stand in capture bands (lines 2, 3,
6 and 7) and one in the west bank's column channel; each is the nearest group of 4 to 33
registers. ``make floorplan-check-spares-bad`` removed group 13, which alone reaches the most
registers, and the check failed with 52 registers beyond 200 um (the farthest at 274.0 um).
Chains stay at 435 or 436 flops with no spare flop on them.

The revision ties stand beside the read logic of ``u_regs``, each at the gate that reads its
bit (listed by ``make floorplan-check``). ``make release-equivalence`` proved the synthesized
netlist without its spares equal to release 2.0's (EQUIVALENT, registers paired one to one),
and both bad copies ended NOT-EQUIVALENT at the register they feed.

Core reset root
---------------

``make reset-report`` reads the hand-off's slow SPEF, which is the sign-off's extraction::

    reset_tree_root_0_net15644                   4     0.357 root
    reset_tree_root_1_net15645                   4     0.223 root
    reset_tree_root_2_net15646                   3     0.153 root

On release 2.0's layout (clean rebuild of 6e2aead, the sign-off's SPEF) the single root net
measured 0.477 ns at its far pin. The tree of release 2.1 has 3 roots, 8 trunks, 14 branches,
47 leaves and 12 repeaters, and the 44 spare flops are among its loads. The worst net of the
tree is a leaf at 0.414 ns. A copy of the SPEF with three times the root nets' capacitance
fails the check at 0.861 ns.

The tree adds buffers, inverters and repeaters only, no register, and the reset synchronizer is
release 2.0's (locked). Recovery at ss (+8.459 ns) and removal at ff (+0.157 ns) are met, so
every register samples the release at the same ``clk`` edge as in release 2.0. ``make
compare-kits-final`` (resets scenario: 8,000 workload lines, both resets asserted at the start and again
in mid-traffic) found the routed netlist's outputs identical to the IHP netlist's in
every cycle around each release, and ``make release-equivalence`` pairs every register of the
two releases one to one.

The trial metal-only change
---------------------------

``make eco-trial`` wrote the change list from the release (``scripts/eco_trial_list.py``):
revision 0x01 to 0x02 (bit 0's load to its tie cell's LO, bit 1's to HI), and the spare mux2 of
group 40, 46 um from the driver, put between ``u_regs.kp_shift[0]`` and one of its loads
(``rebuffer5630/A``) with its select still tied low, so that net keeps its function.
``kp_shift`` is a static control register with several nanoseconds of slack. The stage
reported::

    connections broken                      4
    connections made                        4
    nets routed again                       5
    cells added                             0
    cells removed                           0
    cells moved                             0
    cells resized                           0
    other nets shifted by the router        0
    router violations                       0
    antenna violations                      0

``signoff run signoff/swa_eco_trial.toml -D layout=build/pnr/eco_trial --only
frozen,slack,routing,antenna,drc,lvs --out build/so_eco_trial`` passed all six (SIGNOFF
PARTIAL, the rest not run). The frozen check gave ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 8, and base layers, pins, pin order
and outline unchanged. Setup at ss and hold at ff stayed at +1.946 and +0.038 ns. ``make
eco-base-check`` found all 34 base layers equal (li1 and below), and 9 mcon shapes different
(0.26 um2), where the router drew new contacts on rerouted pins; mcon belongs to the metal set
(plan, "Metal-only changes"). Copies with one li1 or one poly square added failed it, and a
change list with an unknown spare group stopped the stage before any change.

The trial is not released. ``make eco-trial-function`` simulated its routed netlist
(``build/pnr/eco_trial/final.v``) against the synthesized IHP netlist, both four-state, and
compared every output port in every cycle, ``scan_out`` aside as in ``make
compare-kits-final``. A register read of 0x5357_4102 on the trial where the reference reads
0x5357_4101 counts as the change, and any acknowledged read of 0x5357_4101 on the trial fails
(``scripts/compare_kits.py --changed-read``). At commit 8d5cd13, on the trial of the main
build::

    compare: PASS, 42262 clk cycles, 26580 reg_clk cycles, 32768 output beats, 1766 register reads,
      67 changed reads identical, scan_out left out, reads of 53574101 changed to 53574102   (workload)
    compare: PASS, 8162 clk cycles, 5131 reg_clk cycles, 2617 output beats, 267 register reads,
      13 changed reads identical, scan_out left out, reads of 53574101 changed to 53574102   (resets)

``make eco-trial-function-bad`` runs the release's own routed netlist through the same
comparison, which fails at reg_clk cycle 119, the first ID read (reference value 53574101).
Once, by hand and not as a target, a copy of the trial netlist with the spare mux's A0 left on
its tie net failed the workload at reg_clk cycle 139 (``kp_shift`` read back 0x802 against
0x803), so the workload carries ``kp_shift[0]`` through the spare gate. The sign-off's bench
and equivalence were not run on the trial, since they hold the locked ID of 0x5357_4101.

Hand-off and other checks
-------------------------

``make handoff-sdc-check`` timed the hand-off alone (six SDC files, the hand-off SPEF and
netlist) and matched the sign-off within 0.0 ps in all 12 comparisons (design, inputs and
outputs; setup at ss and hold at ff; both modes), and the copy that sources a missing file
failed. ``make handoff-check``, ``make handoff-pins`` (266 pins equal to release 1.1's) and
``handoff-pins-bad`` passed. The hand-off SPEF is now extracted by the open tool with the
sign-off's settings (tools/README.rst).

What failed or went unchecked
-----------------------------

- The trial's function was simulated against the reference netlist in the workload and
  resets scenarios only, not in the sign-off's bench, which holds the locked ID.
- The worst core removal at ff was not separated from the register side's; the sign-off gives
  the worst of both.
- The 200 um reach is measured centre to centre and Manhattan; the wire a change needs may be
  longer where it has to go around a macro.
- The capture bands of lines 2, 3, 6 and 7 hold a group each, against the rule of keeping
  groups out of bands and channels, because no allowed place reaches their registers.
- On a trial layout the router moved one net that the change list did not touch, which the
  stage reports and does not fail on; on the release it moved none.
- CI (``.ci/run`` in a clean clone, empty HOME) passed 16 of 16 steps at fbbbf3f and again at
  e6565a8 (7.9 minutes).

Sign-off from a clean checkout
------------------------------

``make signoff`` in a fresh clone of b35286e (build folder empty, 12 threads for the sign-off,
4 for the trial) passed 18 of 18 steps in 51.7 minutes::

    layout            133 s   final DEF byte-identical to the main build's (sha256 5b0f47ac8c33...)
    signoff          1003 s   SIGNOFF PASS swa: 30 passed, record 18 of 18
    handoff           157 s   handoff_pins 1 s, handoff_sdc 32 s, reset_root 21 s
    release             7 s   EQUIVALENT, both bad copies NOT-EQUIVALENT
    eco_trial        1577 s   antenna, slack, frozen, routing, LVS, DRC passed; 34 base layers
                              equal; li1 and poly copies fail; trial DEF byte-identical
    ihp_checks        127 s   ihp_timing 1 s (the summary, made by the hand-off step)
    floorplan          10 s   spare measure, group 13 removed: 52 registers beyond 200 um
    scan_flush          1 s   8 chains, 500 shift cycles
    clocks, macro_pins 13 s   clk spread 0.116 ns at ss, reg_clk 0.011 ns
    fourstate, kits,   19 s   workload, resets and loop_hold identical, synthesized and routed
    kits_final

The step ``eco_trial_function`` came in at 8d5cd13; after pulling that commit into the same
clone, ``make eco-trial-function eco-trial-function-bad`` passed with the figures above (67 and
13 changed reads, the release netlist failing at reg_clk cycle 119).

``make signoff`` in a fresh clone of e6565a8, which runs that step too, passed 19 of 19 steps in
47.2 minutes, with the same final and trial DEFs (sha256 5b0f47ac8c33... and ce4b572efb73...),
SIGNOFF PASS (30 passed, record 18 of 18), the trial in 1369 s and its function in 7 s.

