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

Release 4.3 keeps a line's refusal through updates that apply no error to it. Release 4.2's
step by the error alone after a refused candidate was lost when an update without an applied
error for the line (none pending, the loop disabled or the line held) came between, since that
update's accepted candidate cleared the refusal; a line whose errors reached every other update
stuck near a bound at kp_shift 0 or ki_shift 0 (design review row 94). Now every refused
candidate sets the bit and only an applied error's accepted candidate clears it, so a line whose
delay lies inside the range is on it from its first applied update after a refusal, at every
GAIN value. Every level was laid out again from the new netlists and gives SIGNOFF PASS
(recorded, runs/041): `swa`, `swa_fast`, `swa_compact` and `swa_short`, with the IHP
references, the kit comparisons, the own checks and the hand-off views. `make check` passes all
30 steps in clean clones of 063b2ae and 2af0dc7 with an empty HOME, and `make signoff` from a
clean checkout of 2af0dc7 passed all 51 of its steps, with SIGNOFF PASS on all four levels and
every final DEF as recorded (runs/041); the commits since change the README and run records
only.
Release 4.2 gave the loop that step by the error alone (runs/039, 040), and release 4.1 mended
the register crossing under a core reset and the loop's integrator on a refused
candidate (runs/035, 038).

The short-reach derivative (release 4.0) has a 256x32 SRAM per line (`SWA_DEPTH=256`,
`OUTLINE=short`, `doc/layout_short.png`): offsets up to 16,287/32 samples, a skew range of
14.29 us and ID 0x5357_5302, on its own L of 4.709 mm2 with the macros in turned rows.

## Targets and results

| target | limit | standard, 79.488 MHz | standard, 100 MHz | compact | short-reach |
|---|---|---|---|---|---|
| setup at ss, func | met | +3.107 ns | +0.527 ns | +3.202 ns | +3.480 ns |
| hold at ff, func and shift | met | +0.089 ns | +0.089 ns | +0.066 ns | +0.114 ns |
| workload power at tt (estimate) | 95 mW; 107 mW at 100 MHz | 90.35 mW | 101.08 mW | 92.35 mW | 89.52 mW |
| static IR drop per rail (estimate) | 3% | 0.286% | 0.338% | 0.532% | 0.465% |
| clock port skew at ss, func | 3% of the period or 0.5 ns, with macros | 0.258 ns | 0.258 ns | 0.096 ns | 0.197 ns |
| throughput; latency | at least 0.888; at most 11 cycles | 0.8889; 10 | 0.8889; 10 | 0.8889; 10 | 0.8889; 10 |
| die area (um2) | 6.82e6; 5.12e6; 4.71e6 | 6.81816e6 um2 | same layout | 5.11308e6 um2 | 4.70915e6 um2 |
| synthesized, placed cells | at most 54,000; about 36,000 | 16,339; 28,561 | same layout | 16,339; 29,452 | 17,006; 29,581 |
| coverage; mutants | 90%; 85% and 70% | 100% and 99.5%; 29/30 and 20/20 | same RTL | same RTL | 100% and 99.5%; 29/30 and 20/20 |
| DRC, LVS, antennas, router | none | none | none | none | none |

Figures from each sign-off's `report.json` (runs/041; layouts of the RTL of commit 3b4786a,
signed off at commit f10ff2f). SRAM
figures rest on the kits' typical-only views and are estimates. Earlier releases are in
doc/releases.rst.

## Build and test

The test command is `make check`, and `.ci/run` installs what it needs and runs it. It covers
the documents, model, testbench at both depths (coverage, mutants at 512), planted faults,
copies with the faults of releases 4.0, 4.1 and 4.2, synthesis of every level, equivalence, the mutant proofs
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
| `make checker`, `gate-checks`, `shift-checks`, `flag-bench-bad`, `crossing-reset-bad`, `loop-limit-bad`, `loop-gain-bad`, `loop-refusal-bad` | bound assertions, shift test, planted faults |
| `make mutant-pair`, `mutant-pair-bad`; `make -f tools/mutant.mk mutant-proof` | mutant proofs of the timing loop and pointers; `mutant-proof-held` runs the held `stage1_clear` mutant alone |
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
- A refused candidate drops the line's drift estimate with its integrator, and the first applied update after it takes the error whole, at unit gain: it lands on the delay only with an exact error and an unchanged BASE, and a noisy error at that update moves the line by all its noise. The per-line refusal bit cannot be read, and since release 4.3 CTRL.loop_clear and BASE writes keep it, so a line refused before either takes its next applied error at unit gain from the new BASE (runs/041). A line refused without an applied error (after a BASE write or under LOOP_HOLD) keeps its integrator. `windup` drives lines refused, then held or with the loop disabled, then given an error, onto their delays; a line refused while it is held is compared with the model only (`loop_single`). Lines that are never refused are checked against the model only, not for settling (at kp_shift 4 and ki_shift 0 the loop rings for about 200 updates). At 256 words only `bounds` line 4 would see a wrapping integrator.
- The standard layout has less setup margin than release 4.0's (+3.107 against +3.420 ns, and +0.527 against +0.840 ns at 100 MHz), and compact hold is +0.066 ns, on a scan input path inside `u_line_buffer_3` (runs/041).
- The short-reach outline follows its netlist's cell area: release 4.3's netlist has 230 cells more than release 4.2's, and its outline is 2,657.88 x 1,771.77 um, 0.92 um wider and 0.61 um taller, 4.70915e6 um2 against the limit of 4.71e6 (848 um2 to spare), so a larger netlist would need the outline's rule changed. Its east-edge supply feed pins moved 0.92 um east (`tests/cases/short_supply_pins.txt` follows); the signal pins keep their edges, layers, sizes and order.
- Compact global route leaves 86 tracks over the adjusted capacity, with free tracks; detailed routing ends clean (runs/030).
- 29,155 placed cells against the specification's estimate of 36,000, with `TAPS` = 5 as the largest setting.
- At 100 MHz the nine-cycle frame needs a source of 44.44 Msps a line; at the VDSL2 rate the faster grade is timing margin.
- SRAM figures are estimates, their pin slew lies beyond the view's 0.04 ns axis, and the macros are black boxes in DRC and LVS.
- An SRAM row may stay open about seven cycles with its port clock stopped low (design review row 30).
- The port clock assertions and the shift test (the only one to see mutant 9) run outside the sign-off's bench (row 34), at 512 words only.
- The mutant that leaves `stage1_clear` without reset (28 in earlier draws, 29 in release 4.1's and 4.3's) survives the bench at every level of release 4.3, as in release 4.1; release 4.2's draws caught all 30 mutants. Its held form is proved equal to the design's timing loop by the open tools' induction proof at both depths (`make mutant-pair`, in CI), on the RTL only (runs/037, 039). The equivalence tool's proof of the held form at 512 words does not answer every time: equivalent in 106 to 149 s in six runs on 15 cores, no answer (its search for a relation found none) in one run there at 445 s, on 6 and 4 cores, and, to judge by the step's 476 s, in the CI run of 288c557, so `mutant-proof` leaves it out and `make -f tools/mutant.mk mutant-proof-held` runs it alone (runs/039, 040), and gave no answer in its one run on release 4.3's loop (runs/041). Mutant 32 is proved equivalent on its unit only, the timing loop's without `tick_dropped`, and mutants 103 and 109 are caught only by the bound checker. At 256 words mutant 104 is set aside by the sign-off.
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
| 4.2 | 0da8d0e, 406df43, e254307 | the loop's step after a refused candidate at every GAIN value; every level laid out again | check out e254307, `make signoff` (runs/039) |
| 4.3 | 3b4786a, f10ff2f, 2af0dc7 | the refusal kept through updates without an applied error; every level laid out again | check out 2af0dc7, `make signoff` (runs/041) |

Releases 1.0 to 2.2 are in doc/releases.rst.
