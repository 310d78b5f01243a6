# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It takes 16-bit samples of eight lines in 64-bit beats,
delays each line by its own integer and fractional offset in a 512x32 SRAM per line and a
shared 5-tap, 32-phase interpolator, drops the 640-sample cyclic extension and hands the FFT
windows that open together on all lines. A time-shared second-order loop per line keeps each
offset on the chip's symbol tick. The core clock is 79.488 MHz and the register port runs on its
own 50 MHz clock. IHP SG13G2 stays the reference and is synthesized only.

![Routed block: west bank (lines 0-3) mirrored about X, south bank (lines 4-7) in R0, notch at the northeast](doc/layout.png)

## Status: release 1.1

Release 1.1 adds one register, LOOP_HOLD (0x0008), which stops the timing loop of single
lines while the others keep tracking (`doc/interface.rst`). It was made the way a late change
to a released block is made: as an engineering change order (ECO) on the routed database of
release 1.0, whose RTL, testbench and scripts are unchanged. The RTL and testbench changes
are patches in `eco/`, which `make` applies to a copy under `build/eco/`, and two scripted
rounds (`eco/loop_hold.tcl`, `eco/repair.tcl`) add the 35 cells of the change and 40 repair
buffers to the routed block without moving any released cell. The plan's section "Release 1.1
engineering change" describes the script and sets its targets. The picture above is release
1.0's layout; at that scale release 1.1 looks the same, and `doc/eco.png` shows its new cells
highlighted.

The figures of release 1.1 come from commit dfa82da: the whole sign-off of the ECO
(`signoff run signoff/swa_eco.toml`, SIGNOFF PASS, 30 checks passed) and of release 1.0
(`signoff run signoff/swa.toml`, SIGNOFF PASS with its record check against
`runs/signoff.csv`), both in runs/019. `make signoff` from a clean checkout of commit 5c77a5a then rebuilt both
releases and passed all 25 steps in 52 minutes, with SIGNOFF PASS on both configurations,
their record checks passed, the same figures and byte-identical routed netlists
(runs/020-release-1.1-signoff.rst). On a new machine, `make signoff` from a clean checkout of
9f43efd passed the same 25 steps in 46.7 minutes with the same figures and netlists
(runs/021-release-1.1-new-machine.rst). CI (`.ci/run` in a clean clone of e673fc2 with an
empty HOME) passed 19 of 19 steps in 9.8 minutes. The commits after 5c77a5a add records,
documents, the proof of mutant 28, the proof of the placed netlist, the loop hold assertions
(runs/022) and CI steps, and leave the layouts, constraints and sign-off configurations as they
were. Every figure that involves the SRAMs rests on
their typical-only view with the derate of the plan's Timing section, and is an estimate.

Release 1.0 stays buildable: `make layout-final` rebuilds its routed layout (byte-identical
netlist on this machine, runs/019), `signoff run signoff/swa.toml` signs it off and `make
handoff` builds its views. `make eco-layout`, `signoff run signoff/swa_eco.toml` and `make
handoff-eco` do the same for release 1.1, and `make signoff` runs both.

| ECO figure (frozen comparison with release 1.0) | target (plan) | measured | run |
|---|---|---|---|
| cells added | at most 140 | 75 (35 of the change, 40 repair buffers) | sign-off of swa_eco, run 019 |
| cells removed, moved | 0 | 0 and 0 | sign-off of swa_eco, run 019 |
| cells resized | at most 10 | 0 | sign-off of swa_eco, run 019 |
| nets rerouted | at most 300 | 216 | sign-off of swa_eco, run 019 |
| ports, pins, pin order, outline, placement, clock trees | kept | kept, with the eight hold flops as new sinks of the write clock gate | sign-off of swa_eco, run 019 |
| setup at ss, func and shift | met | +2.841 and +17.390 ns (release 1.0: +2.841, +17.389) | sign-off of swa_eco, run 019 |
| hold at ff, func and shift | met | +0.119 and +0.094 ns (release 1.0: +0.121, +0.102) | sign-off of swa_eco, run 019 |
| worst paths through the new cells at ss | met | setup +2.982 ns (read through `eco_read_hold_6`), hold +1.068 ns (+0.291 ns at ff) | `make eco-paths-report`, run 019 |
| clock slew at tt | 150 ps | 147.6 ps at a hold flop (release 1.0: 127.2 ps) | sign-off of swa_eco, run 019 |
| bit-identical outputs of the routed ECO and IHP ECO netlists, with a line held and released | identical | identical in the workload, reset and `loop_hold` scenarios | `make eco-compare-kits-final`, run 019 |
| mutants on the patched copy | 85% and 70% | 29 of 30 (mutant 28 survives, proved equivalent on its unit), 20 of 20 | sign-off of swa_eco and `mutant-proof-eco`, run 019 |

Closed for this release: the LOOP_HOLD specification and the review of the change (design
review rows 16 to 26), the RTL and testbench patches, the model, synthesis and equivalence of
the patched copy for both kits, the two ECO rounds, the ECO's sign-off and IHP configurations
(`signoff/swa_eco.toml`, `signoff/swa_ihp_eco.toml`), the own checks on the ECO layout, the
hand-off views of release 1.1 and CI on the patched copy. What stays open is listed under "Open
items" below.

### Release 1.0

Release 1.0's figures come from commit 4718bd0 (sign-off run 017) and were confirmed by `make
signoff` from a clean checkout of 2c5364e (run 018) and by its sign-off on a new machine in
run 019. Closed for that release: the locked limits with the specified 36,000 cells and the
frozen die area, a buffer at every SRAM input and clock pin (worst input slew 0.128 ns at ss,
from 0.433 ns, runs/015 and 017), setup of the IHP reference by the synthesis wire estimate
(+0.793 ns, from -0.010 ns, runs/014), a proof of mutant 32 on its unit (runs/013), the clock
tree's cell families named in the flow (mean clk insertion 3.0 ns at ss, runs/017) and the
hand-off list in `doc/integration.rst`.

## Targets and results of release 1.0

The block's targets, measured on release 1.0. Release 1.1 meets them too, with the changes
in the table above.

| target (block implementation specification) | limit | measured | run |
|---|---|---|---|
| setup at ss 1.60 V 100 C, both modes, routed and extracted | met | +2.841 ns (func), +17.389 ns (shift) | sign-off run 017 |
| hold at ff 1.95 V -40 C, both modes | met | +0.121 ns (func), +0.102 ns (shift) | sign-off run 017 |
| read capture at ss (estimate) | met | +3.679 ns | SRAM pin report on run 017's parasitics |
| sum stage at ss | met | +2.889 ns | SRAM pin report on run 017's parasitics |
| slew at the SRAM inputs at ss (estimate, beyond the view's 0.04 ns axis) | about 0.15 ns | 0.128 ns (`din0`), clock pins 0.103 ns | SRAM pin report on run 017's parasitics |
| placed timing at ss, before routing | WNS no worse than -0.63 ns | +0.603 ns | pnr-sky130-taps5 (runs/003) |
| throughput (`bench_beats_per_cycle`) | at least 0.888 | 0.8889 | sign-off run 017 |
| latency beyond the programmed delay (`bench_latency_cycles`) | at most 11 cycles | 10 | sign-off run 017 |
| static IR drop per rail, SRAMs at 6 mW (estimate) | 3% | 0.356% (6.40 mV) on VSS, 0.354% on VDD | sign-off run 017 |
| clock port skew at ss, func | 0.5 ns (clk), 0.6 ns (reg_clk) | 0.183 and 0.011 ns (shift: 0.182 of 1.2 ns) | sign-off run 017 |
| power, workload at tt 1.80 V 25 C (estimate) | reported | 119.6 mW, of which 83.3 mW in the eight SRAMs | sign-off run 017 |
| DRC, LVS, antenna, routing faults | none | none (density not checked) | sign-off run 017 |
| coverage of lines and branches | 90% | 100% and 99.5% | sign-off run 017 |
| mutants caught | 85% and 70% | 30 of 30 and 20 of 20 | sign-off run 017 |
| one constraint source, no unconstrained endpoint, both kits and modes | none | none | sign-off run 017 and the IHP early run of `make ihp-checks` |
| die area of the frozen outline (`die_area_um2`) | at most 6.82e6 um2 | 6,818,157 um2 (3197.92 x 2132.06 um) | sign-off run 017 |
| starting utilization of the L-shaped core | 45% | 44.4% | pnr-sky130-taps5 (runs/003) |
| cells held by synthesis (`synth_cells`) | at most 54,000 (1.5 x the planned 36,000) | 15,293 logic cells, buffers and ties aside | sign-off run 017 |
| placed cells | about 36,000 planned, about 27,000 corrected in the plan | 26,886 at placement; 28,174 routed | pnr-sky130-taps5 (runs/003); sign-off run 017 |
| bit-identical outputs of the sky130 routed and IHP netlists | identical | identical, 42,262 + 8,162 cycles (scan_out left out) | own script, `make signoff` of run 018 |

Cell counts differ by what they count. 26,886 is the placement stage's count, taps and macros
aside. 28,174 is the sign-off's `placed_cells`: every standard cell of the routed layout, taps
and fill aside, with the clock trees, repair, hold and pin buffers and the 22 antenna diodes.
The routed netlist (`swa.v` of the hand-off) has 28,152, since it carries no antenna diodes.

The IR target counts each SRAM at 6 mW (`power.macro_mw`), but the workload power puts the
eight at 83.3 mW, about 10.4 mW each, from the same typical-only view. The grid is linear and
every current draws the same way, so scaling the SRAM currents by 10.4/6 raises no drop by more
than that factor: at most 0.62%, which still leaves 2.4 points of the 3% budget.

`runs/runs.csv` lists every run and `runs/` holds a record of each run that decided
something. In the table, `grt_tracks_over_adjusted` counts the tracks by which global routing
exceeded its adjusted (derated) capacity, and `grt_edges_short` the gcell edges left with no
real track free. Every routed run that recorded it has 0 of the latter, so detailed routing started with free
tracks everywhere.

## RTL freeze

The RTL is frozen at commit c02a5c9 with `TAPS` = 5. Synthesis at the slow corner gave 12,932,
14,082 and 15,311 cells for `TAPS` 3, 4 and 5 (runs/synthesis.rst). The specification
estimated 36,000 placed cells, and the plan now gives about 27,000: the coefficient table
holds Booth digits per phase, so no general 16x12 multiplier is built (doc/plan.rst, section
Interpolator and coefficients). The design is neither padded nor cut. The outline follows
from the synthesized area at 45% starting utilization: 3197.92 x 2132.06 um, less the
1279.26 x 959.74 um northeast notch, which gives a die of 6.818 mm2 and an L-shaped core of
5.528 mm2. From here on an RTL change needs a reason from a report, a review or a failing
test.

## IHP reference

The IHP netlist is the same RTL with the IHP wrappers. Synthesis builds it as a netlist that no
layout follows (no port buffers, a free period held at 12.58 ns), into 23,906 cells, and the
netlist is buffered for its Liberty limits without placement (24,132 cells). `make ihp-timing`
times it at slow 1.08 V 125 C and fast 1.32 V -40 C in both modes with ideal clocks: setup
+5.032 ns at slow in func with no wires and +0.793 ns with the synthesis wire estimate, where
two timing-loop endpoints used to miss by 10 ps and 1 ps (runs/014). Hold misses remain at the
SRAM inputs (-0.611 ns at slow, -0.247 ns at fast, in func) and at 87 input ports that go
straight into registers (-0.026 ns at fast), which belong to a layout's hold repair. `make
ihp-checks` runs the checks of `signoff/swa_ihp.toml` that a netlist allows: lock, design,
bench, gatesim, size, equiv, rtl, structure and crossings, and an early run for sdc,
constrained and exceptions. The other checks need a layout that the reference does not have.
The netlist and its timing summary are handed off with the sky130 views.

## Own checks

These scripts cover what the sign-off command does not measure. `make signoff` runs each of
them, and each was seen to fail once on a bad input (the records in `runs/` say how).

| script | target | shows |
|---|---|---|
| `scripts/check_floorplan.py` | `make floorplan-check` | utilization of the L-shaped core, keep-outs, pin sides, macro orientation, chains and routing layers of the placed block |
| `scripts/scan_flush.py` | `make scan-flush` | a pattern shifted through each of the eight chains of the final netlist |
| `scripts/clock_report.tcl` | `make clock-report` | insertion delay and spread of both clock trees at ss and ff |
| `scripts/macro_pins.tcl` | `make macro-pin-report` | slew, setup and hold at every SRAM pin and the sum stage's slack, at ss and ff in both modes; fails above 0.15 ns at an SRAM input |
| `scripts/fourstate.py` | `make fourstate` | no control output unknown after reset, in the four-state simulator |
| `scripts/compare_kits.py` | `make compare-kits`, `make compare-kits-final` | the synthesized and the routed sky130 netlist give the IHP netlist's outputs on identical cycles, bit for bit (`scan_out` aside on the routed one, which the chains drive) |
| `scripts/check_views.py` | `make handoff-check` | hand-off views agree with the netlist and with each other, and leave the notch open |
| `tb/swa_reg_cdc_checks.sv` | `make -f tools/bench.mk bench-fourstate` | the twelve testbench runs in four states, with the register crossing's handshake rules as bound assertions |
| `eco/checks.patch` | `make eco-bench-fourstate`, `make eco-bench-hold-late` | release 1.1's twelve testbench runs in four states with the crossing's assertions and the loop hold timing bound into the timing loop (each selection uses the hold bit of its own cycle); a copy that takes the bit a cycle late fires them |
| `tools/mutant.mk` | `make -f tools/mutant.mk mutant-proof` | mutant 32 equivalent to the design's pointers unit from reset, and a planted early fill found different |
| `scripts/placed_netlist.tcl` | `make placed-equivalence` | the placed netlist, the last of the flow that CI runs, equal to the RTL with `scan_en` held at 0 and registers compared free (the two lockup latches have no partner); a changed gate is found (`placed-equivalence-bad`) |
| `scripts/paths_through.tcl` | `make eco-paths-report` | the worst setup and hold path through the ECO's cells, at ss and ff in both modes |

The ECO layout gets the same checks through `make eco-floorplan-check`, `eco-scan-flush`,
`eco-clock-report` (which also lists the new sinks' insertion and the spread of the write clock
gate's tree), `eco-macro-pin-report`, `eco-paths-report`, `eco-fourstate`, `eco-compare-kits`
and `eco-compare-kits-final`, whose hold scenario sets and releases LOOP_HOLD for one line. The
floorplan check allows a chain-length spread of 9 there, since the hold flops joined one chain.

## Open items and known weaknesses

- The placed block has about 27,000 cells against the specification's estimate of 36,000.
  `TAPS` = 5 is the largest setting, and no unit can be enlarged honestly.
- SRAM timing, power and IR figures are estimates from the typical-only view. Every SRAM input
  and clock pin now has a buffer at the pin, but 0.128 ns is still three times the view's
  0.04 ns slew axis, so the macro's checks at these pins are an extrapolation. The timer takes
  no slew limit on a pin, so the 0.15 ns figure is held by the layout's copy of the view and by
  `make macro-pin-report`, and sign-off holds the listed pins to the constraint source's 0.5 ns.
  The macros are black boxes in DRC and LVS.
- The IR target counts the SRAMs at 6 mW each against 10.4 mW in the workload power (see
  above).
- The clock tree's cell families are named in the flow, since the tree builder chose the
  slower clkbuf family in one layout (4.15 ns of insertion at ss against 3.0 ns, runs/017).
- The flow times the core inputs' hold 0.1 ns early and the register port's 0.15 ns early,
  because its own estimate ran above the extracted figures (runs/015).
- Sign-off did not check metal density. The fill leaves the notch empty by design.
- Sign-off did not search the shift mode's crossings, and takes the listed `rst_n` crossing
  as listed. One of 30 mutants was set aside by rule. Of the seed-2 review draw, mutant 32 is
  now proved equivalent on its unit, but the whole-block proof gives no answer in 20 minutes
  and sign-off's mutant runs still count it as a survivor (runs/013). Mutants 103 and 109
  change only the register crossing's latency, and are caught by the bound checker in the
  four-state runs, not by the sign-off's mutant runs (runs/010). One branch is not covered:
  the empty else of the register write (`rtl/swa_regs.sv` line 75), whose registers are
  clocked through a gate that opens only on a write or in reset.
- The floorplan check reads the placed DEF, because the final DEF keeps no routing obstruction.
- The IHP reference has no layout, so its hold misses are not repaired and its layout checks
  do not apply.
- Release 1.1: the eight hold flops joined chain 3, which is now 442 flops long against 434 or
  435, so a scan load takes eight more shift cycles. The clock slew at tt at the hold flops
  of the write gate's leaves 6 and 7 is 147.6 ps against the 150 ps limit (2.4 ps to spare),
  because those leaves' drivers stand 170 to 186 um away (runs/019).
- Release 1.1: mutant 28 (`stage1_clear` never reset) survives the sign-off's mutant run on
  the patched copy, where release 1.0's sign-off set it aside by its own proof, so the bars
  pass with 29 of 30. `make -f tools/mutant.mk mutant-proof-eco` (in CI) proves it equivalent
  on the timing loop unit from reset in two steps, through a form that keeps its value in
  reset; the direct proof gave no answer in 600 s (runs/019).
- Release 1.1: a LOOP_HOLD write set exactly in the cycle in which the update handles a line
  cannot be aimed from the ports, because the crossing does not fix the core cycle of an
  access, so the testbench accepts any cycle up to the acknowledge. That cycle is checked only
  inside the design: assertions bound into the timing loop, in the four-state runs of `make
  eco-bench-fourstate` (in CI), saw 23 selections at which the hold bit had just changed, and
  they fire on a copy that takes the bit one cycle late (runs/022). The sign-off's own bench
  does not reach inside the design, so it cannot run them.
- Release 1.1: the IHP reference of the patched RTL keeps the hold misses of release 1.0
  (-0.609 ns at slow, -0.026 ns at fast in shift) and has setup +0.656 ns with the wire
  estimate (release 1.0: +0.793 ns).
- The placed netlist's proof in CI compares registers free (mode settled), because the two
  lockup latches of chain 7 have no partner in the RTL. A register that the layout flow merged
  or copied would pass it; the synthesized netlist keeps its register-by-register proof, and
  sign-off proves the routed netlist (runs/021).
- The timing models carry no OCV derate on their output arcs, and leave out the exceptions
  given with `-through` or `-to` (the crossing bounds). The chip applies its own derate.
- The constraint source reads the sign-off command's helper (`/opt/signoff/sdc.tcl`) for the
  mean clock arrival, so chip integration needs it too.

## Using the repository

The test command is `make check` (`.ci/run` installs what it needs and calls it). It builds the
documents, runs the model's tests, the testbench with coverage and mutants, the testbench in
four states with the crossing's bound assertions, synthesis of both
kits, equivalence, the proof of mutant 32 on its unit, the layout through placement and the
proof of the placed netlist against the RTL, both kits' early sign-off, the floorplan check,
the four-state run and the kit comparison, and for release 1.1 the patched copy's lock,
testbench, coverage and mutants, its testbench in four states with the loop hold assertions,
synthesis and equivalence and the proof of mutant 28, and prints `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth`, `make synth-ihp` | synthesis of each kit into `build/syn/KIT/swa.v` |
| `make count` | cell counts for TAPS 3, 4 and 5 |
| `make eqcheck` | sky130 netlist against the RTL |
| `make layout-place` | floorplan, grid, scan flops and placement into `build/pnr/sky130/placed.def` |
| `make placed-equivalence` | the placed netlist against the RTL, with `scan_en` held at 0 and `scan_out` left out (`placed-equivalence-bad` must find a changed gate) |
| `make layout-final` | scan chains, clock trees, routing, fill and GDS into `build/pnr/sky130/final.*` |
| `make handoff` | GDS, DEF, LEF, Liberty and SPEF at three corners, netlist and SDC into `build/handoff/`, with the IHP reference netlist and its timing summary |
| `make macro-pin-report` | slew, setup and hold at every SRAM pin and the sum stage's slack, at ss and ff in both modes |
| `make -f tools/mutant.mk mutant-proof` | mutant 32 and a planted early fill against the design's pointers unit, from reset |
| `make signoff` | everything from a clean checkout: release 1.0's layout, its whole sign-off, views, IHP reference and own checks, then the same for the release 1.1 ECO |
| `make eco-source`, `make eco-synth`, `make eco-equivalence` | the patched copy of the RTL and testbench under `build/eco/`, its synthesis for both kits and equivalence |
| `make eco-layout` | the two ECO rounds on the routed release-1.0 database and the finishing stage into `build/eco/pnr/final.*` |
| `make handoff-eco`, `make eco-ihp-timing`, `make eco-ihp-checks` | release 1.1's views into `build/eco/handoff/`, and the IHP reference of the patched RTL |
| `make early`, `make early-ihp` | early sign-off of the placed sky130 block and the IHP netlist |
| `make ihp-timing`, `make ihp-checks` | timing and checks of the IHP reference |
| `make fourstate`, `make compare-kits`, `make compare-kits-final` | four-state run after reset, cycle comparison of the kits (synthesized and routed sky130 netlist) |
| `python3 model/gen_coef.py`, `python3 model/make_cases.py` | coefficient package and test vectors |

Tools the project needs: the `signoff` command (sign-off, configured in `signoff/`), the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout for pictures and the stream, the
sky130A and ihp-sg13g2 kits in `$PDK_ROOT`, Verilator, Python 3 with pytest and docutils, and
the team's synthesis, place-and-route, simulation and equivalence tools, named in
`tools/README.rst` with their versions and steps. `build/` is made by the build and never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface, design review, integration notes |
| `model/` | reference model, coefficient and test-vector generators |
| `rtl/` | SystemVerilog, one module per file; kit wrappers in `rtl/kit/sky130` and `rtl/kit/ihp` |
| `tb/` | testbench and the four-state harness |
| `tests/` | model tests; `tests/cases/` holds generated vectors and fixtures |
| `constraints/` | the constraint source and the SRAM derate and view scripts |
| `flow/` | floorplan generator, layout flow settings, hooks and the hand-off views |
| `scripts/` | the test command, `make signoff` and the project's own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations and the locked limits |
| `eco/` | release 1.1: RTL, testbench and harness patches, the ECO rounds and their make files |
| `runs/` | table of runs (`runs.csv`) and a record of each run that decided something |
