SRAM input slew
===============

Every delay and constraint table of the sky130 SRAM's Liberty view is indexed to 0.04 ns of
input slew at most, and its setup and hold tables are flat. In the signed-off layout of run
012 the address, data and chip-select pins saw up to 0.433 ns at ss, held only by the 0.5 ns
limit of the constraint source, and the clock pins up to 0.272 ns. The macro's checks at those
pins were read ten times beyond the tables' range, where the view cannot show the setup growth
of a slow edge.

Cause and fix
-------------

Each macro input hung on the end of a long wire from the logic: the fetch unit's address, the
write path's data and the line's chip selects. Repair had buffered those nets only to the
0.5 ns limit, and the last wire segment ran up to a few hundred microns to the pin.

The flow now drives every macro input that logic drives (``addr0``, ``addr1``, ``din0``,
``csb0``, ``csb1``) from a ``buf_4`` placed at the pin, after the clock trees are built, 416
buffers in all. ``web0`` and ``wmask0`` are tied to constants and keep their tie cells, whose
slew is 0.002 ns. Each macro clock pin gets a ``clkbuf_4`` at the pin behind its leaf or row of
buffers. The buffer and the short net to the pin are kept from repair, so that no hold delay
cell can land between them.

Three things went wrong on the way, and each was fixed in the flow:

- The first run left ``u_line_buffer_5.u_sram.u_macro/din0[29]`` at 0.273 ns, because its
  buffer was legalized 186 um away. The south edge of line 5 faces line 7's capture band, and
  the legalizer keeps cells that are not members out of a band. A buffer whose pin faces a band
  now joins it (128 of the 416). This run is also the bad input on which the new report
  (``make macro-pin-report``) was seen to fail::

      u_line_buffer_5.u_sram.u_macro/din0[29]: slew 0.273 ns above 0.150 ns
      macro pin report: 1 misses, see build/pnr/sky130/macro_pins_slow_func.rpt

- A hold buffer inserted after the flow's last design repair drove ``out_data[50]`` over
  187 um and routed at 0.67 ns. Slew and load are now repaired once more on the global routes,
  with 30% slew margin, and hold after that. That repair first sped up the input port buffers
  and took hold at ff to +0.039 ns, because the flow's hold estimate at the core inputs runs
  about 0.06 ns above the extracted figure. The flow now times the core inputs' hold 0.1 ns
  early, and the register port's 0.15 ns early, since in shift the register side lags the clk
  mean at ff by about 0.13 ns (+0.0125 ns at ``reg_addr[14]`` in one run).

- The tree builder sizes each driver for the loads it saw, and two of the nets that took
  macro clock loads had a ``clkbuf_1``: one register clock pin reached 186 ps at tt and a
  buffer row's input 0.503 ns at ss. Such a driver is now swapped for a ``clkbuf_4``.

The constraint language sets a slew limit on ports, clocks and the design, not on a pin, and
the timer refused ``set_max_transition`` on the macro pins. The 0.15 ns figure is therefore
held in the layout's run-time copy of the view (``constraints/sram_liberty.py --pin-slew``),
which the flow's repair reads, and checked by ``make macro-pin-report`` at ss and ff in both
modes, a step of ``make signoff``. Sign-off itself still holds the listed address and mask pins
to the constraint source's 0.5 ns.

Results
-------

Before: the layout of run 012 (commit a8257a0), rebuilt at 02977e7. After: the layout at
commit 5b08965. Figures by ``scripts/macro_pins.tcl`` on the
parasitics that sign-off extracted for each layout (``signoff run --only`` with the slack,
electrical, clocks, routing, antenna, placement and macros checks), worst over the eight
macros. Setup and hold are the macro's own checks at each pin group. ``clk1`` setup is the
read capture from the macro's clock pin.

============================  ===========  ===========  ===========  ===========
figure (ns)                   ss before    ss after     ff before    ff after
============================  ===========  ===========  ===========  ===========
slew, ``addr0``               0.433        0.125        0.187        0.053
slew, ``addr1``               0.321        0.097        0.136        0.041
slew, ``din0``                0.370        0.126        0.171        0.053
slew, ``csb0`` / ``csb1``     0.286/0.241  0.091/0.088  0.131/0.104  0.038/0.038
slew, ``clk0`` / ``clk1``     0.272/0.232  0.103/0.101  0.120/0.110  0.044/0.043
setup, inputs, func           +6.508       +5.855       +10.185      +9.931
hold, inputs, func            +1.052       +0.968       +0.314       +0.283
read capture, ``clk1``        +3.820       +3.339       +4.834       +4.607
============================  ===========  ===========  ===========  ===========

In shift the input pins' hold is the same as in func, and their setup has over 33 ns. The
worst slew at any macro input is now 0.126 ns at ss, against the aim of about 0.15 ns. Read
capture lost 0.48 ns, since the clock pin buffer adds its delay to the macro's clock.

The quick sign-off of the new layout passed all seven checks it ran, with setup +3.032 ns
and hold +0.105 ns at ff in both modes (run 012: +2.328 and +0.091 ns), and 298,080 um2 of
cell area (292,735). Global routing ends with 30 tracks over the adjusted capacity on 29
gcell edges (79 on 69 before), all with free tracks, so no gcell edge is short of real
tracks. The tightest area is 98% of what detailed routing can fill, and detailed routing ends
with 0 violations.

The whole sign-off of commit 993c24e, in a work tree with the same layout, passed every check
but ``record``, whose table still held run 012's setup (+2.328 ns against +3.032 ns now).
``runs/signoff.csv`` was taken from this run. Its figures::

    figures: bench_beats_per_cycle=0.8889 bench_latency_cycles=10 bench_cycles=42737 synth_cells=15303
    die_area_um2=6.8182e+06 core_area_um2=6.7526e+06 cell_area_um2=2.9808e+05 wire_length_um=2.0734e+06
    power_mw=120.08 period_ns=12.58 setup_slack_ns=3.0316 hold_slack_ns=0.1053 timed_endpoints=17166
    SIGNOFF FAIL swa (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clk tree of this layout differs from run 012's. The tree builder's result moves with the
constraints, and with the port margins above it built 326 buffers (377 before) with a mean
register insertion of 4.15 ns at ss, against about 3.1 ns. Port skew is 0.201 ns at ss in func
and 0.324 ns in shift, and the clock pin slew at tt 121 ps, all within their limits.

The clock tree of this layout took the slower clkbuf family. The flow now names the tree's
cells, and the release figures are those of that layout (runs/017).

Not checked
-----------

Every figure at the macro pins still rests on a typical-only view extrapolated beyond its
0.04 ns slew axis, with the derate of the plan, so it remains an estimate. A slew of about
0.1 ns is still two and a half times the tables' range. Sign-off does not hold the pins to
0.15 ns, only the project's report does.
