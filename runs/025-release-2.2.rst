Release 2.2: a dropped-tick flag and revision 0x02 in metal alone
=================================================================

Release 2.2 adds FLAGS.tick_dropped (bit 17) and reads ID 0x5357_4102, as a change in metal
alone on release 2.1's routed layout. The layout of release 2.1 was rebuilt by ``make
layout-final`` from commit cab57e4 (the lock) with its recorded final DEF (sha256
5b0f47ac8c33...), and every ECO run started from its routed database. The whole sign-off of
the repaired layout (``signoff run signoff/swa_eco.toml --record``, run on commit b0bef91's
files) gave ``SIGNOFF PASS swa_eco: 30 passed`` and recorded its figures in ``runs/signoff.csv``; a
second whole run without ``--record`` gave ``SIGNOFF PASS swa_eco: 31 passed``, record included. Timing figures that involve the SRAMs rest on their typical-only view and
are estimates.

The change
----------

The RTL, testbench and constraint changes are patches in ``eco/`` that ``make eco-source``
applies to a copy under ``build/eco/src``. The gate-level change is two lists, both derived by
query from the layouts and regenerated in ``make eco-changes-check`` and ``eco-repair-check``.

.. list-table:: Change list (eco/changes.txt, then eco/repair.txt), by group
   :header-rows: 1
   :widths: 10 18 72

   * - Group
     - Place (um)
     - Connections made
   * - revision
     - ID[1:0]
     - ID[0]'s load from its tie's HI to LO, ID[1]'s from LO to HI
   * - 32
     - (2301, 1069)
     - ``hold_data[17]``: flop on the register clock leaf ``clknet_leaf_4__00513_``, RESET_B to
       tie-high, mux2 (load enable ``net18092``), delay cell from ``reg_wdata[17]``
   * - 9
     - (2291, 1126)
     - ``access_write_data[17]``: flop on clk, RESET_B to tie-high, mux2 (take enable
       ``net3847``), buf_4 toward group 2
   * - 11
     - (1821, 1044)
     - buf_4 repeating taken bit 17; read term as mux2, ``product ? 0 : ~read_value[17]``
       (``net11419``) into the last repeater ``rebuffer11418``
   * - 2
     - (1484, 938)
     - ``flags[17]``: flop on clk and the core reset, nand2 (``net14894`` & bit 17), a21oi and
       inverter for the next state; mux2 for select (``_01199_``) & flag, buf_4 to the read term
   * - 4
     - (1574, 1270)
     - set term: nand2 of ``sym_tick`` (``net12682``) and ``locked_next`` (``net11465``), mux2
       ``nand ? 0 : ~te_ready`` (``net3443``), buf_4 to group 2
   * - 40
     - (1617, 982)
     - buf_4 midway on the read term's product

The first list breaks and makes 41 connections, creates 3 nets and deletes 3; the repair breaks
and makes 20, creates 1 and deletes 1. Of 44 groups, 39 stay whole. 379 spare cells stay free
(43 a21oi_2, 40 buf_4, 43 dlygate4sd3_1, 87 inv_2, 39 mux2_2, 42 nand2_2, 44 nor2_2, 41
sdfrtp_1), and the farthest register from a free spare flop is ``u_reg_cdc.side_state[0]`` at
293.0 um (``make eco-floorplan``).

Before layout
-------------

``make eco-list-equivalence`` proved the first list, applied to release 2.1's routed netlist,
EQUIVALENT to the patched RTL (mode settled, scan_en held at 0), and the list without
te_ready on the set term ended NOT-EQUIVALENT. Both lists together prove equal as well. ``make
eco-estimate`` (placement wires, patched constraints) showed no slew or capacitance miss that
release 2.1 lacks, worst setup +2.140 ns and hold +0.100 ns, and ``eco-estimate-bad`` found the
first draft's misses (design review row 52).

Runs
----

1. First run of the stage (commit 6cd2138's list): cells added, removed, moved and resized 0,
   no router violation or antenna, but the router shifted five nets that the list does not
   touch (``_03128_``, ``net3819``, ``net17430`` and two integrator bits). The frozen check
   counted 50 rerouted nets against the bound of 45, which was not moved. The stage now holds
   every other routed net as fixed special wiring during the detailed route
   (``ECO_HOLD_WIRES``), and the second run shifted none: 45 rerouted.
2. Its whole sign-off failed one check, electrical: the FLAGS read select ``_01199_``
   (and2b_4, eleven loads) reached 0.586 ns at ss once the 290 um branch to the read term hung
   on it. The placement estimate had not shown it.
3. Repair round, first form: select & flag in group 2's mux2, the product on both AND inputs of
   group 11's a21oi. Sign-off: that 440 um net at 0.516 ns.
4. Second form: the read term as group 11's mux2, the product on its select alone: 0.507 ns.
5. Final form: a buf_4 of group 40 midway. The repeater costs two nets, and the flag register's
   output net takes back its release 2.1 name ``_00579_`` to give one back. The stage made 20
   connections with 0 router violations, 0 antennas and no net shifted, and the sign-off passed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.1 (runs/024)
     - release 2.2
   * - setup at ss, func and shift
     - +1.946, +17.703 ns
     - +1.943, +17.703 ns
   * - hold at ff, func and shift
     - +0.120, +0.038 ns
     - +0.119, +0.038 ns
   * - workload power at tt (estimate)
     - 92.17 mW
     - 92.17 mW (macros 55.94 mW)
   * - clock slew at tt, port skew at ss
     - 110.2 ps, 0.207 ns
     - 110.3 ps, 0.210 ns
   * - IR drop
     - 0.271%
     - 0.271%
   * - placed cells, synthesized cells (patched copy)
     - 28,402, 15,811
     - 28,402, 15,872
   * - coverage, mutants (patched copy for 2.2)
     - 100%, 99.5%, 29 of 30, 20 of 20
     - 100%, 99.5%, 29 of 30, 20 of 20

The worst setup and hold paths are release 2.1's; no path through the new logic is the worst.

Frozen check against release 2.1: cells added, removed, moved and resized 0, 0, 0, 0, and
45 nets rerouted (bound 45: the 44 nets that the lists touch, and the fill).

Worst paths through the used spare cells (``make eco-paths-report``, extracted, patched
constraints)::

    slow func  g_spare[32] flop -> g_spare[9] flop (held to taken bit 17)      slack 10.378 ns
    slow func  u_reg_cdc.access_address[4] -> u_regs.read_data[17] (read term)  slack  2.808 ns
    slow func  reg_req -> g_spare[32] flop (load enable)                        slack  6.507 ns
    fast func  sym_tick -> g_spare[2] flop (set term), max                      slack  4.893 ns

Masks
-----

The GDS comparison with release 2.1 (``make eco-release-base-check``) finds all 34 layers from
li1 down equal. The masks that differ are mcon (77 regions), met1 (129), via (161), met2 (124),
via2 (70), met3 (60), via3 (50) and met4 (27), with the fill of met2 to met4 (3,988, 2,349 and
3,162 regions). via4 and met5 are unchanged. doc/integration.rst gives the table.

Own checks on the repaired layout
---------------------------------

All passed: base layers (above), floorplan with the spare figures (above), scan flush of the 8
chains, clock report (clk spread 0.309 ns at ss), SRAM pin report, reset report (root nets up to
0.357 ns at ss, and the heavier copy fails), four-state runs of the ECO netlist and the IHP ECO
netlist, the kit comparison in the workload, resets, loop_hold and dropped_ticks scenarios
(identical outputs in every cycle; the dropped_ticks run saw 30 FLAGS reads with the flag set
and 34 clear after a set), and its bad copy on release 2.1's netlist, which fails. The ECO's
routed netlist is EQUIVALENT to the patched copy's synthesized netlist (``make
eco-final-equivalence``). The hand-off (``make handoff-eco``) passed its view check and the
abstract's 266 pins equal release 1.1's. The IHP ECO reference passed the checks that
``make ihp-checks`` runs (9 and the early 4) and its timing summary was redone: setup +5.110 ns
at slow in func, hold misses at the SRAM inputs as in release 2.1 (-0.626 ns at slow).

The testbench patch passed all twelve runs in four states and in the sign-off (coverage 100%
and 99.5%, mutants 29 of 30 and 20 of 20 on the patched copy), and ``make eco-bench-bad`` found
every one of the ten planted faults in the flag. CI (``.ci/run`` in a clean clone of b0bef91
with an empty HOME) passed 18 of 18 steps in 11.7 minutes.

What failed or went unchecked
-----------------------------

- The three new registers are off the scan chains (design review row 54), so scan neither
  loads nor observes them.
- The flag register's output net carries its spare name ``_00579_``, not ``u_regs.flags[17]``.
- The placement estimate missed the select's slew, so the estimate is no sign-off figure.
- The sign-off's bench runs on the patched copy; release 2.1's locked bench, which expects ID
  0x5357_4101, was not run on the ECO netlist. Its released runs pass on release 2.1.
- The IHP reference's hold misses at the SRAM inputs stay unrepaired, as in release 2.1.
