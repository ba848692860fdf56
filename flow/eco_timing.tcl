source flow/config.tcl
source flow/eco_common.tcl
set_thread_count $threads
set eco $::env(ECO_DIR)
set mode $::env(MODE)

# Setup at the slow corner and hold at the fast one, on the final layout's parasitics.
eco_read_design $eco/flow/final.odb $mode
read_spef -corner slow $eco/flow/final.spef
read_spef -corner fast $eco/flow/final.spef
puts [format "eco: timing %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
