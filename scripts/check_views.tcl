source flow/config.tcl
set_thread_count $threads

proc fail {text} {
    puts "check_views FAIL: $text"
    exit 1
}

# DESIGN AT ONE CORNER
# Inputs come from the environment: CHECK_CORNER (SS, TT or FF), CHECK_DB, CHECK_SPEF, CHECK_SDC and CHECK_OUT.
set corner $::env(CHECK_CORNER)
set corner_tags {SS _SS_ TT _TT_ FF _FF_}
if {![dict exists $corner_tags $corner]} { fail "unknown corner $corner" }
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# Clocks, uncertainty, derates, case analysis and loads of the views' constraints, without their port budgets,
# which are replaced below by delays of zero against each clock in turn.
set sdc [open $::env(CHECK_SDC)]
set text [read $sdc]
close $sdc
set cut [string first "\n# PORT BUDGETS" $text]
if {$cut < 0} { fail "$::env(CHECK_SDC) has no PORT BUDGETS section" }
if {[regexp -line {^set_driving_cell} $text]} { fail "$::env(CHECK_SDC) sets driving cells" }
file mkdir $::env(CHECK_OUT)
set clocks_sdc $::env(CHECK_OUT)/clocks_$corner.sdc
set sdc [open $clocks_sdc w]
puts $sdc [string range $text 0 $cut]
close $sdc
set ::clock_tree_built 1
read_sdc $clocks_sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# The timing model holds margins without the block's uncertainty, which the top level sets for itself.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach from $clock_names {
    foreach to $clock_names {
        if {$from ne $to} {
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0
            set_false_path -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in $clock_ports} continue; set port }]
set outputs [all_outputs]

proc slack {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return none }
    return $value
}

# PORTS
# With both ends of a path on one clock at time zero, the setup margin at an input is the period less the
# slack, its hold margin the negative hold slack, and an output's clock-to-output the period less the slack
# (latest) or the hold slack (earliest).
set out [open $::env(CHECK_OUT)/timing_$corner.txt w]
puts $out "corner $corner"
foreach clock $clock_names {
    set period [get_property [get_clocks $clock] period]
    puts $out "clock $clock period $period"
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    foreach port $inputs {
        set setup [slack $port slack_max]
        set hold [slack $port slack_min]
        puts $out [format "input %s %s %s %s" [get_name $port] $clock \
            [expr {$setup eq "none" ? "none" : $period - $setup}] [expr {$hold eq "none" ? "none" : -$hold}]]
    }
    foreach port $outputs {
        set late [slack $port slack_max]
        set early [slack $port slack_min]
        puts $out [format "output %s %s %s %s" [get_name $port] $clock \
            [expr {$late eq "none" ? "none" : $period - $late}] $early]
    }
}

# CLOCK LATENCY
# Earliest and latest arrival at the registers and macros of each clock, clock gates aside, without derates,
# as the model gives it.
unset_timing_derate
foreach clock $clock_names {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [get_property $pin arrival_min_rise]
        if {[string is double -strict $value]} { lappend early $value }
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} { lappend late $value }
    }
    if {![llength $early] || ![llength $late]} { fail "$clock reaches no register" }
    puts $out [format "latency %s %d %.3f %.3f" $clock [llength $late] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late]]
}
close $out
puts "check_views: block timing at $corner in $::env(CHECK_OUT)/timing_$corner.txt"
