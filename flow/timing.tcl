source flow/config.tcl
set_thread_count $threads
set mode $::env(MODE)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/$stage.odb

# Every object query of the constraints must find something, unless it says -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unmatched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::unmatched_COMMAND {*}$args]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
} else {
    read_sdc constraints/vld_$mode.sdc
}
foreach query $unmatched {
    puts "timing $stage $mode: constraint matches nothing: $query"
}
if {[llength $unmatched]} {
    error "timing $stage $mode: [llength $unmatched] constraint queries match nothing"
}
source $rc_script
estimate_parasitics -placement

# REPORT
set report build/flow/timing_${stage}_$mode.rpt
if {[info exists ::env(SDC)]} {
    set report build/flow/timing_${stage}_${mode}_[file rootname [file tail $::env(SDC)]].rpt
}
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set ths [sta::total_negative_slack_cmd min]
set line [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $mode \
    [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$whs * 1e12}] [expr {$ths * 1e12}]]
puts $line
set out [open $report w]
puts $out $line
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# An unconstrained endpoint, an unclocked register or a loop stops the flow.
with_output_to_variable problems { check_setup -verbose }
set out [open $report a]
puts $out $problems
close $out
if {[string trim $problems] ne ""} {
    error "timing $stage $mode: check_setup reports problems, see $report"
}
