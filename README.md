# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It delays the 16-bit samples of each line by its own integer
and fractional offset, in a 512x32 SRAM per line and a shared 5-tap, 32-phase interpolator, so
that the FFT windows of all eight lines open together, and it drops the 640-sample cyclic
extension. A time-shared second-order loop per line keeps each offset on the chip's symbol
tick. IHP SG13G2 stays the reference and is synthesized only.

![Release 3.0 layout](doc/layout.png)

*Release 3.0 layout: two banks of four SRAMs, the logic between them, the notch at the top right.*

## Status

Release 3.2 completes release 3.1's compact derivative (release 3.0's netlist, constraints and
pins on an L of 75% of the area, `OUTLINE=compact`, `doc/layout_compact.png`): each turned SRAM
is joined to the grid at its upper supply bars too, and density caps take global route from
533 to 86 tracks, all with free tracks (runs/030). `signoff/swa_compact.toml` gives SIGNOFF PASS
(recorded) on the layout of commit b26d0e2's scripts. The standard block stays the product: its
final DEF is unchanged (e51284358740...) with SIGNOFF PASS on `swa` and `swa_fast`. `make
signoff` from clean checkouts of 3.1 (a6a0f23) and 3.2 (3646e52) passed all 34 steps with
SIGNOFF PASS on all three and both final DEFs as recorded (runs/031, 032).

## Targets and results

| target | limit | standard, 79.488 MHz | standard, 100 MHz | compact, 79.488 MHz |
|---|---|---|---|---|
| setup at ss, func | met | +3.420 ns | +0.840 ns | +3.156 ns |
| hold at ff, func and shift | met | +0.105 ns | +0.105 ns | +0.104 ns |
| workload power at tt (estimate) | 95 mW; 107 mW; 95 mW | 91.44 mW | 102.48 mW | 92.18 mW |
| static IR drop per rail (estimate) | 3% | 0.284% | 0.336% | 0.535% |
| clock port skew at ss, func | 2% of the period or 0.5 ns | 0.172 ns | 0.172 ns | 0.155 ns |
| throughput; latency | at least 0.888; at most 11 cycles | 0.8889; 10 | 0.8889; 10 | 0.8889; 10 |
| die area | 6.82e6 um2; 5.12e6 um2 | 6.81816e6 um2 | same layout | 5.11308e6 um2 |
| synthesized, placed cells | at most 54,000; about 36,000 | 16,414; 29,057 | same layout | 16,414; 29,536 |
| coverage; mutants | 90%; 85% and 70% | 100% and 99.5%; 29/30 and 20/20 | same RTL | same RTL |
| DRC, LVS, antennas, router | none | none | none | none |

Figures from each sign-off's `report.json` (runs/028, runs/030). SRAM figures rest on the
kit's typical-only view and are estimates. Earlier releases are in doc/releases.rst.

## Build and test

The test command is `make check`, and `.ci/run` installs what it needs and runs it. It covers
the documents, model, testbench with coverage and mutants, planted faults, synthesis,
equivalence, both outlines' placement with their floorplan checks and early sign-offs, and
the kit comparison, and prints `N passed, N failed`.

`make signoff` rebuilds both outlines from a clean checkout, with their sign-offs, hand-off
views and our own checks in `scripts/` and `tb/`. Only SIGNOFF PASS counts as signed off. `make handoff` writes GDS, DEF, LEF, Liberty and SPEF at three corners, the
netlist, stand-alone SDC files for each grade, mode and corner, and the IHP reference netlist
into `build/handoff/` (`build/handoff_compact/` with `OUTLINE=compact`). The constraint source takes the grade from `CORE_PERIOD` (12.58 or 10.0).

| target | what it does |
|---|---|
| `make synth`, `synth-ihp`, `equivalence` | synthesis of each kit, sky130 netlist against the RTL |
| `make layout-place`, `layout-final` | placement, then the routed layout and GDS |
| `make early`, `early-fast`, `ihp-timing`, `ihp-checks` | early sign-off of each grade, IHP reference |
| `make eco-trial`, `eco-trial-function` | a metal-only change (revision 0x03) tried on the layout |
| `make fourstate`, `compare-kits`, `compare-kits-final` | four-state run, kit comparison by cycle |
| `make checker`, `gate-checks`, `shift-checks`, `flag-bench-bad` | bound assertions, shift test, planted faults |
| `make scan-flush`, `clock-report`, `macro-pin-report`, `reset-report` | own checks of the routed layout |
| `make handoff-check`, `handoff-sdc-check`, `handoff-pins` | hand-off views against the sign-off of each grade |

Tools the project needs: the machine's `signoff` command (configured in `signoff/`), the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout, the sky130A and ihp-sg13g2 kits in
`$PDK_ROOT`, Verilator, Python 3 with pytest and docutils, and the team's tools for synthesis,
the router, the simulator and equivalence. `tools/README.rst` gives their versions and which
tool runs each step. `runs/` holds the table of runs and a record of each run that decided
something. `build/` is made by the build and never committed.

## Open items

- Compact global route leaves 86 tracks over the adjusted capacity, one to three an edge with free tracks; detailed routing ends clean (runs/030).

- 29,057 placed cells against the specification's estimate of 36,000, with `TAPS` = 5 as the largest setting.
- At 100 MHz the nine-cycle frame needs a source of 44.44 Msps a line; at the VDSL2 rate the faster grade is timing margin.
- SRAM figures are estimates, their pin slew lies beyond the view's 0.04 ns axis, and the macros are black boxes in DRC and LVS.
- An SRAM row may stay open about seven cycles with its port clock stopped low (design review row 30).
- The port clock assertions and the shift test (the only one to see mutant 9) run outside the sign-off's bench (row 34).
- Mutant 28 survives the bench; it and mutant 32 are proved equivalent on their units only, the timing loop's proofs without its `tick_dropped` output, and mutants 103 and 109 are caught only by the bound checker.
- The flow times the core inputs' hold 0.1 ns early, the register port's 0.15 ns early, and the clk paths into the register side 0.45 ns long, for shift hold.
- The routed repair stage sees `scan_en` free and one maximum-RC extraction for both corners; the flow names the clock tree's cell families.
- Sign-off did not check metal density or search shift-mode crossings; the fill leaves the notch empty by design.
- A LOOP_HOLD write in the update's own cycle is checked only by the loop hold assertions of `make checker`.
- The floorplan check reads the placed DEF, and the placed netlist's proof compares registers free because of chain 7's lockup latches.
- The IHP reference has no layout, so its hold misses in shift stay unrepaired.
- The timing models have no OCV derate on output arcs and no `-through` or `-to` exceptions.
- The constraint source reads `/opt/signoff/sdc.tcl`; a hand-off SDC read at another corner moves port slacks by up to 57 ps.
- Release 2.1's proof against release 2.0 left the flow with the folded RTL; it is rebuilt from release 2.1's commit.

## Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 4718bd0, 2c5364e | the block as first signed off | check out 2c5364e, `make signoff` |
| 1.1 | dfa82da, 9f43efd | LOOP_HOLD as an ECO on release 1.0 | check out 9f43efd, `make signoff` |
| 2.0 | 6e2aead | new layout: LOOP_HOLD in the RTL, gated SRAM port clocks, reset tree | check out 6e2aead, `make signoff` |
| 2.1 | 3c82b64, e6565a8 | new layout: spare cells, metal revision, reset roots, hand-off SDC | check out e6565a8, `make signoff` |
| 2.2 | b0bef91, 11670ec | change in metal on 2.1: FLAGS.tick_dropped, revision 0x02 | check out 11670ec, `make signoff` (runs/026) |
| 3.0 | ccd22b0, 9f84a65 | new layout at 100 MHz and 79.488 MHz with release 2.2's function | check out 9f84a65, `make signoff` (runs/028) |
| 3.1 | 24d3e13, a6a0f23 | release 3.0 and its compact derivative at 79.488 MHz | check out a6a0f23, `make signoff` (runs/031) |
| 3.2 | b26d0e2, 3646e52 | compact: upper supply bars joined, density caps; standard unchanged | check out 3646e52, `make signoff` (runs/032) |
