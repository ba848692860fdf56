source flow/config.tcl
source flow/domains.tcl
source flow/eco_common.tcl
source flow/eco_place.tcl
set_thread_count $threads
set eco $::env(ECO_DIR)

# One pass a mode, each in a session of its own: shift mends hold, slew and capacitance, func setup too.
set mode $::env(MODE)
set passes {shift {function repair_shift} func {repair_shift repair}}
if {![dict exists $passes $mode]} {
    error "eco: no pass for mode $mode"
}
lassign [dict get $passes $mode] input output

eco_read_design $eco/flow/$input.odb $mode
set block [ord::get_db_block]
set start [cell_record]

# PARASITICS
proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco/flow/$name.spef
    read_spef -corner slow $::eco/flow/$name.spef
    read_spef -corner fast $::eco/flow/$name.spef
}

proc violations {} {
    set setup [expr {$::mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : 0.0}]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

proc report_eco {stage} {
    lassign [violations] setup hold slew capacitance fanout
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
        $::mode $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold $slew $capacitance $fanout]
}

extract ${output}_before
report_eco routed

lassign [violations] setup hold slew capacitance fanout
if {$setup >= 0 && $hold >= 0 && $slew + $capacitance + $fanout == 0} {
    write_db $eco/flow/$output.odb
    puts "eco: $mode no violations, layout passed on"
    exit
}

# REPAIR
# The release's cells are held FIRM, so that repair sizes the patch's cells and adds buffers, and a
# release cell on a failing path may only take a faster threshold voltage in the same footprint, or another
# size of its function that fits at its own origin.
# Each repair runs only where its own kind of violation is left, since a repair that finds nothing to do
# still takes the wires off the nets that it tried.
set release [read_record $eco/flow/start_record.tsv]
set patch {}
foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} {
        lappend patch $inst
    }
}
set held [hold_release_cells $patch]
set before [net_signatures]
global_route -start_incremental
if {$slew + $capacitance + $fanout > 0} {
    repair_design
}
# On routed wires, setup is mended only by sizes that fit in place and by splitting the ECO's slow gates,
# each judged on the extracted parasitics. The repair's buffers are not used here: in trials their new wires
# cost more than they won.
if {$mode eq "func" && $setup < 0} {
    puts "eco: $mode release cells moved to a faster threshold voltage [swap_threshold $release 4]"
    puts "eco: $mode cells sized in place [size_in_place $release 6 all]"
    puts "eco: $mode slow gates of the ECO split [split_slow_gates $release 30]"
    puts "eco: $mode cells sized in place [size_in_place $release 3 all]"
}
# Hold is judged again after the setup sizes, which can speed up a short path as well. The ECO mends hold
# misses with a margin of its own: the release's 15 ps would buffer every release path between 0 and 15 ps
# (1,220 buffers in a trial), which sign-off passes.
set eco_hold_margin 3
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
}
release_cells $held

# New cells, and cells that the repair resized, go into gaps of the fill like those of the patch; cells
# sized in place stay where they are.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] && ![dict exists $release $name]
              && !([info exists ::sized_in_place] && [dict exists $::sized_in_place $name]
                   && [dict get $::sized_in_place $name] eq [[$inst getMaster] getName])} {
        lappend added $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set core {}
set aon {}
foreach inst $added {
    $inst setPlacementStatus NONE
}
puts "eco: always-on cells added [assign_domains]"
foreach inst $added {
    if {[$inst getGroup] ne "NULL"} {
        lappend aon $inst
    } else {
        lappend core $inst
    }
}
puts "eco: $mode new switched cells placed [place_new_cells $core {} $site $place_padding]"
puts "eco: $mode new always-on cells placed [place_new_cells $aon AON $site $place_padding]"
place_holding_others $added
check_placement

set changed [destroy_changed_wires $before $eco/flow/rerouted_$output.txt]
puts "eco: $mode nets routed again $changed"
global_route -end_incremental -congestion_report_file $eco/flow/congestion_$output.rpt

# FILL AND DETAILED ROUTE
filler_placement -prefix ECO_${mode}_FILL_ $fill_cells
puts "eco: always-on cells added [assign_domains]"
connect_supplies
check_placement
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco/flow/${output}_drc.rpt -verbose 1
set report [open $eco/flow/${output}_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $mode detailed route markers $markers"
compare_records "$mode repair" $start
write_db $eco/flow/$output.odb

# REPORT
extract ${output}_after
report_eco repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
