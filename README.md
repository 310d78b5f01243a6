# Petworth-SWA

Petworth-SWA is the upstream symbol window aligner of an eight-line VDSL2 chip, ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd). It takes 16-bit samples of eight lines in 64-bit beats,
delays each line by its own integer and fractional offset in a 512x32 SRAM per line and a
shared 5-tap, 32-phase interpolator, drops the 640-sample cyclic extension and hands the FFT
windows that open together on all lines. A time-shared second-order loop per line keeps each
offset on the chip's symbol tick. The core clock is 79.488 MHz and the register port runs on its
own 50 MHz clock. IHP SG13G2 stays the reference and is synthesized only.

![Routed block: west bank (lines 0-3) mirrored about X, south bank (lines 4-7) in R0, notch at the northeast](doc/layout.png)

The routed block is **signed off**: `make signoff` from a clean checkout gave SIGNOFF PASS
with every check of `signoff run signoff/swa.toml` in both modes at every corner, and the
project's own scripts passed (runs/012-final-signoff.rst). The block is flat, so the whole run
also answers flat timing. Every figure that involves the SRAMs rests on their typical-only view
with the derate of the plan's Timing section, and is an estimate.

## Targets and results

| target (block implementation specification) | limit | measured | run |
|---|---|---|---|
| setup at ss 1.60 V 100 C, both modes, routed and extracted | met | +2.328 ns (func), +17.530 ns (shift) | sign-off run 012 |
| hold at ff 1.95 V -40 C, both modes | met | +0.092 ns (func), +0.091 ns (shift) | sign-off run 012 |
| read capture at ss (estimate) | met | +3.820 ns | sign-off run 012 |
| sum stage at ss | met | +2.735 ns | sign-off run 012 |
| placed timing at ss, before routing | WNS no worse than -0.63 ns | +0.603 ns | pnr-sky130-taps5 (runs/003) |
| throughput (`bench_beats_per_cycle`) | at least 0.888 | 0.8889 | sign-off run 012 |
| latency beyond the programmed delay (`bench_latency_cycles`) | at most 11 cycles | 10 | sign-off run 012 |
| static IR drop per rail, SRAMs at 6 mW (estimate) | 3% | 0.36% (6.48 mV), VDD and VSS | sign-off run 012 |
| clock port skew, clk and reg_clk at ss | 0.5 and 0.6 ns | 0.251 and 0.009 ns | sign-off run 012 |
| power, workload at tt 1.80 V 25 C (estimate) | reported | 119.8 mW | sign-off run 012 |
| DRC, LVS, antenna, routing faults | none | none (density not checked) | sign-off run 012 |
| coverage of lines and branches | 90% | 100% and 99.5% | sign-off run 012 |
| mutants caught | 85% and 70% | 30 of 30 and 20 of 20 | sign-off run 012 |
| one constraint source, no unconstrained endpoint, both kits and modes | none | none | sign-off run 012 and its IHP early run |
| starting utilization of the L-shaped core | 45% | 44.4% (46.5% routed) | pnr-sky130-taps5, run 007 |
| placed cells | about 36,000 | 26,886 with TAPS 5, never padded (27,492 routed) | pnr-sky130-taps5, run 007 |
| bit-identical outputs of the sky130 routed and IHP netlists | identical | identical, 42,262 + 8,162 cycles (scan_out left out) | own script, run 012 |

The routed figures come from commit a8257a0 (sign-off run 012, with the same layout and figures as runs 009 and 011). `runs/runs.csv` lists every run, and
`runs/` holds a record of each run that decided something.

## RTL freeze

The RTL is frozen at commit c02a5c9 with `TAPS` = 5. Synthesis at the slow corner gave 12,932,
14,082 and 15,311 cells for `TAPS` 3, 4 and 5 (runs/synthesis.rst), so 5 comes nearest the
planned 36,000 placed cells. The placed block has 26,886 cells, taps and macros aside. The
outline follows from the synthesized area at 45% starting utilization: 3197.92 x 2132.06 um,
less the 1279.26 x 959.74 um northeast notch, which gives a die of 6.818 mm2 and an L-shaped
core of 5.528 mm2. From here on an RTL change needs a reason from a report, a review or a
failing test.

## IHP reference

The IHP netlist is the same RTL with the IHP wrappers, synthesized into 23,901 cells and
buffered for its Liberty limits without placement (24,127 cells). `make ihp-timing` times it at
slow 1.08 V 125 C and fast 1.32 V -40 C in both modes with ideal clocks and no wires: setup
+5.080 ns at slow in func, and hold misses of up to -0.634 ns at the SRAM inputs and input
ports, which belong to a layout's hold repair (runs/007-ihp-reference.rst). With the synthesis
wire estimate, two timing-loop endpoints miss setup at slow by 10 ps and 1 ps. `make ihp-checks`
runs the checks of `signoff/swa_ihp.toml` that a netlist allows: lock, design, bench, gatesim,
size, equiv, rtl, structure and crossings, and an early run for sdc, constrained and
exceptions. The other checks need a layout that the reference does not have: placement,
macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, power, ir, drc
and lvs. Coverage and mutants depend only on the RTL and run on the sky130 configuration.

## Own checks

These scripts cover what the sign-off command does not measure. `make signoff` runs each of
them, and each was seen to fail once on a bad input (the records in `runs/` say how).

| script | target | shows |
|---|---|---|
| `scripts/check_floorplan.py` | `make floorplan-check` | utilization of the L-shaped core, keep-outs, pin sides, macro orientation, chains and routing layers of the placed block |
| `scripts/scan_flush.py` | `make scan-flush` | a pattern shifted through each of the eight chains of the final netlist |
| `scripts/clock_report.tcl` | `make clock-report` | insertion delay and spread of both clock trees at ss and ff |
| `scripts/fourstate.py` | `make fourstate` | no control output unknown after reset, in the four-state simulator |
| `scripts/compare_kits.py` | `make compare-kits`, `make compare-kits-final` | the synthesized and the routed sky130 netlist give the IHP netlist's outputs on identical cycles, bit for bit (`scan_out` aside on the routed one, which the chains drive) |
| `scripts/check_views.py` | `make handoff-check` | hand-off views agree with the netlist and with each other, and leave the notch open |
| `tb/swa_reg_cdc_checks.sv` | `make -f tools/bench.mk bench-fourstate` | the twelve testbench runs in four states, with the register crossing's handshake rules as bound assertions |

## Open items and known weaknesses

- The block has 26,886 placed cells against the planned 36,000. `TAPS` = 5 is the largest
  setting, and no unit can be enlarged honestly, so the count is reported as it is.
- The locked `cells = 72000` ("twice the planned 36,000") lets synthesis hold up to 108,000
  cells. It is looser than the specification's size of about 36,000.
- SRAM timing, power and IR figures are estimates from the typical-only view. The macros are
  black boxes in DRC and LVS.
- Sign-off did not check metal density. The fill leaves the notch empty by design.
- Sign-off did not search the shift mode's crossings, and takes the listed `rst_n` crossing
  as listed. One of 30 mutants was set aside by rule. A review draw of mutants (seed 2) leaves
  three survivors: one is equivalent by reasoning, and two change only the register crossing's
  latency, which the bound checker catches in the four-state runs but the sign-off's mutant
  runs cannot carry (runs/010-mutant-review-draw.rst). One branch is not covered: the empty else
  of the register write (`rtl/swa_regs.sv` line 75), whose registers are clocked through a gate
  that opens only on a write or in reset.
- The floorplan check reads the placed DEF, because the final DEF keeps no routing obstruction.
- The IHP reference has no layout, so its hold misses at the SRAM inputs are not repaired, its
  setup by the wire estimate misses by 10 ps on two endpoints, and its layout checks do not
  apply.
- No ECO stage was written, since the routed database met every check.
- The timing models carry no OCV derate on their output arcs, and leave out the exceptions
  given with `-through` or `-to` (the crossing bounds). The chip applies its own derate.
- The constraint source reads the sign-off command's helper (`/opt/signoff/sdc.tcl`) for the
  mean clock arrival, so chip integration needs it too.

## Using the repository

The test command is `make check` (`.ci/run` installs what it needs and calls it). It builds the
documents, runs the model's tests, the testbench with coverage and mutants, the testbench in
four states with the crossing's bound assertions, synthesis of both
kits, equivalence, the layout through placement, both kits' early sign-off, the floorplan
check, the four-state run and the kit comparison, and prints `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth`, `make synth-ihp` | synthesis of each kit into `build/syn/KIT/swa.v` |
| `make count` | cell counts for TAPS 3, 4 and 5 |
| `make eqcheck` | sky130 netlist against the RTL |
| `make layout-place` | floorplan, grid, scan flops and placement into `build/pnr/sky130/placed.def` |
| `make layout-final` | scan chains, clock trees, routing, fill and GDS into `build/pnr/sky130/final.*` |
| `make handoff` | GDS, DEF, LEF, Liberty and SPEF at three corners, netlist and SDC into `build/handoff/` |
| `make signoff` | everything from a clean checkout: layout, the whole sign-off, views, IHP reference, own checks |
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
| `runs/` | table of runs (`runs.csv`) and a record of each run that decided something |
