==============================
Petworth-SWA integration notes
==============================

The symbol window aligner takes the upstream beats of the eight lines,
delays each line by its own offset and hands the FFT one aligned window per
line per symbol with the cyclic extension removed. These notes cover what the
chip needs to provide and what it gets back. The exact behaviour at every
port is in Petworth-SWA ports and registers, and the budgets and floorplan
are derived in the Petworth-SWA plan.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What the chip provides
   * - ``clk``
     - 79.488 MHz (9/4 of the 35.328 Msps sample rate) in functional mode,
       or up to 100 MHz in the faster speed grade, and 25 MHz in scan shift.
       The sample source, the pilot tracker, the symbol tick and the FFT all
       run on it.
   * - ``reg_clk``
     - 50 MHz, with no phase relation to ``clk``. It is not used in scan
       shift. ``reg_clk`` may be stopped while ``reg_rst_n`` is held low, and
       the core and the data path run on. The register crossing needs
       ``clk`` to be the faster clock: at least one rising edge of ``clk``
       between two rising edges of ``reg_clk``.
   * - ``rst_n``
     - core reset, active low. It may be asserted at any time and released
       without regard to ``clk``, because it is synchronized inside. The core
       takes ``in_*`` from the third rising edge of ``clk`` after release. A
       low pulse of any width, down to the cells' minimum pulse width and
       shorter than a ``clk`` cycle included, is a full core reset.
   * - ``reg_rst_n``
     - register-side reset, active low, synchronized inside in the same way.
       It can be used alone, and then the core and the data path run on.

Each reset can be used alone. Asserting ``rst_n`` alone clears the data
path, the loop and the register bank, and the register side of the crossing
with them, so software must program the registers again afterwards.
Asserting ``reg_rst_n`` alone touches only the register-port side of the
crossing.


Samples in, windows out
=======================

The sample source sends one beat per line in every nine-cycle frame, in
slots 0 to 7, and leaves slot 8 empty. Each line must keep its slot from frame
to frame. After each core reset the block learns the slot pattern from the
first complete frame that follows an empty slot, and it keeps that pattern
until the next core reset. A beat that breaks the pattern is counted in
TAG_ERRORS and flagged per line in FLAGS, and its line gets four zero samples
in its place. Beats sent while the core is in reset are dropped.

``sym_tick`` is a one-cycle pulse once per symbol (19,872 cycles). Every line
starts its symbol at the first frame after the tick. A tick is ignored while
the core is in reset, before the slot pattern is locked and in the 12 cycles
after an accepted tick.

The FFT sees the output beats in the input's slot pattern, each 10 cycles
after the input beat of the same frame. For every line and symbol it gets
2,048 beats with ``out_valid`` high (8,192 samples), and ``out_sym_start``
marks the first of them. The 160 frames of the extension carry
``out_valid`` low. While ``out_valid`` is low, ``out_line``, ``out_data`` and
``out_sym_start`` are 0. After a core reset no window is output until the
buffers have filled (257 frames after lock) and a symbol has started after
that, so the FFT sees only whole windows. A tick that comes during a window
cuts that window short.


Timing error port
=================

The pilot tracker sends one 16-bit error per line per symbol on ``te_valid``,
``te_line`` and ``te_error`` in units of 1/32 sample, positive when the line
needs more delay. It holds them until ``te_ready`` is high. ``te_ready`` is
low while the core is in reset and for 12 cycles after each accepted tick,
while the loop updates the offsets. An error that waits through that window
counts for the next symbol. A second error for the same line within one
symbol replaces the first.

While one line retrains, the tracker's errors for it mean nothing. From
release 1.1 firmware can set that line's bit in LOOP_HOLD, which keeps the
line's loop still while the other seven go on tracking. The port does not
change: errors for the held line are still taken and counted in ERROR_MEAN.
The bit must stay set until the first accepted tick after the retrain, so
that the update which discards the retrain's errors is the one that clears
them.


Register port
=============

The register port is a request and acknowledge port on ``reg_clk`` with a
16-bit word address and 32-bit data. The master holds ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` pulses for one
cycle, and a read's data is on ``reg_rdata`` in that cycle only. Each access
crosses into ``clk`` and back, so it takes several ``reg_clk`` cycles and the
count varies with the phase of the clocks. The register map is in
Petworth-SWA ports and registers.

No access is acknowledged while the core is in reset. It is performed and
acknowledged once the core leaves reset. After a reset of the register side,
the port accepts no request until a short flush handshake with the core has
finished. An access cut by that reset may have been performed without an
acknowledge, and every access can safely be repeated.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``scan_en``
     - shift enable, 0 in functional operation. It also deselects the SRAMs.
   * - ``test_mode``
     - puts the register side on ``clk`` and bypasses the reset
       synchronizers, 0 in functional operation
   * - ``scan_in[7:0]``
     - inputs of the eight chains
   * - ``scan_out[7:0]``
     - outputs of the eight chains, each driven by a functional register

Every flop is on one of eight chains, and all chains shift on ``clk`` at
25 MHz with ``scan_en`` and ``test_mode`` high. The chains are 435 or 436
flops long (3,481 flops, and two lockup latches on chain 7), so a scan load
takes 436 shift cycles. The 44 spare flops of release 2.1 are on no chain. ``build/pnr/sky130/scan_chains.txt``
lists the order. The SRAM port clocks run in shift, with the macros
deselected, so a scan load leaves the memory content as it was. In shift mode
every input and output is budgeted at 10 ns against ``clk``. In functional
mode ``scan_en`` and ``test_mode`` must be tied or driven to 0, and
``scan_in`` and ``scan_out`` still carry ordinary budgets on ``clk``.


Floorplan and pins
==================

The block is an L-shaped outline, a 3:2 rectangle less a northeast notch of
40% of its width and 45% of its height, which the crosstalk canceller holds.
The notch is a placement and routing blockage on every layer of the block.
The block routes its signals on met1 to met4 and its power grid on met4 and
met5, so the chip should not route over it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``in_*``
     - west edge, in its southern part
   * - ``out_*``
     - south edge, in its western part
   * - ``te_*``, ``sym_tick``, scan ports
     - the notch's west inner edge
   * - ``reg_*``
     - the notch's south inner edge
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - the notch edges, near the inner corner

The port budgets that the chip's timing must meet are listed in the
Petworth-SWA plan, section Timing, and the hand-off SDC files carry them.


Power
=====

The block's grid has met1 rails, met4 straps and met5 straps. The chip feeds
it at the ends of the met5 straps on the outer edges of the L, and those
points are where the block's IR analysis places its sources. Each of the
eight SRAMs is counted at 6 mW, a figure that rests on a typical-only model.
The block holds its static drop within 3% per rail from those feed points.
The chip's own drop up to the feed points adds to it, so the chip must
budget its share of the total.


Spare cells and metal-only changes
==================================

Release 2.1 is laid out so that a later fix can be made in metal alone. The
low byte of ID is the metal revision, 0x01 in release 2.1's base layers, and
a metal-only change takes the next value. Firmware identifies the block by
ID[31:8] = 0x535741 and reads ID[7:0] for the revision (Petworth-SWA ports
and registers, section Registers).

The layout holds 44 groups of 10 spare cells (``g_spare[0..43].u_spare``).
Each has one scan flop with reset, two inverters, a nand2, a nor2, an
a21oi, a mux2, a ``buf_4``, a delay buffer, and a tie cell whose LO output
holds every gate input. The groups are spread so that every register lies
within 200 um of a spare flop. They stay out of the macros, the capture
bands, the channels between macros and the notch, except where nothing else
reaches a register: a group stands in each capture band that lies in a bank
channel, and one in the west bank's column channel. The
spare flops run on ``clk`` and the core reset, hold their own value and are
on no scan chain. ``build/pnr/sky130/reports/sky130hd/swa/base/spare_groups.rpt``
lists every group with its place, and the output of ``make floorplan-check``
gives each group's place, zone and the number of registers that it alone
reaches.

A metal-only change is made with ``make layout-eco`` on the release's routed
layout and a change list of ``create``, ``disconnect`` and ``connect``
lines (Petworth-SWA plan, section Release 2.1 changes). Every cell keeps its
place, only the touched nets are routed again on met1 to met4, and the
result is finished as any layout is. The changed layout is signed off with
the trial configuration ``signoff/swa_eco_trial.toml``, whose frozen
comparison keeps the base layers, pins, pin order and outline of the
release. ``make eco-base-check`` compares every layer from li1 down with the
release by GDS XOR, which must come out empty, so the masks of such a change
are mcon and the layers above it.


Release 2.2, a metal re-spin
============================

Release 2.2 keeps release 2.1's base layers and changes metal alone. ID
reads 0x5357_4102 and FLAGS[17] is tick_dropped, which records a
``sym_tick`` ignored because an update window ran (Petworth-SWA ports and
registers, section Dropped ticks). Firmware that writes 1 to every FLAGS bit
clears the new one too. ``reg_wdata[17]`` was an unread input in release 2.1
and is now the data bit of that clear, so the chip must drive it and time it
as the other write data bits. Its pin now carries a wire of about 340 um and
a delay cell, 48 fF in release 2.2's slow timing view against none in
release 2.1's.

A metal re-spin orders the masks whose shapes differ from release 2.1's. The
GDS comparison of the repaired layout with release 2.1's (``make
eco-release-base-check``, run 025) finds every layer from li1 down equal and
these masks changed:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mask (kit layer name)
     - GDS layer
     - Regions that differ
     - Note
   * - mcon.drawing
     - 67/44
     - 77
     - contacts from li1 up, drawn anew on every rerouted pin
   * - met1.drawing
     - 68/20
     - 129
     - its fill (cmm1.fill, 36/28) unchanged
   * - via.drawing
     - 68/44
     - 161
     -
   * - met2.drawing and fill (cmm2.fill)
     - 69/20, 41/28
     - 124, fill 3,988
     -
   * - via2.drawing
     - 69/44
     - 70
     -
   * - met3.drawing and fill (cmm3.fill)
     - 70/20, 34/28
     - 60, fill 2,349
     -
   * - via3.drawing
     - 70/44
     - 50
     -
   * - met4.drawing and fill (cmm4.fill)
     - 71/20, 51/28
     - 27, fill 3,162
     -

via4, met5 and their fill are unchanged. The scan chains are release 2.1's,
so its chain definitions and patterns still apply, and the three new
registers (``hold_data[17]``, ``access_write_data[17]``, ``flags[17]``) are on
no chain. ``make handoff-eco`` writes release 2.2's views into
``build/handoff_eco`` as ``make handoff`` writes release 2.1's, with the
abstract's pins equal to release 1.1's.


Speed grades
============

Release 3.0 is one layout signed off at two speed grades: the core clock at
79.488 MHz (12.58 ns) and at 100 MHz (10.00 ns), both at ss 1.60 V 100 C.
Everything else is the same in both grades, the register clock, the scan
clock, the uncertainty, the derates and the port budgets in nanoseconds
included, so each port leaves the chip the same time in either grade. At
100 MHz the frame of nine cycles is shorter, and the sample source must fill
it (see Petworth-SWA ports and registers). The workload power is limited to
95 mW at 79.488 MHz and 107 mW at 100 MHz.

A chip that clocks the block at 79.488 MHz reads the ``swa_79mhz_*`` files,
and one that clocks it at 100 MHz reads the ``swa_100mhz_*`` files. The
timing models, parasitics, netlist and layout are the same for both. The
constraint source itself takes the grade from ``CORE_PERIOD`` (12.58 or
10.0).

Compact derivative
==================

The compact derivative is the same block on a smaller outline, for a chip
that has less room beside the crosstalk canceller. Its function, ports,
registers, netlist and constraints are those of the standard block, and it is
signed off at 79.488 MHz only. Its outline is the same L, 2,769.20 x
1,846.41 um (5.113 mm2) with the notch of 1,107.68 x 831.85 um at its
northeast corner, so the inner corner lies at (1,661.52, 1,014.56) um. The
pins keep their edges, layers, sizes and order. Samples enter on the west
edge between 824.5 and 961.2 um, outputs leave on the south edge between 26.2
and 205.6 um, the timing error, tick and scan ports lie on the notch's west
edge between 1,034.6 and 1,619.4 um, and the register port on its south edge
between 1,682.2 and 2,459.6 um. ``make handoff-pins OUTLINE=compact`` holds
the abstract's signal pins to release 1.1's in everything but their places.

``make handoff OUTLINE=compact`` writes its views into
``build/handoff_compact``: GDS, DEF, LEF, Liberty and SPEF at three corners,
the netlist, the SRAM view and the six ``swa_79mhz_*`` stand-alone SDC files.
The block is fed at the met5 strap ends on its west and east edges, as the
standard one is. From release 3.2 a met5 strap pair lies on the upper supply
bars of each row of macros, and six feed pins move against release 3.1
(strap centres): VDD from 726.43 to 718.27 um on both edges and from 1,787.23
to 1,779.07 um on the west edge, and VSS from 723.03 to 721.67 um on both
edges and from 1,783.83 to 1,782.47 um on the west edge. A chip grid that
met release 3.1's pins must meet these. ``make handoff-pins OUTLINE=compact``
holds the abstract's supply pins to ``tests/cases/compact_supply_pins.txt``.
Its static drop is 0.535% of the 3% that the chip shares out (runs/030;
0.929% in release 3.1).

Short-reach derivative
======================

The short-reach derivative is the same block with half the buffer, for a
distribution point whose lines' skew stays within 504 31/32 samples
(14.29 us at 35.328 Msps). Each line holds 512 samples instead of 1,024, so
the accepted offsets run from 128 to 16,287 (1/32 sample), and an offset
beyond that is refused with FLAGS.overrun set, as in the standard block. Its
ports, registers, clocks, modes, latency and constraint source are the
standard block's, and it is signed off at 79.488 MHz only. Software tells it
apart by ID, which reads 0x5357_5302 (block code 0x535753) where the standard
block reads 0x5357_4102. The buffers count as filled from frame 129 instead
of 257, so output can start 14.6 us after lock instead of 29.1 us.

Its outline is the same L, 2,657.88 x 1,771.77 um (4.709 mm2), with the
notch of 1,063.06 x 798.01 um at its northeast corner, so the inner corner
lies at (1,594.82, 973.76) um. The pins keep their edges, layers, sizes and
order. Samples enter on the west edge between 700.1 and 1,019.0 um, outputs
leave on the south edge between 26.2 and 189.1 um, the clocks, resets, timing
error, tick and scan ports lie on the notch's west edge between 993.8 and
1,562.3 um, and the register port with its clock and reset on the notch's
south edge between 1,615.1 and 2,370.4 um (pin centres, release 4.3's
layout).

``make handoff OUTLINE=short`` writes its views into ``build/handoff_short``,
with the six ``swa_79mhz_*`` stand-alone SDC files and the derivative's IHP
reference netlist. The block is fed at the met5 strap ends on its west and
east edges. Its straps follow the 256x32 macro's supply bars, so the feed pins
lie where its own list ``tests/cases/short_supply_pins.txt`` gives them, and
``make handoff-pins OUTLINE=short`` holds the abstract to that list.

Hand-off views
==============

``make handoff`` builds the hand-off views from the routed sky130 database
into ``build/handoff``, and copies the IHP reference beside them. Release 3.0,
like releases 2.0 and 2.1, is a new layout with the ports, pin shapes, pin
order and outline of releases 1.0 and 1.1, so the chip's floorplan and routing
to the block stay as they are. Its LEF abstract has the pins of release 1.1, and
differs from it in the obstruction rectangles that follow the new placement
and routing (runs/023 for release 2.0, runs/024 for release 2.1).
The timing models, parasitics, netlist, GDS and DEF are new. The workload
power at tt was 93.1 mW in release 2.0 (runs/023) and is
92.17 mW in release 2.1, against 119.6 mW for
release 1.1, an estimate that rests on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contains
     - Leaves out
   * - ``swa.gds``
     - routed layout with the SRAM macros merged and metal fill, pins on the
       drawing datatype as well as the pin datatype
     - any shape in the notch, fill included
   * - ``swa.lef``
     - abstract of the full 3197.92 x 2132.06 um rectangle with pins,
       supply pins and obstructions that follow the drawn shapes
     - the notch, which holds no obstruction, so the chip's cells and its
       routes to the notch-edge pins can use it
   * - ``swa_slow.lib``, ``swa_typical.lib``, ``swa_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
       -40 C in the functional mode, each written in a session of its own
     - the shift mode, OCV derate on the output arcs, the driving cell of
       the constraints, and the register crossing's bounds given with
       ``-to``
   * - ``swa_slow.spef``, ``swa_typical.spef``, ``swa_fast.spef``
     - parasitics extracted with the kit's max, nominal and min RC rules and
       its nominal via resistance at every corner
     - coupling to the chip's wires over the block
   * - ``swa.v``
     - routed netlist with the scan chains stitched, the clock trees and
       the repair, pin and hold buffers
     - fill and tap cells, which carry no signal
   * - ``swa.def``
     - routed DEF with placement, wiring and the power grid
     - the routing obstructions of the notch, which the flow held only
       until routing
   * - ``swa_GRADE_MODE_CORNER.sdc`` for the grades ``79mhz`` and
       ``100mhz``, the modes ``func`` and ``shift`` and the corners
       ``slow``, ``typical`` and ``fast``
     - stand-alone constraints of one grade and mode at one corner, with
       the port delays counted from a named register clock pin of that
       corner
     - the other grade, mode and corners, so each file fits its own corner
       only
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``
     - the SRAM view that the block was timed with, the kit's typical view
       with every input held to 0.15 ns in place of its 0.04 ns limits
     - other corners, which the kit does not provide
   * - ``swa_ihp.v``
     - IHP reference netlist of the same RTL, buffered for its Liberty
       limits
     - placement, clock trees and hold repair, since it has no layout
   * - ``swa_ihp_timing.tsv``
     - the reference's setup and hold at slow and fast in both modes, with
       ideal clocks, and setup with the synthesis wire estimate
     - wires beyond that estimate

The block's constraints come as twelve stand-alone SDC files,
``swa_GRADE_MODE_CORNER.sdc``, six for each grade, for the modes ``func`` and
``shift`` at the corners slow (ss 1.60 V 100 C), fast (ff 1.95 V -40 C) and
typical (tt 1.80 V 25 C). The shift files of the two grades are the same.
Each is written from a timing session of the extracted layout at that corner,
which reads the constraint source as the sign-off does. The port delays count
from a named register clock pin, the one nearest the mean clock arrival at
that corner, and the chip's timer works out that pin's latency itself. The
pin differs by corner, so the chip must read the file of the corner that it
times. A file read at another corner moved the port slacks by up to 57 ps.
The files source nothing, name no library and use the Liberty's units. They
hold the mode's clocks and the case analysis on ``scan_en`` and
``test_mode`` (0 in ``func``, 1 in ``shift``), the uncertainties, the
derates (the SRAM's included), the driving cell and load of every port, the
0.5 ns transition limit, and the bounds on the resets and the register
crossing. The hand-off also carries the SRAM view that the block was timed
with. The SPEF files are extracted as the sign-off extracts them, with the
kit's RC rules of each corner and its nominal via resistance at every
corner. Timed alone, the netlist, SPEF and SDC give the sign-off's worst
setup and hold (``make handoff-sdc-check`` showed a difference of 0.0 ps in
both modes on release 2.0's layout). The SPEF names 18 antenna diodes that
``swa.v`` leaves out, which a timer reports as unknown instances.

The timing models are written without the driving cell of the constraints,
so the chip's own drivers are not counted twice. The chip's timing must apply
its own 5% derate to the block's arcs.

Figures on the macros are estimates, because the sky130 SRAM has typical
views only. Every SRAM input and clock pin is driven by a buffer placed at
the pin, which holds its slew at ss to 0.128 ns or less (runs/015 and 017,
0.108 ns in release 2.1). Every
table of the SRAM's view stops at 0.04 ns of input slew, so its setup, hold
and clock-to-output at these pins are still an extrapolation of a
typical-only view, and an estimate.
