name,figure,value
cmm_slice,bench_idle_end_ns,2565.64
cmm_slice,bench_idle_start_ns,2076.32
cmm_slice,bench_latency_cycles,13
cmm_slice,bench_load_end_ns,1940.81
cmm_slice,bench_load_start_ns,505.788
cmm_slice,bench_results_per_cycle,1
cmm_slice,cell_area_um2,2575.4
cmm_slice,core_area_um2,17957
cmm_slice,die_area_um2,18543
cmm_slice,excepted_endpoints,3
cmm_slice,exceptions,2
cmm_slice,hold_slack_ns,0.021976
cmm_slice,period_ns,0.941
cmm_slice,power_mw,110.217
cmm_slice,setup_slack_ns,0.00503
cmm_slice,synth_cells,14291
cmm_slice,timed_endpoints,13984
cmm_slice,wire_length_um,149822
sorell_cmm,bench_idle_end_ns,2565.64
sorell_cmm,bench_idle_start_ns,2076.32
sorell_cmm,bench_latency_cycles,13
sorell_cmm,bench_load_end_ns,1940.81
sorell_cmm,bench_load_start_ns,505.788
sorell_cmm,bench_results_per_cycle,1
sorell_cmm,cell_area_um2,2274.04
sorell_cmm,core_area_um2,216420
sorell_cmm,die_area_um2,218536
sorell_cmm,excepted_endpoints,54
sorell_cmm,exceptions,3
sorell_cmm,hold_slack_ns,0.016628
sorell_cmm,period_ns,0.941
sorell_cmm,power_mw,1046.78
sorell_cmm,setup_slack_ns,0.042373
sorell_cmm,synth_cells,8346
sorell_cmm,timed_endpoints,19330
sorell_cmm,wire_length_um,441002
