name,figure,value
vld,bench_coef_lanes,8
vld,bench_coef_per_100_cycles,783.67
vld,bench_eg_fields_per_100_cycles,100
vld,bench_fl_fields_per_100_cycles,100
vld,bench_mb_cycles,85.95
vld,bench_vlc_fields_per_100_cycles,50
vld,bench_workload_coef_per_100_cycles,446.75
vld,bench_workload_nonzero_coef_per_100_cycles,12.29
vld,bench_workload_window_end_ns,30666
vld,bench_workload_window_start_ns,17773
vld,cell_area_um2,6066.37
vld,coef_per_lane_pct,97.9587
vld,core_area_um2,22284.6
vld,die_area_um2,22947.6
vld,excepted_endpoints,0
vld,exceptions,3
vld,hold_slack_ns,0.01526
vld,period_ns,1
vld,power_mw,81.8814
vld,setup_slack_ns,0.018715
vld,synth_cells,30136
vld,timed_endpoints,58032
vld,wire_length_um,355519
vld_eco,bench_coef_lanes,8
vld_eco,bench_coef_per_100_cycles,783.67
vld_eco,bench_eg_fields_per_100_cycles,100
vld_eco,bench_fl_fields_per_100_cycles,100
vld_eco,bench_mb_cycles,85.95
vld_eco,bench_vlc_fields_per_100_cycles,50
vld_eco,bench_workload_coef_per_100_cycles,446.75
vld_eco,bench_workload_nonzero_coef_per_100_cycles,12.29
vld_eco,bench_workload_window_end_ns,30666
vld_eco,bench_workload_window_start_ns,17773
vld_eco,cell_area_um2,6182.34
vld_eco,coef_per_lane_pct,97.9587
vld_eco,core_area_um2,22284.6
vld_eco,die_area_um2,22947.6
vld_eco,excepted_endpoints,0
vld_eco,exceptions,3
vld_eco,hold_slack_ns,0.002403
vld_eco,period_ns,1
vld_eco,power_mw,82.1406
vld_eco,setup_slack_ns,0.000464
vld_eco,synth_cells,30419
vld_eco,timed_endpoints,58080
vld_eco,wire_length_um,366171
