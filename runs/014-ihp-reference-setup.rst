Setup of the IHP reference by the synthesis wire estimate
=========================================================

The IHP reference is synthesized and buffered for its Liberty limits, never placed, and handed
off with its timing report. With the synthesis wire estimate, two timing-loop endpoints missed
setup at slow_1p08V_125C in func, by 10 ps and 1 ps. This run finds why and closes them in the
IHP synthesis alone. The sky130 netlist is unchanged.

Cause
-----

Both endpoints are state registers of line 6 that stage 3 of the timing loop writes. The path
adds the base delay to the phase term (a carry chain of 20 cells), checks the candidate offset
against its range, and the result enables the line's 65 state registers (17 offset, 24
integrator and 24 phase bits). The kit has no flop with an enable, so each of these is a flop
behind an ``a22oi`` select that wants the enable in both polarities. Synthesis carried the
enable to about 130 select pins through a chain of ten minimum inverters, each driving six or
seven selects and the next inverter::

    0.4321   0.4321 ^  6  0.0414  0.2703  u_timing_loop.stage3_phase[9]$_DFF_P_/CLK -> Q (sg13g2_dfrbpq_1)
    ...      (carry chain of the candidate offset, 20 cells)
    0.7356   6.1274 ^  7  0.0500  0.6901  _23131_/B -> Y (sg13g2_xnor2_1) _02747_
    0.3628   6.8756 ^  6  0.0432  0.2856  _23157_/A -> X (sg13g2_and2_1) _02773_
    0.5527   7.7771 ^  6  0.0411  0.5462  _24809_/A -> Y (sg13g2_nor2_1) _04425_
    0.5084   8.2855 v  7  0.0477  0.3511  _24810_/A -> Y (sg13g2_inv_1) _04426_
    ...      (eight more sg13g2_inv_1, fan-out 5 to 8)
    0.4464  11.6364 v  8  0.0551  0.3293  _24829_/A -> Y (sg13g2_inv_1) _04445_
    0.2529  11.8894 ^  1  0.0067  0.2148  _24830_/A1 -> Y (sg13g2_a22oi_1) _04446_
    0.1114  12.0008 v  1  0.0054  0.0729  _24831_/A -> Y (sg13g2_inv_1) _04447_
            12.0008   arrival at u_timing_loop.g_line[6].line_offset[2]$_DFFE_PP0P_/D
            11.9905   required
            -0.0103   slack (violated)

The ten inverters take 3.9 ns of the 12 ns. Line 0 gets its enable through a ``nor2b_2`` and
two ``buf_2`` and arrives at 8.23 ns, so the cause is neither mapping nor depth of logic but
the structure and sizing of one fan-out tree. Synthesis built the chain because its own
estimate gave the path 0.09 ns to spare. That estimate describes a placed block, whose trees
and paths the layout's repair will still rebuild. It counts 0.42 pF of load on the ten nets
from the ``nor2_1`` on, where the wire estimate counts 0.48 pF (3.7 fF of wire for every pin),
and it times those ten stages 0.39 ns faster. The reference is timed as written, and nothing
repairs it afterwards.

Trials
------

Each trial was synthesized, buffered and timed like the reference, in a scratch folder. Under a
given clock synthesis spends whatever time its estimate leaves, so settings that only changed
how the estimate counts wires or trees moved the miss around:

==================================================  ==================  ================
trial (IHP only)                                    synthesis estimate  wired setup (ns)
==================================================  ==================  ================
as handed off                                       +0.09               -0.010
no fan-out trees left to placement                  +0.09               -0.007
load of signals into 4 or more register pins        +0.23               -0.393
both of the above                                   +0.23               -0.390
3.7 fF of wire a pin and none by length             +0.78               -1.570
==================================================  ==================  ================

The last one shows the problem best: synthesis then called the clock met with 0.78 ns to spare
and built a chain of 12 inverters into line 4 that misses by 1.57 ns as written.

Fix
---

Synthesis now builds the IHP netlist as a netlist that no layout follows (tools/ synthesis
script, IHP only). The period is free but may not go below clk's 12.58 ns, no port buffers
are assumed, and the estimate is that of a block after clock tree and repair, with skews, a
clock slew and stronger buffers. The build settled at 12.58 ns, and the estimate is now the
more pessimistic of the two figures. The script stops if the period comes out above the clock.

Without port buffers, ``scan_en``, which case analysis holds constant in both modes, was left
on its 30 pins (27 clock gate enables and three gates) against the fan-out limit of 8, and
the buffering step passes over ports under case analysis. Synthesis therefore reads the
constraints with ``scan_en`` free in func, as the layout flow does, and gives it a tree.

We checked that the fix does not rest on one draw of the cells. Four draws of each setting
(the netlist uses the first):

==============================================  ======  ======  ======  ======
wired setup at slow, func (ns)                  draw 1  draw 2  draw 3  draw 4
==============================================  ======  ======  ======  ======
as handed off                                   -0.010  -0.678  +0.034  -0.291
free period held at the clock                   +0.489  +0.537  +0.405  -0.138
the same without port buffers                   +0.902  +0.149  +0.562  +0.533
the same with ``scan_en`` free (as built)       +0.793  +0.354  +0.756  +0.495
==============================================  ======  ======  ======  ======

Line 6's state registers now have 1.58 ns or more to spare, and ``line_offset[2]`` arrives at
8.32 ns. The latest path as written is line 5's, at +0.793 ns, and it still carries a chain of
ten inverters, one of them an ``inv_2``. The inverted range check now reaches the per-line
gates at 6.22 ns, against 7.22 ns before, and that pays for the chain::

    0.2459   6.2179 v  3  0.0202  0.2104  _22099_/A -> Y (sg13g2_nand2_1) _01710_
    0.5363   6.7541 ^  6  0.0412  0.5495  _24395_/A -> Y (sg13g2_nor2_1) _04006_
    ...      (ten inverters, fan-out 6 to 8)
    0.1000  11.1908 ^  1  0.0052  0.0720  _25511_/A -> Y (sg13g2_inv_1) _05122_
            11.1908   arrival at u_timing_loop.g_line[5].line_integ[22]$_DFFE_PP0P_/D
            11.9834   required
             0.7926   slack (met)

Most of the added area is buffers. The 1,814 buffers of the old netlist (mostly ``buf_2``)
became 1,824, nearly all ``buf_4``, for 9,400 um2 more.

Results
-------

Timing by ``make ihp-timing`` of the buffered netlist, with ideal clocks. The wire estimate
times setup only, so hold has no wired figure. Cells and area include the eight SRAMs. They are
taken from the synthesis report for the synthesized netlist and from the wire estimate's run for
the buffered one.

===========================================  ===================  ===================
figure                                       before               after
===========================================  ===================  ===================
setup, slow, func, no wires (ns)             +5.080               +5.032
setup, slow, shift, no wires (ns)            +28.383              +28.204
setup, slow, func, wire estimate (ns)        -0.010 (2 ends)      +0.793
setup, slow, shift, wire estimate (ns)       +27.410              +27.332
setup, fast, func, wire estimate (ns)        +5.462               +5.348
hold, fast, func (ns)                        -0.257 (519 ends)    -0.247 (519 ends)
hold, fast, shift (ns)                       -0.026 (87 ends)     -0.026 (87 ends)
hold, slow, func (ns)                        -0.634 (405 ends)    -0.611 (408 ends)
cells, synthesized                           23,901               23,906
area, synthesized (um2)                      1,574,960            1,583,684
cells, buffered                              24,127               24,132
area, buffered (um2)                         1,576,852            1,585,574
===========================================  ===================  ===================

The hold misses are of the same two kinds as before and are left to a layout's hold repair. At
the slow corner all 408 are SRAM inputs (worst ``u_line_buffer_3.u_sram.u_macro/A_DIN[29]``,
-0.611 ns). At the fast corner 432 are SRAM inputs (worst -0.247 ns) and 87 are the input
ports that go straight into their registers (worst ``in_data[0]``, -0.026 ns), which are also
the 87 in shift. The hold figure at slow in shift stays +0.009 ns.

``make ihp-checks`` passed as before: the early run gave 4 passed (sdc, constrained,
exceptions, lock) with placement not applicable, and the netlist checks 9 passed (lock,
design, size, structure, equiv, crossings, bench, rtl, gatesim, 24 of 24 netlist runs), with
``synth_cells=23898`` without the SRAMs. The sky130 netlist was rebuilt with the changed
script and is byte-identical (sha256 ``7180e2f0...b64acd`` before and after).

The figures come from the working tree on 02977e7.

Not checked
-----------

The kit comparison of the sky130 and IHP netlists was not rerun on the new IHP netlist, and
nor was ``make signoff``. The equivalence of the new netlist rests on the sign-off's equiv and
rtl checks above. Setup with real wires and hold with a clock tree remain unchecked, as for
every netlist of the reference. The README and the plan still quote the IHP figures from
before this run (23,901 cells, setup +5.080 ns and the 10 ps miss).
