name,figure,value
pdec,bench_full_decode_cycles,988
pdec,bench_latency_cycles,1114
pdec,bench_pair_cycles,1617
pdec,bench_resume_decode_cycles,741
pdec,bench_sustained_end_ns,18052
pdec,bench_sustained_start_ns,4733
pdec,cell_area_um2,25357
pdec,core_area_um2,45971.8
pdec,die_area_um2,47897
pdec,excepted_endpoints,5834
pdec,exceptions,16
pdec,hold_slack_ns,0.003148
pdec,max_delays_ns,11.0172
pdec,period_ns,1.0172
pdec,power_mw,131.7
pdec,setup_slack_ns,-0.038011
pdec,slot_cycles,232848
pdec,synth_cells,175413
pdec,timed_endpoints,68824
pdec,wire_length_um,2.32056e+06
