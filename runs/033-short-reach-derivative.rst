====================================================
Run 033: the short-reach derivative (release 4.0)
====================================================

Release 4.0 builds the block with 256 words a line (``SWA_DEPTH=256``) and lays it out on its
own L (plan, section "Short-reach derivative"). The standard configuration keeps its logic, but
the depth parameter moved its eight macro instances into a generate block, so the standard and
compact layouts were built again and signed off with ``--record``. Everything below ran on
2026-12-25 in the work tree at the commits named, and the standard and compact layouts in clones
of commit f1f8602, whose RTL, constraints and flow settings equal release 4.0's for those
outlines.

Standard configuration
----------------------

``make standard-netlist-check`` synthesizes release 3.2 (commit 12ce9e0) from its own tree and
compares each kit's netlist with ours after putting the eight macro names back::

    sky130: equal to release 3.2's netlist with the macros renamed (8 instances)
    ihp: equal to release 3.2's netlist with the macros renamed (8 instances)

Its failing copy holds the derivative's netlist against release 3.2's and must differ, which it
does. The only name that moved is ``u_line_buffer_N.u_sram.u_macro``, now
``u_line_buffer_N.u_sram.g_512x32.u_macro``. The routed DEFs are not byte-identical to release
3.2's, because the names order the layout's database: the standard final DEF has sha256
5007e58fc709... (release 3.2: e51284358740...) and the compact one 855ae7ce1918...
(814ad4eacc7f...). Each was signed off again:

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Level
     - Verdict (``--record``)
     - Setup
     - Hold
     - Power
     - IR drop
   * - ``swa``
     - SIGNOFF PASS, 29 passed
     - +3.420 ns
     - +0.105 ns
     - 91.44 mW
     - 0.284%
   * - ``swa_fast``
     - SIGNOFF PASS, 29 passed
     - +0.840 ns
     - +0.105 ns
     - 102.48 mW
     - 0.336%
   * - ``swa_compact``
     - SIGNOFF PASS, 29 passed
     - +3.156 ns
     - +0.104 ns
     - 92.18 mW
     - 0.535%

The figures equal release 3.2's to the last digit shown. The recorded power moved by 0.4 to
0.7 uW, and ``runs/signoff.csv`` takes the new values. ``record`` is not applicable in a run
with ``--record``, which writes the figures instead of comparing them.

Arrangements at global route
----------------------------

Both runs used the derivative's netlist (commit 02fe8bc, 16,241 cells, 48 spare groups), its
own outline of 2,656.04 x 1,770.73 um and the flow at 10.00 ns, through placement, clock trees
and global route (``make layout-grt OUTLINE=short`` and ``OUTLINE=short_banks``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Two 2x2 banks (``short_banks``)
     - Turned rows (``short``)
   * - Notch density band
     - narrowed to 32.64 um above the south bank
     - 60 um, with the logic band at 60% and the channel mouths at 15%
   * - Setup, hold after clock trees (10.00 ns)
     - +0.503, +0.101 ns
     - +0.391, +0.102 ns
   * - Global route, first model
     - 1,818 tracks over the adjusted capacity (met1 1,426)
     - 3 tracks (met1 2, met2 1)
   * - After repair
     - 4,153 tracks, up to 271% near (2,042, 897) um; GRT-0232, stopped
     - 6 gcell edges over by 6 tracks, all with free tracks
   * - Wire (global route)
     - 2.386 m
     - 2.604 m

With the banks, the tightest place is the strip between the south bank's top edge and the
notch's south inner edge, where the register port's 83 pins meet the logic, as design review row
82 foretold::

    [INFO GRT-9011] Tightest area (1683.6, 966.0) (1711.2, 993.6) um: 121% of what detailed routing can fill
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 271% near (2042.4, 897.0) um.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The rows were taken. Their detailed route ended with no violation (``[INFO DRT-0199] Number of
violations = 0``), and the routed repair found nothing to mend (setup +0.581 ns, hold +0.087 ns
at 10.00 ns).

Testbench at both depths
------------------------

The bench takes the depth from ``SWA_DEPTH`` and every depth figure from it. It prints no count
of its checks, so each run was counted on an instrumented copy (not committed) of the release
3.2 bench and of the new one: output comparisons (``out_*`` and ``te_ready`` in every cycle),
judged register accesses and register-port idle cycles. At 512 words every run's log equals
release 3.2's and every count is the same before and after.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - 512: cycles
     - 512: output, register, port checks
     - 256: cycles
     - 256: output, register, port checks
   * - workload
     - 42,737
     - 42,120; 39; 26,877
     - 41,581
     - 40,968; 39; 26,150
   * - bounds
     - 8,085
     - 16,170; 199; 5,081
     - 8,085
     - as at 512
   * - loop_common
     - 8,548
     - 17,096; 273; 5,372
     - 8,548
     - as at 512
   * - loop_single
     - 31,732
     - 63,464; 1,678; 19,955
     - 31,732
     - as at 512
   * - windup
     - 7,122
     - 14,244; 166; 4,475
     - 6,186
     - 12,372; 166; 3,886
   * - slot_change
     - 5,983
     - 11,966; 46; 3,759
     - 5,983
     - as at 512
   * - core_reset
     - 9,250
     - 18,500; 147; 5,814
     - 8,102
     - 16,204; 147; 5,091
   * - reg_reset
     - 8,134
     - 16,268; 136; 5,071
     - 8,134
     - as at 512
   * - early_tick
     - 23,889
     - 47,778; 38; 15,021
     - 22,737
     - 45,474; 38; 14,297
   * - registers
     - 75,654
     - 151,308; 598; 47,603
     - 75,654
     - as at 512
   * - te_port
     - 7,666
     - 15,332; 310; 4,817
     - 7,666
     - as at 512
   * - tick_midframe
     - 15,834
     - 31,668; 44; 9,955
     - 14,682
     - 29,364; 44; 9,230

The register checks are the same at both depths; the output comparisons follow the cycles,
which fall at 256 words because the buffers fill 128 frames sooner. The 256-word bench fails 9
of its 12 runs against a design built at 512 words (``bounds`` sees 16,288 accepted, the ID
reads 0x5357_4102, the workload 18,436 cycles apart), and the 512-word bench fails 10 of 12
against a design built at 256 words. The model's 69 tests run at both depths, and its short
workload replayed on a 512-word model differs in 18,432 cycles.

Sign-off of the derivative
--------------------------

``signoff run signoff/swa_short.toml -j 12 --record`` in the work tree, on the layout of commit
02fe8bc's netlist (``make layout-final OUTLINE=short``, final DEF sha256 a581d1e800a5...)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 295 s
    PASS  ir           2 of 2 items passed, 303 s
    PASS  lvs          10 of 10 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS swa_short: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both modes are timed at every corner. The bench's figures come from the derivative's own
workload (``tests/cases/short_workload.*``): 0.8889 beats a cycle and a latency of 10 cycles.
Coverage is 100% of lines and 99.5% of branches at both depths, and the mutant draw gives 29
of 30 and 20 of 20 at both, with no new survivor (mutant 104, the write port's ``csb0`` tied
low, is set aside by the sign-off at 256 words; the shift test sees it at 512).

Comparison with the standard block
----------------------------------

Figures of the two sign-offs at 79.488 MHz (``report.json``) and of the router:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard
     - Short-reach
   * - Die area
     - 6.8182 mm2 (3,197.92 x 2,132.06 um)
     - 4.7031 mm2 (2,656.04 x 1,770.73 um)
   * - Macro area
     - 2.2763 mm2 (512x32)
     - 1.5257 mm2 (256x32)
   * - Cell area; synthesized, placed cells
     - 0.3057 mm2; 16,414, 29,057
     - 0.3100 mm2; 16,241, 30,002
   * - Setup at ss; hold at ff
     - +3.420 ns; +0.105 ns
     - +3.270 ns; +0.106 ns
   * - Workload power; of it SRAMs, clock
     - 91.44 mW; 55.94, 6.80 mW
     - 89.80 mW; 53.50, 6.53 mW
   * - Static IR drop
     - 0.284%
     - 0.466%
   * - Clock port skew at ss
     - 0.172 ns
     - 0.228 ns (limit 0.252 ns)
   * - Wire
     - 2.060 m
     - 2.033 m
   * - Global route over adjusted capacity
     - 0 (release 3.0)
     - 3 tracks, all with free tracks
   * - Router, DRC, LVS, antenna violations
     - none
     - none

Worst slack by path class, func mode at 12.58 ns, on each layout's own extraction
(``6_final.spef``) with ``scripts/path_classes.tcl`` (``SLACK_MAX=20``, ``PATH_DELAY`` max at
ss and min at ff) sorted by ``scripts/path_classes.py``:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Setup, standard
     - Setup, short
     - Hold, standard
     - Hold, short
   * - multiply stage 2 (cycle 8)
     - +3.449
     - +3.252
     - +0.160
     - +0.153
   * - input port
     - +3.479
     - +3.308
     - 
     - 
   * - timing loop
     - +3.633
     - +3.298
     - +0.136
     - +0.126
   * - sum stage (cycle 9)
     - +3.643
     - +3.658
     - 
     - 
   * - read capture (half cycle)
     - +3.748
     - +3.970
     - 
     - 
   * - register crossing
     - +3.988
     - +3.923
     - +0.144
     - +0.138
   * - multiply stage 1 (cycle 7)
     - 
     - +6.471
     - +0.120
     - +0.114
   * - reset recovery
     - 
     - +8.930
     - +0.125
     - +0.140

Empty cells are classes whose worst path lies beyond the first ten of that report. The
derivative's worst setup margin is 0.15 ns smaller, in the multipliers and the timing loop,
which these runs did not trace further. Its read capture gains 0.22 ns, about what the 256x32
view's arc gives against the 512x32's (0.339 to 0.484 ns against 0.383 to 0.529 ns before
derating). The port skew grows by 56 ps and stays under the limit.

Own checks of the derivative
----------------------------

Each of these ran on the routed derivative of commit 02fe8bc's netlist and the scripts of the
commit that added it, and passed:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command (``OUTLINE=short`` unless named)
     - Result
   * - ``make floorplan-check`` with ``floorplan-check-spares-bad``, ``-turned-bad`` and
       ``-upper-bad``, on the placed DEF and (``--final``) the routed one
     - pass; 32 of 32 supply bars joined, 8 chains of 442 and 443 flops, 264 pins on their
       edges; the copies fail on 122 registers over 200 um from a spare flop, on line 0 turned
       R90 and on line 4's upper VSS bar joined along 0.00 of 394.78 um
   * - ``make scan-flush``
     - PASS, 8 chains, 507 shift cycles
   * - ``make clock-report``
     - clk 3,510 sinks, spread 0.125 ns at ff; reg_clk 79 sinks, 0.006 ns
   * - ``make macro-pin-report``
     - worst SRAM input slew 0.053 ns (clk0); din0 hold +0.294 ns at ff
   * - ``make reset-report reset-report-bad``
     - root nets 0.304 and 0.101 ns at ss against 0.40 ns; the copy with three times the
       roots' capacitance fails at 0.717 ns
   * - ``make handoff``, ``handoff-pins``, ``handoff-pins-bad``
     - views in ``build/handoff_short``; 270 signal pin lines as release 1.1's in everything
       but place, supply pins as ``tests/cases/short_supply_pins.txt``; both copies fail
   * - ``make eco-trial``
     - revision 0x03 and one spare mux2: frozen, slack, routing, antenna, DRC and LVS passed
       (``signoff/swa_short_eco_trial.toml``), 34 base layers equal, and the li1 and poly
       copies differ
   * - ``make eco-trial-function eco-trial-function-bad``
     - the trial's routed netlist equals the IHP netlist but for 65 and 13 ID reads
       (0x53575303); the release netlist fails at reg_clk cycle 119
   * - ``make fourstate-short``, ``fourstate-final``
     - RTL, both kits' netlists and the routed netlist pass in four states
   * - ``make compare-kits-short``, ``compare-kits-final``
     - workload, resets, loop_hold and dropped_ticks identical in every cycle on the
       synthesized and the routed netlist (workload 41,110 clk cycles, 32,768 output beats)
   * - ``make ihp-timing ihp-checks IHP_LEVEL=short``
     - setup +5.161 ns at slow (standard +5.110), hold -0.636 ns at slow and -0.258 ns at fast
       in func (standard -0.630 and -0.255), shift hold -0.026 ns at fast as in the standard;
       early run 4 passed and 9 checks passed, as for ``swa_ihp``


CI
--

``.ci/run`` ran in clean clones with an empty HOME and no other environment than ``PATH``
(``env -i``), at a low priority beside run 034. At commit 4c62785 it passed 24 of 27 steps:

* ``shift_checks``: the shift bench's bind still named ``u_macro.clk0`` in ``swa_sram``, which
  the generate block had moved to ``g_512x32.u_macro.clk0`` (the simulator: "u_macro is not
  declared").
* ``flag_checks``: the patches of two planted faults (``mutant_dropped_reg_reset``,
  ``mutant_dropped_reset_swapped``) no longer applied to ``swa_regs.sv`` and ``swa.sv``, whose
  headers the depth parameter changed.
* ``placed_equivalence``: the placed netlist's script reads ``FLOW_HOME``, which the shell did
  not have.

Commits bb5fae4 and 38e5d7d fixed the three. At commit 38e5d7d ``.ci/run`` passed 27 of 27
steps in 16.1 minutes, the derivative's bench, synthesis, placement with its floorplan check
and failing copies, and early sign-off among them (37, 5, 85, 8 and 62 s). None of the files
these commits changed is read by ``make signoff``.

What failed or went unchecked
-----------------------------

* The standard and compact layouts are not byte-identical to release 3.2's, because the
  macro names moved. Their netlists are proved equal by the renaming check, and both were
  signed off again; release 3.2's own DEFs are not kept on this machine, so the two layouts
  were not compared cell by cell.
* The banks arrangement was judged at global route only. It stopped there (GRT-0232), so it
  has no timing after routing.
* At 256 words ``early_tick`` alone does not see a wrong fill frame; ``slot_change``,
  ``core_reset`` and ``tick_midframe`` do. In ``bounds`` the positive integrator saturation
  cannot be told from a wrap at 256 words, since both candidates are refused; the negative side
  still catches it.
* The shift test and the port clock assertions run at 512 words only.
* ``make signoff`` from a clean checkout of release 4.0 is run 034, which passed.
