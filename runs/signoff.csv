name,figure,value
ldc_cam,bench_cycles,14521
ldc_cam,bench_lane_rate_conflict_permille,435
ldc_cam,bench_lane_rate_latency100_permille,610
ldc_cam,bench_lane_rate_permille,607
ldc_cam,bench_r_util_permille,927
ldc_cam,bench_rready_low_cycles,8
ldc_cam,cell_area_um2,567042
ldc_cam,core_area_um2,1.34588e+06
ldc_cam,die_area_um2,1.36101e+06
ldc_cam,excepted_endpoints,0
ldc_cam,exceptions,4
ldc_cam,hold_slack_ns,0.156734
ldc_cam,period_ns,6.45
ldc_cam,power_mw,34.7289
ldc_cam,setup_slack_ns,0.767088
ldc_cam,synth_cells,24297
ldc_cam,timed_endpoints,20262
ldc_cam,wire_length_um,1.74095e+06
ldc_cam_170,bench_cycles,14544
ldc_cam_170,bench_lane_rate_conflict_permille,440
ldc_cam_170,bench_lane_rate_latency100_permille,608
ldc_cam_170,bench_lane_rate_permille,607
ldc_cam_170,bench_r_util_permille,932
ldc_cam_170,bench_rready_low_cycles,11
ldc_cam_170,cell_area_um2,567042
ldc_cam_170,core_area_um2,1.34588e+06
ldc_cam_170,die_area_um2,1.36101e+06
ldc_cam_170,excepted_endpoints,0
ldc_cam_170,exceptions,4
ldc_cam_170,hold_slack_ns,0.156734
ldc_cam_170,period_ns,5.88
ldc_cam_170,power_mw,38.0652
ldc_cam_170,setup_slack_ns,0.197088
ldc_cam_170,synth_cells,24297
ldc_cam_170,timed_endpoints,20262
ldc_cam_170,wire_length_um,1.74095e+06
ldc_cam_170,workload_clock_ns,5.87991
ldc_top,bench_cycles,14521
ldc_top,bench_lane_rate_conflict_permille,435
ldc_top,bench_lane_rate_latency100_permille,610
ldc_top,bench_lane_rate_permille,607
ldc_top,bench_r_util_permille,927
ldc_top,bench_rready_low_cycles,8
ldc_top,cell_area_um2,376040
ldc_top,core_area_um2,3.63938e+06
ldc_top,die_area_um2,6.5652e+06
ldc_top,excepted_endpoints,1916
ldc_top,exceptions,16
ldc_top,hold_slack_ns,0.135185
ldc_top,max_delays_ns,46.45
ldc_top,period_ns,6.45
ldc_top,power_mw,171.206
ldc_top,setup_slack_ns,0.63576
ldc_top,synth_cells,13733
ldc_top,timed_endpoints,17186
ldc_top,wire_length_um,2.27195e+06
ldc_top_170,bench_cycles,14544
ldc_top_170,bench_lane_rate_conflict_permille,440
ldc_top_170,bench_lane_rate_latency100_permille,608
ldc_top_170,bench_lane_rate_permille,607
ldc_top_170,bench_r_util_permille,932
ldc_top_170,bench_rready_low_cycles,11
ldc_top_170,cell_area_um2,376040
ldc_top_170,core_area_um2,3.63938e+06
ldc_top_170,die_area_um2,6.5652e+06
ldc_top_170,excepted_endpoints,1916
ldc_top_170,exceptions,16
ldc_top_170,hold_slack_ns,0.135185
ldc_top_170,max_delays_ns,45.88
ldc_top_170,period_ns,5.88
ldc_top_170,power_mw,187.614
ldc_top_170,setup_slack_ns,0.065761
ldc_top_170,synth_cells,13733
ldc_top_170,timed_endpoints,17186
ldc_top_170,wire_length_um,2.27195e+06
ldc_top_170,workload_clock_ns,5.87991
ldc_top_eco,bench_cycles,14521
ldc_top_eco,bench_lane_rate_conflict_permille,435
ldc_top_eco,bench_lane_rate_latency100_permille,610
ldc_top_eco,bench_lane_rate_permille,607
ldc_top_eco,bench_r_util_permille,927
ldc_top_eco,bench_rready_low_cycles,8
ldc_top_eco,cell_area_um2,371538
ldc_top_eco,core_area_um2,3.63938e+06
ldc_top_eco,die_area_um2,6.5652e+06
ldc_top_eco,excepted_endpoints,1892
ldc_top_eco,exceptions,14
ldc_top_eco,hold_slack_ns,0.097104
ldc_top_eco,max_delays_ns,46.45
ldc_top_eco,period_ns,6.45
ldc_top_eco,power_mw,241.494
ldc_top_eco,setup_slack_ns,0.293825
ldc_top_eco,synth_cells,14785
ldc_top_eco,timed_endpoints,16736
ldc_top_eco,wire_length_um,2.12962e+06
