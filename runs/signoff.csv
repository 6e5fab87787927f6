name,figure,value
pdec,bench_full_decode_cycles,1375
pdec,bench_latency_cycles,1501
pdec,bench_pair_cycles,2307
pdec,bench_resume_decode_cycles,1085
pdec,bench_sustained_end_ns,24384
pdec,bench_sustained_start_ns,6293
pdec,cell_area_um2,26098.7
pdec,core_area_um2,49705.1
pdec,die_area_um2,51706.9
pdec,excepted_endpoints,6594
pdec,exceptions,16
pdec,hold_slack_ns,-0.384952
pdec,max_delays_ns,11.0172
pdec,period_ns,1.0172
pdec,power_mw,141.903
pdec,setup_slack_ns,-0.941869
pdec,slot_cycles,332208
pdec,synth_cells,180675
pdec,timed_endpoints,74182
pdec,wire_length_um,2.72436e+06
