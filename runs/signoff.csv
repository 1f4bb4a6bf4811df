name,figure,value
coronet_vlsq,bench_access_rate,1
coronet_vlsq,bench_cycles,2664
coronet_vlsq,bench_forward_latency_cycles,8
coronet_vlsq,bench_gather32_rate,0.446
coronet_vlsq,bench_gather_rate,1
coronet_vlsq,bench_gather_rate_after_stall,1
coronet_vlsq,bench_gather_rate_before_stall,1
coronet_vlsq,bench_load_rate,1
coronet_vlsq,bench_strided8_rate,0.5
coronet_vlsq,cell_area_um2,11027
coronet_vlsq,core_area_um2,140090
coronet_vlsq,die_area_um2,141390
coronet_vlsq,excepted_endpoints,364
coronet_vlsq,exceptions,19
coronet_vlsq,hold_slack_ns,0.009782
coronet_vlsq,max_delays_ns,5.84175
coronet_vlsq,period_ns,0.84175
coronet_vlsq,power_mw,378.505
coronet_vlsq,setup_slack_ns,0.023361
coronet_vlsq,synth_cells,51390
coronet_vlsq,timed_endpoints,142650
coronet_vlsq,wire_length_um,743359
vlsq_slice,bench_access_rate,1
vlsq_slice,bench_cycles,2664
vlsq_slice,bench_forward_latency_cycles,8
vlsq_slice,bench_gather32_rate,0.446
vlsq_slice,bench_gather_rate,1
vlsq_slice,bench_gather_rate_after_stall,1
vlsq_slice,bench_gather_rate_before_stall,1
vlsq_slice,bench_load_rate,1
vlsq_slice,bench_strided8_rate,0.5
vlsq_slice,cell_area_um2,11715.2
vlsq_slice,core_area_um2,22620.7
vlsq_slice,die_area_um2,22975
vlsq_slice,excepted_endpoints,64
vlsq_slice,exceptions,10
vlsq_slice,hold_slack_ns,0.006777
vlsq_slice,max_delays_ns,5
vlsq_slice,period_ns,0.84175
vlsq_slice,power_mw,83.1615
vlsq_slice,setup_slack_ns,0.005432
vlsq_slice,synth_cells,66614
vlsq_slice,timed_endpoints,107123
vlsq_slice,wire_length_um,609792
