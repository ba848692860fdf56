source flow/config.tcl
source flow/domains.tcl
source flow/eco_common.tcl
source flow/eco_place.tcl
set_thread_count $threads
set eco $::env(ECO_DIR)
file mkdir $eco/flow

# LIBRARIES AND DATABASE
# The release's routed and filled database, timed in the functional mode.
eco_read_design build/flow/final.odb func
set block [ord::get_db_block]
set start [cell_record]
write_record $start $eco/flow/start_record.tsv
write_wires $eco/flow/start_wires.tsv

# PATCH
# The plan that the proof accepted, applied after the start of incremental routing so that the router
# follows every edit.
set before [net_signatures]
global_route -start_incremental
set new_cells [apply_patch $eco/patch/plan.tcl]

# The same edits must give the netlist that was proved.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $eco/flow/patched.v
if {[exec cat $eco/flow/patched.v] ne [exec cat $eco/patch/patched.v]} {
    error "eco: the edited database differs from the proved netlist $eco/patch/patched.v"
}
puts "eco: edited netlist equals the proved $eco/patch/patched.v"

# PLACEMENT
# New cells take their domain from their path, stand near their neighbours, and displace fillers only.
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set core {}
set aon {}
foreach inst $new_cells {
    if {[is_aon_path [$inst getName]]} {
        lappend aon $inst
    } elseif {[is_core_path [$inst getName]]} {
        lappend core $inst
    } else {
        error "eco: new cell [$inst getName] belongs to no domain"
    }
}
puts "eco: new switched cells placed [place_new_cells $core {} $site $place_padding]"
puts "eco: new always-on cells placed [place_new_cells $aon AON $site $place_padding]"

# TIMING REPAIR
# The patch's cells come from synthesis with no wires, and their loads fall on nets that the release
# sized for its own. With the release's cells held, repair works on placement parasitics before routing;
# the fillers go first to give it room and come back after global routing. A release cell on a failing path
# may take a faster threshold voltage of its footprint, or another size that fits at its own origin.
remove_fillers
set held [hold_release_cells $new_cells]
estimate_parasitics -placement
puts [format "eco: patch placed, setup WNS %.1f ps TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
# The patch's paths lost 30 to 45 ps from placement estimates to routed wires in trials, so repair aims
# 30 ps higher, on placement estimates and again on global routes.
set eco_setup_margin [expr {$setup_margin + 30}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
puts "eco: release cells moved to a faster threshold voltage [swap_threshold $start 4]"
puts "eco: release cells sized in place [size_in_place $start 3]"
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
puts [format "eco: patch repaired, setup WNS %.1f ps TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
release_cells $held
set movable {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![is_fill $inst]} {
        lappend movable $inst
    }
}
puts "eco: always-on cells added [assign_domains]"
place_holding_others $movable
check_placement

# ROUTE
set eco_overflow_limit 10
set rerouted [destroy_changed_wires $before $eco/flow/rerouted_function.txt]
puts "eco: nets routed again $rerouted"
global_route -end_incremental -congestion_report_file $eco/flow/congestion_function.rpt
# An edge or two over the adjusted capacity, with free tracks left, is left to the detailed router.
if {[file exists $eco/flow/congestion_function.rpt]} {
    set report [open $eco/flow/congestion_function.rpt]
    set edges [regexp -all {violation type} [read $report]]
    close $report
    puts "eco: global route edges over the adjusted capacity $edges"
    if {$edges > $eco_overflow_limit} {
        error "eco: global route overflows on $edges edges, see $eco/flow/congestion_function.rpt"
    }
}
# REPAIR ON GLOBAL ROUTES
# Placement estimates missed the routed delays of the patch's paths by 30 to 45 ps in trials, so the patch
# is repaired once more on its global routes before the detailed router runs, with the release's cells
# held as before.
estimate_parasitics -global_routing
puts [format "eco: patch globally routed, setup WNS %.1f ps TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set movable {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![is_fill $inst]} {
        lappend movable $inst
    }
}
set held [hold_release_cells $movable]
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
puts "eco: release cells moved to a faster threshold voltage [swap_threshold $start 4]"
puts "eco: release cells sized in place [size_in_place $start 3]"
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
release_cells $held
set movable {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![is_fill $inst]} {
        lappend movable $inst
    }
}
puts "eco: always-on cells added [assign_domains]"
place_holding_others $movable
check_placement
set rerouted [destroy_changed_wires $before $eco/flow/rerouted_global.txt]
puts "eco: nets routed again after the repair on global routes $rerouted"
global_route -end_incremental -congestion_report_file $eco/flow/congestion_global.rpt
estimate_parasitics -global_routing
puts [format "eco: patch repaired on global routes, setup WNS %.1f ps TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

filler_placement -prefix ECO_FILL_ $fill_cells
puts "eco: always-on cells added [assign_domains]"
connect_supplies
check_placement
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco/flow/function_drc.rpt -verbose 1
set report [open $eco/flow/function_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: function detailed route markers $markers"
compare_records function $start
write_db $eco/flow/function.odb

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco/flow/function.spef
read_spef -corner slow $eco/flow/function.spef
read_spef -corner fast $eco/flow/function.spef
puts [format "eco: function func setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
