name,figure,value
cmm_slice,bench_idle_end_ns,2565.64
cmm_slice,bench_idle_start_ns,2076.32
cmm_slice,bench_latency_cycles,13
cmm_slice,bench_load_end_ns,1940.81
cmm_slice,bench_load_start_ns,505.788
cmm_slice,bench_results_per_cycle,1
cmm_slice,cell_area_um2,2638.63
cmm_slice,core_area_um2,17957
cmm_slice,die_area_um2,18543
cmm_slice,excepted_endpoints,3
cmm_slice,exceptions,2
cmm_slice,hold_slack_ns,0.012237
cmm_slice,period_ns,0.941
cmm_slice,power_mw,110.095
cmm_slice,setup_slack_ns,0.012607
cmm_slice,synth_cells,14768
cmm_slice,timed_endpoints,13979
cmm_slice,wire_length_um,151370
