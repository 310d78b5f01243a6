name,figure,value
swa,bench_beats_per_cycle,0.8889
swa,bench_cycles,42737
swa,bench_latency_cycles,10
swa,cell_area_um2,304252
swa,core_area_um2,6.75262e+06
swa,die_area_um2,6.81816e+06
swa,excepted_endpoints,2586
swa,exceptions,16
swa,hold_slack_ns,0.089095
swa,max_delays_ns,72.58
swa,period_ns,12.58
swa,power_mw,90.348
swa,setup_slack_ns,3.10738
swa,synth_cells,16339
swa,timed_endpoints,17174
swa,wire_length_um,2.0598e+06
swa_compact,bench_beats_per_cycle,0.8889
swa_compact,bench_cycles,42737
swa_compact,bench_latency_cycles,10
swa_compact,cell_area_um2,308935
swa_compact,core_area_um2,5.05648e+06
swa_compact,die_area_um2,5.11308e+06
swa_compact,excepted_endpoints,2586
swa_compact,exceptions,16
swa_compact,hold_slack_ns,0.065604
swa_compact,max_delays_ns,72.58
swa_compact,period_ns,12.58
swa_compact,power_mw,92.3488
swa_compact,setup_slack_ns,3.20247
swa_compact,synth_cells,16339
swa_compact,timed_endpoints,17174
swa_compact,wire_length_um,2.1709e+06
swa_eco,bench_beats_per_cycle,0.8889
swa_eco,bench_cycles,42737
swa_eco,bench_latency_cycles,10
swa_eco,cell_area_um2,292100
swa_eco,core_area_um2,6.75262e+06
swa_eco,die_area_um2,6.81816e+06
swa_eco,excepted_endpoints,2468
swa_eco,exceptions,16
swa_eco,hold_slack_ns,0.038829
swa_eco,max_delays_ns,72.58
swa_eco,period_ns,12.58
swa_eco,power_mw,92.1703
swa_eco,setup_slack_ns,1.94274
swa_eco,synth_cells,15872
swa_eco,timed_endpoints,16834
swa_eco,wire_length_um,2.09762e+06
swa_fast,bench_beats_per_cycle,0.8889
swa_fast,bench_cycles,42737
swa_fast,bench_latency_cycles,10
swa_fast,cell_area_um2,304252
swa_fast,core_area_um2,6.75262e+06
swa_fast,die_area_um2,6.81816e+06
swa_fast,excepted_endpoints,2586
swa_fast,exceptions,16
swa_fast,hold_slack_ns,0.089095
swa_fast,max_delays_ns,70
swa_fast,period_ns,10
swa_fast,power_mw,101.085
swa_fast,setup_slack_ns,0.527381
swa_fast,synth_cells,16339
swa_fast,timed_endpoints,17174
swa_fast,wire_length_um,2.0598e+06
swa_short,bench_beats_per_cycle,0.8889
swa_short,bench_cycles,41581
swa_short,bench_latency_cycles,10
swa_short,cell_area_um2,307263
swa_short,core_area_um2,4.65801e+06
swa_short,die_area_um2,4.70915e+06
swa_short,excepted_endpoints,2592
swa_short,exceptions,16
swa_short,hold_slack_ns,0.114067
swa_short,max_delays_ns,72.58
swa_short,period_ns,12.58
swa_short,power_mw,89.5208
swa_short,setup_slack_ns,3.48022
swa_short,synth_cells,17006
swa_short,timed_endpoints,17152
swa_short,wire_length_um,2.04666e+06
