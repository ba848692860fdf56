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
vld,cell_area_um2,6107.78
vld,coef_per_lane_pct,97.9587
vld,core_area_um2,22284.6
vld,die_area_um2,22947.6
vld,excepted_endpoints,0
vld,exceptions,3
vld,hold_slack_ns,0.009229
vld,period_ns,1
vld,power_mw,81.7452
vld,setup_slack_ns,0.021707
vld,synth_cells,30623
vld,timed_endpoints,58551
vld,wire_length_um,370753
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
vld_wide,bench_coef_lanes,8
vld_wide,bench_coef_per_100_cycles,783.67
vld_wide,bench_eg_fields_per_100_cycles,100
vld_wide,bench_fl_fields_per_100_cycles,100
vld_wide,bench_mb_cycles,85.95
vld_wide,bench_mb_cycles_16x16_ref1,48.42
vld_wide,bench_mb_cycles_16x16_ref16,53
vld_wide,bench_mb_cycles_16x8_ref1,74
vld_wide,bench_mb_cycles_16x8_ref16,82
vld_wide,bench_mb_cycles_4x4_ref1,219
vld_wide,bench_mb_cycles_4x4_ref16,254
vld_wide,bench_mb_cycles_4x4_skip_ref1,135.65
vld_wide,bench_mb_cycles_4x4_skip_ref1_slow_records,185.42
vld_wide,bench_mb_cycles_4x8_ref1,179
vld_wide,bench_mb_cycles_8x16_ref1,74
vld_wide,bench_mb_cycles_8x16_ref16,82
vld_wide,bench_mb_cycles_8x4_ref1,179
vld_wide,bench_mb_cycles_8x8_ref1,151
vld_wide,bench_mb_cycles_8x8_ref16,186
vld_wide,bench_mb_cycles_8x8ref0_ref2,148
vld_wide,bench_mb_cycles_pcm_i_slice,434.58
vld_wide,bench_mb_cycles_pcm_p_slice,453
vld_wide,bench_mb_cycles_skip_ref1,20.19
vld_wide,bench_mb_cycles_skip_ref1_slow_records,24
vld_wide,bench_vlc_fields_per_100_cycles,50
vld_wide,bench_workload_coef_per_100_cycles,446.75
vld_wide,bench_workload_nonzero_coef_per_100_cycles,12.29
vld_wide,bench_workload_window_end_ns,40906
vld_wide,bench_workload_window_start_ns,28013
vld_wide,cell_area_um2,6778.93
vld_wide,coef_per_lane_pct,97.9587
vld_wide,core_area_um2,34369.8
vld_wide,die_area_um2,35191.7
vld_wide,excepted_endpoints,0
vld_wide,exceptions,3
vld_wide,hold_slack_ns,0.015163
vld_wide,period_ns,1
vld_wide,power_mw,101.404
vld_wide,setup_slack_ns,0.026166
vld_wide,synth_cells,33810
vld_wide,timed_endpoints,66518
vld_wide,wire_length_um,438246
