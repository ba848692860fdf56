# MACRO QUERY
# The netlist may join hierarchy with '/' or '.', escaped or not, so a path matches with any of them.
proc path_pattern {path} {
    return "^\\\\?[string map {/ {[./\\\\/]+}} $path]\$"
}

proc find_macros {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp [path_pattern $path] [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# DOMAINS
proc aon_group {} {
    set group [[ord::get_db_block] findGroup AON]
    if {$group eq "NULL"} {
        error "no AON voltage area in the database"
    }
    return $group
}

proc in_group {inst group} {
    set member [$inst getGroup]
    return [expr {$member ne "NULL" && [$member getName] eq [$group getName]}]
}

proc is_aon_path {name} {
    return [regexp {^\\?u_aon[./]} $name]
}

proc is_core_path {name} {
    return [regexp {^\\?u_core[./]} $name]
}

# Repairs put a new buffer into the group of the cell that it drives, so a buffer between a switched
# driver and a clamp lands in the always-on area, where its input floats in sleep. Added cells with a
# switched driver leave the group, followed through chains, and evict_from_domain then moves them out.
proc release_switched_driven {} {
    set group [aon_group]
    set released 0
    for {set pass 0} {$pass < 100} {incr pass} {
        set changed 0
        foreach inst [$group getInsts] {
            if {[is_aon_path [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set switched 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && ![in_group [$other getInst] $group]} {
                        set switched 1
                    }
                }
            }
            if {$switched} {
                $group removeInst $inst
                incr released
                set changed 1
            }
        }
        if {!$changed} break
    }
    return $released
}

# Netlist cells go by their path, and taps by place. A cell added later (buffer, tie) joins the always-on
# area when it is fed from the always-on side and feeds it, because such a cell must stay powered in sleep.
proc assign_domains {} {
    set block [ord::get_db_block]
    set group [aon_group]
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set released [release_switched_driven]
    if {$released > 0} {
        puts "domains: added cells with a switched driver released from the always-on area $released"
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] && ![is_aon_path [$inst getName]]} continue
        if {[is_aon_path [$inst getName]]} {
            $group addInst $inst
            incr added
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
            if {[$inst isPlaced]} {
                set bbox [$inst getBBox]
                set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr added
                }
            }
        }
    }

    # Added cells by connectivity. A cell is fed from the always-on side when an input comes from a port,
    # an always-on cell or such a cell, or it has no input (ties), and it feeds the always-on side when an
    # output reaches a port, an always-on cell or such a cell. Both are followed through chains of added
    # cells, such as the levels of a clock tree, before any cell joins.
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        if {[is_core_path [$inst getName]]} continue
        lappend candidates $inst
    }
    set fed [dict create]
    set feeding [dict create]
    for {set pass 0} {$pass < 100} {incr pass} {
        set changed 0
        foreach inst $candidates {
            set has_input 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal] && ![dict exists $feeding $inst]} {
                    set reaches 0
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getIoType] eq "OUTPUT"} { set reaches 1 }
                    }
                    foreach other [$net getITerms] {
                        if {$reaches} break
                        if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
                        set load [$other getInst]
                        if {[in_group $load $group] || [dict exists $feeding $load]} { set reaches 1 }
                    }
                    if {$reaches} {
                        dict set feeding $inst 1
                        set changed 1
                    }
                } elseif {[$iterm isInputSignal]} {
                    set has_input 1
                    if {[dict exists $fed $inst]} continue
                    set comes 0
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getIoType] eq "INPUT"} { set comes 1 }
                    }
                    foreach other [$net getITerms] {
                        if {$comes} break
                        if {[$other getInst] eq $inst || ![$other isOutputSignal]} continue
                        set driver [$other getInst]
                        if {[in_group $driver $group] || [dict exists $fed $driver]} { set comes 1 }
                    }
                    if {$comes} {
                        dict set fed $inst 1
                        set changed 1
                    }
                }
            }
            if {!$has_input && ![dict exists $fed $inst]} {
                dict set fed $inst 1
                set changed 1
            }
        }
        if {!$changed} break
    }
    foreach inst $candidates {
        if {[dict exists $fed $inst] && [dict exists $feeding $inst]} {
            $group addInst $inst
            incr added
        }
    }
    return $added
}

# Switched cells that a step dropped inside the always-on fence go just north of it, so that the
# detailed placer legalizes them on switched rows.
proc evict_from_domain {} {
    set block [ord::get_db_block]
    set group [aon_group]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set north [expr {[$box yMax] + [[$block getTech] getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax] || [$bbox yMin] >= [$box yMax]} continue
        $inst setLocation [$bbox xMin] $north
        incr moved
    }
    return $moved
}

# SUPPLIES
proc supply_net {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    return $net
}

# Supply pins are joined by domain and then counted. Any pin left open stops the flow.
proc connect_supplies {} {
    set block [ord::get_db_block]
    set group [aon_group]
    set vdd_sw [supply_net VDD_SW POWER]
    set vdd_aon [supply_net VDD_AON POWER]
    set vss [supply_net VSS GROUND]
    foreach inst [$block getInsts] {
        set aon [in_group $inst $group]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set net [expr {$aon ? $vdd_aon : $vdd_sw}]
            } elseif {$type eq "GROUND"} {
                set net $vss
            } else {
                continue
            }
            if {[$iterm getNet] ne $net} {
                # dont_touch guards the logic, not the supply
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $inst setDoNotTouch $held
            }
        }
    }
    return [count_supplies]
}

proc count_supplies {} {
    set counts [dict create VDD_SW 0 VDD_AON 0 VSS 0]
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $counts [$net getName]]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                dict incr counts [$net getName]
            }
        }
    }
    puts "supply pins: VDD_SW [dict get $counts VDD_SW], VDD_AON [dict get $counts VDD_AON], VSS [dict get $counts VSS], open [llength $open]"
    if {[llength $open]} {
        error "supply pins left open: [lrange $open 0 9]"
    }
    return $counts
}

# STAGE I/O
proc write_stage {stage} {
    file mkdir build/flow
    write_db build/flow/$stage.odb
}

# GRID BRIDGES
# The grid of a voltage area stops short of the core grid, so collinear straps of one net on the
# top layers are joined across the gap. This joins VSS, and VDD_AON to its straps over the core.
proc bridge_straps {layers max_gap} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set limit [expr {round($max_gap * $dbu)}]
    set count 0
    foreach name {VSS VDD_SW VDD_AON} {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set swire [lindex [$net getSWires] 0]
        foreach layer_name $layers {
            set layer [[$block getTech] findLayer $layer_name]
            set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
            set boxes {}
            foreach sw [$net getSWires] {
                foreach box [$sw getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {$vertical} {
                        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                    } else {
                        lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                    }
                }
            }
            set boxes [lsort -integer -index 0 [lsort -integer -index 2 $boxes]]
            for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
                lassign [lindex $boxes $i] a0 a1 b0 b1
                lassign [lindex $boxes [expr {$i + 1}]] c0 c1 d0 d1
                if {$a0 != $c0 || $a1 != $c1} continue
                set gap [expr {$d0 - $b1}]
                if {$gap <= 0 || $gap > $limit} continue
                if {$vertical} {
                    odb::dbSBox_create $swire $layer $a0 $b1 $a1 $d0 STRIPE
                } else {
                    odb::dbSBox_create $swire $layer $b1 $a0 $d0 $a1 STRIPE
                }
                incr count
            }
        }
    }
    return $count
}
