Scan chains, clock trees and routing of the five-tap block
===========================================================

These runs took the five-tap placement through scan stitching, both clock trees, global and
detailed routing, antenna repair, metal fill and the stream, at commit 705a8c5 (run 004) and
with the fixes below (runs 005 to 007). All four reached the final views with no router
fault. Run 007 is the layout now in build/pnr/sky130.

Scan chains
-----------

The chains are stitched after global placement, before the flow's repair. Each scan flop is
taken by its angle around the scan ports, which sit together on the notch's west edge, and the
sorted list is cut into eight sectors of equal count. A chain goes out from the ports along one
half of its sector and comes back along the other, in bands of 60 um of radius, so both of its
ends lie near the ports. The 78 flops behind the register clock mux join the chain whose sector
holds them, shortly before its end, between two lockup latches (``scan_lockup_7_0`` clocked by
clk, ``scan_lockup_7_1`` by the register clock). The chain then ends on clk flops, so that no
scan output leaves from the register clock in func. The tie cells of the scan swap and the
buffers that tied ``scan_out`` low are removed.

=====  ======  ==============================================================
chain  length  notes
=====  ======  ==============================================================
0      435     clk only
1-6    434     clk only
7      434     392 clk flops, lockup, 78 register-side flops, lockup, 8 clk flops
=====  ======  ==============================================================

The order is in ``build/pnr/sky130/scan_chains.txt``. No chain or segment ends on a first
synchronizer stage. The stitched scan data wire comes to about 120 mm by Manhattan distance.

The constraints leave ``scan_en`` free in the flow (``FLOW_SCAN_PATHS``), with an input delay,
so the scan paths get hold repair with the functional ones. Repair then also gave ``scan_en``
its buffer tree.

Clock trees
-----------

The tree builder ran with ``-max_skew 0.15`` and no non-default rules. It stopped at the
register clock mux, so the hook builds the register side from the mux output on its own.

The macros' clock pins are taken off clk before the tree is built and joined to the nearest
leaf of the ungated clk tree after it, so each macro is clocked with the registers around it
and is not put on a macro tree that nobody balances against the capture registers. Its read
data is captured behind the line's capture gate, a little later than the leaf. In shift the
register side runs on clk through the mux, so the mux's clk input is moved to the tree net
whose arrival, plus the mux and the register-side tree, meets the mean arrival of the clk
registers (1.99 ns aimed, met within 0.03 ns at the slow corner).

Run 004 joined far macro pins through one ``buf_8`` at the leaf's driver. Sign-off's slew
check found 0.63 ns at ``u_line_buffer_2.u_sram.u_macro/clk0``, whose nearest leaf driver is
1,081 um away, against the 0.5 ns limit. Run 005 put a ``buf_8`` every 300 um along the way
(22 buffers for 11 pins), but timing repair took most of them out again and the leaf that fed
three rows reached 0.56 ns. Run 006 marks the rows dont_touch and starts each row on the net
ahead of the leaf's driver, so the leaf keeps its own load.

Routed clock figures (run 007, flow extraction; insertion is the middle of the early and late
arrival at the register clock pins, macros apart):

=========  ======  ================  ===========  ==========================
clock      corner  insertion (ns)    spread (ns)  macro clock pins (ns)
=========  ======  ================  ===========  ==========================
clk        ss      2.845 to 3.268    0.423        2.25 to 3.73 (early, late)
clk        ff      1.062 to 1.241    0.179        0.85 to 1.41
reg_clk    ss      1.148 to 1.159    0.012
reg_clk    ff      0.423 to 0.432    0.010
=========  ======  ================  ===========  ==========================

The mean clk insertion is 3.142 ns at ss and 1.194 ns at ff, and the register side's 1.152 and
0.428 ns. In run 005, with the rows partly removed, the clk spread was 0.532 ns at ss and line
7's clk1 arrived at 4.30 ns.

Routing
-------

Figures in this section are from run 005. Runs 006 and 007 ended alike (108 and 69 gcell
edges over the adjusted capacity by 133 and 79 tracks, all with free tracks, 0 router faults,
0 antenna violations).

Signals route on met1 to met4. The global router's capacity is cut by 0.45 on met1, 0.35 on
met2 and 0.10 on met3 and met4 (set before global routing). Global routing ended with

::

    [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 93 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1752.6, 538.2) (1780.2, 565.8) um: 98% of what detailed
    routing can fill; 0.0% of the die is above 100%.

with 15% of the adjusted capacity used. No layer was short of tracks and the channel mouths
were not crowded, so no soft blockage was added. Antenna repair after global routing, with
a margin of 30%, found 189 violations and inserted 25 diodes and 14 repeaters. Detailed
routing reached 0 violations in its fourth iteration, in about 10 s. The repair after detailed
routing added 67 diodes and 10 jumpers and ended with 0 antenna violations and 0 router faults.

Fill and stream
---------------

Metal fill (1.92 million shapes) streams to the kit's fill layers through a copy of the
platform's technology file with the ``met1.FILL`` to ``met5.FILL`` layers mapped (36/28,
41/28, 34/28, 51/28, 59/28). The stream then copies each of the 504 pin shapes of the top cell
from datatype 16 to 20.

Sign-off quick run on run 004
-----------------------------

``signoff run signoff/swa.toml --only slack,electrical,placement,routing,antenna``:

::

    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   11 of 19 items passed
      fail slew/func/ss_100C_1v60: 6 pins over; worst u_line_buffer_2.u_sram.u_macro/clk0 0.6305 ns
      fail capacitance/func/ss_100C_1v60: 48 pins over; worst u_line_buffer_2.u_sram.u_macro/dout1[16]
           45.28 fF (at most 27.56)
    FAIL  slack        39 of 45 items passed
      fail setup/func/ss_100C_1v60: -0.61354 ns, scan_lockup_7_1/Q to u_reg_cdc.core_state[1]$_DFFE_PP0P_/SCD
      fail hold/func/ss_100C_1v60: -0.73379 ns, same path

Three causes, three fixes for run 005:

* The path from the second lockup latch into the clk side is a scan path, but sign-off times
  the scan data pins in func too, and the exception on it stood only in the flow's constraints.
  The lockup exceptions (a one-period bound and no hold check, both with their reason) now
  stand in func mode of the constraint source whenever the latches exist.
* The far macro clock pins now get a row of buffers (see above).
* The macros' read data outputs may drive 27.56 fF, and the wire to the capture band is longer
  than that allows. Repair did not take them on, so each connected macro output gets a
  ``buf_4`` at its pin after the tree (256 buffers). In run 005 repair removed these again
  (48 pins still over, up to 54.9 fF), so run 006 marks them dont_touch. Run 006 still
  missed on 53 pins (up to 51.7 fF): the buffers stood outside the capture band, which the
  legalizer keeps for its members, so they landed up to 270 um from their pins and repair put
  a further buffer at the pin's end. Run 007 adds each buffer to its line's capture band.

Sign-off's quick run on run 005 passed slack in every mode and corner (45 of 45 items),
placement and antenna, and still failed electrical for the two reasons just given. On run 007
every group of the quick run passed::

    PASS  placement    4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=2.9273e+05 wire_length_um=2.0861e+06 period_ns=12.58
             setup_slack_ns=2.3275 hold_slack_ns=0.091424

Antenna repair in run 007 put one gate with an open output in place of diodes on one net
(ANT-9403), which the whole sign-off's netlist checks may name.

Results
-------

==================================  ===========  ===========  ===========  ===========
figure                              run 004      run 005      run 006      run 007
==================================  ===========  ===========  ===========  ===========
placed setup WNS, ss (ideal)        +1.111 ns    (same)       (same)       (same)
placed hold WNS, ff (ideal)         +0.105 ns    (same)       (same)       (same)
after tree and repair, setup WNS    +2.357 ns    +2.382 ns    +2.326 ns    +2.310 ns
after tree and repair, hold WNS     +0.103 ns    +0.103 ns    +0.100 ns    +0.100 ns
hold buffers (tree, global route)   53, 32       53, 28                    51, 32
global route overflow (tracks)      86           93           133          79
router faults                       0            0            0            0
antenna violations after routing    0            0            0            0
sign-off setup, worst               -0.614 ns    met          met          +2.328 ns
sign-off hold, worst                -0.734 ns    met          met          +0.091 ns
sign-off electrical items passed    11 of 19     11 of 19     11 of 19     19 of 19
cells (no taps, fill)               not counted  27,846                    27,492
cell area (no taps, no macros)      282,700 um2  286,800 um2               292,730 um2
utilization, L core, cells, macros  46.3%        46.4%                     46.5%
==================================  ===========  ===========  ===========  ===========

The placement stage takes about 2 minutes, the tree 1.5, global routing 20 s, detailed routing
10 s and the finish with the stream about a minute on 8 threads.

Checks seen to fail
-------------------

=========================================  ==================================================
input                                      result
=========================================  ==================================================
scan flush, chain 3's record one flop      FAIL, chain 3 differs from cycle 435 on
short                                      (the real record passes on the placed and final
                                           netlists: 8 chains, 499 shift cycles)
clock report on the placed layout, no      FAIL, clk arrivals spread over 30.6 ns
tree                                       (limit 1.0 ns)
floorplan check, chain record without      FAIL, chain 7 crosses between clk and the register
its lockup latches                         side twice without a lockup latch
=========================================  ==================================================

Not checked here: the whole sign-off (drc, lvs, ir, power, function, equivalence, crossings,
clocks), which is left to its own run, and hand-off LEF and Liberty views, which were not
made. The SRAM figures rest on its typical view with the constraints' derate, so they are
estimates.
