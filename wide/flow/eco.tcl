source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

# One pass a mode, each in a session of its own, since a session holds one set of constraints. The shift
# pass mends hold, slew and capacitance, not setup, which has nanoseconds to spare there. scan_en, held at
# 0 in the functional constraints, is timed only in it, and so is its buffer tree.
set mode $::env(MODE)
set passes {shift {build/flow/route.odb eco_shift} func {build/flow/eco_shift.odb eco}}
if {![dict exists $passes $mode]} {
    error "eco: no pass for mode $mode"
}
lassign [dict get $passes $mode] input output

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
read_db $input
set ::clock_tree_built 1
read_sdc constraints/vld_$mode.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use

# PARASITICS
# The routed wires are extracted in OpenROAD from a DEF of the database, as sign-off extracts them, and
# read for both corners. The router's own extraction reads about 9% more capacitance, which put release
# 1.1's worst path 14 ps under sign-off's, so repairs aimed too high. The constraints are read again
# between two reads, so that the port budgets count from the registers' mean clock arrival on these wires.
proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc extract {name} {
    write_def build/flow/$name.def
    exec env EXTRACT_DEF=build/flow/$name.def EXTRACT_SPEF=build/flow/$name.spef \
        openroad -no_splash -no_init -threads $::threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_parasitics build/flow/$name.spef
    read_sdc constraints/vld_$::mode.sdc
    set_propagated_clock [all_clocks]
    read_parasitics build/flow/$name.spef
}

proc violations {} {
    set setup [expr {$::mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : 0.0}]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    return [list $setup $hold $slew $capacitance $fanout]
}

proc report_eco {stage} {
    lassign [violations] setup hold slew capacitance fanout
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
        $::mode $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold $slew $capacitance $fanout]
}

extract ${output}_before
report_eco routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nothing to mend: the layout passes on unchanged.
lassign [violations] setup hold slew capacitance fanout
set clean [expr {$setup >= 0 && $hold >= 0 && $slew + $capacitance + $fanout == 0}]
if {$clean} {
    write_stage $output
    puts "eco: $mode no violations, layout passed on"
    exit
}

# NET SIGNATURES
# A net is routed again when its pins or the cells on them changed.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
puts "eco: always-on cells added [assign_domains]"
puts "eco: switched cells moved out of the always-on area [evict_from_domain]"
detailed_placement

set after [net_signatures]
set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach wire [$net getWire] {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr changed
}
puts "eco: $mode nets routed again $changed"
global_route -end_incremental -congestion_report_file build/flow/congestion_$output.rpt

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
puts "eco: always-on cells added [assign_domains]"
connect_supplies
check_placement
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc build/flow/${output}_drc.rpt -verbose 1
set report [open build/flow/${output}_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $mode detailed route markers $markers"

write_stage $output

# REPORT
extract ${output}_after
report_eco repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
