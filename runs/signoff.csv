name,figure,value
vlsq_slice,bench_access_rate,1
vlsq_slice,bench_cycles,2664
vlsq_slice,bench_forward_latency_cycles,8
vlsq_slice,bench_gather32_rate,0.446
vlsq_slice,bench_gather_rate,1
vlsq_slice,bench_gather_rate_after_stall,1
vlsq_slice,bench_gather_rate_before_stall,1
vlsq_slice,bench_load_rate,1
vlsq_slice,bench_strided8_rate,0.5
vlsq_slice,cell_area_um2,11594
vlsq_slice,core_area_um2,23307.5
vlsq_slice,die_area_um2,23669.3
vlsq_slice,excepted_endpoints,0
vlsq_slice,exceptions,8
vlsq_slice,hold_slack_ns,0.009824
vlsq_slice,period_ns,0.84175
vlsq_slice,power_mw,83.4174
vlsq_slice,setup_slack_ns,0.002679
vlsq_slice,synth_cells,66008
vlsq_slice,timed_endpoints,105927
vlsq_slice,wire_length_um,614291
