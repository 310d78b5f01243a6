ECO of release 1.1: LOOP_HOLD on the routed release-1.0 block
==============================================================

Release 1.1 adds the LOOP_HOLD register as an ECO on the routed database of release 1.0,
which ``make layout-final`` rebuilt on this machine byte for byte (the routed netlist's sha256
starts ``38d529129cdf``, as in runs 017 and 018). The patched RTL (``eco/rtl.patch``)
synthesized into 15,423 sky130 cells against 15,311 for release 1.0, and the equivalence run
on it gave ``Verdict: EQUIVALENT (exit 0)``. The targets of the plan's ECO section were set
before the first run below and were not changed.

First round alone
-----------------

The first ECO run (``eco/loop_hold.tcl`` only, with the hold flops on CTRL's clock leaf) added
the 35 planned cells and routed them in 6 s with no router violation left. ``signoff run
signoff/swa_eco.toml --only logic,timing,layout,goals`` then failed on two checks::

    FAIL  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 130 pins over; worst eco_address_hold/D 5.67 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst eco_address_word/Y 80.06 fF (at most 18.32),
                 u_reg_cdc.access_write_data[0]$_DFFE_PP_/Q 132.7 fF (at most 102.5)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/tt_025C_1v80: 156.71 ps (at most 150), u_regs.loop_hold[6]$_DFFE_PP0P_/CLK;
                 18 of 3483 pins over
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 8 changes

Setup at ss in func fell from +2.841 to +0.768 ns through the same slow nets. The cause is
where the inputs stand. The crossing's held address flops lie along the notch's south edge
between x = 1,770 and 2,360 um, so the decode's first gates stand beside them, and its nor4_1
outputs and the write data flops (sdfxtp_1) drive wires of 200 to 600 um to CTRL's corner.
Eight more sinks on CTRL's own clock leaf took that leaf's slew over the limit.

Fixes
-----

- The hold flops now take the nearest leaves of the write clock gate's tree (10 leaves), at
  most two to a leaf: leaves 6, 7, 8 and 9, from 60 to 186 um from their drivers.
- A second scripted round, ``eco/repair.tcl``, repairs slew and load on the 81 nets that the
  first round made or touched, with the release's margins (``repair_design -slew_margin 30
  -cap_margin 20``) on the placement estimate. Every other net and every released cell is
  dont_touch during the round, so no released cell is resized. It added 40 buffers (13 buf_2,
  21 buf_4, 5 buf_6, 1 buf_8), renamed ``eco_repair_N``, legalized them with every earlier
  cell locked and routed the 81 nets again (router: 30, 8, 0, 2, 0 violations by iteration, 0
  at the end; one antenna jumper).

Result
------

The whole sign-off of the ECO in the work tree (``signoff run signoff/swa_eco.toml --record``,
24.7 minutes) ended::

    figures: bench_beats_per_cycle=0.8889 bench_latency_cycles=10 bench_cycles=42737 synth_cells=15415
    die_area_um2=6.8182e+06 core_area_um2=6.7526e+06 cell_area_um2=2.8976e+05 wire_length_um=2.083e+06
    power_mw=119.58 period_ns=12.58 setup_slack_ns=2.8414 hold_slack_ns=0.094422 timed_endpoints=17214
    exceptions=16 excepted_endpoints=2384 max_delays_ns=72.58
    SIGNOFF PASS swa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the run's 16 main figures to ``runs/signoff.csv`` under ``swa_eco``.
The sign-off of release 1.0 just before it (``signoff run signoff/swa.toml``, 17.7 minutes)
gave ``SIGNOFF PASS swa: 30 passed`` with the figures of run 018, and its record check passed
against the same table.

=============================================  ===============  ===============  ==========
frozen comparison (target in the plan)         first round      after repair     target
=============================================  ===============  ===============  ==========
cells_added                                    35               75               at most 140
cells_removed                                  0                0                at most 80
cells_moved                                    0                0                0
cells_resized                                  0                0                at most 10
nets_rerouted                                  171              216              at most 300
=============================================  ===============  ===============  ==========

Fill cells do not count in the comparison. 46 released nets lost or gained pins in the first
round (16 address bits, 8 write data bits, the access and state bits, 3 update line bits, 8
read data inputs, ``stage1_apply``'s input, the reset, the scan enable, the scan link after
``loop_enable`` and four clock leaves).

=============================================  ===============  ===============
sign-off figure                                release 1.0      release 1.1
=============================================  ===============  ===============
setup, ss, func                                +2.8414 ns       +2.8414 ns
setup, ss, shift                               +17.3891 ns      +17.3901 ns
hold, ff, func                                 +0.1206 ns       +0.1193 ns
hold, ff, shift                                +0.1016 ns       +0.0944 ns
clock slew at tt, worst (limit 150 ps)         127.2 ps         147.6 ps
clock skew at the registers                    0.477 ns         0.531 ns
clock port skew (limit 0.5 ns)                 0.183 ns         0.187 ns
placed cells                                   28,174           28,249
cell area                                      288,922 um2      289,758 um2
IR drop, SRAMs at 6 mW                         0.356%           0.356%
power, workload (estimate)                     119.57 mW        119.58 mW
=============================================  ===============  ===============

The hold figures moved by 1 and 7 ps because the router moved clock wires near the four
rerouted leaves. The worst shift hold path is the same in both layouts. The clock slew at tt rose to
within 2.4 ps of its limit at the hold flops of leaves 6 and 7 (``u_regs.loop_hold[7]``,
against ``u_regs.flags[12]`` at 127.2 ps in release 1.0), whose drivers stand 170 to
186 um away. That passes, but it is the tightest margin the ECO left, and a later change on
those leaves should take other leaves or a leaf buffer of its own.

Worst paths from the sign-off's timing reports
----------------------------------------------

Release 1.0 (``build/signoff/swa/timing``)::

    func ss setup   u_interp.g_control[53].g_register.held$_DFF_P_
                    -> u_interp.g_lane[3].g_stage8[0].g_bit[14].g_register.held$_DFF_P_
                    arrival 11.9402  required 14.7816  slack 2.8414 (MET)
    func ff hold    u_interp.g_control[11].g_register.held$_DFF_P_
                    -> u_interp.g_lane[2].g_stage8[3].g_bit[23].g_register.held$_DFF_P_
                    arrival 1.2342  required 1.1136  slack 0.1206 (MET)
    shift ss setup  u_line_buffer_5.u_sram.u_macro -> u_line_buffer_5.read_word[28]$_DFF_P_
                    arrival 24.6181  required 42.0072  slack 17.3891 (MET)
    shift ff hold   u_regs.read_data[31]$_DFFE_PP_ -> u_reg_cdc.reg_rdata[31]$_DFF_PP0_
                    arrival 1.2224  required 1.1209  slack 0.1016 (MET)

Release 1.1 (``build/signoff/swa_eco/timing``)::

    func ss setup   u_interp.g_control[53].g_register.held$_DFF_P_
                    -> u_interp.g_lane[3].g_stage8[0].g_bit[14].g_register.held$_DFF_P_
                    arrival 11.9422  required 14.7836  slack 2.8414 (MET)
    func ff hold    u_timing_loop.g_line[4].line_integ[21]$_DFFE_PP0P_
                    -> u_timing_loop.stage1_phase[14]$_DFF_P_
                    arrival 1.2692  required 1.1499  slack 0.1193 (MET)
    shift ss setup  u_line_buffer_5.u_sram.u_macro -> u_line_buffer_5.read_word[28]$_DFF_P_
                    arrival 24.6193  required 42.0094  slack 17.3901 (MET)
    shift ff hold   u_regs.read_data[31]$_DFFE_PP_ -> u_reg_cdc.reg_rdata[31]$_DFF_PP0_
                    arrival 1.2227  required 1.1283  slack 0.0944 (MET)

None of the worst paths runs through the new cells. ``make eco-paths-report`` gives the worst
paths that do, on the flow's own extraction (the figures below are those of run 020's clean
build, which equal these). At ss in func the latest is a read of the register bank through the
new AND-OR gate, and the earliest a write into a hold flop. The reset's recovery paths through
the repair buffers on the reset net have +5.502 ns and more::

    u_reg_cdc.access_address[5]$_DFFE_PP_ -> ... -> eco_read_hold_6/X (a21o_1)
        -> u_regs.read_data[6]$_DFFE_PP_            slack 2.982 (MET), max, ss func
    u_reg_cdc.access_write_data[0]$_DFFE_PP_ -> eco_repair_3/X (buf_8) -> eco_hold_next_0/X (mux2_1)
        -> u_regs.loop_hold[0]$_DFFE_PP0P_/D        slack 1.068 (MET), min, ss func
                                                    slack 0.291 (MET), min, ff func and shift

Own checks on the ECO layout
----------------------------

- ``make eco-floorplan-check`` passes with ``--chain-spread 9``: chains of 434 to 442 flops,
  chain 3 holding the eight hold flops after ``u_regs.loop_enable``. With the release's spread
  of 1 it fails, as it should: ``FAIL chain lengths {0: 435, 1: 434, 2: 434, 3: 442, ...}``.
- ``make eco-scan-flush``: ``scan flush: PASS, 8 chains, 506 shift cycles``.
- ``make eco-clock-report`` lists the new sinks at 2.968 to 3.021 ns of insertion at ss (1.183
  to 1.210 ns at ff) and the write clock gate's tree with 138 sinks, spread 0.078 ns at ss
  (0.039 ns at ff). A pattern that matches no cell fails the report.
- ``make eco-macro-pin-report``: every SRAM input at or under 0.125 ns at ss, as in release
  1.0, since the ECO touched no SRAM net.
- ``make eco-fourstate``, ``make eco-compare-kits`` and ``make eco-compare-kits-final``: the four
  four-state runs pass, and the sky130 netlists give the IHP ECO netlist's outputs on
  identical cycles in the workload, reset and ``loop_hold`` scenarios (42,262 clk cycles and
  2,025 register reads in the last). Against the release-1.0 IHP netlist the ``loop_hold``
  scenario fails at once: ``LOOP_HOLD reads 00000000 after the write of 00000080``.

The IHP reference of the patched RTL (23,933 cells) has setup at slow in func of +5.110 ns
without wires and +0.656 ns with the synthesis wire estimate (release 1.0: +5.032 and
+0.793 ns). Its hold misses stand as in release 1.0 (-0.609 ns at 407 SRAM inputs at slow,
-0.026 ns at 87 input ports at fast in shift), since the reference has no layout.

Mutant 28
---------

Mutant 28 (``stage1_clear`` never reset) survives the sign-off's mutant run on the patched
copy, where release 1.0's sign-off had set it aside by its own proof in 0.18 s; on the patched
design that proof reached its 12 s limit. In the sign-off's mutated netlist the flop has no
reset and loads ``loop_clear`` on every clock, in reset too. ``make -f tools/mutant.mk
mutant-proof-eco`` proves it on the timing loop unit from reset, in two steps, because the
direct proof ended without an answer after 450 to 504 s three times::

    mutant_28_held   against the design's unit   exit 0  EQUIVALENT      106 to 146 s on 8 threads
    mutant_28        against mutant_28_held      exit 0  EQUIVALENT      13 to 16 s
    mutant_clear_stuck against the design's unit exit 1  NOT-EQUIVALENT  3 s, difference at overrun[6]

The held form keeps its value while ``rst_n`` is low. The target took 2.5 to 2.8 minutes with
the machine loaded, more than the 2 minutes aimed at for CI.

Not run
-------

The whole-block proof of mutant 28 (``mutant-top``) was not run. The IHP reference has no
layout, so no ECO was made on it; its checks ran on the netlist synthesized from the patched
RTL. The bench runs took 14.1 s in Verilator on a quiet machine and 25.2 s with a sign-off running
beside them, against the 40 s allowed.
