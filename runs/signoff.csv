name,figure,value
tsf_slice,bench_cycles,15490
tsf_slice,bench_idle_end_ns,16498.7
tsf_slice,bench_idle_start_ns,3155.3
tsf_slice,bench_lanes_per_slice,2
tsf_slice,bench_latency_blocks,9
tsf_slice,bench_latency_max,19
tsf_slice,bench_pass_all_points_per_kcycle,3914
tsf_slice,bench_pass_all_points_per_kcycle_window_end_ns,8879.9
tsf_slice,bench_pass_all_points_per_kcycle_window_start_ns,5424.9
tsf_slice,bench_points_per_kcycle,7615
tsf_slice,bench_points_per_kcycle_window_end_ns,15953.3
tsf_slice,bench_points_per_kcycle_window_start_ns,10279.9
tsf_slice,bench_ring_reset_sweep_commits,16
tsf_slice,bench_ring_reset_sweep_tries,40
tsf_slice,cell_area_um2,6577.5
tsf_slice,core_area_um2,19334.2
tsf_slice,die_area_um2,20295.4
tsf_slice,excepted_endpoints,396
tsf_slice,exceptions,6
tsf_slice,hold_slack_ns,0.005701
tsf_slice,max_delays_ns,11.111
tsf_slice,period_ns,1.111
tsf_slice,power_mw,39.0633
tsf_slice,setup_slack_ns,0.040399
tsf_slice,synth_cells,31520
tsf_slice,timed_endpoints,39432
tsf_slice,wire_length_um,334791
tsf_slice_b0,bench_cycles,15490
tsf_slice_b0,bench_idle_end_ns,16498.7
tsf_slice_b0,bench_idle_start_ns,3155.3
tsf_slice_b0,bench_lanes_per_slice,2
tsf_slice_b0,bench_latency_blocks,9
tsf_slice_b0,bench_latency_max,19
tsf_slice_b0,bench_pass_all_points_per_kcycle,3914
tsf_slice_b0,bench_pass_all_points_per_kcycle_window_end_ns,8879.9
tsf_slice_b0,bench_pass_all_points_per_kcycle_window_start_ns,5424.9
tsf_slice_b0,bench_points_per_kcycle,7615
tsf_slice_b0,bench_points_per_kcycle_window_end_ns,15953.3
tsf_slice_b0,bench_points_per_kcycle_window_start_ns,10279.9
tsf_slice_b0,bench_ring_reset_sweep_commits,16
tsf_slice_b0,bench_ring_reset_sweep_tries,40
tsf_slice_b0,cell_area_um2,6621.29
tsf_slice_b0,core_area_um2,19334.2
tsf_slice_b0,die_area_um2,20295.4
tsf_slice_b0,excepted_endpoints,396
tsf_slice_b0,exceptions,6
tsf_slice_b0,hold_slack_ns,0.002659
tsf_slice_b0,max_delays_ns,11.111
tsf_slice_b0,period_ns,1.111
tsf_slice_b0,power_mw,39.0941
tsf_slice_b0,setup_slack_ns,0.040479
tsf_slice_b0,synth_cells,31520
tsf_slice_b0,timed_endpoints,39432
tsf_slice_b0,wire_length_um,335778
tsf_top,bench_cycles,15490
tsf_top,bench_idle_end_ns,16498.7
tsf_top,bench_idle_start_ns,3155.3
tsf_top,bench_lanes_per_slice,2
tsf_top,bench_latency_blocks,9
tsf_top,bench_latency_max,19
tsf_top,bench_pass_all_points_per_kcycle,3914
tsf_top,bench_pass_all_points_per_kcycle_window_end_ns,8879.9
tsf_top,bench_pass_all_points_per_kcycle_window_start_ns,5424.9
tsf_top,bench_points_per_kcycle,7615
tsf_top,bench_points_per_kcycle_window_end_ns,15953.3
tsf_top,bench_points_per_kcycle_window_start_ns,10279.9
tsf_top,bench_ring_reset_sweep_commits,16
tsf_top,bench_ring_reset_sweep_tries,40
tsf_top,cell_area_um2,6853.05
tsf_top,core_area_um2,157697
tsf_top,die_area_um2,161355
tsf_top,excepted_endpoints,1360
tsf_top,exceptions,8
tsf_top,hold_slack_ns,0.005184
tsf_top,max_delays_ns,11.111
tsf_top,period_ns,1.111
tsf_top,power_mw,179.101
tsf_top,setup_slack_ns,0.067555
tsf_top,sustained_pct,95.1875
tsf_top,synth_cells,23329
tsf_top,timed_endpoints,44310
tsf_top,wire_length_um,639279
tsf_top_b0,bench_cycles,15490
tsf_top_b0,bench_idle_end_ns,16498.7
tsf_top_b0,bench_idle_start_ns,3155.3
tsf_top_b0,bench_lanes_per_slice,2
tsf_top_b0,bench_latency_blocks,9
tsf_top_b0,bench_latency_max,19
tsf_top_b0,bench_pass_all_points_per_kcycle,3914
tsf_top_b0,bench_pass_all_points_per_kcycle_window_end_ns,8879.9
tsf_top_b0,bench_pass_all_points_per_kcycle_window_start_ns,5424.9
tsf_top_b0,bench_points_per_kcycle,7615
tsf_top_b0,bench_points_per_kcycle_window_end_ns,15953.3
tsf_top_b0,bench_points_per_kcycle_window_start_ns,10279.9
tsf_top_b0,bench_ring_reset_sweep_commits,16
tsf_top_b0,bench_ring_reset_sweep_tries,40
tsf_top_b0,cell_area_um2,6864.63
tsf_top_b0,core_area_um2,157697
tsf_top_b0,die_area_um2,161355
tsf_top_b0,excepted_endpoints,1360
tsf_top_b0,exceptions,8
tsf_top_b0,hold_slack_ns,0.002561
tsf_top_b0,max_delays_ns,11.111
tsf_top_b0,period_ns,1.111
tsf_top_b0,power_mw,179.241
tsf_top_b0,setup_slack_ns,0.062767
tsf_top_b0,sustained_pct,95.1875
tsf_top_b0,synth_cells,23329
tsf_top_b0,timed_endpoints,44310
tsf_top_b0,wire_length_um,639345
