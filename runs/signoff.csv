name,figure,value
emb_slice,bench_cycles,15716
emb_slice,bench_hit_rate_pct,100
emb_slice,bench_sustained_rate_pct,91.4
emb_slice,bench_workload_end_ns,9111.1
emb_slice,bench_workload_start_ns,5173.8
emb_slice,cell_area_um2,8217.46
emb_slice,core_area_um2,36239.3
emb_slice,die_area_um2,36955
emb_slice,excepted_endpoints,176
emb_slice,exceptions,10
emb_slice,hold_slack_ns,0.008404
emb_slice,max_delays_ns,1.176
emb_slice,period_ns,1.176
emb_slice,power_mw,42.3616
emb_slice,setup_slack_ns,0.03156
emb_slice,synth_cells,48522
emb_slice,timed_endpoints,36666
emb_slice,wire_length_um,440650
emb_slice_12,bench_cycles,15716
emb_slice_12,bench_hit_rate_pct,100
emb_slice_12,bench_sustained_rate_pct,91.4
emb_slice_12,bench_workload_end_ns,9111.1
emb_slice_12,bench_workload_start_ns,5173.8
emb_slice_12,cell_area_um2,8221.31
emb_slice_12,core_area_um2,36239.3
emb_slice_12,die_area_um2,36955
emb_slice_12,excepted_endpoints,180
emb_slice_12,exceptions,10
emb_slice_12,hold_slack_ns,0.004931
emb_slice_12,max_delays_ns,1.176
emb_slice_12,period_ns,1.176
emb_slice_12,power_mw,42.4306
emb_slice_12,setup_slack_ns,0.006066
emb_slice_12,synth_cells,49184
emb_slice_12,timed_endpoints,36696
emb_slice_12,wire_length_um,447887
emb_slice_2,bench_cycles,15716
emb_slice_2,bench_hit_rate_pct,100
emb_slice_2,bench_sustained_rate_pct,91.4
emb_slice_2,bench_workload_end_ns,9111.1
emb_slice_2,bench_workload_start_ns,5173.8
emb_slice_2,cell_area_um2,7702.32
emb_slice_2,core_area_um2,36239.3
emb_slice_2,die_area_um2,36955
emb_slice_2,excepted_endpoints,168
emb_slice_2,exceptions,10
emb_slice_2,hold_slack_ns,-0.001088
emb_slice_2,max_delays_ns,1.176
emb_slice_2,period_ns,1.176
emb_slice_2,power_mw,42.2524
emb_slice_2,setup_slack_ns,0.017382
emb_slice_2,synth_cells,49018
emb_slice_2,timed_endpoints,36848
emb_slice_2,wire_length_um,449038
emb_slice_eco1,bench_cycles,15716
emb_slice_eco1,bench_hit_rate_pct,100
emb_slice_eco1,bench_sustained_rate_pct,91.4
emb_slice_eco1,bench_workload_end_ns,9111.1
emb_slice_eco1,bench_workload_start_ns,5173.8
emb_slice_eco1,cell_area_um2,8219.55
emb_slice_eco1,core_area_um2,36239.3
emb_slice_eco1,die_area_um2,36955
emb_slice_eco1,excepted_endpoints,176
emb_slice_eco1,exceptions,10
emb_slice_eco1,hold_slack_ns,0.008404
emb_slice_eco1,max_delays_ns,1.176
emb_slice_eco1,period_ns,1.176
emb_slice_eco1,power_mw,42.3651
emb_slice_eco1,setup_slack_ns,0.03156
emb_slice_eco1,synth_cells,49018
emb_slice_eco1,timed_endpoints,36666
emb_slice_eco1,wire_length_um,440781
