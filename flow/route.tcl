source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

# LIBRARIES AND DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $synth_dont_use

proc report_stage {stage} {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_clock_latency -scenes slow -digits 1
    puts [format "route: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# GLOBAL ROUTE
# Signals on M2 to M7 (M1 for pin access only), clocks on M4 to M7; M8 and M9 carry power alone.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree runs at double spacing on M5 and M6, against crosstalk. The router keeps the least width on
# these layers whatever a rule asks, since their cuts would have to be as wide as the metal.
set clock_ndr_layers M5:M6
create_ndr -name clock_double -spacing [list $clock_ndr_layers *2]
assign_ndr -ndr clock_double -all_clocks

set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The macros' pin columns take every M4 track at their edge, which any reduction of M4 counts as overflow,
# and M6 is the only horizontal signal layer over the macros, whose routes funnel into its tracks there.
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
file mkdir build/flow
file delete -force build/flow/congestion.rpt build/flow/congestion_repair.rpt
global_route -congestion_report_file build/flow/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global

# REPAIR ON GLOBAL ROUTES
# Repairs move cells, so domains and supplies are settled again before the routes are updated.
global_route -start_incremental
repair_design
set_opt_config -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "route: always-on cells added [assign_domains]"
puts "route: switched cells moved out of the always-on area [evict_from_domain]"
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/congestion_repair.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage repaired

# Detailed routing starts only on a global route without overflow, whose report is then not written,
# and near closure: far misses are mended at placement, not here.
if {[file exists build/flow/congestion_repair.rpt]} {
    write_stage route_global
    error "route: global route overflows, see build/flow/congestion_repair.rpt"
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$wns < -$route_setup_reach || $whs < -$route_hold_reach} {
    write_stage route_global
    error "route: timing at global route is too far from closure (setup $wns ps, hold $whs ps)"
}

# ANTENNAS
check_antennas
repair_antennas -jumper_only

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their metal.
filler_placement $fill_cells
puts "route: always-on cells added [assign_domains]"
connect_supplies
check_placement

# DETAILED ROUTE
# The longest step may take more threads than the others.
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc build/flow/route_drc.rpt -verbose 1
check_antennas
set report [open build/flow/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: detailed route markers $markers"

write_stage route
write_def build/flow/route.def

# REPORT
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage routed
report_design_area
