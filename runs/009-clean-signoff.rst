Hand-off views and sign-off from a clean checkout
=================================================

This run made the hand-off views for the first time and then ran ``make signoff`` in a fresh
clone of commit 119f372 with an empty build folder: synthesis, the layout to GDS, the whole
sign-off, the views, the IHP reference's timing and checks, and the project's own checks.

Fill in the notch
-----------------

The first abstract LEF, written from the layout of run 008, blocked the notch on met1 to met5,
so the chip could not have reached the pins on the notch's edges. The views check stopped on
it::

    check_views: LEF obstruction on met1 at 1918.04 5.2 2284.36 2123.82 lies in the notch

The cause was metal fill. The notch's routing obstructions keep the router out, but the fill
step reads no obstruction and had placed 984,046 of its 1,924,390 shapes in the notch. A hook
after the fill step (``flow/fill.tcl``) now removes every fill shape that touches the notch::

    [INFO FLW-0960] 984046 fill shapes removed from the notch, 940344 kept

The abstract then leaves the notch open, and the check passes. Fill does not enter the
sign-off's extraction, so every sign-off figure stayed as it was in run 008, to the last digit.

``make signoff``
----------------

=============  ======  ========  ===========================================================
step           result  time (s)  figures
=============  ======  ========  ===========================================================
layout         pass    152       synthesis, placement, trees, routing, fill and GDS
signoff        pass    1213      SIGNOFF PASS swa: 30 passed, record included
handoff        pass    34        views of three corners, check passed
ihp_timing     pass    11        slow func setup +5.080 ns, hold -0.634 ns (runs/007)
ihp_checks     pass    138       early run 4 passed; netlist checks 9 passed
floorplan      pass    2         die 3197.92 x 2132.06 um, 8 macros, 264 signal pins
scan_flush     pass    2         8 chains, 499 shift cycles
clocks         pass    8         see below
fourstate      pass    4         no control output unknown after reset
kits           pass    5         identical outputs on identical cycles
=============  ======  ========  ===========================================================

The sign-off's last lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock trees on the routed layout (flow extraction):

=========  ======  =====  ================  ===========
clock      corner  sinks  insertion (ns)    spread (ns)
=========  ======  =====  ================  ===========
clk        ss      3395   2.845 to 3.268    0.423
clk        ff      3395   1.062 to 1.241    0.179
reg_clk    ss      78     1.147 to 1.159    0.012
reg_clk    ff      78     0.423 to 0.432    0.010
=========  ======  =====  ================  ===========

Hand-off views
--------------

``make handoff`` writes the abstract and each corner's timing model and parasitics in a session
of its own, because a session with several corners gives the fast view the slow delays. Each
corner is extracted with the kit's RC rules and via resistance for that corner (max RC at ss,
min at ff, nominal at tt), and its model is written from the constraints without the driving
cell, which would otherwise be counted into every arc. Late arcs at 0.1 ns transition and
10 fF load:

=======  ================  =====================  =================  ============
corner   clk to out_valid  worst clock to output  setup of in_valid  SPEF total C
=======  ================  =====================  =================  ============
ss       5.728 ns          5.961 ns               -1.872 ns          392.0 pF
tt       3.033 ns          3.112 ns               -1.040 ns          348.1 pF
ff       1.938 ns          1.992 ns               -0.686 ns          310.0 pF
=======  ================  =====================  =================  ============

``scripts/check_views.py`` was seen to fail on each of these bad inputs, in a scratch folder:

==============================================  =================================================
input                                           result
==============================================  =================================================
slow Liberty copied over the fast one           fast view at 1.60 V 100 C, not 1.95 V -40 C
slow delays under a fast header                 clock to out_sym_start 4.849 ns at fast, not less
                                                than at slow
fast Liberty cut short                          does not parse, group pin not closed
fast Liberty or typical SPEF missing            missing or empty
a LEF pin removed, cell renamed, outputs        each stopped with its reason
turned into inputs
abstract of the layout with fill in the notch   obstruction in the notch (above)
==============================================  =================================================

Not checked: the timing models carry no OCV derate on their output arcs, so the chip must apply
its own, and they leave out the exceptions given with ``-through`` or ``-to``, which are the
bounds on the register port crossing. The abstract has no antenna figures. The SRAM's typical
view makes every macro path in the models an estimate.
