run,date,commit,stage,wns_ns,tns_ns,hold_ns,grt_tracks_over_adjusted,grt_edges_short,drc,area_um2,cells,note
syn-sky130-taps3,2026-12-22,8165677,synthesis,-1.070,-62.397,,,,,2424768.9,12932,TAPS 3 trial; slack by ideal clocks before repair; layout estimate met by 0.02 ns
syn-sky130-taps4,2026-12-22,8165677,synthesis,-0.942,-65.603,,,,,2439468.0,14082,TAPS 4 trial; layout estimate met by 0.10 ns
syn-sky130-taps5,2026-12-22,0e5f92b,synthesis,-1.013,-87.322,,,,,2453849.3,15311,TAPS 5 as built; layout estimate met by 0.03 ns; equal to RTL register by register
syn-ihp,2026-12-22,0e5f92b,synthesis,-0.010,-0.010,,,,,1574960.0,23901,IHP reference; layout estimate met by 0.09 ns; early run partial pass in func
pnr-sky130-bringup,2026-12-22,c971f83,placement,1.193,0.000,0.060,,,,2507100.0,23047,first netlist with stand-ins for the line buffers and fetch; legalized; ideal clocks; taps not counted
pnr-sky130-taps5,2026-12-22,9b7e099,placement,0.603,0.000,0.107,,,,2551467.9,26894,TAPS 5 netlist; legalized; ideal clocks; setup at ss and hold at ff; 41099 taps not counted; early sign-off PARTIAL; trial route outside the flow left no fault
pnr-sky130-route1,2026-12-22,705a8c5,final,-0.614,-0.614,-0.734,86,,0,2559000,,run 004; scan stitched and both trees; sign-off quick: one lockup scan path untimed in func; 6 macro clock pins over slew; 48 SRAM outputs over capacitance
pnr-sky130-route2,2026-12-22,705a8c5,final,,,,93,0,0,2563100,27846,run 005; sign-off quick: slack 45 of 45 passed (figures not kept); 5 clock pins over slew and 48 SRAM outputs over capacitance; the buffers added for them taken out by repair
ihp-ref-slow,2026-12-22,13a298f,synthesis,5.080,0.000,-0.634,,,,1577017.0,24127,run 007; IHP reference buffered for the Liberty limits without placement; slow_1p08V_125C; worst of func and shift; ideal clocks and no wires; setup by the wire estimate -0.010 on 2 ends; 405 hold misses at SRAM inputs
ihp-ref-fast,2026-12-22,13a298f,synthesis,5.614,0.000,-0.257,,,,1577017.0,24127,run 007; fast_1p32V_m40C with the SRAM's fast_1p32V_m55C view; worst of func and shift; ideal clocks and no wires; 519 hold misses in func at SRAM inputs and input registers; 87 in shift
pnr-sky130-route3,2026-12-22,8dcbe85,final,,,,133,0,0,,,run 006; sign-off quick: slack passed; 6 pins over slew and 53 SRAM outputs over capacitance with the read buffers outside the capture bands
pnr-sky130-route4,2026-12-22,8dcbe85,final,2.328,0.000,0.091,79,0,0,2569038,27492,run 007; sign-off quick: slack electrical placement routing antenna all passed; scan flush passed
signoff-sky130-1,2026-12-22,180b590,signoff,2.328,0.000,0.091,79,0,0,2569038,27492,run 008; whole sign-off FAIL on sdc only: scan_in and scan_out had no func budget in the configuration
signoff-sky130-3,2026-12-22,8083f51,signoff,2.328,0.000,0.091,79,0,0,2569038,27492,run 008; whole sign-off with record SIGNOFF PASS; layout rebuilt on a new machine equal to run 007
signoff-sky130-clean,2026-12-22,119f372,signoff,2.328,0.000,0.091,79,0,0,2569038,27492,run 009; make signoff from a clean clone 10 of 10 steps passed; SIGNOFF PASS; fill kept out of the notch; hand-off views
mutants-seed2,2026-12-22,efe4c29,mutants,,,,,,,,,run 010; review draw seed 2: 29 of 30 and 18 of 20; survivors 32 (equivalent) 103 and 109 (latency only); bound checker added to the four-state runs
signoff-sky130-final,2026-12-22,a1813a6,signoff,2.328,0.000,0.091,79,0,0,2569038,27492,run 011; make signoff from a clean clone after the testbench changes; 10 of 10 steps; SIGNOFF PASS; figures equal to run 009
signoff-sky130-final2,2026-12-22,a8257a0,signoff,2.328,0.000,0.091,79,0,0,2569038,27492,run 012; make signoff from a clean clone with the routed netlist in the kit comparison; 11 of 11 steps; SIGNOFF PASS
mutant-32-proof,2026-12-22,02977e7,mutants,,,,,,,,,run 013; mutant 32 equivalent to the design's pointers unit from reset; planted early fill different in 4 cycles; whole block undecided in 20 min
syn-ihp-2,2026-12-22,6f9e73e,synthesis,0.793,0.000,-0.247,,,,1585574,24132,run 014; IHP reference built with no layout assumed; wns by the wire estimate at slow in func; hold at fast in func left to a layout
pnr-sky130-pinbuf,2026-12-22,5b08965,final,3.032,0.000,0.105,30,0,0,298081,27722,run 015; buffers at every SRAM input and clock pin; worst SRAM input slew 0.126 ns at ss; sign-off quick: slack electrical clocks routing antenna placement macros passed
signoff-sky130-pinbuf,2026-12-22,993c24e,signoff,3.032,0.000,0.105,30,0,0,298081,27722,run 015; whole sign-off in a work tree: every check passed but record; runs/signoff.csv then taken from it
signoff-sky130-release,2026-12-22,559d390,signoff,3.032,0.000,0.105,30,0,0,298081,27722,run 016; make signoff from a clean clone of the release; 12 of 12 steps; SIGNOFF PASS; figures equal to run 015
pnr-sky130-treefamily,2026-12-22,4718bd0,final,2.841,0.000,0.102,40,0,0,288922,28174,run 017; clock tree cells named as the buf and inv families; clk mean insertion 3.00 ns at ss (4.15 with clkbuf); sign-off quick: seven checks passed
signoff-sky130-treefamily,2026-12-22,4718bd0,signoff,2.841,0.000,0.102,40,0,0,288922,28174,run 017; whole sign-off in a work tree: every check passed but record; runs/signoff.csv then taken from it
signoff-sky130-release2,2026-12-22,2c5364e,signoff,2.841,0.000,0.102,40,0,0,288922,28174,run 018; make signoff from a clean clone of the release; 12 of 12 steps; SIGNOFF PASS; figures equal to run 017; CI 13 of 13
eco-first-round,2026-12-23,5fea2ae,eco,0.768,0.000,0.095,3,0,0,289452,28209,run 019; first ECO round alone with the hold flops on CTRL's clock leaf (work tree before 5fea2ae); 35 cells; electrical and clocks failed (slew 5.67 ns at ss on the decode; clock slew 156.7 ps at tt)
eco-repair-round,2026-12-23,b7332a3,eco,2.841,0.000,0.094,1,0,0,289758,28249,run 019; hold flops on four leaves of the write gate; repair round of 40 buffers on the ECO's 81 nets; 75 cells added 0 removed 0 moved 0 resized 216 nets rerouted
signoff-sky130-release3,2026-12-23,da7fe5b,signoff,2.841,0.000,0.102,40,0,0,288922,28174,run 019; release 1.0 rebuilt by make on a new machine; routed netlist byte-identical to run 017; SIGNOFF PASS and record passed
signoff-eco-loop-hold,2026-12-23,dfa82da,signoff,2.841,0.000,0.094,1,0,0,289758,28249,run 019; whole sign-off of swa_eco in the work tree with --record; SIGNOFF PASS 30 passed; frozen 75 added 0 removed 0 moved 0 resized 216 nets
signoff-release-1.1,2026-12-23,5c77a5a,signoff,2.841,0.000,0.094,1,0,0,289758,28249,run 020; make signoff from a clean clone; 25 of 25 steps in 52 minutes; SIGNOFF PASS on swa and swa_eco with records passed; netlists byte-identical to run 019
ci-release-1.1,2026-12-23,350b21a,ci,,,,,,,,,.ci/run in a clean clone with an empty HOME; 17 of 17 steps in 8.2 minutes
signoff-release-1.1-newmachine,2026-12-23,9f43efd,signoff,2.841,0.000,0.094,1,0,0,289758,28249,run 021; make signoff from a clean clone on a new machine; 25 of 25 steps in 46.7 minutes; SIGNOFF PASS on swa and swa_eco with records passed; netlists byte-identical to runs 017 to 020
placed-equivalence,2026-12-23,1998a6f,placement,,,,,,,,,run 021; placed netlist against the RTL in mode settled with registers free: EQUIVALENT (exit 0); strict stopped at exit 2 on two lockup latches; changed gate NOT-EQUIVALENT (exit 1)
ci-release-1.1-placed,2026-12-23,0bec4d9,ci,,,,,,,,,run 021; .ci/run in a clean clone with an empty HOME on a new machine; 18 of 18 steps in 10.7 minutes
loop-hold-assertions,2026-12-23,e673fc2,bench,,,,,,,,,run 022; patched testbench in four states with loop hold assertions bound into the timing loop: 12 of 12 pass; 23 selections with the hold bit changed in that cycle; copy taking the bit a cycle late fires them
ci-release-1.1-checks,2026-12-23,e673fc2,ci,,,,,,,,,run 022; .ci/run in a clean clone with an empty HOME; 19 of 19 steps in 9.8 minutes
release-2.0-gates-in-bands,2026-12-23,89a38ca,signoff-partial,2.091,0.000,0.086,,,,,,run 023; trial layout; port gates legalized in the capture bands 400 to 500 um from the macro clock pins; electrical failed (clk0 0.885 ns at ss) and clocks failed (160 ps at tt); 92.3 mW
release-2.0-repair-on-no-wires,2026-12-23,89a38ca,routed-repair,,,,,,,,,run 023; first routed repair judged on no wires (hold -0.097 ns against +0.086 at sign-off) and its setup repair rebuilt 8150 cells; stage rewritten to read the extraction back and repair only misses
release-2.0-delay-cell-slew,2026-12-23,89a38ca,signoff-partial,2.040,0.000,0.101,,,,,,run 023; one net at 0.504 ns slew behind a hold delay cell; the routed repair stage buffered it (1 cell and 2 nets); slack electrical clocks power antenna routing passed; 93.16 mW
release-2.0-reset-spine,2026-12-23,89a38ca,signoff-partial,,,,,,,,,run 023; reset tree with a fifth level between root and trunks; 0.58 ns slew at two trunk inputs at ss; dropped
release-2.0-gate-size-2,2026-12-23,bbe14ca,signoff,2.040,0.000,0.101,,,0,290930,28636,run 023; whole sign-off passed with the second size of the port gates; macro clock pin slew 0.156 and 0.161 ns at ss; 93.16 mW
release-2.0-signoff,2026-12-23,cf795b1,signoff,2.056,0.000,0.106,,,0,292093,28876,run 023; whole sign-off passed (29) with --record; 93.28 mW; clock slew 107.3 ps at tt; chains 435 or 436
release-2.0-clean-signoff,2026-12-23,6c756e2,signoff,2.056,0.000,0.106,,,0,292093,28876,run 023; make signoff from a clean clone; 13 of 13 steps in 26.0 minutes; SIGNOFF PASS with record 18 of 18; netlist byte-identical (cf8467b1a4c6)
ci-release-2.0,2026-12-23,1d5986c,ci,,,,,,,,,run 023; .ci/run in a clean clone with an empty HOME; 16 of 16 steps in 8.4 minutes; an earlier try at 00a38d5 was stopped when the placed netlist's bad copy (first nand2_1 made a nor2_1) had no answer after 4 minutes
release-2.0-reset-repeaters,2026-12-23,539e557,signoff-partial,2.120,0.000,0.101,,,,,,run 023; trial; a buf_16 every 600 um on five lone reset tree wires; the crosstalk warning is gone; slack electrical clocks power passed; 93.06 mW
release-2.0-final-signoff,2026-12-23,4033ac2,signoff,2.120,0.000,0.101,,,0,288285,27960,run 023; whole sign-off passed (29) with --record; 93.06 mW; clock slew 104.8 ps at tt; routed repair changed nothing
release-2.0-final-clean-signoff,2026-12-23,6e2aead,signoff,2.120,0.000,0.101,,,0,288285,27960,run 023; make signoff from a clean clone; 13 of 13 steps in 20.5 minutes; SIGNOFF PASS with record 18 of 18; netlist byte-identical (851056371de8)
ci-release-2.0-final,2026-12-23,52356b7,ci,,,,,,,,,run 023; .ci/run in a clean clone with an empty HOME; 16 of 16 steps in 6.4 minutes
release-2.1-trial-t1,2026-12-23,470bc26,signoff-partial,2.268,0.000,0.113,,,,,28142,run 024; 40 spare groups; slack electrical clocks power structure constrained sdc passed; 93.16 mW; roots 0.164 to 0.247 ns
release-2.1-final-signoff,2026-12-23,3c82b64,signoff,1.946,0.000,0.038,,,0,292100,28402,run 024; whole sign-off passed (29) with --record; 44 spare groups; 92.17 mW; farthest register 195.1 um from a spare flop; root 0.357 ns
release-2.1-eco-trial,2026-12-23,3c82b64,signoff-partial,1.946,0.000,0.038,,,0,,,run 024; metal-only trial (revision 0x02 and a spare mux2); frozen slack routing antenna drc lvs passed; cells added removed moved resized 0; 34 base layers equal
release-2.1-clean-signoff,2026-12-23,fbbbf3f,signoff,1.946,0.000,0.038,,,0,292100,28402,run 024; make signoff from a clean clone; final DEF byte-identical; SIGNOFF PASS 30 with record 18 of 18; later steps not awaited
ci-release-2.1,2026-12-23,fbbbf3f,ci,,,,,,,,,run 024; .ci/run in a clean clone with an empty HOME; 16 of 16 steps
release-2.1-clean-signoff-b35286e,2026-12-23,b35286e,signoff,1.946,0.000,0.038,,,0,292100,28402,run 024; make signoff from a clean clone; 18 of 18 steps in 51.7 minutes; final and trial DEF byte-identical; SIGNOFF PASS 30 with record 18 of 18
release-2.1-eco-trial-function,2026-12-23,8d5cd13,simulation,,,,,,,,,run 024; trial routed netlist against the IHP netlist; workload and resets identical but for 80 ID reads of 0x53574102; release netlist fails at the first ID read
release-2.1-clean-signoff-e6565a8,2026-12-23,e6565a8,signoff,1.946,0.000,0.038,,,0,292100,28402,run 024; make signoff from a clean clone; 19 of 19 steps in 47.2 minutes; final and trial DEF byte-identical; SIGNOFF PASS 30 with record 18 of 18; trial function passed
ci-release-2.1-e6565a8,2026-12-23,e6565a8,ci,,,,,,,,,run 024; .ci/run in a clean clone with an empty HOME; 16 of 16 steps in 7.9 minutes
release-2.2-eco-first,2026-12-23,6cd2138,eco,,,,,,0,,28402,run 025; first change list on release 2.1's routed database; cells added removed moved resized 0; router shifted 5 other nets; frozen counted 50 rerouted against 45
release-2.2-eco-held,2026-12-23,9a22bbc,signoff,,,,,,0,,28402,run 025; other nets held as fixed wiring; 45 rerouted; SIGNOFF FAIL on electrical: FLAGS read select 0.586 ns at ss
release-2.2-repair-1,2026-12-23,2ec580f,signoff,,,,,,0,,28402,run 025; repair with the product on both a21oi inputs; electrical failed at 0.516 ns on the product net
release-2.2-repair-2,2026-12-23,2ec580f,signoff,,,,,,0,,28402,run 025; read term as mux2; electrical failed at 0.507 ns on the product net
release-2.2-signoff,2026-12-23,b0bef91,signoff,1.943,0.000,0.038,,,0,292100,28402,run 025; repair with a midway buf_4; SIGNOFF PASS swa_eco 30 passed with record; 45 rerouted; 34 base layers equal; 92.17 mW
ci-release-2.2-b0bef91,2026-12-23,b0bef91,ci,,,,,,,,,run 025; .ci/run in a clean clone with an empty HOME; 18 of 18 steps in 11.7 minutes
release-2.1-at-10ns,2026-12-24,c9820d9,classification,-0.634,,,,,,,,run 027; release 2.1's routed layout timed at 10.00 ns with the sign-off's ss extraction; 133 of 8834 endpoints fail: timing loop 44 (-0.634); multiply stage 2 59 (-0.347); sum stage 30 (-0.253)
release-3.0-trial-synth10-d50,2026-12-24,892a082,signoff-partial,0.746,0.000,0.107,,,,,,run 027; synthesis at 10 ns; density 0.50; placed +0.267; 107.01 mW at 100 MHz (over 107); 10553 placement buffers hold 18.7 mW
release-3.0-trial-keep-overflow-0,2026-12-24,892a082,signoff-partial,-0.526,,0.110,,,,,,run 027; placement's buffers not kept; read capture of line 2 missed by 0.526 ns; 108.74 mW at 100 MHz; dropped
release-3.0-trial-synth10-d70,2026-12-24,892a082,signoff-partial,0.655,0.000,0.125,,,0,,,run 027; density 0.70; 105.27 mW at 100 MHz and 93.66 mW at 79.488 MHz (setup +3.235 at 12.58); routed with no router violation
release-2.2-clean-signoff,2026-12-24,11670ec,signoff,1.943,0.000,0.038,,,0,,28402,run 026; make signoff in a clean clone; 33 of 33 steps in 127 minutes; SIGNOFF PASS swa 29 and swa_eco 30; release 2.1 final and trial DEF byte-identical (5b0f47ac8c33 and ce4b572efb73); release 2.2 final DEF 70d9e50313c5
release-3.0-signoff,2026-12-24,aceeb9e,signoff,3.420,0.000,0.105,,,0,305739,29057,run 028; whole sign-off of swa (79.488 MHz) passed (29) with --record; 91.44 mW; IR 0.284%; final DEF e51284358740
release-3.0-fast-signoff,2026-12-24,19c5d6d,signoff,0.840,0.000,0.105,,,0,305739,29057,run 028; whole sign-off of swa_fast (100 MHz) passed (29) with --record; 102.48 mW; IR 0.336%; worst path te_error[10] to transfer_error[10]
ci-release-3.0,2026-12-24,19c5d6d,ci,,,,,,,,,run 028; .ci/run in a clean clone with an empty HOME; 18 of 18 steps in 12.1 minutes; placement at 10.00 ns and the early sign-off of both grades passed
release-3.0-clean-signoff-ccd22b0,2026-12-24,ccd22b0,signoff,,,,,,,,,run 028; make signoff in a clean clone; layout byte-identical (e51284358740); SIGNOFF PASS swa; swa_fast failed on record alone (the commit came before its recorded figures); stopped at the hand-off step
release-3.0-clean-signoff,2026-12-24,9f84a65,signoff,0.840,0.000,0.105,,,0,305739,29057,run 028; make signoff in a clean clone; 19 of 19 steps in 88.7 minutes; SIGNOFF PASS swa 29 and swa_fast 29; layout byte-identical (e51284358740); hand-off within 1.3 ps of each grade in 24 comparisons; 266 pins equal release 1.1
compact-a-place,2026-12-24,24d3e13,global route,0.200,0.000,-0.220,999,,,,,run 029; arrangement A (write channels 60 um; mixed 90 um; density 0.70); placed setup at 10.00 ns; overflow on met1 and met3 in the band's west part
compact-a-d60,2026-12-24,24d3e13,global route,,,,570,,,,,run 029; arrangement A at density 0.60; bottom write channel overflowed vertically at both ends; not kept
compact-b,2026-12-24,24d3e13,route,0.224,0.000,0.091,125,,0,,,run 029; arrangement B (write channels 90 um; mixed 110 um; density 0.70); routed at 10.00 ns with no violation; the release
compact-n1258,2026-12-24,24d3e13,route,1.682,0.000,0.109,,,,,,run 029; netlist synthesized at 12.58 ns and laid out at 12.58 ns on arrangement B; 89.33 mW; not kept
release-3.1-compact-signoff,2026-12-24,24d3e13,signoff,2.911,0.000,0.121,125,,0,305512,30195,run 029; signoff run signoff/swa_compact.toml --record in the work tree; SIGNOFF PASS 29; 91.80 mW; IR 0.929%
compact-32-grid-macro,2026-12-24,a6a0f23,floorplan,,,,,,,,,run 030; upper-bar strap pair in the macro grid (tries 0 to 0e: upper bars; lower bars; mid-macro; without core met5; to the boundary); PDN-0232 on all 8 macro grids each time; not kept
compact-32-grid-core,2026-12-24,a6a0f23,floorplan,,,,,,,,,run 030; upper-bar strap pair in the core grid laid before the regular straps (try 1); no warning; 32 of 32 bars joined; the release
compact-32-band60,2026-12-24,ac42569,global route,,,,270,,,,,run 030; density cap 60% on the logic band; top row's channel mouths overflowed on met2; work tree
compact-32-band50,2026-12-24,ac42569,global route,,,,819,,,,,run 030; density cap 50% on the logic band; mouths and channels overflowed; not kept
compact-32-band60-mouth30,2026-12-24,ac42569,global route,,,,102,,,,,run 030; band 60% and mouths 30%; not kept
compact-32-band60-mouth15,2026-12-24,ac42569,global route,,,,86,,,,,run 030; band 60% and mouths 15%; all with free tracks; the same with routability-driven placement; taken
compact-32-band55-mouth15,2026-12-24,ac42569,global route,,,,337,,,,,run 030; band 55% and mouths 15%; top write channel mouth; not kept
compact-32-wide-mouths,2026-12-24,ac42569,global route,,,,213,,,,,run 030; mouths 15% over the macros' corners and 60 um into the band; not kept
compact-32-mouths-only,2026-12-24,ac42569,global route,,,,1111,,,,,run 030; mouths 15% without the band cap; band's west half overflowed; not kept
compact-32-route,2026-12-24,b26d0e2,route,0.437,0.000,0.101,86,,0,,,run 030; routed at 10.00 ns; detailed route 831 to 0 violations; 0.1% of the wire off the tracks
standard-32-rebuild,2026-12-24,b26d0e2,route,,,,,,,,,run 030; standard layout rebuilt with release 3.2's scripts in a clone; final DEF byte-identical (e51284358740)
release-3.2-compact-signoff,2026-12-24,ab8da16,signoff,3.156,0.000,0.104,86,,0,302997,29536,run 030; signoff run signoff/swa_compact.toml --record in the work tree; SIGNOFF PASS 29; 92.18 mW; IR 0.535% (release 3.1: 0.929%)
ci-release-3.2-ab8da16,2026-12-24,ab8da16,ci,,,,,,,,,run 030; .ci/run in a clean clone with an empty HOME; 21 of 21 steps in 13.8 minutes; the compact outline's upper-strap check and its bad copy included
release-3.1-clean-signoff-a6a0f23,2026-12-24,a6a0f23,signoff,,,,,,0,,,run 031; make signoff in a clean clone beside the lock; 34 of 34 steps in 142 minutes; SIGNOFF PASS swa 30; swa_fast 30 and swa_compact 30 (lock and record applied); final DEFs as recorded (e51284358740; 0303f6069bbf)
release-3.2-clean-signoff-3646e52,2026-12-24,3646e52,signoff,,,,,,0,,,run 032; make signoff in a clean clone beside the lock; 34 of 34 steps in 141 minutes; SIGNOFF PASS swa 30; swa_fast 30 and swa_compact 30 (lock and record applied); final DEFs byte-identical (e51284358740; 814ad4eacc7f)
short-40-banks-grt,2026-12-25,f6ba1a7,global route,0.503,0.000,0.101,4153,,,,,run 033; derivative in two 2x2 banks (OUTLINE=short_banks) at 10.00 ns; 1818 tracks at first; up to 271% in the strip under the notch; GRT-0232 stopped the run
short-40-rows-grt,2026-12-25,f6ba1a7,global route,0.391,0.000,0.102,3,,,,,run 033; derivative in turned rows (OUTLINE=short) at 10.00 ns; 6 gcell edges over by 6 tracks after repair with free tracks; taken
short-40-route,2026-12-25,f6ba1a7,route,0.581,0.000,0.087,3,,0,,,run 033; routed at 10.00 ns; detailed route 0 violations; routed repair changed nothing; final DEF a581d1e800a5
release-4.0-short-signoff,2026-12-25,6dba9e0,signoff,3.270,0.000,0.106,3,,0,4703130,30002,run 033; signoff run signoff/swa_short.toml --record in the work tree; SIGNOFF PASS 29; 89.80 mW; IR 0.466%; 16241 synthesized cells
release-4.0-standard-resign,2026-12-25,f1f8602,signoff,3.420,0.000,0.105,,,0,6818157,29057,run 033; clone of f1f8602; layout rebuilt with the macros in the generate block (final DEF 5007e58fc709); swa and swa_fast SIGNOFF PASS 29 with --record; figures as release 3.2
release-4.0-compact-resign,2026-12-25,f1f8602,signoff,3.156,0.000,0.104,,,0,5113080,29536,run 033; clone of f1f8602; compact layout rebuilt (final DEF 855ae7ce1918); swa_compact SIGNOFF PASS 29 with --record; figures as release 3.2
short-ihp-40,2026-12-25,6a325d7,synthesis,5.161,0.000,-0.636,,,,,24007,run 033; derivative's IHP reference; hold misses unrepaired as in swa_ihp (-0.630); early 4 and checks 9 passed
ci-release-4.0-4c62785,2026-12-25,4c62785,ci,,,,,,,,,run 033; .ci/run in a clean clone with an empty HOME; 24 of 27 steps; shift bench bind and two flag fault patches behind the generate block; FLOW_HOME unset for the placed netlist proof
ci-release-4.0-38e5d7d,2026-12-25,38e5d7d,ci,,,,,,,,,run 033; .ci/run in a clean clone with an empty HOME; 27 of 27 steps in 16.1 minutes; the derivative's bench; synthesis; placement; floorplan check and early sign-off included
release-4.0-clean-signoff-4c62785,2026-12-25,4c62785,signoff,,,,,,0,,,run 034; make signoff in a clean clone beside the lock; 52 of 52 steps in 171 minutes; SIGNOFF PASS swa 30; swa_fast 30; swa_compact 30 and swa_short 30 (lock and record applied); final DEFs as in run 033 (5007e58fc709; 855ae7ce1918; a581d1e800a5)
release-4.1-standard-signoff,2026-12-25,98445f0,signoff,3.032,0.000,0.123,,,0,6818157,28687,run 035; signoff run signoff/swa.toml --record in the work tree; SIGNOFF PASS 29; 89.67 mW; IR 0.280%; 16349 synthesized cells; final DEF 4a59e86f53de
release-4.1-fast-signoff,2026-12-25,98445f0,signoff,0.452,0.000,0.123,,,0,6818157,28687,run 035; signoff run signoff/swa_fast.toml --record on the standard layout; SIGNOFF PASS 29; 100.25 mW; IR 0.329%
release-4.1-compact-signoff,2026-12-25,98445f0,signoff,2.798,0.000,0.078,,,0,5113079,30499,run 035; signoff run signoff/swa_compact.toml --record; SIGNOFF PASS 29; 91.85 mW; IR 0.534%; final DEF 5cffb3a513de
release-4.1-short-inverted-gate,2026-12-25,98445f0,signoff,1.388,0.000,0.110,,,0,4703130,,run 035; swa_short --record on the first short-reach layout (final DEF e30b335ba860); SIGNOFF FAIL on equiv and rtl; line 3's write gate clocked through three inverters; flow mended in d2843b0
release-4.1-short-signoff,2026-12-25,d2843b0,signoff,2.762,0.000,0.110,,,0,4703130,29166,run 035; signoff run signoff/swa_short.toml --record; SIGNOFF PASS 29; 88.26 mW; IR 0.463%; 16428 synthesized cells; final DEF dbf47f2757a6; standard and compact DEFs unchanged by d2843b0
ihp-4.1,2026-12-25,98445f0,synthesis,5.110,0.000,-0.628,,,,,24066,run 035; swa_ihp reference; hold misses unrepaired as before (401 at slow and 519 at fast in func); ihp-checks early 4 and checks 9 passed
short-ihp-4.1,2026-12-25,98445f0,synthesis,5.161,0.000,-0.636,,,,,23988,run 035; swa_short_ihp reference; the same unrepaired hold misses; early 4 and checks 9 passed
ci-release-4.1-8e66088,2026-12-25,8e66088,ci,,,,,,,,,run 036; .ci/run in a clean clone with an empty HOME; 26 of 28 steps in 23.2 minutes; flag_checks (swapped reset expected to fail core_reset) and mutant_proof (no answer) failed
ci-release-4.1-9e7e276,2026-12-25,9e7e276,ci,,,,,,,,,run 036; .ci/run in a clean clone with an empty HOME; 27 of 28 steps in 23.6 minutes; mutant_proof failed as listed (no answer on the stage1_clear mutant)
release-4.1-clean-signoff-8e66088,2026-12-25,8e66088,signoff,,,,,,0,,,run 036; make signoff in a clean clone beside the lock; stopped at 17:07; 42 of 51 steps passed; 0 failed; SIGNOFF PASS swa; SIGNOFF PASS swa_fast; SIGNOFF PASS swa_compact; SIGNOFF PASS swa_short
ci-stage1-clear-proof-78fdfd3,2026-12-25,78fdfd3,ci,,,,,,,,,run 037; .ci/run in a clean clone with an empty HOME; 29 of 29 steps in 14.3 minutes; mutant_pair (open tools' induction proof) 47 s
ci-crossing-proof-462282d,2026-12-25,462282d,ci,,,,,,,,,run 037; .ci/run in a clean clone with an empty HOME beside make signoff; 30 of 30 steps in 13.0 minutes; crossing_proof 40 s
ci-crossing-bounds-78e7c7c,2026-12-25,78e7c7c,ci,,,,,,,,,run 037; .ci/run in a clean clone with an empty HOME beside make signoff; 30 of 30 steps in 17.5 minutes; crossing_proof 120 s
release-4.1-clean-signoff-78fdfd3,2026-12-25,78fdfd3,signoff,3.032,,0.123,,,0,,,run 038; make signoff in a clean clone beside the lock; 51 of 51 steps passed in 2 h 48 min; SIGNOFF PASS swa; SIGNOFF PASS swa_fast; SIGNOFF PASS swa_compact; SIGNOFF PASS swa_short; final DEFs as recorded
ci-release-4.1-af1cb69,2026-12-25,af1cb69,ci,,,,,,,,,run 038; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 18.9 minutes
release-4.2-standard-signoff,2026-12-26,406df43,signoff,3.057,0.000,0.108,,,0,6818157,29155,run 039; signoff run signoff/swa.toml -j 10 --record; SIGNOFF PASS 29; 90.80 mW; IR 0.293%; 16472 synthesized cells; layout of the RTL of 0da8d0e; final DEF b37f8f4eb576
release-4.2-fast-signoff,2026-12-26,406df43,signoff,0.477,0.000,0.108,,,0,6818157,29155,run 039; signoff run signoff/swa_fast.toml -j 10 --record; SIGNOFF PASS 29; 101.67 mW; IR 0.346%; the standard layout at 100 MHz
release-4.2-compact-signoff,2026-12-26,406df43,signoff,3.290,0.000,0.106,,,0,5113079,29450,run 039; signoff run signoff/swa_compact.toml -j 10 --record; SIGNOFF PASS 29; 92.74 mW; IR 0.534%; final DEF daf44f878f8a
release-4.2-short-signoff,2026-12-26,406df43,signoff,3.431,0.000,0.084,,,0,4705901,28852,run 039; signoff run signoff/swa_short.toml -j 10 --record; SIGNOFF PASS 29; 88.61 mW; IR 0.463%; 16776 synthesized cells; outline 2656.96 x 1771.16 um; final DEF 8409b457d90b
ihp-4.2,2026-12-26,406df43,synthesis,5.093,0.000,-0.630,,,,,24115,run 039; swa_ihp reference; hold misses unrepaired as before (400 at slow in func); ihp-checks early 4 and checks 9 passed
short-ihp-4.2,2026-12-26,406df43,synthesis,5.155,0.000,-0.639,,,,,24009,run 039; swa_short_ihp reference; the same unrepaired hold misses (384 at slow in func); early 4 and checks 9 passed
ci-release-4.2-e254307,2026-12-26,e254307,ci,,,,,,,,,run 039; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 19.2 minutes
release-4.2-clean-signoff-e254307,2026-12-26,e254307,signoff,3.057,,0.108,,,0,,,run 039; make signoff in a clean clone beside the lock; 51 of 51 steps passed in 3 h 11 min; SIGNOFF PASS swa; SIGNOFF PASS swa_fast; SIGNOFF PASS swa_compact; SIGNOFF PASS swa_short; final DEFs as recorded
ci-release-4.2-9fc4b58,2026-12-26,9fc4b58,ci,,,,,,,,,run 040; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 18.2 minutes; mutant_proof without the held stage1_clear mutant's proof
ci-release-4.2-773ef69,2026-12-26,773ef69,ci,,,,,,,,,run 040; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 22.2 minutes
release-4.3-standard-signoff,2026-12-26,f10ff2f,signoff,3.107,0.000,0.089,,,0,6818157,28561,run 041; signoff run signoff/swa.toml -j 10 --record; SIGNOFF PASS 29; 90.35 mW; IR 0.286%; 16339 synthesized cells; mutants 29/30 and 20/20; final DEF b4d22903830b
release-4.3-fast-signoff,2026-12-26,f10ff2f,signoff,0.527,0.000,0.089,,,0,6818157,28561,run 041; signoff run signoff/swa_fast.toml -j 10 --record; SIGNOFF PASS 29; 101.08 mW; IR 0.338%; the standard layout at 10.00 ns
release-4.3-compact-signoff,2026-12-26,f10ff2f,signoff,3.202,0.000,0.066,,,0,5113079,29452,run 041; signoff run signoff/swa_compact.toml -j 10 --record; SIGNOFF PASS 29; 92.35 mW; IR 0.532%; final DEF c951b44855c5
release-4.3-short-signoff,2026-12-26,f10ff2f,signoff,3.480,0.000,0.114,,,0,4709152,29581,run 041; signoff run signoff/swa_short.toml -j 10 --record; SIGNOFF PASS 29; 89.52 mW; IR 0.465%; 17006 synthesized cells; final DEF e5eaa8ee69f1
ihp-4.3,2026-12-26,3b4786a,synthesis,5.110,0.000,-0.637,,,,,24091,run 041; swa_ihp reference; hold misses unrepaired as before (400 at slow in func); ihp-checks early 4 and checks 9 passed
short-ihp-4.3,2026-12-26,3b4786a,synthesis,5.161,0.000,-0.635,,,,,24080,run 041; swa_short_ihp reference; the same unrepaired hold misses (388 at slow in func); early 4 and checks 9 passed
ci-release-4.3-063b2ae,2026-12-26,063b2ae,ci,,,,,,,,,run 041; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 20.5 minutes
ci-release-4.3-2af0dc7,2026-12-26,2af0dc7,ci,,,,,,,,,run 041; .ci/run in a clean clone with an empty HOME; 30 of 30 steps in 20.2 minutes
release-4.3-clean-signoff-2af0dc7,2026-12-26,2af0dc7,signoff,3.107,,0.089,,,0,,,run 041; make signoff in a clean clone beside the lock; 51 of 51 steps passed in 3 h 3 min; SIGNOFF PASS swa; SIGNOFF PASS swa_fast; SIGNOFF PASS swa_compact; SIGNOFF PASS swa_short; final DEFs as recorded
