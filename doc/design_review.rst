==========================
Petworth-SWA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the block implementation specification and the
architecture plan. They worked concrete cases through it, recomputed its
budgets and reported the faults they could show, each with its failing case.
Rows 1 to 10 are that review. Rows 11 to 15 come from a second review of the
corrected plan. Rows 16 to 26 come from a review of release 1.1 (the LOOP_HOLD
register and its ECO plan) by a reviewer who had only the specification and
the plan, before the patch was written. They name the ECO configurations and
targets that release 1.1's own commit ran (README, release table); since
release 2.0 the functional rows (19 to 22 and 25) are covered by the same
testbench runs on the RTL, and the layout rows (16 to 18, 23 and 24) apply to
release 1.1 only. Rows 27 to 35 come from a review of
release 2.0 (LOOP_HOLD in the RTL, a clock gate on each SRAM port and the
core reset tree) by a reviewer who had the specification, the plan and the
three changes, before the changes were final. Rows 36 to 51 come from a
review of release 2.1 (spare cells, the metal-programmable revision byte, the
core reset roots, the metal-only change method and the stand-alone hand-off
constraints), read against the specification, the plan, the RTL and the
flow scripts. Rows 52 to 57 come from a review of release 2.2 (FLAGS.tick_dropped
and revision 0x02 in metal alone) by a reviewer who had the specification,
the plan, the interface text of the change and the ECO plan with its change
list, before the change was laid out; its timing figures are estimates from
placement parasitics. Rows 58 to 67 come from a review of release 3.0 (release
2.2's function in the RTL and the 100 MHz speed grade on a new layout) by a
reviewer who had the specification, the plan and the plan of the changes,
before the RTL changed. Rows 68 to 74 come from a review of the compact
derivative (release 3.1) by a reviewer who had the specification and the
plan, before its layout was routed. Rows 75 to 81 come from a review of
release 3.2's supply change by a reviewer who had the specification, the plan
and the change, with the grid generator's output at the floorplan stage,
while the placement trials ran and before the layout was signed off. Rows 82
to 89 come from a review of the short-reach derivative (release 4.0, eight
256x32 macros) by a reviewer who had the specification, the plan, the ports
and registers document and the change, before the derivative's RTL and
layout were built. Its macro timing, power and drop figures rest on
typical-only views and are estimates. Rows 90 and 91 record two faults of
release 4.0, each shown by a simulated case after that release, and their
fixes in release 4.1. Row 92 records a limit of the register crossing that its
proof over every interleaving of the two clocks found after release 4.1. Row
93 records a fault of release 4.1, shown by simulated cases after that
release, and its fix in release 4.2. Row 94 records a fault of release 4.2,
shown by a simulated case after that release, and its fix in release 4.3. The plan and the specification were fixed for every row, and
each row names the testbench run or flow run that must cover it. Testbench
runs are ``tb/swa_tb.sv`` with ``+test=NAME``, run by the sign-off's bench
check in Verilator. A row is marked passing once the runs that cover it pass,
with the run named in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With the line order free in every frame, line 7 can take slot 8 of one
       frame and slot 0 of the next. Its two beats then need two writes and
       two reads on one macro in one cycle, and at the one-frame delay the
       latency beyond the delay reaches 18 cycles.
     - high
     - Each line keeps its slot, learned after reset. A beat that breaks the
       pattern is a tag error, counted and flagged, and its line gets a zero
       beat.
     - ``+test=slot_change``
     - passing, sign-off run 017
   * - 2
     - Subtracting the mean of the integral terms only leaves the
       proportional path free. A common drift of 1/32 sample per symbol then
       still ramps every offset at 125 samples per second, and all lines
       overrun together within seconds.
     - high
     - First fixed by subtracting the mean error before both paths. Row 11
       replaces that fix. The loop now runs on each line's full error, so a
       common drift is tracked on purpose, and the mean is status only. A
       drift that outlasts the delay range is refused and flagged (row 12).
     - ``+test=loop_common``, ``+test=loop_single``
     - passing, sign-off run 017
   * - 3
     - After reset with a delay of 1,000 samples and an early first tick, the
       first window reads macro words that were never written, so
       ``out_data`` is unknown in simulation and random in silicon.
     - medium
     - The window is forced to zero until the buffers are filled (257
       frames), a symbol is output only if filled at its start, and
       ``out_data`` is zero while ``out_valid`` is low.
     - ``+test=early_tick``, ``+test=core_reset``, and the four-state run after reset (``make fourstate``)
     - passing, sign-off run 017 and runs/002
   * - 4
     - Writes precede reads, so delays of 1,022 and 1,023 samples read words
       that the same beat has overwritten. A 10-bit offset also wraps (base 5
       plus phase -10 reads as 1,019) and passes the overrun check.
     - high
     - The offset is formed in signed arithmetic with 12 integer bits. The
       accepted delay is 4 to 1020 samples with any phase, and anything
       outside is refused and flagged.
     - ``+test=bounds``
     - passing, sign-off run 017
   * - 5
     - Budgets given for one mode only leave ``scan_out`` unconstrained in
       ``func`` and the functional outputs unconstrained in ``shift``, on
       both kits.
     - high
     - The one constraint source gives every port a budget in both modes,
       ``scan_out`` included, driven by a functional register.
     - ``signoff run signoff/swa.toml --early`` (``make early``) and ``signoff run signoff/swa_ihp.toml --early`` (``make early-ihp``) in CI; the flow stops on an unconstrained endpoint; the sdc and constrained checks of the whole run
     - passing, sign-off run 017
   * - 6
     - A register-side reset 2 ns after a write request rises clears address
       and data while the core's synchronizer has already caught the request,
       so the core writes 0 to address 0 with no acknowledge.
     - high
     - The hold registers have no reset, and the core takes them on the
       synchronized rising request. After a register-side reset that side
       waits for the core (row 13).
     - ``+test=reg_reset``
     - passing, sign-off run 017
   * - 7
     - Measured by impulse on a single sample, the latency beyond a 5-sample
       delay is 16.75 cycles, because a sample lasts 2.25 cycles and beat
       boundaries add up to 6.75 cycles.
     - medium
     - Latency is measured beat to beat with the delay a whole number of
       frames and phase 0, and the delay refers to tap A.
     - ``+test=workload`` (``FIGURE latency_cycles``, at most 11)
     - passing, 10 cycles, sign-off run 017
   * - 8
     - A 2x2 bank cannot face every macro's read and write pins to the logic.
       Channels of 60 um with 40 um halos hold no rows for the capture
       registers, and the far macros lie about 2.4 mm from the interpolator,
       not 1 mm.
     - medium
     - The west bank is mirrored about X and the south bank stays R0, so the
       outer rows read into a 90 um channel with halos of 10 um or less that
       holds their capture registers. Cycle 6 is budgeted for 3 mm of wire.
     - ``scripts/check_floorplan.py`` (``make floorplan-check``) in CI, the placement picture, and the global-route congestion in runs/004
     - passing; 40 tracks over the adjusted capacity on 37 gcell edges, all with free tracks (run 017)
   * - 9
     - A 10% derate on the typical-only macro does not cover ss, 1.60 V,
       100 C. The sibling macro's corner views give more, and its 100 C view
       is about 13 times slower.
     - medium
     - The macros are derated from the kit's corner ratios (row 15). The
       100 C anomaly is recorded, and every macro figure is an estimate.
     - read-capture slack at ss by ``make macro-pin-report`` on the sign-off's parasitics
     - passing, +3.68 ns (estimate), SRAM pin report on the parasitics of sign-off run 017
   * - 10
     - The multipliers are about 18% of the area, not most of it, and one
       step of ``TAPS`` moves about 2,000 cells. At ``TAPS`` = 5 the sum stage
       needs 11.1 to 11.5 ns against about 10.7 ns.
     - medium
     - ``TAPS`` is set within 3 to 5 after the first synthesis to come
       nearest 36,000 placed cells and is never padded (about 27,000 placed). The sum stage takes
       carry-save partial products, and the model reports the interpolation
       error for each ``TAPS``.
     - first synthesis at each ``TAPS`` (runs/synthesis.rst), and sum-stage slack at ss by ``make macro-pin-report`` on the sign-off's parasitics
     - passing, +2.89 ns, SRAM pin report on the parasitics of sign-off run 017
   * - 11
     - With the mean error subtracted before both paths, a drift shared by
       all lines against ``sym_tick`` never reaches the loop. Every window
       then slides off the tick, by one sample in 32 symbols at 1/32 sample
       per symbol, although the loop must remove that drift.
     - high
     - The loop runs on each line's full error, and the mean is reported in
       ERROR_MEAN as status only. This replaces the fix of row 2.
     - ``+test=loop_common``, ``+test=loop_single``, and the model's tests
     - passing, sign-off run 017
   * - 12
     - When an offset is refused, the integrator and phase keep growing.
       The loop winds up against the limit, and a 24-bit phase that wraps can
       bring base plus phase back into range at a wrong offset.
     - high
     - A refused offset keeps the line's offset and phase and empties its
       integrator if its error was applied (row 91), and the line's next
       update moves it by its error alone (row 93), so neither winds up
       against the limit. Both saturate at 24 bits, so base plus phase never
       wraps.
     - ``+test=windup``, ``+test=bounds``
     - passing, sign-off runs 017, 035 and 039
   * - 13
     - After a register-side reset, an acknowledge for the access cut by the
       reset can still arrive from the core. A register side that waits only
       for the acknowledge to be low may go idle first, take the late
       acknowledge for its next request, and return wrong read data or lose a
       write.
     - high
     - After its reset the register side raises a flush request. The core
       answers only when no access is pending and its acknowledge has been
       low for a cycle, and the register side goes idle only after the flush
       acknowledge falls.
     - ``+test=reg_reset``, and in the four-state testbench runs (``make -f tools/bench.mk bench-fourstate``) the assertions that ``tb/swa_reg_cdc_checks.sv`` binds into the crossing
     - passing, sign-off run 017
   * - 14
     - If each line starts its symbol at its own next beat after the tick,
       lines whose slots follow the tick within the frame start a frame
       earlier than the others, so the windows of the lines lie four samples
       apart. Flags derived at the output can also slip against the data.
     - high
     - Frames start after the empty slot, every line starts its symbol at the
       first frame whose slot-0 beat follows the tick, and the window and
       start flags are set at input and travel with the beat.
     - ``+test=tick_midframe``, ``+test=workload``
     - passing, sign-off run 017
   * - 15
     - The derate taken from the sibling macro's views rests on 1.8 V and
       1.7 V data, while the slow corner is at 1.60 V, so it understates the
       macro's delay at the sign-off corner.
     - medium
     - The sibling's largest ss to tt delay ratio is scaled to 1.60 V with
       the standard cells' ss delay ratio between 1.60 V and 1.76 V, and
       applied to the macros' cell delays and checks. Macro figures stay
       estimates.
     - ``constraints/sram_derate.py`` (``make derate``), and read-capture slack at ss by ``make macro-pin-report`` on the sign-off's parasitics
     - passing, +3.68 ns (estimate), SRAM pin report on the parasitics of sign-off run 017
   * - 16
     - The ECO takes fill cells out and puts them back. If the frozen comparison
       counts fill, every refilled gap adds, removes or resizes cells, and the
       targets (at most 140 added, 80 removed, 10 resized) and the kept
       placement fail on fill alone.
     - high
     - The first ECO run showed that the comparison leaves fill out (35 cells
       added, 0 removed, 0 resized, 0 moved). The targets stay as set.
     - frozen check of ``signoff/swa_eco.toml``
     - passing, runs/019
   * - 17
     - Released met1 wires may cross the rows where new cells go, and the plan
       named only global routing, so the new nets would get guides and no
       wires.
     - high
     - Both ECO rounds route in detail with the release's layers after the
       incremental global route. The router moves released wires aside where
       a new cell needs its pins, and sign-off must find no routing, DRC or
       LVS fault.
     - routing, antenna, drc and lvs checks of ``signoff/swa_eco.toml``
     - passing, runs/019
   * - 18
     - All eight hold flops go into one chain, so that chain is eight flops
       longer than the others and a scan load takes eight more shift
       cycles.
     - medium
     - None in the layout. An ECO adds its flops to the chain that passes
       nearest, so chain 3 has 442 flops against 434 or 435. The plan and the
       integration notes say so, and the floorplan check of the ECO allows a
       spread of 9.
     - ``make eco-floorplan-check``, ``make eco-scan-flush``
     - passing, runs/019
   * - 19
     - The update reads the hold bit only when it handles the line. An error
       taken while the bit is set and applied after firmware cleared the bit
       before the next tick still moves the line.
     - medium
     - The specification says that the bit counts at the update, and that
       firmware keeps it set until the first accepted tick after the retrain.
       No hardware change.
     - ``+test=loop_single``, the four-state ``loop_hold`` scenario
     - passing, runs/019
   * - 20
     - If the hold select followed the slot counter instead of the line, a
       non-identity slot map would hold the wrong line.
     - medium
     - The select is the update line register, which holds map[s] and also
       selects BASE and the pending error. The ECO netlist is proved equal
       to the patched RTL.
     - equiv and rtl checks of ``signoff/swa_eco.toml``, ``+test=loop_single``
     - passing, runs/019
   * - 21
     - No testbench run covered LOOP_HOLD, and a write through the crossing
       can land in any core cycle, so the exact-cycle rows cannot be aimed
       from the ports.
     - medium
     - The registers run and a loop run cover the register, and the
       specification says that a testbench must accept the outcome of any
       core cycle up to the acknowledge. Mutants run on the patched copy.
       For the exact cycle, assertions bound into the timing loop check in
       the four-state runs that each selection uses the hold bit of its own
       cycle, and a copy that takes the bit one cycle late fires them.
     - ``+test=registers``, ``+test=loop_single``, mutants of ``signoff/swa_eco.toml``,
       ``make eco-bench-fourstate eco-bench-hold-late``
     - passing, runs/019 and 022
   * - 22
     - If the write clock gate opened only for the release's writable
       addresses, a write of 0x0008 would never reach the hold flops.
     - medium
     - The gate opens on every register write and in reset, so no gate was
       added. The ECO netlist is proved equal to the patched RTL.
     - ``+test=registers`` on the ECO netlist (gate-level runs), equiv check
     - passing, runs/019
   * - 23
     - If the register crossing's exceptions named endpoints, the new flops
       would be unconstrained or timed for hold across clocks.
     - low
     - The new flops take the core-side copies of the held address and data,
       which are ``clk`` registers, so the change adds no crossing path. The
       exceptions are written from the hold registers.
     - constrained and crossings checks of ``signoff/swa_eco.toml``
     - passing, runs/019
   * - 24
     - Resizing the write clock leaf's driver would break the frozen clock
       tree.
     - low
     - No clock cell is resized. The hold flops spread over the nearest
       leaves of the write clock gate, at most two on a leaf.
     - frozen and clocks checks of ``signoff/swa_eco.toml``, ``make eco-clock-report``
     - passing, runs/019
   * - 25
     - The ID register is unchanged, so firmware cannot tell release 1.1 from
       1.0.
     - low
     - Kept, because with LOOP_HOLD = 0 the block must behave exactly as release
       1.0. The specification gives the test (write 0xFF to 0x0008, read it
       back, write 0).
     - ``+test=registers``
     - passing, runs/019
   * - 26
     - The plan counted about 45 new nets. There are 35 (one for each new
       cell) and 42 released nets that gain or lose a pin.
     - low
     - Counts corrected in the plan. The target of 300 rerouted nets holds.
     - frozen check's nets_rerouted
     - passing, runs/019

   * - 27
     - The reset tree's stages were bounded by count alone and are kept from
       repair. A root driving four far branch buffers, or a branch over a
       quarter of the block, carries more than the 0.3 pF at which a
       ``buf_16`` reaches the 0.5 ns slew limit at ss.
     - medium
     - Each stage is bounded in count and in span, the leaves are
       ``buf_12``, and a trunk level lies between root and branches. The
       flow writes each stage's fanout and span, and the routed repair stage
       reports any tree net over 0.45 ns.
     - electrical check at ss, ``reset_tree.rpt``, ``routed_repair.rpt``
     - passing, runs/023
   * - 28
     - Synchronizer copies fed from ``rst_n`` can see its release on either
       side of one edge, since the constraints bound that input only by a
       maximum delay. One unit then leaves reset a cycle after another, and
       ``te_ready`` rises two cycles after the first cycle taken instead of
       one.
     - high, if copies were used
     - Not used. One synchronizer and its bypass mux drive a buffer tree, so
       every register leaves reset at the same edge as in release 1.1.
     - ``+test=core_reset``, ``+test=reg_reset`` on the final netlist
       (gate-level runs)
     - passing, runs/023
   * - 29
     - With a short tree the reset arrives within a nanosecond of the clock at
       ff, so removal becomes a real check for the first time.
     - low
     - None needed beyond timing. The worst recovery and removal paths at ss
       and ff are recorded.
     - slack check (recovery and removal) in both modes
     - passing, runs/023
   * - 30
     - With the port clock stopped low after a selected edge, an OpenRAM port's
       row may stay open for about seven cycles instead of half a cycle,
       which neither the model nor the view covers.
     - low
     - Two ports on one row is an access that release 1.1 already made, and
       no read meets a write to the same word. The plan states this mode as
       outside the macro's characterization.
     - none, no model covers it
     - open, listed in README
   * - 31
     - The gating saves 27.3 mW of the 35.1 mW on the macro clock pins, for
       92.3 mW against 95 mW. A third edge per access would miss the goal.
     - low
     - The plan derives the figure. A write gate held open would read about
       106 mW, so the power goal catches it as well as the bound checks.
     - ``power_mw`` goal of the sign-off, ``make gate-checks-bad``
     - passing, runs/023
   * - 32
     - The documents and rows 16 to 26 still named the ECO configurations and
       targets of release 1.1, which release 2.0 removes.
     - low
     - Documents corrected. Rows 16 to 26 record what release 1.1's own
       commit ran, which its release table names.
     - reading of the documents
     - passing
   * - 33
     - The gate, not a clock buffer, now drives the macro clock pin. An
       ``sdlclkp_2`` driving a long wire would break the pin's slew.
     - low
     - The gates stay out of the capture bands, take their fourth size and
       are placed at the pins, within 20 um. The second size gave 0.16 ns of
       slew at the pins at ss, the fourth gives 0.125 ns.
     - electrical check, ``make macro-pin-report``
     - passing, runs/023
   * - 34
     - The bound check that the macros stay deselected in shift never runs,
       because no testbench run raises ``scan_en``.
     - low
     - The shift mode's constant selects are seen by static timing (the
       selects are held at 0 in shift), and the scan flush runs the chains
       with the macros present. The bound check stays unexercised.
     - shift mode of the slack check, ``make scan-flush``
     - open, listed in README
   * - 35
     - The reset tree's long trunk wires carry one load each, and the
       router's repair warns that switching neighbours could disturb two of
       them by up to 0.66 of the supply.
     - medium
     - Each tree buffer whose only load stands 600 um or more away gets a
       ``buf_16`` repeater every 600 um (five in all), and the warning no
       longer appears. No limit of the specification covers crosstalk, and
       sign-off has no such check.
     - the placement stage's log (no crosstalk warning), ``reset_tree.rpt``
     - passing, runs/023
   * - 36
     - Spare cells have open outputs, so synthesis and the floorplan's dead
       logic removal take them out, with the ties of their inputs. A group
       behind its wrapper leaves no spare cell in the floorplan database.
     - high
     - Synthesis keeps the spare and revision cells as ``dont_touch``, and
       the first step of the floorplan (``flow/keep_spares.tcl``) marks them
       again before dead logic removal and tie repair.
     - floorplan check, which counts every group's contents on the placed
       and the final DEF
     - passing, runs/024
   * - 37
     - Synthesis can fold the constant of a ``conb_1`` into the read logic,
       and tie repair replaces a tie with new cells named after its loads.
       The tie of ID bit 3 then has no path to ``u_regs.read_data[3]``, or the
       cell beside that flop carries another name.
     - high
     - The eight ``conb_1`` cells are kept in synthesis and in the flow, and
       each is placed by query beside the read logic gate of its bit.
     - floorplan check (lists the eight ties), ``make
       release-equivalence-bad`` (revision bit 1 moved to HI ends
       NOT-EQUIVALENT at ``u_regs.read_data[1]``)
     - passing, runs/024
   * - 38
     - Both outputs of ``conb_1`` are li1 shapes, so a revision change moves
       an mcon, and the frozen comparison, which compares cells and places,
       cannot see a change below met1. The trial's move of bits 0 and 1
       deletes an mcon on one pin of each cell and draws one 0.17 um away.
     - high
     - The metal set of a change is mcon and the layers above it. Every
       layer from li1 down must equal the start's.
     - ``make eco-base-check`` on the trial (GDS XOR, empty), ``make
       eco-base-check-bad`` (one li1 or poly square added must fail)
     - passing, runs/024
   * - 39
     - Every simple way of tying the spare flop's pins fails a check. With
       CLK on ``clk`` and D and SCE tied low, D is an unconstrained endpoint
       and the placed stage stops. A tied clock is an unclocked register,
       and a flop on a chain lengthens every load and loses its free output.
     - high
     - D and SCD take the flop's own Q, SCE is on ``scan_en``, RESET_B on
       the core reset and CLK on ``clk``. The flop is off the chains, which
       stay 435 and 436 flops long.
     - constrained and structure checks of the sign-off, with no
       ``[[allow]]`` entry, and the floorplan check, which fails a spare flop
       on a chain
     - passing, runs/024
   * - 40
     - A spare flop on the free-running clock costs about 9 uW at tt
       against the 1.94 mW left under 95 mW. Forty-four take about 0.40 mW, and
       140 would take about 1.3 mW.
     - low
     - 44 spare flops, the about 40 groups that the 200 um reach needs and a
       few more in the dense area. Power before and after is
       Power went from 93.06 to 92.17 mW (runs/024).
     - ``power_mw`` goal of the sign-off
     - passing, runs/024
   * - 41
     - No place outside the bands and channels reaches the capture registers
       of the bands inside bank channels. ``u_line_buffer_2.read_word[9]``
       lies 482 um from the nearest allowed place.
     - high
     - A group is placed inside each such band and joins the band's region,
       and a register that placement leaves deep in a channel gets a group
       in that channel. A group may stand in a band or channel only where it
       is the nearest group of some registers.
     - floorplan check (spare measure and the listing of each group's place,
       zone and registers reached)
     - passing, runs/024
   * - 42
     - The outline is derived from the synthesized cell area, which the
       spares raise, and a bad copy without an arbitrary group can still
       pass. A copy without the group nearest the timing loop finds a second
       group within 200 um of every loop register.
     - low
     - ``flow/floorplan.py`` gives release 2.0's outline, macro places and
       pins (only the starting utilization moves from 44.4 to 44.5%). The
       bad copy removes the group that alone reaches the most registers.
     - ``make handoff-pins``, ``make floorplan-check-spares-bad`` (101
       registers beyond 200 um, at up to 309.6 um, on a trial layout)
     - passing, runs/024
   * - 43
     - Strict register-by-register equivalence finds no partner in release
       2.0 for a spare flop and stops on the first one.
     - medium
     - The compared copy of release 2.1 has the spare cells removed by name,
       and strict mode stays.
     - ``make release-equivalence`` (3,524 registers paired)
     - passing, runs/024
   * - 44
     - A wrapper of constants reaches no toggle coverage, and constants for
       spare inputs written in ``swa.sv`` or ``swa_regs.sv`` become mutants
       that no output sees. A revision wrapper fixed at 0x01 fails
       coverage.
     - medium
     - The ties stay inside the kit wrappers, which hold no expression, so
       ``swa.sv`` and ``swa_regs.sv`` gain no constant.
     - coverage (100% lines, 99.5% branches) and mutant draw (29 of 30,
       20 of 20, the same draw as release 2.0) of the sign-off on release
       2.1's RTL
     - passing, runs/024
   * - 45
     - A root moved to the trunks' centroid leaves the inverter a long
       ``dont_touch`` wire that no repeater rule sees. With the root about
       1 mm from the mux, ``reset_tree_source`` carries about 0.8 ns of slew
       at ss.
     - high
     - Several roots of at most three trunks each stand beside the driver,
       and every load more than 600 um from its buffer gets repeaters.
       Root nets 0.153 to 0.357 ns at ss against 0.477 ns in release 2.0 (``make reset-report``).
     - electrical check at ss, ``reset_tree.rpt``
     - passing, runs/024
   * - 46
     - A second root in parallel with the first gives a net with two
       drivers, a split by count can leave one root a lone far trunk, and a
       faster tree takes removal margin at ff (+0.462 ns in release 2.0).
     - medium
     - Each root drives its own net, the trunks are split by place, and far
       loads get repeaters. Worst removal at ff +0.157 ns, recovery at ss +8.459 ns.
     - structure check (no net with two drivers), slack check (recovery and
       removal) in both modes
     - passing, runs/024
   * - 47
     - The flow's routed repair, diode insertion and filler placement add,
       remove or resize cells, which a metal-only change may not. A spare
       gate with 0.47 ns of slew would be resized and the rows refilled.
     - high
     - The change stage never runs repair, diode insertion or filler
       placement. It starts before metal fill, cures antennas by the
       router's bridging and writes its database only when cells added,
       removed, moved and resized are all 0.
     - ``metal_eco.rpt``, frozen check of the trial
       (cells added, removed, moved and resized 0, 8 nets rerouted)
     - passing, runs/024
   * - 48
     - The trial reads ID 0x5357_4102, so it fails the locked testbench, and
       nothing shows what the change did. A spare nand2 used as an inverter
       would flip its net unseen.
     - medium
     - The trial is judged by the frozen, slack, routing, antenna, DRC and
       LVS checks, and its routed netlist is simulated against the IHP
       netlist: every output equal in every cycle, ID reads 0x5357_4102
       counted as the change, a read of 0x5357_4101 fails. Its spare gate
       is a mux2 with its select tied low, so the net keeps its function.
     - trial sign-off (``signoff/swa_eco_trial.toml``),
       ``make eco-trial-function`` (workload and resets, 80 ID reads
       changed); ``eco-trial-function-bad`` fails on the release netlist
     - passing, runs/024
   * - 49
     - An SDC written from the flow's session carries the constraint
       source's layout branch, with no case analysis on ``scan_en``,
       negative minimum input delays and the driving cell bound to the ss
       library. Read at ff, it names a library that is not loaded.
     - high
     - Each file is written from a session that reads the constraint source
       as the sign-off does.
     - ``make handoff-sdc-check`` against the sign-off (0.0 ps in both
       modes on release 2.0's layout)
     - passing, runs/024
   * - 50
     - A reference pin picked over two corners differs from the one that the
       sign-off picks at each corner, and the hand-off held no SRAM view.
       Port slacks then differ by the pin's gap (up to 57 ps for a file read
       at another corner) while the worst path agrees.
     - medium
     - One file for each mode and corner, each with its own reference pin,
       and the SRAM view that the block was timed with in the hand-off.
     - ``make handoff-sdc-check``, the hand-off file list
     - passing, runs/024
   * - 51
     - IHP has no two-output tie cell, so the sky130 wrappers do not
       elaborate there, and spare flops would add unconstrained endpoints to
       a netlist that is never laid out. A kit comparison that reads ID
       fails on the first sky130 metal revision.
     - medium
     - The IHP revision wrapper has an ``sg13g2_tiehi`` and an
       ``sg13g2_tielo`` for each bit, the IHP spare wrapper is empty, and the
       plan states that the kit comparison holds for revision 0x01 only.
     - ``make ihp-checks``
     - passing, runs/024

   * - 52
     - The first change list taps ``sym_tick`` after a clkbuf_1 hold buffer,
       ``te_ready`` at its sdfrtp_1 and ``read_value[17]`` at an or4_1, each
       with a branch of 165 to 226 um, and drives about 1 mm with one buf_4.
       The estimate puts those nets at 0.65 to 0.78 ns at ss against the
       0.5 ns limit, so the sign-off's slew check fails.
     - high
     - ``sym_tick`` is taken ahead of the hold buffer (inv_4), ``te_ready``
       from its inv_6 repeater and inverted again in the spare group, the read
       term sits 24 um from the last repeater and takes ``~read_value[17]``
       from an inv_4, a second spare buf_4 repeats the 1 mm net, and the flag
       reaches the read term through its group's buf_4.
     - ``make eco-estimate`` (no slew or capacitance miss that release 2.1
       lacks) and ``eco-estimate-bad`` on the first draft; the sign-off of
       ``signoff/swa_eco.toml``, which still found the read select at
       0.586 ns, repaired in a second list (runs/025)
     - passing, runs/025
   * - 53
     - The frozen comparison counts metal fill as one net, and the change's
       start is taken before fill, so a bound equal to the 41 nets of the
       list fails with no net shifted.
     - medium
     - The bound is the nets that the list touches plus one for the fill (45
       for the list), set before the first ECO run. The router then shifted
       five neighbours (50), so the stage now holds every other net as fixed
       wiring; the repaired change touches 44 nets and counts 45.
     - the sign-off of ``signoff/swa_eco.toml`` (goal ``nets_rerouted``)
     - passing, runs/025
   * - 54
     - The three new registers stay off the scan chains, so a stuck-at fault
       in the set term (for example the nor2 output stuck at 1) is not seen by
       a scan test, and the floorplan check, which leaves spare flops out of
       the chains by name, cannot show it.
     - medium
     - Not stitched: stitching in metal would move the chains that release
       2.1's patterns assume and add shift hold paths across clock leaves,
       where shift hold is the tightest check. The plan states the exception
       to full scan, and the functional testbench covers the new logic.
     - plan, Release 2.2 and 3.0 changes; ``make flag-bench-bad`` (ten
       planted faults in the flag caught by the testbench); ``make
       scan-flush`` on release 3.0
     - closed in release 3.0, whose RTL holds the three registers as ordinary
       scan registers (runs/028)
   * - 55
     - The changed layout's own SDC comes from the release's flow, which
       names the held registers by instance, so timed with it the held to
       taken bit 17 path shows -1.016 ns of setup and -0.738 ns of hold.
     - low
     - The list's generator also writes the two exceptions for the spare
       flop (``eco/changes.sdc``), which the stage appends to the release's
       SDC; the reports and the hand-off read the patched constraint source.
     - ``make eco-changes-check``; ``make handoff-eco-sdc`` against the
       ECO's sign-off
     - passing, runs/025
   * - 56
     - ``reg_wdata[17]`` runs about 340 um from its pin to the delay cell
       with no input buffer or diode, so the router must keep the antenna
       ratio by bridging, and the pin's load grows from the pin alone to
       about 60 fF, which chip integration must know.
     - low
     - The stage requires no antenna violation and the sign-off checks
       antennas; the integration notes give the new load and ask for
       release 2.2's views.
     - the stage's report and the sign-off of ``signoff/swa_eco.toml``;
       doc/integration.rst
     - passing, runs/025
   * - 57
     - The plan said that bits 0 to 16 each got two hold buffers; bit 16 has
       an input buffer and a repeater, bit 0 one buffer and bit 5 one delay
       cell. The estimate gives bit 17 +0.50 ns of hold in func and
       +0.27 ns in shift, more than the other bits.
     - low
     - Text corrected. The sign-off's hold in both modes is the test.
     - the sign-off of ``signoff/swa_eco.toml``
     - passing, runs/025
   * - 58
     - The flow-only minimum delay for shift hold is overridden by the
       source's hold false path from ``clk`` into the acknowledge
       synchronizer, and ``u_regs.read_data`` into ``reg_rdata`` (32
       endpoints, bit 17 among them) has the same hazard: one gate from a
       ``clk`` flop to a register side flop whose clock lags by about
       0.215 ns at ff in shift, never repaired by the flow.
     - medium
     - Under ``FLOW_SCAN_PATHS`` alone both groups lose the hold false path
       and get ``set_min_delay 0.45 -ignore_clock_latency`` (lag 0.22 ns,
       hold time, 0.05 ns of uncertainty and 0.13 ns to spare); the sign-off
       source keeps its bound and hold false path. Every trial reports shift
       hold at ff.
     - shift hold at ff in the sign-off of ``signoff/swa.toml``
     - passing: shift hold at ff +0.257 ns into the synchronizer and +0.254 ns into ``reg_rdata`` (runs/028)
   * - 59
     - "Write data per bank" does not say what loads the registers. Keyed on
       the port tag, a tag error in a west slot writes the previous west
       beat where four zero samples are due; with the high word loaded on
       arrival, two lines of one bank in adjacent slots get each other's
       high word.
     - medium
     - The low register of a bank loads on ``beat_valid`` with
       ``beat_line[2]`` naming the bank, the same term that sets
       ``write_lo_enable``; the high register loads from ``high_data`` on
       the registered term, the one that sets ``write_hi_enable``. Each is
       used in the next cycle. Assertions in ``swa_pointers`` check that a
       bank's word equals the beat's word whenever a write of that bank is
       enabled. The power figure is measured with the change.
     - the testbench (workload, slot_change, bounds with tag errors) with the
       assertions bound in; power in the sign-off of both grades
     - passing, and the planted fault ``bank_high_early`` fails on the assertions (runs/028)
   * - 60
     - ``signoff/swa_fast.toml`` still allowed ``reg_wdata[17]`` as an unread
       input with release 2.1's reason, while release 3.0 stores it.
     - medium
     - Both grades' configurations include one shared file for everything
       but the locked limits, the modes' period and the workload.
     - ``signoff validate``; the sign-off of both grades
     - passing: SIGNOFF PASS on both grades (runs/028)
   * - 61
     - The 100 MHz grade has no defined use at the ports: eight lines at
       35.328 Msps fill 70.656 M of the 88.9 M slots a second that nine-cycle
       frames offer at 100 MHz, and every empty slot after lock is a tag
       error.
     - medium
     - The interface and the plan state that the frame format is the same at
       either grade, so at 100 MHz the source must deliver one beat a cycle
       in eight cycles of nine (44.44 Msps a line); in the VDSL2 chip the
       block runs at 79.488 MHz and the faster grade is margin.
     - doc/interface.rst, Clocks; the power workload at 10 ns
     - passing
   * - 62
     - Density 0.70 was adopted on power and slack alone, with no routing
       figure near the L's inner corner, where about 25 um of uncapped rows
       lie between line 4 and 5's capture bands and the notch.
     - medium
     - The trial is routed in full and its global route overflow and the
       router's checks are recorded before adoption.
     - the routing and drc checks of the sign-off of both grades
     - passing: global route 0.1% of the die above 100%, tightest in the west bank's column channel, not at the inner corner; no router, DRC or antenna violation at either grade (runs/028)
   * - 63
     - Static IR drop at 100 MHz is not derived; the logic current grows by
       about 26% and density 0.70 concentrates it.
     - medium
     - The sign-off of the 100 MHz grade judges the drop at its own power;
       the record gives the drop at both grades.
     - the ir check of both grades
     - passing: 0.284% at 79.488 MHz and 0.336% at 100 MHz (runs/028)
   * - 64
     - The claim that moving a carry-save level between cycles 8 and 9 gains
       nothing contradicts the budget: with one level moved the worst stage
       would have about 0.5 ns more.
     - low
     - The split stays for its cost: registering after four levels keeps 6
       rows instead of 4, about 216 more flops and 2.2 mW at 100 MHz against
       the 3.5 mW left under 107 mW. Text corrected.
     - plan, Release 3.0 changes
     - passing
   * - 65
     - The floorplan section still gives the bank spans and gaps of the
       estimate (south bank to x = 3,271 um), outside the frozen
       3,197.92 x 2,132.06 um box.
     - low
     - The section refers to the frozen outline and its floorplan report for
       the placed figures.
     - ``make layout-plan`` (floorplan report)
     - passing
   * - 66
     - Release 2.1 at 100 MHz is (92.17 - 48 - 0.14) / 0.79488 + 48 + 0.14 =
       103.53 mW, not 103.7 mW, which leaves 3.47 mW.
     - low
     - Text corrected.
     - plan, Release 3.0 changes
     - passing
   * - 67
     - "Pipeline and latency" still keeps the eleventh cycle for a bus
       register, which release 3.0 cannot use.
     - low
     - Text corrected: a register on a bus must come out of an existing
       stage, and none is needed.
     - plan, Pipeline and latency
     - passing
   * - 68
     - Compact: the capture registers stand within 50 um of the read edge but
       up to 439 um along it from their own pins, where the plan said 50 um of
       the pins.
     - medium
     - Plan corrected: the band rule is the standard's, the read outputs are
       buffered, and the half-cycle read keeps +3.547 ns at ss.
     - runs/029, sign-off of ``swa_compact``
     - passing
   * - 69
     - Compact: each turned macro is joined to the grid on its lower bars
       only, so current for its upper half crosses about 9 ohm of its own
       ring (about 15 mV), which static IR analysis cannot see.
     - medium
     - Release 3.2 lays a strap pair of the core grid on the upper bars of
       each row, and the floorplan check finds all 32 bars joined along
       their length. With both ends of the ring fed, the estimate falls from
       15 mV (0.8%) to 3.8 mV (0.2%). A pair in the macro grid lays no
       shape in any position tried.
     - ``make floorplan-check floorplan-check-upper-bad OUTLINE=compact``,
       runs/030
     - passing: 32 of 32 bars joined (runs/030)
   * - 70
     - Compact: the plan expected the standard's 0.284% drop, but 30 of the
       67 straps north of the inner corner are fed from the west alone and
       each row of macros draws through one strap pair.
     - low
     - Plan corrected. The sign-off measures 0.929% against 3%.
     - sign-off of ``swa_compact`` (ir)
     - passing
   * - 71
     - Compact: nothing holds the fetch unit and interpolator at the read
       edges' centroid. The placer puts them 340 to 600 um further west, and
       global route overflowed by 1,198 tracks in the band's west part.
     - medium
     - The write and mixed channels were widened (arrangement B), which took
       global route to 125 tracks with a clean detailed route. Plan corrected
       to say where the units stand.
     - runs/029, global route
     - passing
   * - 72
     - Compact: the plan counted 80 nets for a write channel. With the write
       controls and read addresses on the outer edges it is about 95, and the
       60 um channel overflowed at its mouths once the logic spread.
     - medium
     - Write channels 90 um and the mixed channel 110 um, and the plan and
       the floorplan check give those widths.
     - ``make floorplan-check OUTLINE=compact``, runs/029
     - passing
   * - 73
     - Compact: one spare group in a 427 um capture band cannot reach both of
       its ends, which a spread of the band's registers would expose.
     - low
     - The groups are placed on the registers as placed, so a spread band
       takes a second group. The check measures every register.
     - ``make floorplan-check OUTLINE=compact``
     - passing
   * - 74
     - Compact: the starting utilization of 60% departs from the
       specification's 45% without saying so.
     - low
     - Plan states it: the derivative's limits fix its area, and the
       standard block keeps 45%.
     - plan, Compact derivative
     - passing
   * - 75
     - Compact 3.2: the upper-bar straps move six met5 feed pins of the
       hand-off abstract (VDD 8.16 um and VSS 1.36 um lower at y 718 and
       1,779 um), and the pin comparison reduces supply pins to their names,
       so a chip grid on the regular 27.2 um pattern would miss them unseen.
     - medium
     - The supply pins are held to their own list, the integration notes and
       the release table name the moved pins, and a copy with one VDD pin
       moved must fail.
     - ``make handoff-pins handoff-pins-bad OUTLINE=compact``
     - passing
   * - 76
     - Compact 3.2: the supply bar check measured the vias' met4 outline and
       never read met5, so one cut with a wide enclosure, a patterned or
       turned array, or vias kept under removed straps passed.
     - low
     - The check counts cuts of the bar's net under a met5 strap of that net,
       allows no gap over 1.6 um at an end or between arrays, and fails a
       via that it cannot read exactly. The review's altered copies now
       fail.
     - ``make floorplan-check-upper-bad OUTLINE=compact``
     - passing
   * - 77
     - Compact 3.2: the plan gave 6.8 um as the largest common divisor of the
       same-net bar distances (678.64 and 671.84 um); it is 1.36 um.
     - low
     - Plan corrected; the conclusion stands.
     - plan, Rows and supply grid
     - passing
   * - 78
     - Compact 3.2: the plan gave 0.71 um of met4 at the ends of every
       array; the VSS arrays have 0.91 um.
     - low
     - Plan corrected; both meet the kit's 0.19 um.
     - plan, Rows and supply grid
     - passing
   * - 79
     - Compact 3.2: the plan still said each macro row draws through a
       single strap pair, gave release 3.1's 0.929% drop as current and
       counted 30 of 67 straps for both supplies (VSS has 31 of 68).
     - low
     - Plan corrected; the drop is measured again by the sign-off of the
       new layout.
     - the ir check of ``swa_compact``
     - passing
   * - 80
     - Compact 3.2: the plan cited run 030 before it existed, and the grid
       that the review read came from a hand-written grid script rather
       than the flow's floorplan data.
     - low
     - runs/030 records every try, and the layout that was signed off was
       built by the flow from the committed scripts.
     - runs/030
     - passing
   * - 81
     - Compact 3.2: density caps on the logic band and channel mouths came
       in the same change with no text.
     - low
     - Landed in a commit of their own, with the plan's table of caps and
       the global route figures.
     - plan, Arrangements judged; runs/030
     - passing
   * - 82
     - Short 4.0: two 2x2 banks on the derivative's 2,656 x 1,771 um box leave
       the south bank's top edge 49 um below the notch's south inner edge,
       with 39 um of rows inside the halo for the 83 register port nets and a
       bank edge's read or write nets. The bank cannot move west without
       overlapping the west bank.
     - medium
     - Rows of turned macros, as in the compact derivative, were chosen. The
       banks were still laid out to global route as the second arrangement
       judged, with the notch's density band narrowed to 32.6 um.
     - runs/033 (both arrangements at global route); plan, Short-reach
       derivative
     - passing
   * - 83
     - Short 4.0: the turned 256x32 macro's upper supply bars lie 473.28 to
       478.42 um above its lower edge, so the compact's upper strap offsets
       (677.47 and 680.87 um) would join nothing and the upper half would be
       fed through 6.35 ohm of ring.
     - medium
     - The floorplan takes the bars from the macro's LEF and lays the upper
       pair at 474.15 and 477.55 um above each row, at the rows' distance of
       1,196.8 um. The floorplan check counts the joined length of every
       bar.
     - ``make floorplan-check`` and ``floorplan-check-upper-bad`` with
       ``OUTLINE=short``; runs/033
     - passing
   * - 84
     - Short 4.0: the compact's pin-edge figures do not hold for the 256x32
       view. Its ``clk0`` lands on the write edge when turned, ``addr1``
       splits over three edges and the read pins span 193.8 um, not 387 um.
     - low
     - The floorplan finds the read pins and capture bands by query on the
       macro's own LEF, and the plan gives the derivative's pin edges.
     - ``make macro-pin-report OUTLINE=short``; plan, Short-reach derivative
     - passing
   * - 85
     - Short 4.0: if BASE were cut to the 14 bits that 16,287 needs, a write
       of 20,000 would be stored as 3,616 and accepted as a 113-sample delay
       with no overrun flag, where the written value must read back and be
       refused.
     - high
     - BASE keeps [14:0], OFFSET [16:0] and the candidate 17 signed bits at
       both depths. Only the upper bound follows the depth.
     - ``+test=bounds`` and ``+test=registers`` at depth 256
     - passing
   * - 86
     - Short 4.0: 14.5 us is the buffer's capacity (512 samples). The usable
       skew is 504 31/32 samples (14.29 us), so lines 14.4 us apart are
       refused and flagged.
     - medium
     - The port document, the plan and the integration notes give 14.29 us
       usable of the 14.49 us buffer (standard 28.79 of 29.0 us).
     - ``+test=bounds`` at depth 256 (largest accepted offset 16,287)
     - passing
   * - 87
     - Short 4.0: an ID told apart only by ID[7:0] would collide with the
       revision byte, since the derivative's metal-only trial reads revision
       0x03 as a metal change of the standard block would.
     - medium
     - ID[31:8] carries a block code of its own (0x535753) and ID[7:0] stays
       the revision, so the derivative reads 0x5357_5302 and its trial
       0x5357_5303. Firmware that knows only 0x535741 refuses the derivative,
       which is intended.
     - ``+test=registers`` at both depths; ``make eco-trial-function
       OUTLINE=short``
     - passing
   * - 88
     - Short 4.0: the standard's figures are plain numbers in the documents
       and the testbench. At 256 words the fill frame is 129, so a run that
       keeps frame 256 expects silence from a symbol the derivative must
       output, and an RTL that kept 257 would pass.
     - medium
     - The port document gives the figures once for both depths, and the
       testbench takes them from the depth. At 256 words a wrong fill frame
       fails ``slot_change``, ``core_reset`` and ``tick_midframe``, while
       ``early_tick`` alone does not see it (an open item).
     - ``+test=slot_change``, ``core_reset``, ``tick_midframe`` and
       ``bounds`` at both depths; runs/033
     - passing
   * - 89
     - Short 4.0: the change names the IHP macro ``RM_IHPSG13_2P_256x32``,
       which the kit does not contain.
     - low
     - The wrapper and scripts use ``RM_IHPSG13_2P_256x32_c2_bm_bist``, as
       the architecture plan does.
     - synthesis of ``swa_short_ihp`` (eight macros in the netlist)
     - passing
   * - 90
     - A core reset clears only the core side of the register crossing. An
       acknowledge already in the register side's synchronizer completes the
       access while the core is in reset, and the reset then clears a write
       that was acknowledged. After a pulse of under two ``clk`` cycles the
       register side takes the low made by the reset for the end of the
       handshake, and the core, out of reset, performs the old request again
       and answers the next request with the old data.
     - high
     - The register side's reset synchronizer takes ``rst_n`` as well as
       ``reg_rst_n``, so either reset drops the register side's request and
       runs the flush handshake, which waits for the core to leave reset.
     - ``+test=core_reset`` (a core reset at every ``clk`` cycle of an
       access), the rule in ``tb/swa_reg_cdc_checks.sv`` that ties
       ``reg_ack`` to the core being out of reset, ``make crossing-reset-bad``;
       since runs/037 also ``make crossing-proof`` and ``crossing-proof-bad``
     - passing, runs/035
   * - 91
     - A refused candidate discards the whole update, integrator included.
       A line that overshoots towards a bound, or reaches it under large
       errors, keeps an integrator that gives the same refused candidate at
       every later update, so it stays off its delay until ``loop_clear`` or
       a reset. A pull-in from BASE 32000 to a delay of 32600 sticks at
       32670.
     - high
     - A refused candidate keeps the offset and phase and empties the
       integrator of a line whose error was applied. The line comes back at
       the first update whose error points into the range (at every GAIN
       value since release 4.2, row 93).
     - ``+test=windup`` (the pull-in and the reversal after the limit), the
       model's tests, ``make loop-limit-bad``
     - passing, runs/035
   * - 92
     - The register crossing relies on ``clk`` being the faster clock. With
       ``clk`` slower than ``reg_clk``, or paused while ``reg_clk`` runs, two
       or more register-side resets can put the flush handshake out of step
       with the core (in one counterexample a flush request was answered by
       the flush acknowledge of an earlier reset). A request that the last
       reset cut is then performed twice, and the second acknowledge
       completes the master's next access before the core has performed it,
       a read with data that it did not load.
     - low
     - None in the RTL: the specified clocks (``clk`` at 79.488 or up to
       100 MHz, ``reg_clk`` at 50 MHz) never do this. The integration notes
       state the rule: at least one rising ``clk`` edge between two rising
       ``reg_clk`` edges.
     - ``make crossing-proof`` (proved under the rule, with the resets at
       any step and coinciding edges), ``make crossing-proof-free-clocks``
       (the counterexample without it)
     - passing under the rule, runs/037
   * - 93
     - With kp_shift 0 or ki_shift 0, one update from an empty integrator
       moves the phase by more than the error, past the delay. A line whose
       delay lies closer to a bound than that overshoot gets the same refused
       candidate at every update, since a refusal that empties the integrator
       leaves the state as it was before the update. At GAIN 0x0000_0004 a
       line at 1989 with a delay of 195 proposes 82 at every update; at
       0x0000_0600 a line at 29693 with a delay of 32647 proposes 32693.
     - high
     - A line keeps whether its last candidate was refused, and its next
       applied update moves it by its error alone, with the integrator
       emptied: the old offset plus the error, the measured delay, which
       lies inside the range whenever the delay does.
     - ``+test=windup`` (cases at 0x0004 and 0x0600 and the gains around
       them, at both depths), the model's tests over all 256 gains,
       ``make loop-gain-bad``
     - passing, runs/039
   * - 94
     - Release 4.2 clears a line's refusal bit at every accepted candidate.
       An update that applies no error for the line (none pending, the loop
       disabled or the line held) accepts its unchanged offset and so clears
       the bit, and the next error goes through the gains again to the same
       refused candidate. A tracker that sends one error per symbol, some of
       them in the update window so that they count for the next symbol,
       leaves a line without an error at every other update: at GAIN
       0x0000_0004 a line at 1989 with a delay of 195 then stays at 1989,
       and at 0x0000_0600 a line at 29693 with a delay of 32647 stays at
       29693.
     - high
     - Every refused candidate sets the bit, and only an accepted candidate
       of an update that applies an error clears it. The first applied
       update after a refusal is the step by the error alone, however many
       updates without an applied error come between.
     - ``+test=windup`` (pull-ins with errors at every other update, and
       lines held or with the loop disabled between the refusal and the
       next error, at both depths), the model's tests over all 256 gains,
       ``make loop-refusal-bad``
     - passing, runs/041

The first review also recomputed and found sound the outline (5.99 mm2 of
L-shaped core, about 3.31 mm by 2.21 mm), the fit of both 2x2 banks, the pin
counts on each edge, the frame and symbol counts (2,208 beats, 160 dropped,
19,872 cycles), the interpolation window for both delay parities, the
10-cycle pipeline with fixed slots, the two-stage multiplier, the one-cycle
read capture on both kits and the static IR drop with the default straps.

The release 1.1 review also found these sound: the read path's AND-OR term
(0x0008 read 0 in release 1.0), a write in each cycle of an update window,
hold with ``loop_clear`` and with an out-of-range candidate, reset of the
hold flops with CTRL, the stage-0 path through the hold select (about 5 ns
of 11.6), and that no lockup latch is needed since every chain shifts on
``clk``.

The release 2.2 review also found these sound: the change list regenerated
from release 2.1's DEF equals the committed one; the FLAGS read select is 1
for address bits 5:0 = 0x04 alone and the old ``read_value[17]`` matches the
RTL at all 64 low addresses, so only 0x0004 gains bit 17 (ID's bit 17 stays
1); the FLAGS write decode fires only for a write to 0x0004; a tick in T+1 to
T+12 sets the flag and ticks in T+13 and T+14 are accepted, with no set
before lock, in reset or in the first cycle after reset; ``flags[17]`` resets
with the core reset on the same tree as ``flags[16]`` and the held and taken
bits have no reset on either kit; the held flop's move to the register clock
leaf shifts that leaf's arrivals by +6 ps at ss and the old leaf's by -8 ps;
and the patched constraint source finds the 17 held flops and the spare.

The release 3.0 review also found these sound: the half-cycle read at 10 ns
(4.62 ns for a derated macro arc of 0.54 to 0.75 ns, with the port and capture
gates in both clocks), the word wire (at least 2.0 ns to spare), the clock
gate enables (3.8 ns), the crossing's one-period bounds at 10 ns with the
held data taken at least two core periods after the request's first stage,
both reset releases, func hold at ff after upsizing, the power limits and the
rule that gives both grades from one figure (within 0.1 mW, leakage and the
register side at 50 MHz apart), the three release 2.2 registers on the chains
and the lockup latches' bound, the scan enable's flow budget of a quarter
period, the port budgets at 10 ns with the new ``sym_tick`` to ``flags[17]``
path, and the 10-cycle latency with ID 0x5357_4102.

The compact derivative's review also found these sound: the outline and its
areas, why neither bank layout fits, the turned macro's pin edges, every macro
and halo inside the L, the rows on the strap pitch with the straps on the
lower bars, the pin counts and spacing on every edge, the bus lengths, the
half-cycle budget, the logic area at density 0.70 and the scan chains. It did
not judge pin access to the turned macros, which the detailed route then
showed clean.

The release 3.2 review also found these sound: a strap of its own net on each
of the 32 bars, inside the bar by 0.07 um on each side, with one via4 array the
bar's length; the met5 gaps of 17.44, 1.80 and 26.96 um around the upper
pair; the via4 enclosures against the kit's 0.19 and 0.31 um; the top row's
feed from the west ends and the met4 straps in its channels and beside the
notch; the abstract's obstructions and signal pins unchanged; and the ring
drop of 15.2 and 3.8 mV. It did not judge DRC, LVS, static drop or timing,
which the sign-off of the new layout covers.

The short-reach derivative's review also found these sound: the offset range
of 128 to 16,287 with one frame of margin before the fill frame, as in the
standard block; the half-cycle read, where the 256x32 view's arc of 0.34 to
0.48 ns leaves about 5.2 ns of the 5.91 ns half cycle after derating; the
macro's clock pin energy (9.59 pJ an edge against 13.81 pJ); the pin counts on
every edge of the derivative's L (68 west, 69 south, 40 and 83 on the notch's
inner edges, 4 at its corner); and a static drop near 0.5% per rail with both
pairs of bars joined. It did not judge routing, timing after layout or the
testbench's figures, which the derivative's sign-off covers.
