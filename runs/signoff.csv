name,figure,value
frg_slice,bench_backpressure_latency_max,7
frg_slice,bench_backpressure_latency_max_head,7
frg_slice,bench_backpressure_rx_rate,0.7608
frg_slice,bench_completion_latency_max,11
frg_slice,bench_completion_latency_max_backlog,11
frg_slice,bench_completion_latency_max_head,8
frg_slice,bench_completion_latency_max_head_backlog,11
frg_slice,bench_cycles,9565
frg_slice,bench_envelope_a_latency_max,8
frg_slice,bench_envelope_b_latency_max,8
frg_slice,bench_envelope_bank_even_latency_max,8
frg_slice,bench_envelope_bank_even_release,8
frg_slice,bench_envelope_bank_latency_max,8
frg_slice,bench_envelope_bank_release,8
frg_slice,bench_envelope_c_latency_max,5
frg_slice,bench_envelope_d_late_latency_max,5
frg_slice,bench_envelope_d_late_release,6
frg_slice,bench_envelope_d_latency_max,6
frg_slice,bench_envelope_d_release,6
frg_slice,bench_envelope_e_early_latency_max,8
frg_slice,bench_envelope_e_forced_latency_max,8
frg_slice,bench_envelope_e_forced_release,7
frg_slice,bench_envelope_e_latency_max,5
frg_slice,bench_envelope_e_parked_latency_max,8
frg_slice,bench_envelope_e_successor_due_max,8
frg_slice,bench_envelope_e_successor_latency_max,5
frg_slice,bench_envelope_e_waiting_high_latency_max,8
frg_slice,bench_envelope_e_waiting_latency_max,8
frg_slice,bench_envelope_f_early_last_response,9
frg_slice,bench_envelope_f_early_latency_max,8
frg_slice,bench_envelope_f_last_response,8
frg_slice,bench_envelope_f_latency_max,5
frg_slice,bench_envelope_queued_high_latency_max,6
frg_slice,bench_envelope_queued_low_latency_max,6
frg_slice,bench_envelope_rate_latency_max,7
frg_slice,bench_envelope_single_d1_k1_latency_max,7
frg_slice,bench_envelope_single_d1_k1_release,7
frg_slice,bench_envelope_single_d1_k2_latency_max,6
frg_slice,bench_envelope_single_d1_k2_release,7
frg_slice,bench_envelope_single_d1_k3_latency_max,5
frg_slice,bench_envelope_single_d1_k3_release,7
frg_slice,bench_envelope_single_d1_k4_latency_max,5
frg_slice,bench_envelope_single_d1_k4_release,7
frg_slice,bench_envelope_single_d2_k1_latency_max,6
frg_slice,bench_envelope_single_d2_k1_release,6
frg_slice,bench_envelope_single_d2_k2_latency_max,5
frg_slice,bench_envelope_single_d2_k2_release,6
frg_slice,bench_envelope_single_d2_k3_latency_max,5
frg_slice,bench_envelope_single_d2_k3_release,6
frg_slice,bench_envelope_single_d2_k4_latency_max,5
frg_slice,bench_envelope_single_d2_k4_release,6
frg_slice,bench_envelope_single_d3_k1_latency_max,6
frg_slice,bench_envelope_single_d3_k1_release,6
frg_slice,bench_envelope_single_d3_k2_latency_max,5
frg_slice,bench_envelope_single_d3_k2_release,6
frg_slice,bench_envelope_single_d3_k3_latency_max,5
frg_slice,bench_envelope_single_d3_k3_release,6
frg_slice,bench_envelope_single_d3_k4_latency_max,5
frg_slice,bench_envelope_single_d3_k4_release,6
frg_slice,bench_envelope_single_d4_k1_latency_max,6
frg_slice,bench_envelope_single_d4_k1_release,6
frg_slice,bench_envelope_single_d4_k2_latency_max,5
frg_slice,bench_envelope_single_d4_k2_release,6
frg_slice,bench_envelope_single_d4_k3_latency_max,5
frg_slice,bench_envelope_single_d4_k3_release,6
frg_slice,bench_envelope_single_d4_k4_latency_max,5
frg_slice,bench_envelope_single_d4_k4_release,6
frg_slice,bench_latency_backlog_max,5
frg_slice,bench_latency_beyond_max,12
frg_slice,bench_latency_edge_max,8
frg_slice,bench_link_rx_rate,1
frg_slice,bench_link_tx_rate,1
frg_slice,bench_links_follower_latency_max,6
frg_slice,bench_loads_tx_rate,1
frg_slice,bench_pass_latency_max,2
frg_slice,bench_pass_latency_min,2
frg_slice,bench_passthrough_latency_max,2
frg_slice,bench_passthrough_latency_min,2
frg_slice,bench_reorder_edge_latency_max,8
frg_slice,bench_reorder_full_latency_max,5
frg_slice,bench_reorder_holds_latency_max,5
frg_slice,bench_reorder_lone_latency_max,5
frg_slice,bench_reorder_lone_release,6
frg_slice,bench_reorder_pairs_latency_max,11
frg_slice,bench_reorder_pairs_slice3_latency_max,11
frg_slice,bench_reorder_pairs_slice5_latency_max,11
frg_slice,bench_reorder_parity_latency_max,8
frg_slice,bench_reorder_parking_latency_max,8
frg_slice,bench_reorder_reads_latency_max,5
frg_slice,bench_reorder_releases_latency_max,5
frg_slice,bench_reorder_siblings_latency_max,8
frg_slice,bench_reorder_slots_latency_max,7
frg_slice,bench_reorder_spread_slice1_latency_max,8
frg_slice,bench_reorder_spread_slice3_latency_max,8
frg_slice,bench_workload_window_end_ns,2500
frg_slice,bench_workload_window_start_ns,612
frg_slice,cell_area_um2,15567.8
frg_slice,core_area_um2,29977.9
frg_slice,die_area_um2,30831.5
frg_slice,excepted_endpoints,8
frg_slice,exceptions,5
frg_slice,hold_slack_ns,0.007772
frg_slice,period_ns,0.943
frg_slice,power_mw,81.1144
frg_slice,setup_slack_ns,0.008494
frg_slice,synth_cells,88087
frg_slice,timed_endpoints,63908
frg_slice,wire_length_um,996685
frg_top,bench_backpressure_latency_max,7
frg_top,bench_backpressure_latency_max_head,7
frg_top,bench_backpressure_rx_rate,0.7608
frg_top,bench_completion_latency_max,11
frg_top,bench_completion_latency_max_backlog,11
frg_top,bench_completion_latency_max_head,8
frg_top,bench_completion_latency_max_head_backlog,11
frg_top,bench_cycles,10455
frg_top,bench_envelope_a_latency_max,8
frg_top,bench_envelope_b_latency_max,8
frg_top,bench_envelope_bank_even_latency_max,8
frg_top,bench_envelope_bank_even_release,8
frg_top,bench_envelope_bank_latency_max,8
frg_top,bench_envelope_bank_release,8
frg_top,bench_envelope_c_latency_max,5
frg_top,bench_envelope_d_late_latency_max,5
frg_top,bench_envelope_d_late_release,6
frg_top,bench_envelope_d_latency_max,6
frg_top,bench_envelope_d_release,6
frg_top,bench_envelope_e_early_latency_max,8
frg_top,bench_envelope_e_forced_latency_max,8
frg_top,bench_envelope_e_forced_release,7
frg_top,bench_envelope_e_latency_max,5
frg_top,bench_envelope_e_parked_latency_max,8
frg_top,bench_envelope_e_successor_02_due_max,8
frg_top,bench_envelope_e_successor_02_latency_max,5
frg_top,bench_envelope_e_successor_03_due_max,8
frg_top,bench_envelope_e_successor_03_latency_max,5
frg_top,bench_envelope_e_successor_10_due_max,8
frg_top,bench_envelope_e_successor_10_latency_max,5
frg_top,bench_envelope_e_successor_12_due_max,8
frg_top,bench_envelope_e_successor_12_latency_max,5
frg_top,bench_envelope_e_successor_13_due_max,8
frg_top,bench_envelope_e_successor_13_latency_max,5
frg_top,bench_envelope_e_successor_20_due_max,8
frg_top,bench_envelope_e_successor_20_latency_max,5
frg_top,bench_envelope_e_successor_21_due_max,8
frg_top,bench_envelope_e_successor_21_latency_max,5
frg_top,bench_envelope_e_successor_23_due_max,8
frg_top,bench_envelope_e_successor_23_latency_max,6
frg_top,bench_envelope_e_successor_30_due_max,8
frg_top,bench_envelope_e_successor_30_latency_max,6
frg_top,bench_envelope_e_successor_31_due_max,8
frg_top,bench_envelope_e_successor_31_latency_max,6
frg_top,bench_envelope_e_successor_32_due_max,8
frg_top,bench_envelope_e_successor_32_latency_max,6
frg_top,bench_envelope_e_successor_due_max,8
frg_top,bench_envelope_e_successor_latency_max,5
frg_top,bench_envelope_e_waiting_high_latency_max,8
frg_top,bench_envelope_e_waiting_latency_max,8
frg_top,bench_envelope_f_early_last_response,9
frg_top,bench_envelope_f_early_latency_max,8
frg_top,bench_envelope_f_last_response,8
frg_top,bench_envelope_f_latency_max,5
frg_top,bench_envelope_queued_high_latency_max,6
frg_top,bench_envelope_queued_low_latency_max,6
frg_top,bench_envelope_rate_latency_max,6
frg_top,bench_envelope_single_d1_k1_latency_max,7
frg_top,bench_envelope_single_d1_k1_release,7
frg_top,bench_envelope_single_d1_k2_latency_max,6
frg_top,bench_envelope_single_d1_k2_release,7
frg_top,bench_envelope_single_d1_k3_latency_max,5
frg_top,bench_envelope_single_d1_k3_release,7
frg_top,bench_envelope_single_d1_k4_latency_max,5
frg_top,bench_envelope_single_d1_k4_release,7
frg_top,bench_envelope_single_d2_k1_latency_max,6
frg_top,bench_envelope_single_d2_k1_release,6
frg_top,bench_envelope_single_d2_k2_latency_max,5
frg_top,bench_envelope_single_d2_k2_release,6
frg_top,bench_envelope_single_d2_k3_latency_max,5
frg_top,bench_envelope_single_d2_k3_release,6
frg_top,bench_envelope_single_d2_k4_latency_max,5
frg_top,bench_envelope_single_d2_k4_release,6
frg_top,bench_envelope_single_d3_k1_latency_max,6
frg_top,bench_envelope_single_d3_k1_release,6
frg_top,bench_envelope_single_d3_k2_latency_max,5
frg_top,bench_envelope_single_d3_k2_release,6
frg_top,bench_envelope_single_d3_k3_latency_max,5
frg_top,bench_envelope_single_d3_k3_release,6
frg_top,bench_envelope_single_d3_k4_latency_max,5
frg_top,bench_envelope_single_d3_k4_release,6
frg_top,bench_envelope_single_d4_k1_latency_max,6
frg_top,bench_envelope_single_d4_k1_release,6
frg_top,bench_envelope_single_d4_k2_latency_max,5
frg_top,bench_envelope_single_d4_k2_release,6
frg_top,bench_envelope_single_d4_k3_latency_max,5
frg_top,bench_envelope_single_d4_k3_release,6
frg_top,bench_envelope_single_d4_k4_latency_max,5
frg_top,bench_envelope_single_d4_k4_release,6
frg_top,bench_latency_backlog_max,5
frg_top,bench_latency_beyond_max,12
frg_top,bench_latency_edge_max,8
frg_top,bench_link_rx_rate,1
frg_top,bench_link_tx_rate,1
frg_top,bench_links_follower_latency_max,6
frg_top,bench_loads_tx_rate,1
frg_top,bench_pass_latency_max,2
frg_top,bench_pass_latency_min,2
frg_top,bench_passthrough_latency_max,2
frg_top,bench_passthrough_latency_min,2
frg_top,bench_reorder_edge_latency_max,8
frg_top,bench_reorder_full_latency_max,5
frg_top,bench_reorder_holds_latency_max,5
frg_top,bench_reorder_lone_latency_max,5
frg_top,bench_reorder_lone_release,6
frg_top,bench_reorder_pairs_latency_max,11
frg_top,bench_reorder_pairs_slice3_latency_max,11
frg_top,bench_reorder_pairs_slice5_latency_max,11
frg_top,bench_reorder_parity_latency_max,8
frg_top,bench_reorder_parking_latency_max,8
frg_top,bench_reorder_reads_latency_max,5
frg_top,bench_reorder_releases_latency_max,5
frg_top,bench_reorder_siblings_latency_max,8
frg_top,bench_reorder_slots_latency_max,7
frg_top,bench_reorder_spread_slice1_latency_max,8
frg_top,bench_reorder_spread_slice3_latency_max,8
frg_top,bench_workload_window_end_ns,2500
frg_top,bench_workload_window_start_ns,612
frg_top,cell_area_um2,15791.4
frg_top,core_area_um2,342993
frg_top,die_area_um2,346715
frg_top,excepted_endpoints,337
frg_top,exceptions,18
frg_top,hold_slack_ns,0.008921
frg_top,max_delays_ns,10.943
frg_top,period_ns,0.943
frg_top,power_mw,717.162
frg_top,setup_slack_ns,0.016316
frg_top,synth_cells,35697
frg_top,timed_endpoints,89167
frg_top,wire_length_um,1.81035e+06
