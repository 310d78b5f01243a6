Release 2.0: SRAM port clock gates, the core reset tree and LOOP_HOLD in the RTL
=================================================================================

Release 2.0 is a new layout of the block with LOOP_HOLD in the RTL, a clock gate on each SRAM
port and a buffer tree for the core reset. The locked limits add a workload power goal of
95 mW. The whole sign-off of the final layout passed (``SIGNOFF PASS swa: 29 passed``), and
``make signoff`` from a clean checkout rebuilt it (section "From a clean checkout"). Every
power figure below rests on the SRAM's typical-only view and is an estimate, and so does every
timing figure that involves a macro pin.

Trial layouts
-------------

The layouts below ran with the synthesized netlist of the new RTL (15,299 cells, 3,481
registers; equivalence ``Verdict: EQUIVALENT (exit 0)``) in trial folders, each judged by
``signoff run signoff/swa.toml -D layout=... --only`` with its own ``--out``.

1. The first layout kept the port gates in the capture bands, because the floorplan script
   puts every sequential cell of a line buffer there, and the legalizer moved them 400 to
   500 um from their macro clock pins. The electrical check failed on 15 pins at ss (worst
   ``u_line_buffer_6.u_sram.u_macro/clk0`` 0.885 ns of slew against 0.5 ns), and the clock
   check on 8 register pins at tt (160 ps against 150 ps on ``clknet_leaf_66_clk``, which
   also drove one of the far gates). The port gates now stay out of the bands, and they stand
   within 20 um of their pins. That layout already gave 92.3 mW.
2. The first routed repair stage judged the block on no wires, because the place-and-route
   engine's extraction reaches the timer only through a SPEF (``tools/README.rst``). It saw
   hold at -0.097 ns where sign-off saw +0.086 ns, and its setup repair, run on that figure,
   rebuilt 8,150 cells of the routed block. The stage now writes and reads the extraction, at
   maximum RC with the kit's via resistance, repairs only what misses and never restructures
   logic.
3. The next layout failed only the electrical check, on one net: a hold delay cell
   (``rebuffer610``, ``dlygate4sd1_1``) drove 0.504 ns of slew into
   ``u_deframer.input_line[0]`` at ss. The repair stage found it over its 0.45 ns mark, found
   no larger cell in its family, and put a ``buf_4`` halfway to its load (``routed_repair_0``,
   2 nets routed again). Slack, electrical, clock, power, antenna and routing checks then
   passed (93.16 mW).
4. A reset tree with a fifth level, two buffers between the root and the trunks, left 0.58 ns
   of slew at two trunk inputs at ss, against below 0.5 ns with four levels. It was dropped.
5. The second size of the port gate left 0.156 and 0.161 ns of slew at the macro clock pins at
   ss, against 0.103 ns with release 1.0's pin buffers. The flow now takes the fourth size
   (``sdlclkp_4``), which gives 0.125 ns. That layout signed off in full (29 passed,
   93.28 mW, setup +2.056 ns, hold +0.106 ns), and ``make signoff`` rebuilt it from a clean
   checkout of 6c756e2 with the same figures.
6. The place-and-route engine's repair warned on every one of these layouts that switching
   neighbours could disturb two of the reset tree's trunk wires by up to 0.66 of the supply.
   Both carry a single load more than 1 mm away. The tree now puts a ``buf_16`` every 600 um on
   each such lone wire (five repeaters), and the warning no longer appears. Slack, electrical,
   clock and power checks passed on the trial (93.06 mW, setup +2.120 ns), and this is the
   final layout.

Final layout
------------

The layout of commit 4033ac2 signed off with ``SIGNOFF PASS swa: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` in 18.7 minutes, and renewed ``runs/signoff.csv``
(``--record``, commit 6e2aead). The routed repair stage found one net over its mark and left
it, and changed nothing::

    before  setup 1.994 ns  hold 0.078 ns  nets with a slew over 0.45 ns 1
    slow net of reset_tree_root16189 left as it is (sky130_fd_sc_hd__buf_16)
    0 cells added, removed or changed, 0 nets routed again

The root net is ``dont_touch`` and already has the largest buffer. Sign-off measured it below
its 0.5 ns limit.

.. list-table:: Power of the workload at tt, 1.80 V, 25 C (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.1 (run 019)
     - Release 2.0
     - Change
   * - total (``power_mw``)
     - 119.58 mW
     - 93.06 mW
     - -26.52 mW
   * - macros (``macro_power_mw``)
     - 83.30 mW
     - 55.94 mW
     - -27.36 mW
   * - of which the fixed 6 mW per macro of ``[power]``
     - 48.00 mW
     - 48.00 mW
     -
   * - of which the view's clock-pin internal power
     - 35.12 mW
     - 7.77 mW
     - -27.35 mW
   * - of which switching and leakage at the macros
     - 0.18 mW
     - 0.17 mW
     -
   * - internal (cells and macros, the fixed part aside)
     - 50.97 mW
     - 24.12 mW
     - -26.85 mW
   * - switching
     - 20.47 mW
     - 20.80 mW
     - +0.33 mW
   * - leakage
     - 0.14 mW
     - 0.14 mW
     -
   * - clock (trees and gates)
     - 6.25 mW
     - 6.35 mW
     - +0.10 mW
   * - sequential
     - 8.01 mW
     - 8.08 mW
     - +0.07 mW
   * - combinational
     - 22.02 mW
     - 22.69 mW
     - +0.67 mW

The 16 port gates draw 0.063 mW, and all 43 clock gates 0.163 mW. The 24 buffers on the macro
clock rows draw 0.447 mW, and the 60 reset tree cells 0.03 uW, since the reset does not move
in the workload. Each port clock pulses in 2 cycles of 9, so 2/9 of 35.12 mW is 7.80 mW, and
the view's clock-pin figure of 7.77 mW agrees with it. The rest of the block rose by about
0.8 mW against release 1.1, in the clock and combinational groups of a new placement. The
goal of 95 mW is met with 1.9 mW to spare.

.. list-table:: Worst paths of the final layout
   :header-rows: 1
   :widths: 16 14 12 58

   * - Mode, corner
     - Check
     - Slack
     - Path
   * - func, ss
     - setup
     - +2.120 ns
     - ``u_interp.g_control[16].g_register.held`` to ``u_interp.g_lane[0].g_stage8[0].g_bit[16].g_register.held`` (release 1.1: +2.841 ns)
   * - func, ff
     - hold
     - +0.101 ns
     - ``u_fetch.window[38]`` to ``u_interp.window_q[38]`` (release 1.1: +0.119 ns)
   * - shift, ss
     - setup
     - +18.173 ns
     - ``scan_lockup_7_1`` to ``u_regs.read_data[29]/SCD`` (release 1.1: +17.390 ns)
   * - shift, ff
     - hold
     - +0.101 ns
     - ``u_fetch.window[38]`` to ``u_interp.window_q[38]`` (release 1.1: +0.094 ns)
   * - func, ss
     - recovery
     - +8.898 ns
     - ``u_core_reset.stage2`` through the tree to ``u_pointers.symbol_frame[8]/RESET_B``
   * - func, ff
     - removal
     - +0.462 ns
     - ``u_core_reset.stage2`` through the tree to ``u_line_buffer_3.capture_enable/RESET_B``
   * - func, ss
     - removal
     - +1.329 ns
     - ``u_core_reset.stage2`` through the tree to ``u_pointers.write_hi_enable[6]/RESET_B``
   * - shift, ss
     - recovery
     - +36.874 ns
     - ``rst_n`` through the bypass and the tree to ``u_timing_loop.g_line[0].line_offset[13]/RESET_B``

Setup at ss lost 0.72 ns against release 1.1 on an interpolator path of the new placement, and
keeps 2.12 ns. The worst register-side removal stays at +0.149 ns at ff (``u_reg_reset`` to
``u_reg_cdc.side_state[1]``), which the change does not touch.

``make macro-pin-report`` on the final layout gave the read capture (launch at the macro's
read clock pin, capture behind the line's capture gate) at +3.545 ns at ss (release 1.0:
+3.679 ns), the sum stage at +2.492 ns, the worst hold at a macro input at +0.267 ns at ff
(``u_line_buffer_1.u_sram.u_macro/addr1[1]``, +0.878 ns at ss), the worst data input slew at
0.115 ns (``din0``) and the clock pin slew at 0.126 ns at ss and 0.049 ns at ff.

Other figures: clock slew at tt 104.8 ps of 150 ps (release 1.1: 147.6 ps), clock port skew
0.154 ns, mean clk insertion 2.75 ns at ss in the clock report, IR drop 0.289% (5.20 mV),
27,960 placed cells (release 1.1: 28,249), mutants 29 of 30 and 20 of 20 (mutant 28 survives,
as in release 1.1), coverage 100% of lines and 99.5% of branches, throughput 0.8889 beats per
cycle, latency 10 cycles, DRC, LVS, routing and antenna clean. The chains are 435 or 436 flops
long.

Reset tree
----------

``reset_tree.rpt`` of the final layout (spans as asked before the repeaters and legalization)::

    loads 1067: RESET_B 1039 SET_B 19 logic 9
    buffers and inverters of global placement removed: 153
    depth 4: root, trunk, branch, leaf
    stage   cell                     buffers     min     max      span um
    root    sky130_fd_sc_hd__buf_16        1       6       6          743
    trunk   sky130_fd_sc_hd__buf_16        6       1       4         1212
    branch  sky130_fd_sc_hd__buf_16       10       1       8          495
    leaf    sky130_fd_sc_hd__buf_12       37       1      40          258
    repeaters on lone wires over 600.0 um: 5

On a trial layout's clock tree database without the repeaters, with ideal clocks and placement
estimates at ss, the reset reached the registers 3.13 ns after ``u_core_reset.stage2``
switched, with the arrivals spread over 0.94 ns. Timed the same way, the string of release 1.0
took 7.80 ns with a 6.05 ns spread.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 6e2aead with an empty build folder passed all 13
steps in 20.5 minutes::

    == layout 135 s, signoff 925 s, handoff 33 s, handoff_pins 1 s, ihp_timing 0 s, ihp_checks 103 s
    == floorplan 1, scan_flush 1, clocks 5, macro_pins 7, fourstate 3, kits 7, kits_final 8 s
    13 passed, 0 failed

    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed

The routed netlist is byte-identical to the one signed off in the working folder (sha256
``851056371de8...``), every figure above came out the same, and no placement stage printed the
crosstalk warning, so the release rebuilds from committed files. The same was seen for the
layout of trial 5 at 6c756e2 (26.0 minutes, netlist ``cf8467b1a4c6...``).

Own checks and the IHP reference
--------------------------------

On the final layout: the floorplan check passed (chains 435 to 436), the scan flush passed
(8 chains, 500 shift cycles), the clock report and the SRAM pin report passed, the four-state
runs passed, and the kit comparison of the synthesized and the routed sky130 netlist against
the IHP netlist was identical in the workload (42,262 clk cycles, 1,766 register reads),
resets (8,162 cycles) and loop_hold (2,025 register reads) scenarios. The abstract's 266 pins
equal release 1.1's (``make handoff-pins``), and a copy with one shape of ``clk`` moved is
found (``make handoff-pins-bad``).

``make gate-checks`` passed all twelve testbench runs with the port clock assertions, 9,452
write and 9,452 read pulses per line in 42,737 cycles of the workload (0.221 each), and ``make
gate-checks-bad`` saw both planted faults fire them. ``make shift-checks`` shifted 300 cycles
with 2,400 edges on each port and no macro selected, and the copy whose write chip select is
tied low failed it. That mutant (9 of the sign-off's draw) was set aside by the sign-off's
rule for RAM pins while idle, and the locked testbench passes it. ``make -f tools/mutant.mk
mutant-proof`` proved mutants 32, 28 (through 28_held) and found the two planted faults
different, now on the merged RTL.

The IHP netlist (24,015 cells) passed the checks that a netlist allows (``9 passed``, early
run ``4 passed``). Its timing with ideal clocks: setup +5.016 ns at slow in func, +0.566 ns
with the wire estimate (release 1.1: +0.656 ns), and the hold misses of a netlist without
layout remain (-0.611 ns at slow and -0.247 ns at fast in func, -0.026 ns at fast in shift).

CI
--

``.ci/run`` in a fresh clone of commit 52356b7 with an empty HOME passed 16 of 16 steps in
6.4 minutes, apt and pip installs included, among them the sign-off's lock, design, bench,
coverage and mutant checks (about 2 minutes), ``make gate-checks gate-checks-bad``,
``make shift-checks shift-checks-bad``, the mutant proofs, the placement with the reset tree
and the placed netlist's proof with its bad copy. The ECO steps of release 1.1 are gone. An
earlier try at 00a38d5 was stopped when the bad copy of the placed netlist (its first
``nand2_1`` made a ``nor2_1``) had no answer after four minutes; the copy now inverts the
driver of ``out_valid``, and the next CI run at 1d5986c passed 16 of 16 in 8.4 minutes.

Not run or not met
------------------

- Metal density was not checked, the shift mode's crossings were not searched, and the macros
  are black boxes in DRC and LVS, as in release 1.0.
- The port clock assertions and the shift test run in the project's own four-state runs, not
  in the sign-off's bench, which may not reach inside the design.
- The rows of an OpenRAM port may stay open while its clock is stopped low, which neither the
  model nor the view covers (design review row 30).
- Mutant 28 survives the sign-off's mutant count and is proved on its unit only.
