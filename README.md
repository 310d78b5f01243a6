# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It delays the 16-bit samples of each line by its own integer
and fractional offset, in a 512x32 SRAM per line and a shared 5-tap, 32-phase interpolator, so
that the FFT windows of all eight lines open together, and it drops the 640-sample cyclic
extension. A time-shared second-order loop per line keeps each offset on the chip's symbol
tick. IHP SG13G2 stays the reference and is synthesized only.

![Release 4.1 layout](doc/layout.png)

*Standard layout: two banks of four SRAMs, the logic between them, the notch at the top right.*

## Status

Release 4.1 mends two faults that every level shared. A core reset now resets the register side
of the register crossing too, so no access is acknowledged while the core is in reset and none
completes with the data of the access before it. A refused loop candidate now keeps the offset
and phase and empties the integrator of a line whose error was applied, so a line carried onto
its bound comes back at the first error that points into the range. Every level was laid out
again from the new netlists and gives SIGNOFF PASS (recorded, runs/035): `swa`, `swa_fast`,
`swa_compact` and `swa_short`, with the IHP references, the kit comparisons, the own checks and
the hand-off views. `make signoff` from a clean checkout of commit 78fdfd3 passed all 51 of its
steps, with SIGNOFF PASS on all four levels and every final DEF as recorded (runs/038). `make
check` passes all 30 steps in
a clean clone of commit af1cb69 (runs/037, 038), with the open tools' induction proof standing in for
the equivalence tool's proof of the `stage1_clear` mutants and a proof of the register crossing
over every interleaving of its clocks and resets.

The short-reach derivative (release 4.0) has a 256x32 SRAM per line (`SWA_DEPTH=256`,
`OUTLINE=short`, `doc/layout_short.png`): offsets up to 16,287/32 samples, a skew range of
14.29 us and ID 0x5357_5302, on its own L of 4.703 mm2 with the macros in turned rows.

## Targets and results

| target | limit | standard, 79.488 MHz | standard, 100 MHz | compact | short-reach |
|---|---|---|---|---|---|
| setup at ss, func | met | +3.032 ns | +0.452 ns | +2.798 ns | +2.762 ns |
| hold at ff, func and shift | met | +0.123 ns | +0.123 ns | +0.078 ns | +0.110 ns |
| workload power at tt (estimate) | 95 mW; 107 mW at 100 MHz | 89.67 mW | 100.25 mW | 91.85 mW | 88.26 mW |
| static IR drop per rail (estimate) | 3% | 0.280% | 0.329% | 0.534% | 0.463% |
| clock port skew at ss, func | 2% of the period or 0.5 ns | 0.163 ns | 0.163 ns | 0.154 ns | 0.171 ns |
| throughput; latency | at least 0.888; at most 11 cycles | 0.8889; 10 | 0.8889; 10 | 0.8889; 10 | 0.8889; 10 |
| die area (um2) | 6.82e6; 5.12e6; 4.71e6 | 6.81816e6 um2 | same layout | 5.11308e6 um2 | 4.70313e6 um2 |
| synthesized, placed cells | at most 54,000; about 36,000 | 16,349; 28,687 | same layout | 16,349; 30,499 | 16,428; 29,166 |
| coverage; mutants | 90%; 85% and 70% | 100% and 99.5%; 29/30 and 20/20 | same RTL | same RTL | 100% and 99.5%; 29/30 and 20/20 |
| DRC, LVS, antennas, router | none | none | none | none | none |

Figures from each sign-off's `report.json` (runs/035; layouts of commit d2843b0). SRAM
figures rest on the kits' typical-only views and are estimates. Earlier releases are in
doc/releases.rst.

## Build and test

The test command is `make check`, and `.ci/run` installs what it needs and runs it. It covers
the documents, model, testbench at both depths (coverage, mutants at 512), planted faults,
copies with release 4.0's two faults, synthesis of every level, equivalence, the mutant proofs
of the pointers and timing loop, every outline's
placement with its floorplan check and early sign-off, and the kit comparison, and
prints `N passed, N failed`. Mutants and coverage of the derivative run in `make signoff`.

`make signoff` rebuilds every outline from a clean checkout, with its sign-off, hand-off views
and our own checks in `scripts/` and `tb/`. Only SIGNOFF PASS counts as signed off. `make
handoff` writes GDS, DEF, LEF, Liberty and SPEF at three corners, the netlist, stand-alone SDC
files and the IHP reference into `build/handoff/` (`build/handoff_compact/`,
`build/handoff_short/` with `OUTLINE`). `CORE_PERIOD` (12.58 or 10.0) sets the grade.

| target | what it does |
|---|---|
| `make synth`, `synth-ihp`, `synth-short`, `synth-short-ihp`, `equivalence` | synthesis, netlist against RTL |
| `make layout-place`, `layout-final` (`OUTLINE=compact` or `short`) | placement, routed layout and GDS |
| `make early`, `early-fast`, `early-short`, `ihp-timing`, `ihp-checks` | early sign-offs, IHP reference (`IHP_LEVEL=short`) |
| `make eco-trial`, `eco-trial-function` | a metal-only change (revision 0x03) tried on the layout |
| `make fourstate`, `compare-kits`, `compare-kits-final`, `-short` | four-state run, kit comparison by cycle |
| `make checker`, `gate-checks`, `shift-checks`, `flag-bench-bad`, `crossing-reset-bad`, `loop-limit-bad`, `loop-gain-bad` | bound assertions, shift test, planted faults |
| `make mutant-pair`, `mutant-pair-bad`; `make -f tools/mutant.mk mutant-proof` | mutant proofs of the timing loop and pointers |
| `make crossing-proof`, `crossing-proof-bad`, `crossing-proof-free-clocks` | proof of the register crossing's handshake |
| `make scan-flush`, `clock-report`, `macro-pin-report`, `reset-report` | own checks of the routed layout |
| `make handoff-check`, `handoff-sdc-check`, `handoff-pins` | hand-off views against the sign-off |

Tools the project needs: the machine's `signoff` command (configured in `signoff/`), the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout, the sky130A and ihp-sg13g2 kits in
`$PDK_ROOT`, Verilator, Yosys with read_slang, SymbiYosys and Yices for the proof of `formal/`, Python 3 with
pytest and docutils, and the team's tools for synthesis,
the router, the simulator and equivalence, with versions in `tools/README.rst`.
`runs/` holds the table of runs and a record of each run that decided something. `build/` is
made by the build and never committed.

## Open items

- The bench's `reg_clk` keeps a fixed offset to `clk`, so their edges never coincide in simulation; the core reset sweep places `rst_n` on `reg_clk` edges instead and tries each place and width once. The crossing's rules and the protocol's wait bounds (16 cycles, 40 after a reset) are proved for every interleaving of the two clocks and both resets, coinciding edges included, on the RTL of the crossing and its reset synchronizers with a stand-in register bank, where `clk` is the faster clock (`make crossing-proof`, runs/037).
- The design never uses the allowance of a `reg_ack` at the first `reg_clk` edge after `rst_n` falls: the proof shows `reg_ack` is never 1 with the core in reset. The bench's rule for it runs in `make checker` only.
- With `clk` slower than `reg_clk`, or paused while it runs, repeated register-side resets can complete an access with the acknowledge and data of the access before it (design review row 92, `make crossing-proof-free-clocks`); the specified clocks never do this, and the integration notes state the rule.
- A refused candidate drops the line's drift estimate with its integrator, and a line refused without an applied error (after a BASE write or under LOOP_HOLD) keeps its integrator; at 256 words only `bounds` line 4 would see a wrapping integrator.
- The new layouts have less setup margin than release 4.0's (standard +3.032 against +3.420 ns, short-reach +2.762 against +3.270 ns), and compact hold is +0.078 ns.
- Compact global route leaves 86 tracks over the adjusted capacity, with free tracks; detailed routing ends clean (runs/030).
- 28,687 placed cells against the specification's estimate of 36,000, with `TAPS` = 5 as the largest setting.
- At 100 MHz the nine-cycle frame needs a source of 44.44 Msps a line; at the VDSL2 rate the faster grade is timing margin.
- SRAM figures are estimates, their pin slew lies beyond the view's 0.04 ns axis, and the macros are black boxes in DRC and LVS.
- An SRAM row may stay open about seven cycles with its port clock stopped low (design review row 30).
- The port clock assertions and the shift test (the only one to see mutant 9) run outside the sign-off's bench (row 34), at 512 words only.
- The mutant that leaves `stage1_clear` without reset (28 in earlier draws, 29 in release 4.1's) survives the bench. On release 4.1's timing loop the equivalence tool finds no relation between the registers for its held form (no answer, `make -f tools/mutant.mk build/mutant/28_held/verdict.txt` fails), so the open tools' induction proof (`make mutant-pair`) stands in: both forms equal the design's timing loop at both depths, on the RTL only (runs/037). Mutant 32 is proved equivalent on its unit only, the timing loop's without `tick_dropped`, and mutants 103 and 109 are caught only by the bound checker. At 256 words mutant 104 is set aside by the sign-off.
- A LOOP_HOLD write in the update's own cycle is checked only by the loop hold assertions of `make checker`.
- At 256 words `early_tick` alone does not see a wrong fill frame; `slot_change`, `core_reset` and `tick_midframe` do.
- The flow times the core inputs' hold 0.1 ns early, the register port's 0.15 ns early, and the clk paths into the register side 0.45 ns long, for shift hold.
- The routed repair stage sees `scan_en` free and one maximum-RC extraction for both corners; the flow names the clock tree's cell families.
- Sign-off did not check metal density or shift-mode crossings; the notch stays unfilled.
- The floorplan check reads the placed DEF, and the placed netlist's proof compares registers free because of chain 7's lockup latches.
- The IHP references have no layout, so their hold misses stay unrepaired.
- The timing models have no OCV derate on output arcs and no `-through` or `-to` exceptions.
- The constraint source reads `/opt/signoff/sdc.tcl`; a hand-off SDC read at another corner moves port slacks by up to 57 ps.

## Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 3.0 | ccd22b0, 9f84a65 | new layout at 100 MHz and 79.488 MHz with release 2.2's function | check out 9f84a65, `make signoff` (runs/028) |
| 3.1 | 24d3e13, a6a0f23 | release 3.0 and its compact derivative at 79.488 MHz | check out a6a0f23, `make signoff` (runs/031) |
| 3.2 | b26d0e2, 3646e52 | compact: upper supply bars joined, density caps; standard unchanged | check out 3646e52, `make signoff` (runs/032) |
| 4.0 | b493fe8, 4c62785, 38e5d7d | short-reach derivative on 256x32 SRAMs; standard logic unchanged | check out 4c62785, `make signoff` (runs/034) |
| 4.1 | 36430a1, d2843b0, 78fdfd3 | the register crossing's core reset and the loop's refused candidate mended; every level laid out again | check out 78fdfd3, `make signoff` (runs/038) |

Releases 1.0 to 2.2 are in doc/releases.rst.
