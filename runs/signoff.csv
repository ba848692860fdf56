name,figure,value
vld,bench_coef_lanes,8
vld,bench_coef_per_100_cycles,783.67
vld,bench_eg_fields_per_100_cycles,100
vld,bench_fl_fields_per_100_cycles,100
vld,bench_mb_cycles,85.85
vld,bench_vlc_fields_per_100_cycles,50
vld,bench_workload_coef_per_100_cycles,447.27
vld,bench_workload_nonzero_coef_per_100_cycles,12.3
vld,bench_workload_window_end_ns,30224
vld,bench_workload_window_start_ns,17346
vld,cell_area_um2,5843.78
vld,coef_per_lane_pct,97.9587
vld,core_area_um2,22284.6
vld,die_area_um2,22947.6
vld,excepted_endpoints,0
vld,exceptions,3
vld,hold_slack_ns,0.015597
vld,period_ns,1
vld,power_mw,80.8339
vld,setup_slack_ns,0.026083
vld,synth_cells,29225
vld,timed_endpoints,57420
vld,wire_length_um,309606
