name,figure,value
swa,bench_beats_per_cycle,0.8889
swa,bench_cycles,42737
swa,bench_latency_cycles,10
swa,cell_area_um2,295407
swa,core_area_um2,6.75262e+06
swa,die_area_um2,6.81816e+06
swa,excepted_endpoints,2462
swa,exceptions,16
swa,hold_slack_ns,0.113049
swa,max_delays_ns,72.58
swa,period_ns,12.58
swa,power_mw,93.1567
swa,setup_slack_ns,2.26825
swa,synth_cells,15728
swa,timed_endpoints,16814
swa,wire_length_um,2.11669e+06
