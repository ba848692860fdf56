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
# sized up so that it drives the trunk buffer unbuffered. The root buffer, the tree's first cell on clk,
# goes beside the clock pin below the die's centre once the tree stands.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y [expr {[$aon_box yMax] / double($dbu) - $clock_root_depth}]

set root_gate [find_instance $clock_root_gate]
$root_gate swapMaster [[ord::get_db] findMaster $clock_root_gate_cell]
$root_gate setLocation [expr {round(($centre_x + 1.0) * $dbu)}] [expr {round($root_y * $dbu)}]
$root_gate setPlacementStatus PLACED
set switched_clock [driven_net $root_gate]

# TRUNK
# The trunk buffer stands at the die's centre just north of the root gate, where the assignment of
# domains keeps it in the fence's top row, fed from the always-on side. The core's centre, vld's place for
# it, falls on the first table macro here. A trunk at the centre of the switched registers, moved clear of
# that macro, gave 249 to 290 ps of insertion with 41 ps of skew, against 249 to 270 ps and 21 ps here.
set trunk_x [expr {$centre_x * $dbu}]
set trunk_y [expr {[$aon_box yMax] + 2.0 * $dbu}]

# UNIT CLOCK GATES
# Synthesis maps the unit gates to its smallest RVT gate. The tree takes them at twice the drive and in
# the threshold flavour of its buffers, to keep insertion delay under the cap.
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
$trunk_inst setLocation [expr {round($trunk_x)}] [expr {round($trunk_y)}]
$trunk_inst setPlacementStatus PLACED
set trunk_net [driven_net $trunk_inst]
set gate_net [driven_net $root_gate]

# The tree builder keeps cells under dont_touch and builds below them.
set_dont_touch [list $trunk_buffer [get_cells [$root_gate getName]]]

# TREE
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_sink_cluster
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

# ARRIVALS
# Late rising arrivals at the slow corner, with clock wires estimated from the placement as the tree
# builder takes them. The sinks are fixed once the tree stands: the switched and always-on registers of
# clk (clock gates and macros aside) and the registers of axil_clk.
proc sink_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $ref] || [string match fake* $ref]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "cts: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pin_arrival {inst_name pin_name} {
    return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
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

set switched_pins {}
set aon_pins {}
foreach pin [sink_pins clk] {
    if {[string match u_aon.* [get_full_name [get_cells -of_objects $pin]]]} {
        lappend aon_pins $pin
    } else {
        lappend switched_pins $pin
    }
}
set axil_pins [sink_pins axil_clk]
puts "cts: sinks: clk switched [llength $switched_pins], clk always-on [llength $aon_pins], axil_clk [llength $axil_pins]"

proc report_groups {label} {
    estimate_parasitics -placement
    puts [format "cts: %s: mean arrival of clk switched %.1f ps, clk always-on %.1f ps, axil_clk %.1f ps" $label \
        [mean_arrival $::switched_pins] [mean_arrival $::aon_pins] [mean_arrival $::axil_pins]]
}
report_groups "tree as built"
set target [mean_arrival $switched_pins]

# MACROS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pins, fed from the net of its old branch whose arrival plus
# the way to the macro comes nearest the switched registers' mean, less a lead. The first choice rests on
# a wire and buffer estimate, which missed by up to 73 ps (the context macros 40 ps early, the far store
# macro 35 ps late). The macro's arrival is then read, the miss of that estimate is carried over to every
# other net of the branch, and the buffer's input moves to the net that then comes nearest, twice over.
proc macro_choice {nets bx py correction lead} {
    global clock_macro_wire clock_macro_buffer_delay clock_macro_reach target dbu
    set best NULL
    set best_error 1e30
    set best_estimate 0.0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set arrival [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
        lassign [$driver getAvgXY] -> dx dy
        set distance [expr {(abs($dx - $bx) + abs($dy - $py)) / double($dbu)}]
        set estimate [expr {$arrival + $clock_macro_wire * $distance + $clock_macro_buffer_delay + $correction}]
        set error [expr {abs($estimate - $target + $lead) + max(0.0, $distance - $clock_macro_reach)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_estimate $estimate
        }
    }
    return [list $best $best_error $best_estimate]
}

set macro_pins {}
foreach item $macro_clock_pins {
    lassign $item iterm name
    dict lappend macro_pins [[$iterm getInst] getName] $item
}
set macro_state {}
dict for {macro items} $macro_pins {
    lassign [lindex $items 0] iterm name
    lassign [$iterm getAvgXY] -> px py
    set inst [$iterm getInst]
    set face [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set bx [expr {$px + $face * 2 * $dbu}]
    set nets [branch_nets [$block findNet $name]]
    lassign [macro_choice $nets $bx $py 0.0 $clock_macro_lead] best best_error
    set pins {}
    foreach item $items {
        set pin [lindex $item 0]
        $pin connect $best
        lappend pins [get_pins $macro/[[$pin getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $clock_macro_buffer -load_pins $pins \
        -location [list [expr {$bx / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name clock_macro -net_name clock_macro]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    dict set macro_state $macro [list $buffer_inst $nets $bx $py [[lindex $items 0 0] getMTerm]]
    puts [format "cts: %s clocked from %s, error %.1f" $macro [$best getName] $best_error]
}
foreach round {1 2} {
    estimate_parasitics -placement
    dict for {macro state} $macro_state {
        lassign $state buffer_inst nets bx py mterm
        set actual [pin_arrival $macro [$mterm getName]]
        set input [$buffer_inst findITerm A]
        set current [$input getNet]
        # The estimate of the current net with its miss added reproduces the arrival just read.
        lassign [macro_choice [list $current] $bx $py 0.0 0.0] -> -> current_estimate
        set correction [expr {$actual - $current_estimate}]
        lassign [macro_choice $nets $bx $py $correction $clock_macro_lead] best best_error new_estimate
        if {$best ne $current} {
            $input disconnect
            $input connect $best
        }
        puts [format "cts: round %d: %s read %.1f ps against %.1f, now from %s, estimate %.1f ps" $round $macro $actual \
            [expr {$target - $clock_macro_lead}] [$best getName] $new_estimate]
    }
}
set_dont_touch [get_cells clock_macro*]
report_groups "macros on the tree"

# ALWAYS-ON REGISTERS
# The tree builder balances the always-on registers of clk against the switched tree below the root gate
# with a chain of small buffers, whose last stages brought them 43 ps after the switched registers' mean
# (316 against 273 ps), and they are port registers (rst_n and the power handshake). Each leaf buffer of
# those registers now hangs from the stage of that chain, and takes the size of the tree's buffers, whose
# reading comes nearest that mean; stages that then drive nothing are removed.
set aon_leaves {}
foreach pin $aon_pins {
    set parts [split [get_full_name $pin] /]
    set iterm [[$block findInst [join [lrange $parts 0 end-1] /]] findITerm [lindex $parts end]]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "cts: always-on register [get_full_name $pin] is not driven by a buffer"
    }
    dict lappend aon_leaves [[$driver getInst] getName] $pin
}
dict for {leaf pins} $aon_leaves {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set candidates {}
    set net [$input getNet]
    while {$net ne "NULL"} {
        lappend candidates $net
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getInst] eq $root_buffer} break
        if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set best {}
    set best_error 1e30
    foreach net $candidates {
        $input disconnect
        $input connect $net
        foreach master $clock_buffers {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $pins] - $target)}]
            if {$error < $best_error} {
                set best [list $net $master]
                set best_error $error
            }
        }
    }
    lassign $best net master
    $input disconnect
    $input connect $net
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts [format "cts: always-on leaf %s (%d registers) from %s as %s, %.1f ps from the mean" $leaf [llength $pins] \
        [$net getName] $master $best_error]
}
set_dont_touch [get_cells [dict keys $aon_leaves]]

proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set out [driven_net $inst]
            set loads 0
            if {$out ne "NULL"} {
                foreach iterm [$out getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                incr loads [llength [$out getBTerms]]
            }
            if {$loads == 0} { lappend idle [list $inst $out] }
        }
        if {![llength $idle]} break
        foreach item $idle {
            lassign $item inst out
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr removed
        }
    }
    return $removed
}
puts "cts: idle clock buffers removed [remove_idle_clock_buffers]"
report_groups "always-on leaves moved"

# DIVIDED CLOCK
# axil_clk comes from clk's source, divided outside the block, and its tree in the always-on area reached
# its registers about 150 ps before clk reached the macros and registers that the register file writes
# and reads. Paths between the clocks made that up in hold buffers: the firmware load into the microcode
# carried 624 ps of them. The divided clock now passes a chain of buffers beside its port before its
# tree, with as many stages as bring its registers' mean arrival nearest the switched registers' mean,
# and the stage next to the port sized to trim it.
set axil_pin_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set axil_location [list [expr {[$axil_pin_box xMin] / double($dbu) - 2.0}] \
    [expr {[$core yMin] / double($dbu) + $clock_root_rise}]]
set axil_stages {}
estimate_parasitics -placement
set axil_error [expr {abs([mean_arrival $axil_pins] - $target)}]
for {set stage 0} {$stage < $clock_axil_max_stages} {incr stage} {
    # The resizer places no cell in the always-on area before the assignment of domains counts it there,
    # so the stage is placed by hand, as the trunk buffer is.
    set buffer [insert_buffer -buffer_cell $clock_axil_buffer -net axil_clk -buffer_name axil_clock_delay \
        -net_name axil_clock_delay]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setLocation [expr {round([lindex $axil_location 0] * $dbu)}] [expr {round([lindex $axil_location 1] * $dbu)}]
    $buffer_inst setPlacementStatus PLACED
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $axil_pins] - $target)}]
    if {$error >= $axil_error} {
        # One stage too many: take it out again and trim the last one.
        set in_net [[$buffer_inst findITerm A] getNet]
        set out_net [driven_net $buffer_inst]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $out_net
        break
    }
    lappend axil_stages $buffer_inst
    set axil_error $error
}
if {[llength $axil_stages] == $clock_axil_max_stages} {
    error "cts: axil_clk still $axil_error ps from the mean after $clock_axil_max_stages stages"
}
if {[llength $axil_stages]} {
    # The stage next to the port is the last one inserted.
    set last [lindex $axil_stages end]
    set best_master [[$last getMaster] getName]
    foreach master $clock_axil_trim {
        $last swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $axil_pins] - $target)}]
        if {$error < $axil_error} {
            set axil_error $error
            set best_master $master
        }
    }
    $last swapMaster [[ord::get_db] findMaster $best_master]
    set_dont_touch [get_cells axil_clock_delay*]
}
puts [format "cts: axil_clk delayed by %d stages, the first as %s, %.1f ps from the mean" [llength $axil_stages] \
    [expr {[llength $axil_stages] ? $best_master : "none"}] $axil_error]
report_groups "divided clock delayed"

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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
connect_supplies
check_placement

# REPORT
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
report_clock_skew -scenes slow -digits 1
report_groups "after repair"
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
