name,figure,value
frg_slice,bench_backpressure_latency_max,7
frg_slice,bench_backpressure_latency_max_head,7
frg_slice,bench_backpressure_rx_rate,0.7683
frg_slice,bench_completion_latency_max,6
frg_slice,bench_completion_latency_max_backlog,-1
frg_slice,bench_completion_latency_max_head,6
frg_slice,bench_completion_latency_max_head_backlog,-1
frg_slice,bench_cycles,3209
frg_slice,bench_latency_backlog_max,17
frg_slice,bench_latency_beyond_max,11
frg_slice,bench_latency_edge_max,8
frg_slice,bench_link_rx_rate,1
frg_slice,bench_link_tx_rate,1
frg_slice,bench_loads_tx_rate,1
frg_slice,bench_pass_latency_max,2
frg_slice,bench_pass_latency_min,2
frg_slice,bench_passthrough_latency_max,2
frg_slice,bench_passthrough_latency_min,2
frg_slice,cell_area_um2,11063.8
frg_slice,core_area_um2,25629.1
frg_slice,die_area_um2,26419
frg_slice,excepted_endpoints,8
frg_slice,exceptions,5
frg_slice,hold_slack_ns,0.00586
frg_slice,period_ns,0.943
frg_slice,power_mw,75.7536
frg_slice,setup_slack_ns,0.001848
frg_slice,synth_cells,60348
frg_slice,timed_endpoints,50534
frg_slice,wire_length_um,737217
