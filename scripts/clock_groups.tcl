source flow/config.tcl
set_thread_count $threads

# CLOCK ARRIVALS BY GROUP
# A report, not a check: the arrivals of clk at the slow corner by group of sinks (switched registers,
# always-on registers, macro clock pins, port registers), the branch that feeds each group, and the
# path from the clock port to the latest sinks of each group. Inputs from the environment: GROUPS_DEF,
# GROUPS_SDC, and GROUPS_SPEF (routed parasitics; without it the clock nets are estimated from the
# placement as the tree builder takes them). Any missing input or unreadable figure stops the report with
# an error.
proc fail {text} {
    puts "clock_groups ERROR: $text"
    exit 1
}
foreach name {GROUPS_DEF GROUPS_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no $name" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(GROUPS_DEF)
read_sdc $::env(GROUPS_SDC)
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    if {![file exists $::env(GROUPS_SPEF)]} { fail "no parasitics $::env(GROUPS_SPEF)" }
    read_spef $::env(GROUPS_SPEF)
    set source "parasitics $::env(GROUPS_SPEF)"
} else {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set source "clock wires estimated on $clock_wire_layer"
}
set_propagated_clock [all_clocks]
set clock [expr {[info exists ::env(GROUPS_CLOCK)] ? $::env(GROUPS_CLOCK) : "clk"}]
puts "clock_groups: $::env(GROUPS_DEF), $source, slow corner, late rising arrivals of $clock"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { fail "no arrival at [get_full_name $pin]" }
    return $value
}

# Port registers as the own clock check finds them: data from an input port or to an output port, scan
# and clock ports aside.
set data_inputs [lmap port [all_inputs] { expr {[regexp {^(clk|axil_clk|scan_)} [get_name $port]] ? [continue] : $port} }]
set data_outputs [lmap port [all_outputs] { expr {[regexp {^scan_} [get_name $port]] ? [continue] : $port} }]
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] ne ""} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach path [find_timing_paths -to $data_outputs -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $pin] ne ""} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}

# The chain of clock cells from a sink back to the port: each entry is instance, master, x, y (um) and
# the arrival at its output.
proc chain {iterm} {
    set cells {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [[$inst getMaster] getName] \
            [format %.1f [expr {$x / double($::dbu)}]] [format %.1f [expr {$y / double($::dbu)}]] \
            [format %.1f [arrival $out]]]
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                [lsearch -exact {A CLK} [[$input getMTerm] getName]] >= 0} {
                set next $input
            }
        }
        if {$next eq "NULL"} break
        set iterm $next
    }
    return $cells
}

# SINKS BY GROUP
set groups {switched always-on macro port}
foreach group $groups { dict set values $group {} }
set latest {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set name [get_full_name $cell]
    set value [arrival $pin]
    if {[string match fake* $master]} {
        set group macro
    } elseif {[string match u_aon.* $name]} {
        set group always-on
    } else {
        set group switched
    }
    dict lappend values $group [list $value [get_full_name $pin]]
    if {[dict exists $port_cells $name]} {
        dict lappend values port [list $value [get_full_name $pin]]
    }
}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] < 0} continue
        set clocks [lmap item [sta::pin_property [sta::find_pin [get_full_name $pin]] clocks] { get_name $item }]
        if {$clock ni $clocks} continue
        set known 0
        foreach item [dict get $values macro] { if {[lindex $item 1] eq [get_full_name $pin]} { set known 1 } }
        if {!$known} { dict lappend values macro [list [arrival $pin] [get_full_name $pin]] }
    }
}

puts "group: sinks, min, max, mean, spread about the mean (clk, all: max less min) in ps"
puts [format "%-10s %6s %8s %8s %8s %8s" group sinks min max mean spread]
set everything {}
foreach group $groups {
    set items [lsort -real -index 0 [dict get $values $group]]
    if {![llength $items]} { fail "no sink in group $group" }
    set numbers [lmap item $items { lindex $item 0 }]
    if {$group ne "port"} { set everything [concat $everything $numbers] }
    set mean [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
    set low [lindex $numbers 0]
    set high [lindex $numbers end]
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $numbers] $low $high $mean \
        [expr {max($high - $mean, $mean - $low)}]]
    dict set means $group $mean
}
set divided {}
foreach pin [all_registers -clock_pins -clock [get_clocks axil_clk]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend divided [arrival $pin]
}
if {![llength $divided]} { fail "no register on axil_clk" }
set divided [lsort -real $divided]
set divided_mean [expr {[tcl::mathop::+ {*}$divided] / [llength $divided]}]
puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" axil_clk [llength $divided] [lindex $divided 0] [lindex $divided end] \
    $divided_mean [expr {max([lindex $divided end] - $divided_mean, $divided_mean - [lindex $divided 0])}]]
set everything [lsort -real $everything]
set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" "clk, all" [llength $everything] [lindex $everything 0] \
    [lindex $everything end] $mean [expr {[lindex $everything end] - [lindex $everything 0]}]]

# PORT REGISTERS BY UNIT
set units {}
foreach item [dict get $values port] {
    lassign $item value pin
    set parts [split $pin .]
    set unit [join [lrange $parts 0 1] .]
    dict lappend units $unit $value
}
puts "port registers by unit: count, min, max, mean"
dict for {unit numbers} $units {
    set numbers [lsort -real $numbers]
    puts [format "  %-28s %5d %8.1f %8.1f %8.1f" $unit [llength $numbers] [lindex $numbers 0] [lindex $numbers end] \
        [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]]
}

# PATHS TO THE EARLIEST AND LATEST SINKS OF EACH GROUP
foreach group $groups {
    set items [lsort -real -index 0 [dict get $values $group]]
    foreach {label item} [list earliest [lindex $items 0] latest [lindex $items end]] {
        lassign $item value pin
        set parts [split $pin /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        if {$inst eq "NULL"} { fail "no instance for $pin" }
        set iterm [$inst findITerm [lindex $parts end]]
        puts [format "%s %s: %s at %.1f ps" $group $label $pin $value]
        foreach cell [lreverse [chain $iterm]] {
            lassign $cell name master x y out
            puts [format "    %-44s %-24s (%6s, %6s) %7s" $name $master $x $y $out]
        }
    }
}

# BRANCHES BELOW THE ROOT GATE AND THE TRUNK
# For each net driven by a cell of the top of the tree, the sinks of each group that lie below it.
set branch_depth [expr {[info exists ::env(GROUPS_DEPTH)] ? $::env(GROUPS_DEPTH) : 3}]
proc sinks_below {net depth} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG|INV|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend result {*}[sinks_below [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend result [list [$inst getName] $master]
        }
    }
    return $result
}
set clock_net [$block findNet $clock]
if {$clock_net eq "NULL"} { fail "no net $clock" }
proc describe {net depth} {
    if {$depth > $::branch_depth} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG|INV)} $master]} continue
        set out NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} { set out $candidate }
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set counts {}
        foreach item [sinks_below [$out getNet] 0] {
            lassign $item name sink_master
            if {[string match fake* $sink_master]} {
                dict incr counts macro
            } elseif {[string match ICG* $sink_master]} {
            } elseif {[string match u_aon.* $name]} {
                dict incr counts always-on
            } else {
                dict incr counts switched
            }
        }
        lassign [$inst getLocation] x y
        set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
        puts [format "%s%-40s %-22s (%6.1f, %6.1f) %7.1f ps  %s" [string repeat "  " $depth] [$inst getName] $master \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [arrival $pin] $counts]
        describe [$out getNet] [expr {$depth + 1}]
    }
}
puts "tree from the port $clock, to depth $branch_depth: cell, master, place, arrival at its output, sinks below"
describe $clock_net 0
puts "clock_groups: done"
exit 0
