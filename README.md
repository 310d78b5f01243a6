# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It takes 16-bit samples of eight lines in 64-bit beats,
delays each line by its own integer and fractional offset in a 512x32 SRAM per line and a
shared 5-tap, 32-phase interpolator, drops the 640-sample cyclic extension and hands the FFT
windows that open together on all lines. A time-shared second-order loop per line keeps each
offset on the chip's symbol tick. The core clock is 79.488 MHz and the register port runs on its
own 50 MHz clock. IHP SG13G2 stays the reference and is synthesized only.

![Routed block of release 2.1: west bank (lines 0-3) mirrored about X, south bank (lines 4-7) in R0, notch at the northeast](doc/layout.png)

## Status: release 2.2

Release 2.2 is a change in metal alone on release 2.1's routed layout. FLAGS[17]
(tick_dropped) records a `sym_tick` ignored because an update window ran, and ID reads
0x5357_4102. No cell is added, removed, moved or resized, and all 34 layers from li1 down equal
release 2.1's. The RTL, testbench and constraint changes are patches in `eco/`, applied to a
copy under `build/eco/src`; the change in metal is two lists derived by query from the layouts
(`eco/changes.txt`, and `eco/repair.txt` after the first sign-off found a slew miss). The
plan's section "Release 2.2 changes" and runs/025 work it out.

The figures of release 2.2 come from commit b0bef91's files: the whole sign-off of the repaired
layout (`signoff run signoff/swa_eco.toml`, SIGNOFF PASS, 30 checks passed, figures recorded in
`runs/signoff.csv`), the IHP ECO reference's checks, the project's own checks on the repaired
layout, and CI (`.ci/run` in a clean clone of b0bef91 with an empty HOME, 18 of 18 steps in
11.7 minutes). `make signoff` from a clean checkout, which now rebuilds release 2.1 and then the
change, was not run end to end for release 2.2; each of its release 2.2 steps was run on its
own (runs/025). Release 2.1's figures below still stand for release 2.1.

| target (release 2.2) | limit | release 2.2 | run |
|---|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off (frozen) |
| nets rerouted | at most 45 (44 touched and the fill) | 45 | sign-off (frozen) |
| base layers (li1 and below) equal to release 2.1 | all | 34 of 34 | `make eco-release-base-check` |
| setup at ss, func and shift | met | +1.943 ns, +17.703 ns | sign-off |
| hold at ff, func and shift | met | +0.119 ns, +0.038 ns | sign-off |
| workload power at tt (estimate) | at most 95 mW | 92.17 mW | sign-off |
| routed netlist against the patched RTL's synthesized netlist | equivalent | EQUIVALENT | `make eco-final-equivalence` |
| routed netlist against the IHP ECO netlist, four scenarios | identical | identical in every cycle | `make compare-kits-eco` |
| masks changed | | mcon, met1, via, met2, via2, met3, via3, met4 and fill on met2 to met4 | doc/integration.rst |
| spare cells left, farthest register from a free spare flop | reported | 379 cells, 39 of 44 groups whole; 293.0 um | `make eco-floorplan` |

## Release 2.1

Release 2.1 is a new layout of release 2.0's function, with the same outline, macro placement,
pins, pin order and ports. It prepares the base layers for a change in metal alone. 44 groups
of spare cells (440 cells: a scan flop with reset, inverters, nand2, nor2, a21oi, a mux2, a slew
buffer and a hold delay cell, tied in metal to one tie cell each) stand so that every register
lies within 200 um of a spare flop. ID[7:0], the revision, comes from eight tie cells that a
metal change can reconnect, and ID still reads 0x5357_4101. The core reset tree has three roots
and repeaters on its far loads, so no root net exceeds 0.40 ns of slew at ss. A scripted
metal-only change stage was tried on a copy of the routed layout (revision 0x02 and one spare
gate) and signed off with no cell added, removed, moved or resized. The hand-off now carries
stand-alone SDC files for each mode and corner. The plan's section "Release 2.1 changes" works
all of this out.

The figures of release 2.1 come from commit 3c82b64: its whole sign-off (`signoff run
signoff/swa.toml`, SIGNOFF PASS, 29 checks passed, figures recorded in `runs/signoff.csv`).
`make signoff` from a clean checkout of e6565a8 (inputs of 3c82b64; documents, the reset
report's SPEF name and the trial's function step added) passed 19 of 19 steps in 47.2 minutes:
a byte-identical final DEF, SIGNOFF PASS (30 passed, record 18 of 18), the hand-off and its
checks, the release comparison, the metal-only trial (frozen, slack, routing, antenna, DRC and
LVS passed, 34 base layers equal) and its simulated function, the IHP checks, the floorplan check
with the spare measure, scan flush, clock and SRAM pin reports, the four-state run and both kit
comparisons (runs/024-release-2.1.rst). CI (`.ci/run` in a clean clone of e6565a8 with an empty
HOME) passed 16 of 16 steps in 7.9 minutes. Every figure that
involves the SRAMs rests on their typical-only view with the derate of the plan's Timing
section, and is an estimate.

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 4718bd0 (figures), 2c5364e (clean rebuild) | the block as first signed off | check out 2c5364e, `make signoff` |
| 1.1 | dfa82da (figures), 9f43efd (clean rebuild) | LOOP_HOLD as an ECO on release 1.0's routed database | check out 9f43efd, `make signoff` (both releases) |
| 2.0 | 6e2aead | new layout: LOOP_HOLD in the RTL, gated SRAM port clocks, core reset tree | check out 6e2aead, `make signoff` |
| 2.1 | 3c82b64 | new layout: spare cells, metal-programmable revision, split reset root, stand-alone hand-off SDC | this checkout, `make layout-final`, then the release 2.1 steps of `make signoff` |
| 2.2 | b0bef91 | metal-only change on 2.1: FLAGS.tick_dropped, revision 0x02 | this checkout, `make signoff` (release 2.1, then `make layout-eco-repair` and `signoff run signoff/swa_eco.toml`) |

## Targets and results

Release 2.1 (sign-off of commit 3c82b64's layout, runs/024):

| target | limit | release 2.1 | run |
|---|---|---|---|
| setup at ss, func and shift | met | +1.946 ns, +17.703 ns | sign-off |
| hold at ff, func and shift | met | +0.120 ns, +0.038 ns | sign-off |
| recovery at ss, removal at ff | met | +8.459 ns, +0.157 ns | sign-off |
| workload power at tt (`power_mw`, estimate) | at most 95 mW | 92.17 mW (macros 55.94 mW) | sign-off |
| clock slew at tt | 150 ps | 110.2 ps | sign-off |
| clock port skew at ss, func | 0.5 ns | 0.207 ns | sign-off |
| IR drop | 3% | 0.271% | sign-off |
| DRC, LVS, antenna, routing | none | none | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% and 99.5%, 29 of 30 and 20 of 20 | sign-off |
| synthesized cells, placed cells | at most 54,000; about 36,000 planned | 15,811; 28,402, of which 440 spares and 8 revision ties | sign-off |
| every register within 200 um of a spare flop | 200 um | 195.1 um at most, 44 groups | `make floorplan-check` |
| reset root net slew at ss | below 0.40 ns | 0.357 ns (release 2.0: 0.477 ns) | `make reset-report` |
| stand-alone hand-off timed alone against sign-off | within 10 ps | 0.0 ps in both modes | `make handoff-sdc-check` |
| metal-only trial: cells added, removed, moved, resized | all 0 | 0, 0, 0, 0; slack, routing, antenna, DRC, LVS passed | `make eco-trial` |
| metal-only trial's routed netlist against the IHP netlist | identical but for ID | identical; 80 ID reads give 0x5357_4102 | `make eco-trial-function` |
| netlist against release 2.0, spares aside | equivalent | EQUIVALENT | `make release-equivalence` |
| abstract's pins against release 1.1's | equal | 266 pins equal | `make handoff-pins` |

Release 2.0 and earlier:

| target | limit | release 2.0 | release 1.1 | run |
|---|---|---|---|---|
| setup at ss 1.60 V 100 C, routed and extracted, func and shift | met | +2.120 ns, +18.173 ns | +2.841, +17.390 ns | sign-off, runs/023 |
| hold at ff 1.95 V -40 C, func and shift | met | +0.101 ns, +0.101 ns | +0.119, +0.094 ns | sign-off, runs/023 |
| recovery and removal of the core reset, func | met | +8.898 ns at ss, +0.462 ns at ff | reset through a string of about 35 buffers, 7.6 ns at ss | sign-off, runs/023 |
| workload power at tt 1.80 V 25 C (`power_mw`, estimate) | at most 95 mW | 93.06 mW: macros 55.94 mW (48.00 fixed, 7.77 clock pins) | 119.58 mW: macros 83.30 mW (48.00, 35.12) | sign-off, runs/023 |
| read capture at ss (estimate) | met | +3.545 ns | +3.679 ns (1.0) | `make macro-pin-report`, runs/023 |
| sum stage at ss | met | +2.492 ns | +2.889 ns (1.0) | `make macro-pin-report`, runs/023 |
| slew at the SRAM inputs at ss (estimate, beyond the view's 0.04 ns axis) | about 0.15 ns | 0.115 ns (`din0`), clock pins 0.126 ns | 0.128 ns, clock pins 0.103 ns (1.0) | `make macro-pin-report`, runs/023 |
| clock slew at tt | 150 ps | 104.8 ps | 147.6 ps | sign-off, runs/023 |
| scan chains | equal lengths | 435 or 436 flops | 434 to 442 | floorplan check, scan flush, runs/023 |
| throughput (`bench_beats_per_cycle`) | at least 0.888 | 0.8889 | 0.8889 | sign-off, runs/023 |
| latency beyond the programmed delay (`bench_latency_cycles`) | at most 11 cycles | 10 | 10 | sign-off, runs/023 |
| static IR drop per rail, SRAMs at 6 mW (estimate) | 3% | 0.289% (5.20 mV) | 0.356% | sign-off, runs/023 |
| clock port skew at ss, func | 0.5 ns (clk) | 0.154 ns | 0.183 ns | sign-off, runs/023 |
| DRC, LVS, antenna, routing faults | none | none (density not checked) | none | sign-off, runs/023 |
| coverage of lines and branches | 90% | 100% and 99.5% | 100% and 99.5% | sign-off, runs/023 |
| mutants caught | 85% and 70% | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | sign-off, runs/023 |
| one constraint source, no unconstrained endpoint, both kits and modes | none | none | none | sign-off and the IHP early run, runs/023 |
| die area of the frozen outline (`die_area_um2`) | at most 6.82e6 um2 | 6,818,157 um2 (3197.92 x 2132.06 um) | the same | sign-off, runs/023 |
| cells held by synthesis (`synth_cells`) | at most 54,000 (1.5 x the planned 36,000) | 15,299 | 15,423 (patched copy) | sign-off, runs/023 |
| placed cells (`placed_cells`) | about 36,000 planned, about 27,000 corrected in the plan | 27,960 | 28,249 | sign-off, runs/023 |
| abstract's pins against release 1.1's | equal | 266 pins equal | equal to 1.0's | `make handoff-pins`, runs/023 |
| bit-identical outputs of the sky130 routed and IHP netlists | identical | identical in the workload, reset and loop_hold scenarios (scan_out left out) | identical | `make compare-kits-final`, runs/023 |

Closed for this release: the lock of release 2.1 (no file changed), the review of the three
changes (design review rows 36 to 51), the spare groups and their measure in the floorplan
check with a copy that lacks one group, the revision ties with the release comparison against
2.0 and its two planted faults, the split reset root with its slew report, the metal-only
change stage and its trial, the stand-alone hand-off SDC with its check, the whole sign-off at
92.17 mW, the IHP checks, the kit comparison, the own checks and CI. What stays open is listed
under "Open items" below.

Cell counts differ by what they count. `placed_cells` is every standard cell of the routed
layout, taps and fill aside, with the clock trees, the reset tree, repair, hold and pin
buffers, the antenna diodes, and in release 2.1 the 440 spare cells and 8 revision ties, which
the tables give apart. The placement stage counts fewer, since the tree and
repair cells come later.

The IR target counts each SRAM at 6 mW (`power.macro_mw`), and the workload power now puts the
eight at 55.9 mW, about 7.0 mW each, from the same typical-only view. The grid is linear and
every current draws the same way, so scaling the SRAM currents by 7.0/6 raises no drop by more
than that factor: at most 0.34%.

`runs/runs.csv` lists every run and `runs/` holds a record of each run that decided
something. In the table, `grt_tracks_over_adjusted` counts the tracks by which global routing
exceeded its adjusted (derated) capacity, and `grt_edges_short` the gcell edges left with no
real track free.

## RTL freeze

The RTL is frozen at commit c02a5c9 with `TAPS` = 5. Synthesis at the slow corner gave 12,932,
14,082 and 15,311 cells for `TAPS` 3, 4 and 5 (runs/synthesis.rst). The specification
estimated 36,000 placed cells, and the plan now gives about 27,000: the coefficient table
holds Booth digits per phase, so no general 16x12 multiplier is built (doc/plan.rst, section
Interpolator and coefficients). The design is neither padded nor cut. The outline follows
from the synthesized area at 45% starting utilization: 3197.92 x 2132.06 um, less the
1279.26 x 959.74 um northeast notch, which gives a die of 6.818 mm2 and an L-shaped core of
5.528 mm2. From here on an RTL change needs a reason from a report, a review or a failing
test. Release 2.0 changes the RTL for the reasons that the plan's
section "Release 2.0 changes" gives.

## IHP reference

The IHP netlist is the same RTL with the IHP wrappers, the port clock gates included.
Synthesis builds it as a netlist that no layout follows (no port buffers, a free period held
at 12.58 ns), into 24,015 cells, and the netlist is buffered for its Liberty limits without
placement. `make ihp-timing` times it at slow 1.08 V 125 C and fast 1.32 V -40 C in both modes
with ideal clocks: setup +5.016 ns at slow in func with no wires and +0.566 ns with the
synthesis wire estimate. Hold misses remain at the SRAM inputs (-0.611 ns at slow, -0.247 ns
at fast, in func) and at input ports that go straight into registers (-0.026 ns at fast in
shift), which belong to a layout's hold repair. `make ihp-checks` runs the checks of
`signoff/swa_ihp.toml` that a netlist allows: lock, design, bench, gatesim, size, equiv, rtl,
structure and crossings (9 passed), and an early run for sdc, constrained and exceptions
(4 passed). The other checks need a layout that the reference does not have. The netlist and
its timing summary are handed off with the sky130 views (runs/023).

## Own checks

These scripts cover what the sign-off command does not measure. `make signoff` runs each of
them, and each was seen to fail once on a bad input (the records in `runs/` say how).

| script | target | shows |
|---|---|---|
| `scripts/check_floorplan.py` | `make floorplan-check`, `make floorplan-check-spares-bad` | utilization of the L-shaped core, keep-outs, pin sides, macro orientation, chains and routing layers of the placed block; every register within 200 um of a spare flop, each spare group whole and placed, the revision ties (also on the final DEF with `FLOORPLAN_OPTIONS=--final`); a copy without the group that alone reaches most registers fails |
| `scripts/reset_slew.tcl` | `make reset-report`, `make reset-report-bad` | slew of every reset tree net at ss on the sign-off's extraction; a root net at 0.40 ns or above fails, as a copy with three times the root nets' capacitance does |
| `scripts/handoff_sdc_check.tcl` | `make handoff-sdc-check`, `make handoff-sdc-check-bad` | the hand-off netlist, SPEF and stand-alone SDC timed alone give the sign-off's worst setup at ss and hold at ff in both modes within 10 ps; a copy that sources a missing file fails |
| `scripts/eco_base_layers.py` | `make eco-base-check`, `make eco-base-check-bad` | every base layer (li1 and below) of a metal-only change's stream equals the release's; copies with one li1 or poly square added fail |
| `tools/release.mk` | `make release-equivalence`, `make release-equivalence-bad` | release 2.1's netlist without its spares equal to release 2.0's, rebuilt from its commit; a spare wired into a live net and a revision bit moved are found different |
| `scripts/scan_flush.py` | `make scan-flush` | a pattern shifted through each of the eight chains of the final netlist |
| `scripts/clock_report.tcl` | `make clock-report` | insertion delay and spread of both clock trees at ss and ff |
| `scripts/macro_pins.tcl` | `make macro-pin-report` | slew, setup and hold at every SRAM pin and the sum stage's slack, at ss and ff in both modes; fails above 0.15 ns at an SRAM input |
| `scripts/fourstate.py` | `make fourstate` | no control output unknown after reset, in the four-state simulator |
| `scripts/compare_kits.py` | `make compare-kits`, `make compare-kits-final`, `make eco-trial-function` | the synthesized and the routed sky130 netlist give the IHP netlist's outputs on identical cycles, bit for bit (`scan_out` aside on the routed one, which the chains drive); on the metal-only trial, ID reads must give the new revision (`eco-trial-function-bad` fails on the release netlist) |
| `scripts/check_views.py` | `make handoff-check` | hand-off views agree with the netlist and with each other, and leave the notch open |
| `tb/swa_reg_cdc_checks.sv` | `make -f tools/bench.mk bench-fourstate` | the twelve testbench runs in four states, with the register crossing's handshake rules as bound assertions |
| `tb/swa_loop_hold_checks.sv` | `make checker`, `make checker-hold-late` | the twelve runs in four states with the crossing's assertions and the loop hold timing bound into the timing loop (each selection uses the hold bit of its own cycle); a copy that takes the bit a cycle late fires them |
| `tb/swa_sram_clock_checks.sv` | `make gate-checks`, `make gate-checks-bad` | each SRAM port clock pulses exactly at the edges that end a selected cycle and never glitches, the read data holds until its capture, and two planted faults (write gate held open, read gate a cycle late) fire the assertions |
| `tb/swa_shift_tb.sv` | `make shift-checks`, `make shift-checks-bad` | 300 shift cycles with every port clock running: no macro selected at an edge of its clock and no word changed; a copy whose write chip select is tied low fails |
| `scripts/lef_pins.py` | `make handoff-pins`, `make handoff-pins-bad` | the abstract's pins, directions and shapes equal release 1.1's (`tests/fixtures/release_1.1_pins.txt`); a moved shape is found |
| `tools/mutant.mk` | `make -f tools/mutant.mk mutant-proof` | mutant 32 equivalent to the pointers unit and mutant 28 to the timing loop unit from reset, and two planted faults found different |
| `scripts/placed_netlist.tcl` | `make placed-equivalence` | the placed netlist, the last of the flow that CI runs, equal to the RTL with `scan_en` held at 0 and registers compared free (the two lockup latches have no partner); a copy with the `out_valid` driver inverted is found different (`placed-equivalence-bad`) |
| `scripts/paths_through.tcl` | `make paths-report` | the worst setup and hold path through named cells (by default the routed repair stage's), at ss and ff in both modes |
| `scripts/eco_changes.py`, `scripts/eco_repair.py` | `make eco-changes-check`, `eco-changes-check-bad`, `eco-repair-check` | release 2.2's lists are the ones derived from release 2.1's and the changed layout; the trial's layout, which reads revision 0x02 already, yields no list |
| `scripts/eco_estimate.tcl` | `make eco-estimate`, `make eco-estimate-bad` | the change list on release 2.1's database with placement wires shows no slew or capacitance miss that the release lacks; the first draft's weak taps are found |
| `scripts/apply_changes.py`, `tools/eco.mk` | `make eco-list-equivalence`, `-bad`, `eco-final-equivalence` | the change list on release 2.1's netlist, and the routed ECO netlist, equal to the patched RTL; a list without te_ready on the set term is found different |
| `eco/source.mk` | `make eco-bench-bad` | ten planted faults in the flag (tests/cases/mutant_dropped_*.patch) fail the testbench |
| `scripts/compare_kits.py` | `make compare-kits-eco`, `compare-kits-eco-bad` | the repaired routed netlist gives the IHP ECO netlist's outputs on identical cycles in the workload, resets, loop_hold and dropped_ticks scenarios; release 2.1's netlist fails |
| `scripts/check_floorplan.py --spare-use` | `make eco-floorplan` | the spare cells in use and free, whole groups, and the farthest register from a free spare flop |

## Open items and known weaknesses

- Release 2.2: the three new registers (`hold_data[17]`, `access_write_data[17]`,
  `flags[17]`) are spare flops off the scan chains, so scan neither loads nor observes them
  (design review row 54). The flag register's output net keeps its spare name `_00579_`,
  because the repair needed its rename to stay within the 45 rerouted nets. The placement
  estimate of the change list did not show the slew miss that the sign-off found, and two
  repair forms missed by 16 and 7 ps before the third passed. The locked bench of release 2.1,
  which expects ID 0x5357_4101, was not run on the ECO netlist. `make signoff` was not run
  end to end from a clean checkout for release 2.2. A register-side change still has no spare
  flop on its own clock: release 2.2 moved one spare flop's clock pin to a register clock leaf.
- The routed block has 28,402 placed cells (`placed_cells`, spares and revision ties
  included) against the specification's estimate of 36,000.
  `TAPS` = 5 is the largest setting, and no unit can be enlarged honestly.
- SRAM timing, power and IR figures are estimates from the typical-only view. Every SRAM input
  has a buffer at the pin and every clock pin its port gate, but 0.115 to 0.126 ns is still
  three times the view's 0.04 ns slew axis, so the macro's checks at these pins are an
  extrapolation. The timer takes no slew limit on a pin, so the 0.15 ns figure is held by the
  layout's copy of the view and by `make macro-pin-report`, and sign-off holds the listed pins
  to the constraint source's 0.5 ns. The macros are black boxes in DRC and LVS.
- The power goal is met with 2.8 mW to spare (92.17 of 95 mW in release 2.1), and that figure
  rests on the view's clock-pin energy. A third edge per port access would miss it.
- Spare cells (release 2.1): the 200 um reach is measured centre to centre and Manhattan on
  the final layout (farthest register 195.1 um), and a change may need a longer wire around a
  macro. Four capture bands and the west bank's column channel hold a group each, against the
  rule of keeping groups out of bands and channels, because nothing else reaches their
  registers. Every spare flop runs on `clk`, so a change on the register port side (`reg_clk`)
  has no spare flop on its clock, and a spare flop put to use stays off the scan chains. The
  IHP reference has no spare cells, and the kit comparison holds for revision 0x01 only.
- The metal-only trial (runs/024) was judged by the frozen, slack, routing, antenna, DRC and LVS
  checks, the base layer comparison and a simulation of its routed netlist against the IHP
  netlist in the workload and resets scenarios (`make eco-trial-function`); the sign-off's
  bench was not run on it, since it holds the locked ID. The router drew new li1 to met1
  contacts (mcon) on rerouted pins, which the plan counts in the metal set, and on an earlier
  trial layout moved one net that the change list does not touch.
- With its clock stopped low after a selected edge, an OpenRAM port's row may stay open for
  about seven cycles instead of half a cycle. Neither the model nor the view covers that, so it
  lies outside the macro's characterization (design review row 30).
- The port clock assertions (`make gate-checks`) and the shift test (`make shift-checks`) run
  in the project's own four-state runs, not in the sign-off's bench, which may not reach
  inside the design. The sign-off's mutant run set aside mutant 9 (write chip select tied low),
  which only the shift test sees; no run of the locked testbench shifts (design review row 34,
  runs/023). Both cover the sky130 wrapper only.
- The routed repair stage judges the block with the flow's constraints, in which `scan_en` is
  free, and with one extraction at maximum RC for both corners; sign-off times each mode and
  corner apart.
- The clock tree's cell families are named in the flow, since the tree builder chose the
  slower clkbuf family in one layout (4.15 ns of insertion at ss against 3.0 ns, runs/017).
- The flow times the core inputs' hold 0.1 ns early and the register port's 0.15 ns early,
  because its own estimate ran above the extracted figures (runs/015).
- Sign-off did not check metal density. The fill leaves the notch empty by design.
- Sign-off did not search the shift mode's crossings, and takes the listed `rst_n` crossing
  as listed. Mutant 28 (`stage1_clear` never reset) survives the sign-off's mutant run, so
  the bars pass with 29 of 30; `make -f tools/mutant.mk mutant-proof` (in CI) proves it
  equivalent on the timing loop unit from reset in two steps, through a form that keeps its
  value in reset, and the whole-block proof was not run. Mutant 32 of the seed-2 review draw
  is proved equivalent on its unit, but the whole-block proof gives no answer in 20 minutes
  (runs/013). Mutants 103 and 109 of that draw change only the register crossing's latency,
  and are caught by the bound checker in the four-state runs, not by the sign-off's mutant
  runs (runs/010). One branch is not covered: the empty else of the register write
  (`rtl/swa_regs.sv`), whose registers are clocked through a gate that opens only on a write
  or in reset.
- A LOOP_HOLD write set exactly in the cycle in which the update handles a line cannot be
  aimed from the ports, because the crossing does not fix the core cycle of an access, so the
  testbench accepts any cycle up to the acknowledge. That cycle is checked only inside the
  design, by the loop hold assertions in the four-state runs of `make checker` (in CI), which
  fire on a copy that takes the bit one cycle late (runs/022).
- The floorplan check reads the placed DEF, because the final DEF keeps no routing obstruction.
- The IHP reference has no layout, so its hold misses (-0.611 ns at slow, -0.026 ns at fast in
  shift) are not repaired and its layout checks do not apply.
- The placed netlist's proof in CI compares registers free (mode settled), because the two
  lockup latches of chain 7 have no partner in the RTL. A register that the layout flow merged
  or copied would pass it; the synthesized netlist keeps its register-by-register proof, and
  sign-off proves the routed netlist (runs/021).
- The timing models carry no OCV derate on their output arcs, and leave out the exceptions
  given with `-through` or `-to` (the crossing bounds). The chip applies its own derate.
- The constraint source reads the sign-off command's helper (`/opt/signoff/sdc.tcl`) for the
  mean clock arrival. The hand-off SDC files stand alone, but each holds the reference pin of
  its own corner, so a file read at another corner moves port slacks by up to 57 ps.

## Using the repository

The test command is `make check` (`.ci/run` installs what it needs and calls it). It builds the
documents, runs the model's tests, the testbench with coverage and mutants, the testbench in
four states with the crossing's and the loop hold's bound assertions and the late-hold copy,
the port clock assertions and the shift test with their planted faults, synthesis of both
kits, equivalence, the mutant proofs on their units, the layout through placement with the
reset tree and the proof of the placed netlist against the RTL, both kits' early sign-off,
the floorplan check, the four-state run and the kit comparison, and prints `N passed, N
failed`.

| target | what it does |
|---|---|
| `make synth`, `make synth-ihp` | synthesis of each kit into `build/syn/KIT/swa.v` |
| `make count` | cell counts for TAPS 3, 4 and 5 |
| `make equivalence` | sky130 netlist against the RTL |
| `make layout-place` | floorplan, grid, scan flops and placement into `build/pnr/sky130/placed.def` |
| `make placed-equivalence` | the placed netlist against the RTL, with `scan_en` held at 0 and `scan_out` left out (`placed-equivalence-bad` must find a changed gate) |
| `make layout-final` | scan chains, clock trees, routing, the routed repair stage, fill and GDS into `build/pnr/sky130/final.*` |
| `make handoff` | GDS, DEF, LEF, Liberty and SPEF at three corners, netlist, stand-alone SDC for each mode and corner and the SRAM view into `build/handoff/`, with the IHP reference netlist and its timing summary (`make handoff-pins` compares the abstract's pins with release 1.1's) |
| `make macro-pin-report` | slew, setup and hold at every SRAM pin and the sum stage's slack, at ss and ff in both modes |
| `make layout-eco ECO_START=... ECO_CHANGES=... ECO_DIR=...` | a metal-only change from a change list on a copy of a routed layout (plan, "Metal-only changes") |
| `make eco-trial` | the trial change on the release (revision 0x02 and a spare mux2), its frozen sign-off and the base layer comparison |
| `make eco-trial-function` | the trial's routed netlist simulated against the IHP netlist, ID reading 0x5357_4102 |
| `make -f tools/mutant.mk mutant-proof` | mutants 32 and 28 and two planted faults against their units, from reset |
| `make signoff` | everything from a clean checkout: the layout, its whole sign-off, views, IHP reference and own checks |
| `make early`, `make early-ihp` | early sign-off of the placed sky130 block and the IHP netlist |
| `make ihp-timing`, `make ihp-checks` | timing and checks of the IHP reference |
| `make fourstate`, `make compare-kits`, `make compare-kits-final` | four-state run after reset, cycle comparison of the kits (synthesized and routed sky130 netlist) in the workload, reset and loop_hold scenarios |
| `make checker`, `make gate-checks`, `make shift-checks` | the testbench in four states with the bound assertions, and the shift test; each has a `-bad` or `-hold-late` target that must fail |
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
| `tb/` | testbench, the four-state harness, the bound checkers, the shift test and their make include |
| `tests/` | model tests; `tests/cases/` holds generated vectors and mutant patches, `tests/fixtures/` release 1.1's pin list |
| `constraints/` | the constraint source and the SRAM derate and view scripts |
| `flow/` | floorplan generator, layout flow settings, hooks and the hand-off views |
| `scripts/` | the test command, `make signoff` and the project's own checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs (`runs.csv`) and a record of each run that decided something |
