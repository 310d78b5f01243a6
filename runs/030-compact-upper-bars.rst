======================================================================
Run 030: the compact layout's upper supply bars and density caps (3.2)
======================================================================

Release 3.2 joins each turned SRAM of the compact layout to the supply grid at
its upper met4 bars as well as its lower ones, and caps the placement density
over the logic band and the channel mouths (plan, "Rows and supply grid" and
"Arrangements judged"). The macros, channels, pins, netlist, constraint source
and flow settings are release 3.1's. Layout commands: ``make layout-final
OUTLINE=compact`` at commit b26d0e2, whose flow scripts are those of the
release; later commits changed checks and documents only.

Grid tries
----------

Each try ran the grid step alone on the compact layout's floorplan database
(``2_3_floorplan_tapcell.odb``), with the release 3.1 grid script and the
commands below added, in ``build/pnr/pdn_try``. The grid generator's messages
decided each one.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Try
     - Grid commands added
     - Messages and finding
   * - 0
     - release 3.1's try: a VDD/VSS strap pair in the macro grid, 1.6 um wide,
       1.8 um apart, centred 677.47 um above each macro's lower edge
       (``add_pdn_stripe -grid macros -layer met5 ... -starts_with POWER
       -number_of_straps 1``)
     - PDN-0232 on all eight macro grids ("does not contain any shapes or
       vias"), then PDN-0233, and the run stops. The lower bars' vias are
       gone as well: with a strap of its own, the macro grid holds met5 over
       the macro and its halo against the core's straps.
   * - 0b
     - try 0 without the core grid's met5 straps and their connection
     - PDN-0232 on all eight again, so the core's straps are not the cause;
       the generator adds that connecting met3 to met4 would not make the
       grid whole either (PDN-0261). With the connection kept and no core
       strap, PDN-0113 (no met5 shape to connect to).
   * - 0c, 0d
     - try 0b with the pair on the lower bars (2.23 um, VSS first), and at
       300 um, across the middle of the macro
     - PDN-0232 on all eight: the macro grid keeps no met5 strap of its own in
       any position.
   * - 0e
     - try 0c with the macro grid taken to the macro's boundary
       (``-grid_over_boundary``)
     - PDN-0232 on all eight.
   * - 1
     - the pair in the core grid, laid before the regular straps: offset
       712.83 um from the core's lower edge, pitch 1,060.8 um (the rows'
       distance), ``-starts_with POWER -spacing 1.8 -extend_to_boundary``
     - no warning. The pair lies on the upper bars of both rows, and the
       regular pair above it (723.03 and 726.43 um, 1,783.83 and 1,787.23 um)
       is left out. Release 3.1's eight PDN-0110 warnings (no via where the
       regular VSS strap overlapped the upper VSS bar by 0.31 um) are gone.
       The release.

Try 1 was a hand-written script; the release lays the same commands from the
floorplan data (``::floorplan_met5_upper_strap {1.6 1060.8 712.83 1.8
POWER}``, written by ``flow/floorplan.py`` for the compact outline only).
The standard outline's floorplan files and its final DEF are unchanged
(below).

The floorplan check on the routed DEF (``make floorplan-check
floorplan-check-upper-bad OUTLINE=compact FLOORPLAN_DEF=build/pnr/compact/final.def
FLOORPLAN_OPTIONS=--final``)::

    supply bars joined to met5 along their length: 32 of 32 (least share of cuts under a strap 99.56%)
    floorplan check: pass
    line 4: 2 straps cut over x 762.22 to 1178.76 um, 2 vias removed
    FAIL line 4's upper VDD bar at y 717.40 is joined to met5 along 0.00 of 407.02 um, with a gap of 407.02 um
    FAIL line 4's upper VSS bar at y 720.80 is joined to met5 along 0.00 of 413.82 um, with a gap of 413.82 um

Release 3.1's routed DEF gives 16 of 32 on the same check, failing on each of
the 16 upper bars.

The drop inside each macro's ring, which static analysis cannot see, is
estimated in the plan with the macro's 3.3 mA drawn evenly along its height
and 9.1 ohm for the ring's two met3 sides in parallel: 15.2 mV (0.84%) with
only the lower bars joined (release 3.1, design review row 69) and 3.8 mV
(0.21%) with both pairs joined (release 3.2).

Density caps at global route
----------------------------

Release 3.1's global route reported 125 tracks, but on a second model: its
first pass ended at 533 tracks with 60 gcell edges short of any free track, and the router then routed met3 and met4 off
their tracks (warning GRT-9013), raising their capacity from 358,697 to
401,258 and from 261,271 to 372,138. No run below needed the second model, so
each is compared with 533 (the message of commit b26d0e2 gives 643, a figure from an earlier pass of the same run). Every run is a full placement and global route of
the compact layout at 10.00 ns, with ``scripts/congestion_map.py`` for the map.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Caps (logic band; mouths)
     - Overflow
     - Where, from the map
   * - none (release 3.1, first model)
     - 533
     - band's west half (x 400 to 950 um), met1 and met3 across
   * - 60%; none
     - 270
     - the band clear; the top row's channel mouths, met2 (178 tracks)
   * - 50%; none
     - 819
     - mouths and channels, met2 (702)
   * - 60%; 30%
     - 102
     - a few tracks at the bottom row's mouths
   * - 60%; 15%
     - 86
     - taken: met1 55, met3 29, met2 2; sides of the bottom row's read
       channel mouths (x 700 to 760 and 1,600 to 1,650 um) and line 3's west
       corner
   * - 60%; 15%, placement routability-driven
     - 86
     - the same placement; the option changed nothing
   * - 55%; 15%
     - 337
     - the top row's write channel mouth (x 950 to 980 um)
   * - 60%; 15% reaching over the macros' corners and 60 um into the band
     - 213
     - bottom row's mouths
   * - none; 15%
     - 1,111
     - band's west half, as release 3.1

The overflow does not fall steadily with the caps, so the search stopped at the
best figure. The 86 tracks left are each one to three tracks on an edge. The
router reports all of them over the adjusted capacity with free tracks left
(GRT-9010; met1 holds 45% of its tracks back for pins), and the tightest area
needs 103% of what detailed routing can fill, on none of the die above 100%.
Detailed routing started from 831 violations (release 3.1: 2,965), went 346,
136, 47, 9 and 0 in its optimization passes, and ended with none and 0.1% of
the wire off the tracks. The count is therefore not a shortage of tracks.
Routed at 10.00 ns, setup +0.437 ns and hold +0.101 ns before the routed
repair (release 3.1: +0.224 ns).

Standard layout
---------------

The standard layout rebuilt with commit b26d0e2's scripts (``make
layout-final`` in a clone of that tree, with the same netlist) to the same
final DEF, sha256 e51284358740..., so its sign-offs of runs/028 stand.

Sign-off
--------

``signoff run signoff/swa_compact.toml -j 12 --record`` on the layout of commit
b26d0e2's scripts, in the work tree at commit ab8da16 (documents and checks
ahead of b26d0e2 only)::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 104 pin shapes on met5; VSS over its 105 pin shapes on met5
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS swa_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routed layout's final DEF has sha256 814ad4eacc7f... (release 3.1's:
0303f6069bbf...). The figures are written to ``runs/signoff.csv``. Release 3.1's come from its
sign-off's ``report.json`` (runs/029), kept before this run replaced the
folder.

.. list-table:: Compact layout at 79.488 MHz, release 3.1 against 3.2
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 3.1 (runs/029)
     - Release 3.2
   * - Static IR drop, worst rail
     - 0.929% (16.7 mV)
     - 0.535% (9.6 mV)
   * - Workload power at tt
     - 91.80 mW
     - 92.18 mW
   * - Setup at ss, func; hold at ff
     - +2.911 ns; +0.121 ns (shift)
     - +3.156 ns; +0.104 ns (func and shift)
   * - Global route overflow
     - 125 tracks (second model), 533 (first)
     - 86 tracks (first model, all with free tracks)
   * - Detailed route, first pass to last
     - 2,965 to 0 violations
     - 831 to 0 violations
   * - Router, DRC, LVS and antenna violations
     - none
     - none
   * - Placed cells; cell area
     - 30,195; 0.3055 mm2
     - 29,536; 0.3030 mm2
   * - Wire length
     - 2.065 m
     - 2.180 m
   * - Clock power; port skew
     - 6.26 mW; 0.213 ns
     - 6.39 mW; 0.155 ns

The drop fell by 42%: the analysis attaches each macro's current at the
grid's vias, which now lie on both pairs of bars instead of the lower one.
The band's logic spread under the caps, which lengthened the wire by 5.5% and
cost 0.38 mW, within the 95 mW limit.

Worst slack by path class (``scripts/path_classes.tcl`` with the sign-off's
extraction at 12.58 ns, func mode; setup at ss, hold at ff, every endpoint
sorted by ``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup 3.1
     - Setup 3.2
     - Hold 3.1
     - Hold 3.2
   * - multiply stage 2 (cycle 8)
     - +2.910
     - +3.155
     - +0.133
     - +0.128
   * - input ports
     - +2.996
     - +3.243
     - +0.217
     - +0.209
   * - sum stage (cycle 9)
     - +3.018
     - +3.457
     - +0.746
     - +0.488
   * - timing loop
     - +3.290
     - +3.531
     - +0.137
     - +0.136
   * - read capture (half cycle)
     - +3.547
     - +3.459
     - +6.571
     - +6.157
   * - pointers
     - +3.553
     - +3.566
     - +0.141
     - +0.137
   * - register crossing
     - +3.756
     - +3.427
     - +0.143
     - +0.182
   * - output ports
     - +4.078
     - +3.971
     - +0.138
     - +0.226
   * - fetch unit
     - +5.541
     - +5.285
     - +0.129
     - +0.114
   * - SRAM inputs
     - +5.788
     - +5.921
     - +0.254
     - +0.230
   * - multiply stage 1 (cycle 7)
     - +5.988
     - +6.094
     - +0.138
     - +0.104
   * - captured word wire
     - +7.395
     - +6.962
     - +0.299
     - +0.293
   * - reset recovery
     - +8.718
     - +8.881
     - +0.183
     - +0.149

No class fails. The worst hold, +0.104 ns in the interpolator's first multiply
stage, is the sign-off's hold figure.

Own checks on the new compact layout
------------------------------------

Run in the work tree with ``OUTLINE=compact`` on the layout of b26d0e2's
scripts; all passed:

* floorplan check on the placed and the final DEF, 32 of 32 supply bars
  joined (least share of cuts under a strap 99.56%), starting utilization
  59.5%, chains 443 to 444; the copies without spare group 13, with line 0's
  macro turned, and without line 4's upper straps all fail as they must;
* scan flush: 8 chains, 508 shift cycles;
* clock report: clk 3,513 sinks, insertion 0.984 to 1.080 ns at ss, spread
  0.096 ns; reg_clk 79 sinks, spread 0.011 ns;
* SRAM pin report: the worst input slew 0.051 ns (line 7's ``din0[30]``);
* reset roots 0.225 and 0.204 ns against 0.40 ns, and the copy with tripled
  root capacitance fails;
* four-state run of the routed netlist: 0 unknown values;
* kit comparison of the routed netlist against the IHP netlist in the
  workload, loop hold, dropped tick and reset scenarios: identical;
* metal-only trial (revision 0x03 by one spare mux2, ``g_spare[19]``): the
  trial sign-off's frozen, slack, routing, antenna, DRC and LVS checks pass,
  the 34 base layers equal the start's (the copies with one li1 or poly
  square differ), and the trial's routed netlist reads 0x53574103 against the
  reference (1,606 s with its sign-off);
* hand-off: ``make handoff-check``, ``handoff-pins`` with the supply pins'
  list and ``handoff-sdc-check`` (stand-alone timing within 10 ps of the
  sign-off in 12 comparisons) pass, with their bad copies.
