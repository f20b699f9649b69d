name,figure,value
tsf_slice,bench_cycles,15544
tsf_slice,bench_idle_end_ns,16501
tsf_slice,bench_idle_start_ns,3157.5
tsf_slice,bench_lanes_per_slice,2
tsf_slice,bench_latency_blocks,9
tsf_slice,bench_latency_max,20
tsf_slice,bench_pass_all_points_per_kcycle,3923
tsf_slice,bench_pass_all_points_per_kcycle_window_end_ns,8806.5
tsf_slice,bench_pass_all_points_per_kcycle_window_start_ns,5426
tsf_slice,bench_points_per_kcycle,7981
tsf_slice,bench_points_per_kcycle_window_end_ns,16002.2
tsf_slice,bench_points_per_kcycle_window_start_ns,10279.9
tsf_slice,bench_ring_reset_sweep_commits,16
tsf_slice,bench_ring_reset_sweep_tries,40
tsf_slice,cell_area_um2,6269.62
tsf_slice,core_area_um2,18681.1
tsf_slice,die_area_um2,19892.3
tsf_slice,excepted_endpoints,396
tsf_slice,exceptions,6
tsf_slice,hold_slack_ns,0.005317
tsf_slice,max_delays_ns,11.111
tsf_slice,period_ns,1.111
tsf_slice,power_mw,39.1784
tsf_slice,setup_slack_ns,0.051861
tsf_slice,synth_cells,29808
tsf_slice,timed_endpoints,38072
tsf_slice,wire_length_um,325623
tsf_slice_b0,bench_cycles,15544
tsf_slice_b0,bench_idle_end_ns,16501
tsf_slice_b0,bench_idle_start_ns,3157.5
tsf_slice_b0,bench_lanes_per_slice,2
tsf_slice_b0,bench_latency_blocks,9
tsf_slice_b0,bench_latency_max,20
tsf_slice_b0,bench_pass_all_points_per_kcycle,3923
tsf_slice_b0,bench_pass_all_points_per_kcycle_window_end_ns,8806.5
tsf_slice_b0,bench_pass_all_points_per_kcycle_window_start_ns,5426
tsf_slice_b0,bench_points_per_kcycle,7981
tsf_slice_b0,bench_points_per_kcycle_window_end_ns,16002.2
tsf_slice_b0,bench_points_per_kcycle_window_start_ns,10279.9
tsf_slice_b0,bench_ring_reset_sweep_commits,16
tsf_slice_b0,bench_ring_reset_sweep_tries,40
tsf_slice_b0,cell_area_um2,6300
tsf_slice_b0,core_area_um2,18681.1
tsf_slice_b0,die_area_um2,19892.3
tsf_slice_b0,excepted_endpoints,396
tsf_slice_b0,exceptions,6
tsf_slice_b0,hold_slack_ns,0.00259
tsf_slice_b0,max_delays_ns,11.111
tsf_slice_b0,period_ns,1.111
tsf_slice_b0,power_mw,39.2045
tsf_slice_b0,setup_slack_ns,0.051412
tsf_slice_b0,synth_cells,29808
tsf_slice_b0,timed_endpoints,38072
tsf_slice_b0,wire_length_um,326608
tsf_top,bench_cycles,15544
tsf_top,bench_idle_end_ns,16501
tsf_top,bench_idle_start_ns,3157.5
tsf_top,bench_lanes_per_slice,2
tsf_top,bench_latency_blocks,9
tsf_top,bench_latency_max,20
tsf_top,bench_pass_all_points_per_kcycle,3923
tsf_top,bench_pass_all_points_per_kcycle_window_end_ns,8806.5
tsf_top,bench_pass_all_points_per_kcycle_window_start_ns,5426
tsf_top,bench_points_per_kcycle,7981
tsf_top,bench_points_per_kcycle_window_end_ns,16002.2
tsf_top,bench_points_per_kcycle_window_start_ns,10279.9
tsf_top,bench_ring_reset_sweep_commits,16
tsf_top,bench_ring_reset_sweep_tries,40
tsf_top,cell_area_um2,6749.2
tsf_top,core_area_um2,155271
tsf_top,die_area_um2,158910
tsf_top,excepted_endpoints,1364
tsf_top,exceptions,8
tsf_top,hold_slack_ns,0.005666
tsf_top,max_delays_ns,11.111
tsf_top,period_ns,1.111
tsf_top,power_mw,179.417
tsf_top,setup_slack_ns,0.091632
tsf_top,sustained_pct,99.7625
tsf_top,synth_cells,22485
tsf_top,timed_endpoints,43264
tsf_top,wire_length_um,621139
tsf_top_b0,bench_cycles,15544
tsf_top_b0,bench_idle_end_ns,16501
tsf_top_b0,bench_idle_start_ns,3157.5
tsf_top_b0,bench_lanes_per_slice,2
tsf_top_b0,bench_latency_blocks,9
tsf_top_b0,bench_latency_max,20
tsf_top_b0,bench_pass_all_points_per_kcycle,3923
tsf_top_b0,bench_pass_all_points_per_kcycle_window_end_ns,8806.5
tsf_top_b0,bench_pass_all_points_per_kcycle_window_start_ns,5426
tsf_top_b0,bench_points_per_kcycle,7981
tsf_top_b0,bench_points_per_kcycle_window_end_ns,16002.2
tsf_top_b0,bench_points_per_kcycle_window_start_ns,10279.9
tsf_top_b0,bench_ring_reset_sweep_commits,16
tsf_top_b0,bench_ring_reset_sweep_tries,40
tsf_top_b0,cell_area_um2,6756.27
tsf_top_b0,core_area_um2,155271
tsf_top_b0,die_area_um2,158910
tsf_top_b0,excepted_endpoints,1364
tsf_top_b0,exceptions,8
tsf_top_b0,hold_slack_ns,0.002628
tsf_top_b0,max_delays_ns,11.111
tsf_top_b0,period_ns,1.111
tsf_top_b0,power_mw,179.529
tsf_top_b0,setup_slack_ns,0.093229
tsf_top_b0,sustained_pct,99.7625
tsf_top_b0,synth_cells,22485
tsf_top_b0,timed_endpoints,43264
tsf_top_b0,wire_length_um,621285
