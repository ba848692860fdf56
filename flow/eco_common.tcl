proc eco_read_design {input mode} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs rc_script signal_layers clock_layers synth_dont_use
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
}

# CELL CLASSES
proc is_fill {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE_SPACER" || [lsearch -exact $::fill_cells [$master getName]] >= 0}]
}

# Cells that a sweep never removes: registers, clock gates, macros, clamps, taps, fill and clock tree.
proc is_kept {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_fill $inst] || [string match TAPCELL* $name]} {
        return 1
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || [regexp {clamp} [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# PATCH
# The plan's nets and cells are made, the changed sinks take their new nets, and cells whose outputs then
# reach nothing go, again and again, from the nets that the sinks left. Returns the new cells.
proc apply_patch {plan} {
    global eco_nets eco_cells eco_connections
    source $plan
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name $eco_nets {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        odb::dbNet_create $block $name
    }
    set new_cells {}
    foreach cell $eco_cells {
        lassign $cell name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "eco: cell $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net_name} $pins {
            set net [$block findNet $net_name]
            set iterm [$inst findITerm $pin]
            if {$net eq "NULL" || $iterm eq "NULL"} {
                error "eco: cannot connect $name/$pin to $net_name"
            }
            $iterm connect $net
        }
        lappend new_cells $inst
    }

    set left_nets {}
    foreach connection $eco_connections {
        lassign $connection name pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name"
        }
        if {$name eq "port"} {
            error "eco: output port $pin changed, which the patch does not handle"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: no pin $name/$pin in the database"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend left_nets [$old getName]
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    puts "eco: cells created [llength $new_cells], nets created [llength $eco_nets], pins reconnected [llength $eco_connections]"

    set removed 0
    set work $left_nets
    while {[llength $work]} {
        set net [$block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || ![unread $net]} continue
        foreach inst [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]] {
            if {[is_kept $inst]} continue
            set dead 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![unread [$pin getNet]]} {
                    set dead 0
                }
            }
            if {!$dead} continue
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                    lappend work [[$pin getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco: cells removed by the sweep $removed"
    return $new_cells
}

proc unread {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# DATABASE NETLIST
# Cells, masters and pin nets, and the ports, for the plan.
proc dump_database {file} {
    set block [ord::get_db_block]
    set dump [open $file w]
    foreach inst [$block getInsts] {
        set line [list I [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend line "[[$iterm getMTerm] getName]=[$net getName]"
        }
        puts $dump [join $line "\t"]
    }
    foreach bterm [$block getBTerms] {
        puts $dump [join [list B [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] "\t"]
    }
    close $dump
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
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc destroy_changed_wires {before file} {
    set after [net_signatures]
    set changed 0
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names $name
        incr changed
    }
    set out [open $file w]
    puts $out [join $names "\n"]
    close $out
    return $changed
}

# CELL RECORD
# Names, masters and places of the cells, to count what an ECO step added, removed, resized and moved.
proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Routed length and wire count of each net, to count the nets whose wires changed.
proc write_wires {file} {
    set out [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        puts $out "[$net getName]\t$length\t[llength [$net getITerms]]"
    }
    close $out
}

proc read_wires {file} {
    set wires [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] name length pins
        dict set wires $name [list $length $pins]
    }
    close $in
    return $wires
}

proc write_record {record file} {
    set out [open $file w]
    dict for {name entry} $record {
        puts $out [join [concat [list $name] $entry] "\t"]
    }
    close $out
}

proc read_record {file} {
    set record [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] name master location orient
        dict set record $name [list $master $location $orient]
    }
    close $in
    return $record
}

proc compare_records {label start} {
    set now [cell_record]
    set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
    set block [ord::get_db_block]
    dict for {name entry} $now {
        if {![dict exists $start $name]} {
            set fill [is_fill [$block findInst $name]]
            dict incr counts [expr {$fill ? "fill_added" : "added"}]
            continue
        }
        lassign [dict get $start $name] master location orient
        if {$master ne [lindex $entry 0]} {
            dict incr counts resized
        }
        if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
            dict incr counts moved
        }
    }
    set fill_masters $::fill_cells
    dict for {name entry} $start {
        if {[dict exists $now $name]} continue
        set fill [expr {[lsearch -exact $fill_masters [lindex $entry 0]] >= 0}]
        dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
    }
    puts [format "eco: %s cells added %d, removed %d, resized %d, moved %d; fillers added %d, removed %d" $label \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
        [dict get $counts fill_added] [dict get $counts fill_removed]]
    return $counts
}
