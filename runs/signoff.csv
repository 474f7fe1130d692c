name,figure,value
rxv_hub,bench_idle_end_ns,5642
rxv_hub,bench_idle_start_ns,1835
rxv_hub,bench_latency_asleep_cycles,18
rxv_hub,bench_latency_awake_cycles,19
rxv_hub,bench_latency_cycles,19
rxv_hub,bench_qp_gap_cycles,8
rxv_hub,bench_throughput_pct,100
rxv_hub,bench_workload_end_ns,103382
rxv_hub,bench_workload_start_ns,99574
rxv_hub,cell_area_um2,985.2
rxv_hub,core_area_um2,8845.54
rxv_hub,die_area_um2,8845.54
rxv_hub,excepted_endpoints,528
rxv_hub,exceptions,13
rxv_hub,hold_slack_ns,0.006929
rxv_hub,max_delays_ns,15.772
rxv_hub,period_ns,0.952
rxv_hub,power_mw,42.7647
rxv_hub,setup_slack_ns,0.026249
rxv_hub,synth_cells,4886
rxv_hub,timed_endpoints,8799
rxv_hub,wire_length_um,92653.1
rxv_slice,bench_idle_end_ns,5642
rxv_slice,bench_idle_start_ns,1835
rxv_slice,bench_latency_asleep_cycles,18
rxv_slice,bench_latency_awake_cycles,19
rxv_slice,bench_latency_cycles,19
rxv_slice,bench_qp_gap_cycles,8
rxv_slice,bench_throughput_pct,100
rxv_slice,bench_workload_end_ns,103382
rxv_slice,bench_workload_start_ns,99574
rxv_slice,cell_area_um2,3337.29
rxv_slice,core_area_um2,18188.5
rxv_slice,die_area_um2,18188.5
rxv_slice,excepted_endpoints,16
rxv_slice,exceptions,9
rxv_slice,hold_slack_ns,0.00904
rxv_slice,max_delays_ns,15.772
rxv_slice,period_ns,0.952
rxv_slice,power_mw,45.5201
rxv_slice,setup_slack_ns,0.053941
rxv_slice,synth_cells,17321
rxv_slice,timed_endpoints,26181
rxv_slice,wire_length_um,215825
