source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

# LIBRARIES AND DATABASE
# The tree is built and setup repaired at the slow corner, hold repaired at the fast one.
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
read_db build/flow/place.odb
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set aon_box [lindex [[[aon_group] getRegion] getBoundaries] 0]

proc find_instance {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp [path_pattern $path] [$inst getName]]} {
            return $inst
        }
    }
    error "no instance $path"
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their
# clock pins leave the network here and join the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: macro clock pins set aside [llength $macro_clock_pins]"

# ROOT
# The switched root gate stands in the always-on area below the die's centre, under its north edge,
# sized up so that it drives the trunk buffer at the core's centre unbuffered. The root buffer, the
# tree's first cell on clk, goes beside the clock pin below the die's centre once the tree stands.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y [expr {[$aon_box yMax] / double($dbu) - $clock_root_depth}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set root_gate [find_instance $clock_root_gate]
$root_gate swapMaster [[ord::get_db] findMaster $clock_root_gate_cell]
$root_gate setLocation [expr {round(($centre_x + 1.0) * $dbu)}] [expr {round($root_y * $dbu)}]
$root_gate setPlacementStatus PLACED
set switched_clock [driven_net $root_gate]

# UNIT CLOCK GATES
# Synthesis maps the unit gates to its smallest RVT gate. The tree takes them in LVT at twice the drive,
# like its buffers, to keep insertion delay under the cap.
set unit_gates 0
foreach inst [$block getInsts] {
    if {$inst ne $root_gate && [string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_unit_gate_cell]
        incr unit_gates
    }
}
puts "cts: unit clock gates in $clock_unit_gate_cell $unit_gates"

# The buffer is placed by hand, since the resizer refuses a place that its domain rules misjudge here.
set trunk_buffer [insert_buffer -buffer_cell $clock_trunk_buffer -net [$switched_clock getName] \
    -buffer_name clock_trunk -net_name clock_trunk]
set trunk_inst [$block findInst [get_full_name $trunk_buffer]]
$trunk_inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($core_centre_y * $dbu)}]
$trunk_inst setPlacementStatus PLACED
set trunk_net [driven_net $trunk_inst]
set gate_net [driven_net $root_gate]

# The tree builder keeps cells under dont_touch and builds below them.
set_dont_touch [list $trunk_buffer [get_cells [$root_gate getName]]]

# TREE
# Clusters span at most 40 um. Filled by count alone, one cluster took the 16 flops of a register file
# register placed 45 um apart in two groups, and its buffer at their centroid reached the far group at 63 ps
# of slew at TT, over the 60 ps limit.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
report_cts

# root buffer beside the clock pin
foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root_buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [expr {[$core yMin] + round($clock_root_rise * $dbu)}]
set_dont_touch [get_cells [$root_buffer getName]]
puts "cts: root buffer [$root_buffer getName], trunk buffer [$trunk_inst getName]"

# MACROS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pins, fed from the net of its old branch whose arrival plus
# the way to the macro comes nearest the registers' mean latency.
proc register_mean_latency {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

proc branch_nets {root} {
    set found [list $root]
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
            if {[string match clock_macro* [[$iterm getInst] getName]]} continue
            set out [driven_net [$iterm getInst]]
            if {$out ne "NULL"} {
                lappend nets $out
                lappend found $out
            }
        }
    }
    return $found
}


estimate_parasitics -placement
set target [register_mean_latency]
puts [format "cts: mean register latency %.1f ps" $target]

set macro_pins {}
foreach item $macro_clock_pins {
    lassign $item iterm name
    dict lappend macro_pins [[$iterm getInst] getName] $item
}
dict for {macro items} $macro_pins {
    lassign [lindex $items 0] iterm name
    lassign [$iterm getAvgXY] -> px py
    set inst [$iterm getInst]
    set face [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set bx [expr {$px + $face * 2 * $dbu}]
    set best NULL
    set best_error 1e30
    foreach net [branch_nets [$block findNet $name]] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lassign [$driver getAvgXY] -> dx dy
        set distance [expr {(abs($dx - $bx) + abs($dy - $py)) / double($dbu)}]
        set error [expr {abs($arrival + $clock_macro_wire * $distance + $clock_macro_buffer_delay - $target + $clock_macro_lead)
            + max(0.0, $distance - $clock_macro_reach)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    set pins {}
    foreach item $items {
        set pin [lindex $item 0]
        $pin connect $best
        lappend pins [get_pins $macro/[[$pin getMTerm] getName]]
    }
    insert_buffer -buffer_cell $clock_macro_buffer -load_pins $pins -location [list [expr {$bx / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name clock_macro -net_name clock_macro
    puts [format "cts: %s clocked from %s, error %.1f" $macro [$best getName] $best_error]
}
set_dont_touch [get_cells clock_macro*]

# DOMAINS AND LEGAL PLACEMENT
proc legalize {} {
    puts "cts: always-on cells added [assign_domains]"
    puts "cts: switched cells moved out of the always-on area [evict_from_domain]"
    detailed_placement
}
legalize

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
set_opt_config -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
connect_supplies
check_placement

# REPORT
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
report_clock_skew -scenes slow -digits 1
puts [format "cts: mean register latency %.1f ps" [register_mean_latency]]
dict for {macro items} $macro_pins {
    foreach item $items {
        set pin $macro/[[[lindex $item 0] getMTerm] getName]
        puts [format "cts: %s latency %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
}
report_clock_skew -hold -scenes fast -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_stage cts
write_def build/flow/cts.def
