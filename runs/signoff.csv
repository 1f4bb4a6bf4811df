name,figure,value
coronet_vlsq,bench_access_rate,1
coronet_vlsq,bench_cycles,2646
coronet_vlsq,bench_forward_latency_cycles,8
coronet_vlsq,bench_gather32_after16_rate_x3,0.471
coronet_vlsq,bench_gather32_after16_rate_x4,0.457
coronet_vlsq,bench_gather32_after16_stall_rate_x3,0.47
coronet_vlsq,bench_gather32_after16_stall_rate_x4,0.458
coronet_vlsq,bench_gather32_empty_rate_x2,0.485
coronet_vlsq,bench_gather32_empty_rate_x3,0.471
coronet_vlsq,bench_gather32_rate,0.471
coronet_vlsq,bench_gather8_rate,0.5
coronet_vlsq,bench_gather8_rate_after_stall,0.5
coronet_vlsq,bench_gather8_rate_before_stall,0.5
coronet_vlsq,bench_gather_rate,1
coronet_vlsq,bench_gather_rate_after_stall,1
coronet_vlsq,bench_gather_rate_before_stall,1
coronet_vlsq,bench_load_rate,1
coronet_vlsq,bench_strided8_rate,0.5
coronet_vlsq,cell_area_um2,11231.9
coronet_vlsq,core_area_um2,140090
coronet_vlsq,die_area_um2,141390
coronet_vlsq,excepted_endpoints,396
coronet_vlsq,exceptions,19
coronet_vlsq,hold_slack_ns,0.008647
coronet_vlsq,max_delays_ns,5.84175
coronet_vlsq,period_ns,0.84175
coronet_vlsq,power_mw,380.741
coronet_vlsq,setup_slack_ns,0.038832
coronet_vlsq,synth_cells,51379
coronet_vlsq,timed_endpoints,143098
coronet_vlsq,wire_length_um,752592
coronet_vlsq_eco,bench_access_rate,1
coronet_vlsq_eco,bench_cycles,2648
coronet_vlsq_eco,bench_forward_latency_cycles,8
coronet_vlsq_eco,bench_gather32_rate,0.471
coronet_vlsq_eco,bench_gather_rate,1
coronet_vlsq_eco,bench_gather_rate_after_stall,1
coronet_vlsq_eco,bench_gather_rate_before_stall,1
coronet_vlsq_eco,bench_load_rate,1
coronet_vlsq_eco,bench_strided8_rate,0.5
coronet_vlsq_eco,cell_area_um2,11198.1
coronet_vlsq_eco,core_area_um2,140090
coronet_vlsq_eco,die_area_um2,141390
coronet_vlsq_eco,excepted_endpoints,380
coronet_vlsq_eco,exceptions,19
coronet_vlsq_eco,hold_slack_ns,0.005877
coronet_vlsq_eco,max_delays_ns,5.84175
coronet_vlsq_eco,period_ns,0.84175
coronet_vlsq_eco,power_mw,380.762
coronet_vlsq_eco,setup_slack_ns,0.028256
coronet_vlsq_eco,synth_cells,51370
coronet_vlsq_eco,timed_endpoints,142650
coronet_vlsq_eco,wire_length_um,755523
vlsq_slice,bench_access_rate,1
vlsq_slice,bench_cycles,2646
vlsq_slice,bench_forward_latency_cycles,8
vlsq_slice,bench_gather32_after16_rate_x3,0.471
vlsq_slice,bench_gather32_after16_rate_x4,0.457
vlsq_slice,bench_gather32_after16_stall_rate_x3,0.47
vlsq_slice,bench_gather32_after16_stall_rate_x4,0.458
vlsq_slice,bench_gather32_empty_rate_x2,0.485
vlsq_slice,bench_gather32_empty_rate_x3,0.471
vlsq_slice,bench_gather32_rate,0.471
vlsq_slice,bench_gather8_rate,0.5
vlsq_slice,bench_gather8_rate_after_stall,0.5
vlsq_slice,bench_gather8_rate_before_stall,0.5
vlsq_slice,bench_gather_rate,1
vlsq_slice,bench_gather_rate_after_stall,1
vlsq_slice,bench_gather_rate_before_stall,1
vlsq_slice,bench_load_rate,1
vlsq_slice,bench_strided8_rate,0.5
vlsq_slice,cell_area_um2,11793.1
vlsq_slice,core_area_um2,22620.7
vlsq_slice,die_area_um2,22975
vlsq_slice,excepted_endpoints,64
vlsq_slice,exceptions,10
vlsq_slice,hold_slack_ns,0.004922
vlsq_slice,max_delays_ns,5
vlsq_slice,period_ns,0.84175
vlsq_slice,power_mw,83.8899
vlsq_slice,setup_slack_ns,0.014923
vlsq_slice,synth_cells,66617
vlsq_slice,timed_endpoints,107171
vlsq_slice,wire_length_um,604821
vlsq_slice_eco,bench_access_rate,1
vlsq_slice_eco,bench_cycles,2648
vlsq_slice_eco,bench_forward_latency_cycles,8
vlsq_slice_eco,bench_gather32_rate,0.471
vlsq_slice_eco,bench_gather_rate,1
vlsq_slice_eco,bench_gather_rate_after_stall,1
vlsq_slice_eco,bench_gather_rate_before_stall,1
vlsq_slice_eco,bench_load_rate,1
vlsq_slice_eco,bench_strided8_rate,0.5
vlsq_slice_eco,cell_area_um2,11793.1
vlsq_slice_eco,core_area_um2,22620.7
vlsq_slice_eco,die_area_um2,22975
vlsq_slice_eco,excepted_endpoints,64
vlsq_slice_eco,exceptions,10
vlsq_slice_eco,hold_slack_ns,0.001989
vlsq_slice_eco,max_delays_ns,5
vlsq_slice_eco,period_ns,0.84175
vlsq_slice_eco,power_mw,83.6432
vlsq_slice_eco,setup_slack_ns,0.024169
vlsq_slice_eco,synth_cells,66511
vlsq_slice_eco,timed_endpoints,107123
vlsq_slice_eco,wire_length_um,603096
