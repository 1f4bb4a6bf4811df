name,figure,value
vlsq_slice,bench_access_rate,1
vlsq_slice,bench_cycles,2531
vlsq_slice,bench_forward_latency_cycles,8
vlsq_slice,bench_gather32_rate,0.334
vlsq_slice,bench_gather_rate,0.865
vlsq_slice,bench_gather_rate_after_stall,0.837
vlsq_slice,bench_gather_rate_before_stall,0.838
vlsq_slice,bench_strided8_rate,0.5
vlsq_slice,cell_area_um2,11839.8
vlsq_slice,core_area_um2,22019.8
vlsq_slice,die_area_um2,22367.6
vlsq_slice,excepted_endpoints,0
vlsq_slice,exceptions,8
vlsq_slice,hold_slack_ns,0.002711
vlsq_slice,period_ns,0.84175
vlsq_slice,power_mw,84.1182
vlsq_slice,setup_slack_ns,0.014161
vlsq_slice,synth_cells,66944
vlsq_slice,timed_endpoints,109947
vlsq_slice,wire_length_um,594781
