name,figure,value
rxv_hub,bench_idle_end_ns,5931
rxv_hub,bench_idle_start_ns,2123
rxv_hub,bench_latency_asleep_cycles,18
rxv_hub,bench_latency_awake_cycles,19
rxv_hub,bench_latency_cycles,19
rxv_hub,bench_qp_gap_cycles,8
rxv_hub,bench_throughput_pct,100
rxv_hub,bench_workload_end_ns,177111
rxv_hub,bench_workload_start_ns,173303
rxv_hub,cell_area_um2,1023.53
rxv_hub,core_area_um2,11654.4
rxv_hub,die_area_um2,11654.4
rxv_hub,excepted_endpoints,528
rxv_hub,exceptions,13
rxv_hub,hold_slack_ns,0.006661
rxv_hub,max_delays_ns,11.352
rxv_hub,period_ns,0.952
rxv_hub,power_mw,32.4103
rxv_hub,setup_slack_ns,0.025755
rxv_hub,synth_cells,4879
rxv_hub,timed_endpoints,8799
rxv_hub,wire_length_um,96709.8
rxv_slice,bench_idle_end_ns,5931
rxv_slice,bench_idle_start_ns,2123
rxv_slice,bench_latency_asleep_cycles,18
rxv_slice,bench_latency_awake_cycles,19
rxv_slice,bench_latency_cycles,19
rxv_slice,bench_qp_gap_cycles,8
rxv_slice,bench_throughput_pct,100
rxv_slice,bench_workload_end_ns,177111
rxv_slice,bench_workload_start_ns,173303
rxv_slice,cell_area_um2,3397.48
rxv_slice,core_area_um2,18188.5
rxv_slice,die_area_um2,18188.5
rxv_slice,excepted_endpoints,16
rxv_slice,exceptions,9
rxv_slice,hold_slack_ns,0.009857
rxv_slice,max_delays_ns,11.352
rxv_slice,period_ns,0.952
rxv_slice,power_mw,43.7009
rxv_slice,setup_slack_ns,0.031708
rxv_slice,synth_cells,17321
rxv_slice,timed_endpoints,26181
rxv_slice,wire_length_um,217433
rxv_top,bench_idle_end_ns,5932
rxv_top,bench_idle_start_ns,2123
rxv_top,bench_latency_asleep_cycles,18
rxv_top,bench_latency_awake_cycles,19
rxv_top,bench_latency_cycles,19
rxv_top,bench_qp_gap_cycles,8
rxv_top,bench_throughput_pct,100
rxv_top,bench_workload_end_ns,177113
rxv_top,bench_workload_start_ns,173303
rxv_top,cell_area_um2,5201.84
rxv_top,core_area_um2,142259
rxv_top,die_area_um2,142259
rxv_top,excepted_endpoints,104
rxv_top,exceptions,17
rxv_top,hold_slack_ns,0.011647
rxv_top,max_delays_ns,15.502
rxv_top,period_ns,6.667
rxv_top,power_mw,215.99
rxv_top,setup_slack_ns,0.062208
rxv_top,synth_cells,19337
rxv_top,timed_endpoints,34981
rxv_top,wire_length_um,558949
