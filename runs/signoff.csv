name,figure,value
davangere_map,bench_cycles,168530
davangere_map,bench_depth_bits,4160
davangere_map,bench_grant_stop_lane0_content_largest_deviation_bits,-44
davangere_map,bench_grant_stop_lane0_content_pulses_checked,11
davangere_map,bench_grant_stop_lane1_content_largest_deviation_bits,-51
davangere_map,bench_grant_stop_lane1_content_pulses_checked,11
davangere_map,bench_grant_stop_lane2_content_largest_deviation_bits,52
davangere_map,bench_grant_stop_lane2_content_pulses_checked,11
davangere_map,bench_grant_stop_lane3_content_largest_deviation_bits,-51
davangere_map,bench_grant_stop_lane3_content_pulses_checked,11
davangere_map,bench_grant_stop_los_lane0_content_largest_deviation_bits,-26
davangere_map,bench_grant_stop_los_lane0_content_pulses_checked,3
davangere_map,bench_grant_stop_los_lane2_content_largest_deviation_bits,-45
davangere_map,bench_grant_stop_los_lane2_content_pulses_checked,3
davangere_map,bench_lane0_blocks_per_kcycle,249.992
davangere_map,bench_lane0_content_bench_bits,4279.4
davangere_map,bench_lane0_content_bench_max_bits,4341
davangere_map,bench_lane0_content_bench_min_bits,4209
davangere_map,bench_lane0_content_register_bits,4159.7
davangere_map,bench_lane0_content_register_max_bits,4208
davangere_map,bench_lane0_content_register_min_bits,4109
davangere_map,bench_lane0_latency_max_ns,570.45
davangere_map,bench_lane0_latency_mean_ns,550.15
davangere_map,bench_lane0_latency_min_ns,529.81
davangere_map,bench_lane0_latency_spread_blocks,3.51
davangere_map,bench_lane0_latency_spread_ns,28.58
davangere_map,bench_lane0_window_blocks,16388
davangere_map,bench_lane1_blocks_per_kcycle,250.023
davangere_map,bench_lane1_content_bench_bits,4281
davangere_map,bench_lane1_content_bench_max_bits,4358
davangere_map,bench_lane1_content_bench_min_bits,4200
davangere_map,bench_lane1_content_register_bits,4161.4
davangere_map,bench_lane1_content_register_max_bits,4207
davangere_map,bench_lane1_content_register_min_bits,4113
davangere_map,bench_lane1_latency_max_ns,572.75
davangere_map,bench_lane1_latency_mean_ns,552.94
davangere_map,bench_lane1_latency_min_ns,532.69
davangere_map,bench_lane1_latency_spread_blocks,3.51
davangere_map,bench_lane1_latency_spread_ns,28.58
davangere_map,bench_lane1_window_blocks,16390
davangere_map,bench_lane2_blocks_per_kcycle,250.023
davangere_map,bench_lane2_content_bench_bits,4280.1
davangere_map,bench_lane2_content_bench_max_bits,4358
davangere_map,bench_lane2_content_bench_min_bits,4212
davangere_map,bench_lane2_content_register_bits,4160.3
davangere_map,bench_lane2_content_register_max_bits,4213
davangere_map,bench_lane2_content_register_min_bits,4108
davangere_map,bench_lane2_latency_max_ns,575.7
davangere_map,bench_lane2_latency_mean_ns,555.55
davangere_map,bench_lane2_latency_min_ns,534.29
davangere_map,bench_lane2_latency_spread_blocks,3.51
davangere_map,bench_lane2_latency_spread_ns,28.58
davangere_map,bench_lane2_window_blocks,16390
davangere_map,bench_lane3_blocks_per_kcycle,250.027
davangere_map,bench_lane3_content_bench_bits,4280.1
davangere_map,bench_lane3_content_bench_max_bits,4355
davangere_map,bench_lane3_content_bench_min_bits,4197
davangere_map,bench_lane3_content_register_bits,4160.1
davangere_map,bench_lane3_content_register_max_bits,4209
davangere_map,bench_lane3_content_register_min_bits,4110
davangere_map,bench_lane3_latency_max_ns,578.51
davangere_map,bench_lane3_latency_mean_ns,558.27
davangere_map,bench_lane3_latency_min_ns,537.6
davangere_map,bench_lane3_latency_spread_blocks,3.51
davangere_map,bench_lane3_latency_spread_ns,28.58
davangere_map,bench_lane3_window_blocks,16390
davangere_map,bench_lane_blocks_per_kcycle,249.992
davangere_map,bench_lost_blocks,0
davangere_map,bench_min_depth_lane0_content_largest_deviation_bits,-52
davangere_map,bench_min_depth_lane0_content_pulses_checked,21
davangere_map,bench_min_depth_lane1_content_largest_deviation_bits,47
davangere_map,bench_min_depth_lane1_content_pulses_checked,21
davangere_map,bench_min_depth_lane2_content_largest_deviation_bits,-52
davangere_map,bench_min_depth_lane2_content_pulses_checked,21
davangere_map,bench_min_depth_lane3_content_largest_deviation_bits,49
davangere_map,bench_min_depth_lane3_content_pulses_checked,21
davangere_map,bench_ppm_lane0_content_largest_deviation_bits,-48
davangere_map,bench_ppm_lane0_content_pulses_checked,42
davangere_map,bench_ppm_lane1_content_largest_deviation_bits,-43
davangere_map,bench_ppm_lane1_content_pulses_checked,42
davangere_map,bench_ppm_lane2_content_largest_deviation_bits,-55
davangere_map,bench_ppm_lane2_content_pulses_checked,42
davangere_map,bench_ppm_lane3_content_largest_deviation_bits,-49
davangere_map,bench_ppm_lane3_content_pulses_checked,42
davangere_map,bench_repeated_blocks,0
davangere_map,bench_workload_lane0_content_largest_deviation_bits,-51
davangere_map,bench_workload_lane0_content_pulses_checked,70
davangere_map,bench_workload_lane1_content_largest_deviation_bits,47
davangere_map,bench_workload_lane1_content_pulses_checked,70
davangere_map,bench_workload_lane2_content_largest_deviation_bits,53
davangere_map,bench_workload_lane2_content_pulses_checked,70
davangere_map,bench_workload_lane3_content_largest_deviation_bits,-50
davangere_map,bench_workload_lane3_content_pulses_checked,70
davangere_map,cell_area_um2,7924.81
davangere_map,core_area_um2,16083.1
davangere_map,die_area_um2,18097.3
davangere_map,excepted_endpoints,3054
davangere_map,exceptions,31
davangere_map,hold_slack_ns,0.009172
davangere_map,max_delays_ns,0.9
davangere_map,period_ns,0.916
davangere_map,power_mw,31.2559
davangere_map,setup_slack_ns,0.067165
davangere_map,synth_cells,42528
davangere_map,timed_endpoints,47870
davangere_map,wire_length_um,341340
davangere_map_eco,bench_cycles,168530
davangere_map_eco,bench_depth_bits,4160
davangere_map_eco,bench_lane0_blocks_per_kcycle,249.992
davangere_map_eco,bench_lane0_content_bench_bits,4279.4
davangere_map_eco,bench_lane0_content_bench_max_bits,4341
davangere_map_eco,bench_lane0_content_bench_min_bits,4209
davangere_map_eco,bench_lane0_content_register_bits,4159.7
davangere_map_eco,bench_lane0_content_register_max_bits,4208
davangere_map_eco,bench_lane0_content_register_min_bits,4109
davangere_map_eco,bench_lane0_latency_max_ns,570.45
davangere_map_eco,bench_lane0_latency_mean_ns,550.15
davangere_map_eco,bench_lane0_latency_min_ns,529.81
davangere_map_eco,bench_lane0_latency_spread_blocks,3.51
davangere_map_eco,bench_lane0_latency_spread_ns,28.58
davangere_map_eco,bench_lane0_window_blocks,16388
davangere_map_eco,bench_lane1_blocks_per_kcycle,250.023
davangere_map_eco,bench_lane1_content_bench_bits,4281
davangere_map_eco,bench_lane1_content_bench_max_bits,4358
davangere_map_eco,bench_lane1_content_bench_min_bits,4200
davangere_map_eco,bench_lane1_content_register_bits,4161.4
davangere_map_eco,bench_lane1_content_register_max_bits,4207
davangere_map_eco,bench_lane1_content_register_min_bits,4113
davangere_map_eco,bench_lane1_latency_max_ns,572.75
davangere_map_eco,bench_lane1_latency_mean_ns,552.94
davangere_map_eco,bench_lane1_latency_min_ns,532.69
davangere_map_eco,bench_lane1_latency_spread_blocks,3.51
davangere_map_eco,bench_lane1_latency_spread_ns,28.58
davangere_map_eco,bench_lane1_window_blocks,16390
davangere_map_eco,bench_lane2_blocks_per_kcycle,250.023
davangere_map_eco,bench_lane2_content_bench_bits,4280.1
davangere_map_eco,bench_lane2_content_bench_max_bits,4358
davangere_map_eco,bench_lane2_content_bench_min_bits,4212
davangere_map_eco,bench_lane2_content_register_bits,4160.3
davangere_map_eco,bench_lane2_content_register_max_bits,4213
davangere_map_eco,bench_lane2_content_register_min_bits,4108
davangere_map_eco,bench_lane2_latency_max_ns,575.7
davangere_map_eco,bench_lane2_latency_mean_ns,555.55
davangere_map_eco,bench_lane2_latency_min_ns,534.29
davangere_map_eco,bench_lane2_latency_spread_blocks,3.51
davangere_map_eco,bench_lane2_latency_spread_ns,28.58
davangere_map_eco,bench_lane2_window_blocks,16390
davangere_map_eco,bench_lane3_blocks_per_kcycle,250.027
davangere_map_eco,bench_lane3_content_bench_bits,4280.1
davangere_map_eco,bench_lane3_content_bench_max_bits,4355
davangere_map_eco,bench_lane3_content_bench_min_bits,4197
davangere_map_eco,bench_lane3_content_register_bits,4160.1
davangere_map_eco,bench_lane3_content_register_max_bits,4209
davangere_map_eco,bench_lane3_content_register_min_bits,4110
davangere_map_eco,bench_lane3_latency_max_ns,578.51
davangere_map_eco,bench_lane3_latency_mean_ns,558.27
davangere_map_eco,bench_lane3_latency_min_ns,537.6
davangere_map_eco,bench_lane3_latency_spread_blocks,3.51
davangere_map_eco,bench_lane3_latency_spread_ns,28.58
davangere_map_eco,bench_lane3_window_blocks,16390
davangere_map_eco,bench_lane_blocks_per_kcycle,249.992
davangere_map_eco,bench_lost_blocks,0
davangere_map_eco,bench_min_depth_lane0_content_largest_deviation_bits,-52
davangere_map_eco,bench_min_depth_lane0_content_pulses_checked,21
davangere_map_eco,bench_min_depth_lane1_content_largest_deviation_bits,47
davangere_map_eco,bench_min_depth_lane1_content_pulses_checked,21
davangere_map_eco,bench_min_depth_lane2_content_largest_deviation_bits,-52
davangere_map_eco,bench_min_depth_lane2_content_pulses_checked,21
davangere_map_eco,bench_min_depth_lane3_content_largest_deviation_bits,49
davangere_map_eco,bench_min_depth_lane3_content_pulses_checked,21
davangere_map_eco,bench_ppm_lane0_content_largest_deviation_bits,-48
davangere_map_eco,bench_ppm_lane0_content_pulses_checked,42
davangere_map_eco,bench_ppm_lane1_content_largest_deviation_bits,-43
davangere_map_eco,bench_ppm_lane1_content_pulses_checked,42
davangere_map_eco,bench_ppm_lane2_content_largest_deviation_bits,-55
davangere_map_eco,bench_ppm_lane2_content_pulses_checked,42
davangere_map_eco,bench_ppm_lane3_content_largest_deviation_bits,-49
davangere_map_eco,bench_ppm_lane3_content_pulses_checked,42
davangere_map_eco,bench_repeated_blocks,0
davangere_map_eco,bench_workload_lane0_content_largest_deviation_bits,-51
davangere_map_eco,bench_workload_lane0_content_pulses_checked,70
davangere_map_eco,bench_workload_lane1_content_largest_deviation_bits,47
davangere_map_eco,bench_workload_lane1_content_pulses_checked,70
davangere_map_eco,bench_workload_lane2_content_largest_deviation_bits,53
davangere_map_eco,bench_workload_lane2_content_pulses_checked,70
davangere_map_eco,bench_workload_lane3_content_largest_deviation_bits,-50
davangere_map_eco,bench_workload_lane3_content_pulses_checked,70
davangere_map_eco,cell_area_um2,7663.31
davangere_map_eco,core_area_um2,19871.7
davangere_map_eco,die_area_um2,21954.1
davangere_map_eco,excepted_endpoints,3054
davangere_map_eco,exceptions,31
davangere_map_eco,hold_slack_ns,0.009818
davangere_map_eco,max_delays_ns,0.9
davangere_map_eco,period_ns,0.916
davangere_map_eco,power_mw,54.7058
davangere_map_eco,setup_slack_ns,0.109921
davangere_map_eco,synth_cells,41007
davangere_map_eco,timed_endpoints,48038
davangere_map_eco,wire_length_um,352693
