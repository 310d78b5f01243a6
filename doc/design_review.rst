==========================
Petworth-SWA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the block implementation specification and the
architecture plan. They worked concrete cases through it, recomputed its
budgets and reported the faults they could show, each with its failing case.
Rows 1 to 10 are that review. Rows 11 to 15 come from a second review of the
corrected plan. The plan and the specification were fixed for every row, and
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
     - A refused offset discards that line's update for the symbol,
       integrator and phase included. Both saturate at 24 bits, so base plus
       phase never wraps.
     - ``+test=windup``, ``+test=bounds``
     - passing, sign-off run 017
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

The first review also recomputed and found sound the outline (5.99 mm2 of
L-shaped core, about 3.31 mm by 2.21 mm), the fit of both 2x2 banks, the pin
counts on each edge, the frame and symbol counts (2,208 beats, 160 dropped,
19,872 cycles), the interpolation window for both delay parities, the
10-cycle pipeline with fixed slots, the two-stage multiplier, the one-cycle
read capture on both kits and the static IR drop with the default straps.
