Release 3.0: a 100 MHz grade on a new layout
============================================

Release 3.0 is a new layout of release 2.2's function, synthesized and laid out with the core
clock at 10.00 ns, and signed off on the same routed layout at 12.58 ns and 10.00 ns. The RTL
holds release 2.2's flag and crossing bit as ordinary scan registers and gives each SRAM bank
its own write data registers. The flow packs the logic at a density of 0.70 and gives the
``clk`` paths into the register side a minimum data delay for shift hold (Petworth-SWA plan,
section "Release 3.0 changes"; run 027 for the classification and the first trials).

The layout was built by ``make layout-final`` in the main checkout and again by ``make
signoff`` in clean clones of commits ccd22b0 and 9f84a65. The final DEFs have sha256
e51284358740..., and every figure here comes from that layout. Timing and power that involve the SRAMs rest on their typical-only
view and are estimates.

Sign-off
--------

``signoff run signoff/swa.toml -j 12 --record`` and ``signoff run signoff/swa_fast.toml -j 12
--record`` ran in the main checkout on the files of commit aceeb9e and 19c5d6d, whose layout
inputs equal ccd22b0's::

    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swa_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` was not applicable because both runs wrote their figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures of both grades
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 79.488 MHz
     - 100 MHz
     - Limit
   * - setup at ss, func and shift
     - +3.420 ns, +17.914 ns
     - +0.840 ns, +17.914 ns
     - met
   * - hold at ff, func and shift
     - +0.105 ns, +0.105 ns
     - +0.105 ns, +0.105 ns
     - met
   * - hold at ss, func
     - +0.392 ns
     - +0.392 ns
     - met
   * - clock slew at tt
     - 109.5 ps
     - 109.5 ps
     - 150 ps
   * - port skew, clock skew, latency at ss
     - 0.172, 0.333, 3.109 ns
     - the same
     -
   * - workload power at tt
     - 91.44 mW
     - 102.48 mW
     - 95 mW, 107 mW
   * - static IR drop
     - 0.284% (5.1 mV)
     - 0.336% (6.0 mV)
     - 3%
   * - DRC, LVS, router violations, antennas
     - 0
     - 0
     - 0
   * - synthesized cells, registers, placed cells
     - 16,414, 3,592, 29,057
     - the same
     - 54,000 synthesized
   * - lines, branches, mutants
     - 100%, 99.5%, 29 of 30 (20 of 20 control)
     - the same
     - 90%, 85%, 70%

The worst setup path at 10 ns is ``te_error[10]`` to ``u_timing_loop.transfer_error[10]``,
+0.840 ns against the 6.3 ns input budget::

    Startpoint: te_error[10] (input port clocked by clk)
    Endpoint: u_timing_loop.transfer_error[10]$_DFF_P_
      11.1887   data arrival time
      -0.3800   12.5028   clock uncertainty
      -0.4744   12.0284   library setup time
       0.8397   slack (MET)

Paths by class at 10 ns
-----------------------

``scripts/path_classes.tcl`` on the final layout with the sign-off's ss extraction, against
release 2.1's layout at the same period (run 027):

.. list-table:: Worst slack by class at 10.00 ns, ss (failing endpoints in brackets)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 2.1
     - Release 3.0
   * - timing loop
     - -0.634 ns (44)
     - +1.104 ns (0)
   * - multiply stage 2 (cycle 8)
     - -0.347 ns (59)
     - +0.860 ns (0)
   * - sum stage (cycle 9)
     - -0.253 ns (30)
     - +1.108 ns (0)
   * - register crossing, core side
     - +0.053 ns
     - +1.410 ns
   * - input ports
     - +0.617 ns
     - +0.928 ns
   * - deframer
     - +0.812 ns
     - +1.666 ns
   * - pointers
     - +1.141 ns
     - +1.164 ns
   * - output ports
     - +1.806 ns
     - +1.661 ns
   * - read capture (half cycle)
     - +1.966 ns
     - +2.458 ns
   * - fetch, with the captured word wire
     - +2.025 ns
     - +3.269 ns
   * - SRAM inputs
     - +3.578 ns
     - +3.483 ns
   * - multiply stage 1 (cycle 7)
     - +3.650 ns
     - +3.602 ns
   * - clock gate enables
     - +3.841 ns
     - +3.833 ns

Placed timing at ss with scan flops, clock gates, OCV and uncertainty was +0.313 ns (the
flow's ``placed_summary.txt``), within the plan's 5% of 10 ns before routing. The worst path
of the timing loop is now ``stage2_integ[0]`` to ``stage3_phase[9]`` (+1.104 ns), and the
path that failed in release 2.1, ``stage1_phase`` to ``stage2_phase_partial``, is no longer
the class's worst.

Global route at density 0.70 left 261 gcell edges over their adjusted capacity by 512 tracks,
all with free tracks, 0.1% of the die above 100%; the tightest gcell is in the west bank's
column channel at (704, 1532) um, not at the notch's inner corner. Detailed routing ended with
no violation, and 19 diodes were inserted for 184 antenna faults at global route.

Power by group
--------------

.. list-table:: Workload power at tt, from each grade's sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 2.1, 79.488 MHz
     - 3.0, 79.488 MHz
     - 3.0, 100 MHz
   * - clock tree and gates
     - 6.33 mW
     - 6.80 mW
     - 8.51 mW
   * - registers
     - 8.23 mW
     - 8.30 mW
     - 10.39 mW
   * - combinational, buffers included
     - 21.67 mW
     - 20.40 mW
     - 25.64 mW
   * - macros (48 mW added to the SRAMs' Liberty power)
     - 55.94 mW
     - 55.94 mW
     - 57.95 mW
   * - total
     - 92.17 mW
     - 91.44 mW
     - 102.48 mW

The per-bank write data took the write buses' buffer trees from 4.55 mW at 100 MHz (run 027,
density 0.50) to 1.21 mW at 79.488 MHz. Packing at 0.70 shortened the clock tree and the
local wires. Release 3.0 uses less power at 79.488 MHz than release 2.1, and at 100 MHz it
leaves 4.5 mW of the 107 mW limit. The rule of the plan, 48 + 0.795 (P - 48) at 79.488 MHz
from P at 100 MHz, gives 91.44 mW from 102.48 mW, the measured figure.

Own checks on the layout
------------------------

Run in the main checkout on the final layout; ``make signoff`` in the clean clone runs them
again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make floorplan-check`` (placed and final)
     - pass; 44 spare groups (440 cells), farthest register 192.9 um from a spare flop
       (``u_timing_loop.transfer_error[5]``), limit 200 um; 3,548 scan flops on 8 chains of
       443 or 444; the copy without group 7 fails with 96 registers beyond 200 um
   * - ``make scan-flush``
     - pass, 8 chains, 508 shift cycles; the three release 2.2 registers are on the chains
   * - ``make clock-report``
     - clk 3,513 sinks, insertion 2.839 to 3.116 ns at ss; reg_clk 79 sinks, spread 0.006 ns
   * - ``make macro-pin-report``
     - SRAM pin slew at most 0.126 ns at ss (``u_line_buffer_1`` clk1); worst pin setup
       +2.458 ns, hold +0.315 ns
   * - ``make reset-report reset-report-bad``
     - root nets at most 0.298 ns against 0.40 ns; the heavy copy fails at 0.701 ns
   * - shift hold of the crossing
     - ``u_acknowledge_sync.stage1`` at ff in shift +0.257 ns, ``reg_rdata`` +0.254 ns
       (release 2.1: +0.038 ns); the block's worst shift hold is +0.105 ns, on a scan path
   * - ``make eco-trial``
     - revision 0x03 and a spare mux2 in metal alone: frozen, slack, routing, antenna, DRC
       and LVS passed, 34 base layers equal, and planted li1 and poly squares fail
   * - ``make eco-trial-function eco-trial-function-bad``
     - the trial's routed netlist equals the IHP netlist but for the ID reads (0x53574103);
       the release netlist fails at the first ID read
   * - ``make fourstate``, ``compare-kits``, ``compare-kits-final``
     - pass; four scenarios identical in every cycle, ``dropped_ticks`` with 1,960 register
       reads
   * - ``make ihp-timing ihp-checks``
     - setup +5.110 ns at slow; hold -0.630 ns at slow and -0.255 ns at fast in func,
       unrepaired without a layout; 9 and 4 checks passed

CI
--

``.ci/run`` in a clean clone of commit 19c5d6d with an empty HOME passed 18 of 18 steps in 12.1
minutes: documents, model, the locked bench with coverage and mutants, the bound checkers, the
shift test, the eleven planted faults, synthesis of both kits, equivalence, the mutant proofs,
placement at 10.00 ns with its netlist's proof, the early sign-off of both grades and of the
IHP reference, the floorplan check, the four-state run and the kit comparison.

Clean checkout
--------------

The first ``make signoff`` in a clean clone, of commit ccd22b0, rebuilt the layout byte for
byte (167 s) and gave SIGNOFF PASS on ``swa`` (1,911 s, of which 8 minutes held). Its
``swa_fast`` step failed on one item alone::

    error run: runs/signoff.csv has no row for swa_fast: run once with --record, and commit it
    SIGNOFF FAIL swa_fast (not signed off): 28 passed; failed: record

Commit ccd22b0 came before the fast grade's recorded figures (19c5d6d), so the run was
stopped at its hand-off step and ``make signoff`` was started again in a clean clone of
commit 9f84a65, which holds both grades' records.

``make signoff`` in a clean clone of commit 9f84a65 then passed all 19 steps in 88.7 minutes,
with nothing else running on the machine but short commands. The layout rebuilt byte for
byte (e51284358740...), and both whole sign-offs ended::

    SIGNOFF PASS swa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS swa_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone with no locked copy beside it; ``signoff lock`` passes
in the main checkout (15 locked files equal).

.. list-table:: Steps of ``scripts/signoff.sh`` at commit 9f84a65
   :header-rows: 1
   :widths: 18 56 12 14

   * - Step
     - Command
     - Verdict
     - Time
   * - layout
     - ``make layout-final``
     - passed
     - 170 s
   * - signoff
     - ``signoff run signoff/swa.toml -j 12``
     - passed
     - 1392 s
   * - signoff_fast
     - ``signoff run signoff/swa_fast.toml -j 12``
     - passed
     - 1378 s
   * - handoff
     - ``make handoff-check``
     - passed
     - 355 s
   * - handoff_pins
     - ``make handoff-pins handoff-pins-bad``
     - passed
     - 2 s
   * - handoff_sdc
     - ``make handoff-sdc-check handoff-sdc-check-bad``
     - passed
     - 83 s
   * - reset_root
     - ``make reset-report reset-report-bad``
     - passed
     - 26 s
   * - eco_trial
     - ``make eco-trial``
     - passed
     - 1720 s
   * - eco_trial_function
     - ``make eco-trial-function eco-trial-function-bad``
     - passed
     - 6 s
   * - ihp_timing
     - ``make ihp-timing``
     - passed
     - 0 s
   * - ihp_checks
     - ``make ihp-checks``
     - passed
     - 138 s
   * - floorplan
     - ``make floorplan-check floorplan-check-spares-bad``
     - passed
     - 4 s
   * - floorplan_final
     - ``make floorplan-check FLOORPLAN_DEF=build/pnr/sky130/final.def FLOORPLAN_OPTIONS=--final``
     - passed
     - 6 s
   * - scan_flush
     - ``make scan-flush``
     - passed
     - 2 s
   * - clocks
     - ``make clock-report``
     - passed
     - 5 s
   * - macro_pins
     - ``make macro-pin-report``
     - passed
     - 9 s
   * - fourstate
     - ``make fourstate``
     - passed
     - 3 s
   * - kits
     - ``make compare-kits``
     - passed
     - 12 s
   * - kits_final
     - ``make compare-kits-final``
     - passed
     - 12 s

The hand-off in that run timed each grade's stand-alone SDC files alone within 1.3 ps of that
grade's sign-off in 24 comparisons (worst setup at ss +3.420 ns at 79.488 MHz and +0.840 ns at
100 MHz, hold at ff +0.105 ns), and the abstract's 266 pins equal release 1.1's.

What failed or went unchecked
-----------------------------

- Nothing failed on the adopted layout. The trials that failed are in run 027.
- Two whole sign-offs overlapped: the clean clone's ``swa`` run was held for 8 minutes while
  the main checkout's ``swa_fast`` run went on, and then ran beside its last 9 minutes of DRC.
- Nothing else of the hand-off is checked beyond what ``make handoff-check``,
  ``handoff-pins`` and ``handoff-sdc-check`` compare.
