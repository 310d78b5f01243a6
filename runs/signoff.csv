name,figure,value
swa,bench_beats_per_cycle,0.8889
swa,bench_cycles,42737
swa,bench_latency_cycles,10
swa,cell_area_um2,292100
swa,core_area_um2,6.75262e+06
swa,die_area_um2,6.81816e+06
swa,excepted_endpoints,2470
swa,exceptions,16
swa,hold_slack_ns,0.038492
swa,max_delays_ns,72.58
swa,period_ns,12.58
swa,power_mw,92.1677
swa,setup_slack_ns,1.94556
swa,synth_cells,15811
swa,timed_endpoints,16838
swa,wire_length_um,2.09453e+06
