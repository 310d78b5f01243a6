# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It delays the 16-bit samples of each line by its own integer
and fractional offset, in a 512x32 SRAM per line and a shared 5-tap, 32-phase interpolator, so
that the FFT windows of all eight lines open together, and it drops the 640-sample cyclic
extension. A time-shared second-order loop per line keeps each offset on the chip's symbol
tick. IHP SG13G2 stays the reference and is synthesized only.

![Release 2.1 layout](doc/layout.png)

*Release 2.1 layout*

## Status

The block is being re-laid as release 3.0, a 100 MHz speed grade (10.00 ns core clock at ss
1.60 V 100 C) on a new layout with release 2.2's function in the RTL, to be signed off at both
79.488 MHz and 100 MHz on one layout.

Release 3.0: in progress (figures from commit TBD)

The last signed-off release is 2.2, a change in metal alone on release 2.1 (FLAGS.tick_dropped,
revision 0x02). Its figures come from commit b0bef91 (run record
runs/025-release-2.2.rst), where `signoff run signoff/swa_eco.toml` gave SIGNOFF PASS on its
configuration. `make signoff` was not run end to end for it, only step by step.

## Targets and results

| target | limit | 79.488 MHz (release 2.2) | 100 MHz (release 3.0) |
|---|---|---|---|
| core clock at ss 1.60 V 100 C | 12.58 ns at 79.488 MHz, 10.00 ns at 100 MHz | 12.58 ns | open |
| setup at ss, func and shift | met | +1.943 ns, +17.703 ns | open |
| hold at ff 1.95 V -40 C, func and shift | met | +0.119 ns, +0.038 ns | open |
| workload power at tt (estimate) | at most 95 mW at 79.488 MHz, 107 mW at 100 MHz | 92.17 mW (macros 55.94 mW) | open |
| clock slew at tt | 150 ps | 110.3 ps | open |
| clock port skew at ss, func | 0.5 ns | 0.210 ns | open |
| static IR drop per rail, SRAMs at 6 mW (estimate) | 3% | 0.271% | open |
| throughput, beats per cycle | at least 0.888 | 0.8889 | open |
| latency beyond the programmed delay | at most 11 cycles | 10 | open |
| die area | at most 6.82e6 um2 | 6.81816e6 um2 | open |
| synthesized cells, placed cells | at most 54,000; about 36,000 planned | 15,872 (patched copy); 28,402 | open |
| coverage of lines and branches, mutants | 90%; 85% and 70% | 100% and 99.5%; 29 of 30 and 20 of 20 | open |
| routed netlist against the synthesized netlist | equivalent | EQUIVALENT | open |
| sky130 routed and IHP netlists, bit for bit | identical | identical in every cycle, four scenarios | open |

Release 2.2's figures are from runs/025-release-2.2.rst and runs/signoff.csv (`swa_eco`). Its
metal-change limits and all earlier figures are in doc/releases.rst.

## Build and test

The test command is `make check`, and `.ci/run` installs what it needs and runs it. It covers
the documents, model, testbench, synthesis, equivalence, layout through placement, early
sign-off and kit comparison, and prints `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout and runs the sign-off command and our
own checks in `scripts/` and `tb/`. Only SIGNOFF PASS counts as signed off. The hand-off target
`make handoff` writes GDS, DEF, LEF, Liberty, SPEF, netlist, SDC and the IHP reference netlist
into `build/handoff/` (`make handoff-eco` for release 2.2).

| target | what it does |
|---|---|
| `make synth`, `synth-ihp`, `count` | synthesis of each kit, cell counts for TAPS 3 to 5 |
| `make equivalence`, `placed-equivalence` | sky130 and placed netlists against the RTL |
| `make layout-place`, `layout-final` | placement, then the routed layout and GDS |
| `make layout-eco`, `eco-trial`, `eco-trial-function` | a metal-only change, and its trial |
| `make early`, `early-ihp`, `ihp-timing`, `ihp-checks` | early sign-off, IHP reference timing and checks |
| `make fourstate`, `compare-kits`, `compare-kits-final` | four-state run, kit comparison by cycle |
| `make checker`, `gate-checks`, `shift-checks` | bound assertions and the shift test |
| `make macro-pin-report`, `handoff-pins` | SRAM pin slew and slack, abstract pins against release 1.1 |
| `make -f tools/mutant.mk mutant-proof` | proofs of mutants 32 and 28 on their units |
| `python3 model/gen_coef.py`, `model/make_cases.py` | coefficient package and test vectors |

Tools the project needs: the machine's `signoff` command (configured in `signoff/`), the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout, the sky130A and ihp-sg13g2 kits in
`$PDK_ROOT`, Verilator, Python 3 with pytest and docutils, and the team's tools for synthesis,
the router, the simulator and equivalence. `tools/README.rst` gives their versions and which
tool runs each step. `runs/` holds the table of runs and a record of each run that decided
something. `build/` is made by the build and never committed.

## Open items

Items of release 2.1 alone (spare cells, metal-only trial) and of release 2.2 alone (new
registers off scan, the flag net's name, the estimate's miss, the locked bench, no clean-checkout
run) are listed under those releases in doc/releases.rst.

- 28,402 placed cells against the specification's estimate of 36,000, with `TAPS` = 5 as the largest setting.
- SRAM figures are estimates, pin slew of 0.115 to 0.126 ns lies beyond the view's 0.04 ns axis, and the macros are black boxes in DRC and LVS.
- Power is 92.17 of 95 mW on the view's clock-pin energy, so a third edge per port access would miss it.
- An SRAM row may stay open about seven cycles with its port clock stopped low (design review row 30).
- The port clock assertions and the shift test (the only one to see mutant 9) run outside the sign-off's bench (design review row 34).
- The routed repair stage sees `scan_en` free and one maximum-RC extraction for both corners.
- The flow names the clock tree's cell families, since the tree builder once chose slower clkbuf cells (4.15 ns of insertion at ss against 3.0 ns, runs/017).
- The flow times the core inputs' hold 0.1 ns early and the register port's 0.15 ns early (runs/015).
- Sign-off did not check metal density, and the fill leaves the notch empty by design.
- Sign-off did not search shift-mode crossings. Mutants 28 and 32 are proved equivalent on their units only, 103 and 109 are caught only by the bound checker (runs/010, runs/013), and the register write's empty else is not covered.
- A LOOP_HOLD write in the update's own cycle is checked only by the loop hold assertions of `make checker` (runs/022).
- The floorplan check reads the placed DEF, because the final DEF keeps no routing obstruction.
- The IHP reference has no layout, so its hold misses (-0.611 ns at slow, -0.026 ns at fast in shift) stay unrepaired.
- The placed netlist's proof in CI compares registers free because of chain 7's lockup latches (runs/021).
- The timing models have no OCV derate on output arcs and no `-through` or `-to` exceptions.
- The constraint source reads `/opt/signoff/sdc.tcl`, and a hand-off SDC file read at another corner moves port slacks by up to 57 ps.

## Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 4718bd0 (figures), 2c5364e (clean rebuild) | the block as first signed off | check out 2c5364e, `make signoff` |
| 1.1 | dfa82da (figures), 9f43efd (clean rebuild) | LOOP_HOLD as an ECO on release 1.0's routed database | check out 9f43efd, `make signoff` (both releases) |
| 2.0 | 6e2aead | new layout: LOOP_HOLD in the RTL, gated SRAM port clocks, core reset tree | check out 6e2aead, `make signoff` |
| 2.1 | 3c82b64 | new layout: spare cells, metal-programmable revision, split reset root, stand-alone hand-off SDC | this checkout, `make layout-final`, then the release 2.1 steps of `make signoff` |
| 2.2 | b0bef91 | metal-only change on 2.1: FLAGS.tick_dropped, revision 0x02 | this checkout, `make signoff` (release 2.1, then `make layout-eco-repair` and `signoff run signoff/swa_eco.toml`) |
| 3.0 | TBD | in progress: 100 MHz grade, new layout with release 2.2's function in the RTL | TBD |
