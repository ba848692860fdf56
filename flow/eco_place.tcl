# PLACEMENT OF NEW CELLS
# Fillers are indexed by row as runs of abutting cells, and a new cell takes the nearest run that is wide
# enough, in its own domain. The fillers under it go, and filler_placement fills what is left of the run.
proc filler_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs [dict create]
    dict for {y items} $rows {
        set items [lsort -integer -index 0 $items]
        set list {}
        set current {}
        foreach item $items {
            lassign $item x0 x1 inst
            set group [$inst getGroup]
            set domain [expr {$group eq "NULL" ? "" : [$group getName]}]
            if {[llength $current] && [lindex $current 1] == $x0 && [lindex $current 2] eq $domain} {
                lset current 1 $x1
                set cells [lindex $current 3]
                lappend cells $inst
                lset current 3 $cells
            } else {
                if {[llength $current]} {
                    lappend list $current
                }
                set current [list $x0 $x1 $domain [list $inst]]
            }
        }
        if {[llength $current]} {
            lappend list $current
        }
        dict set runs $y $list
    }
    return $runs
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at y $y"
}

# A cell is pulled by the drivers of its inputs and the loads of its outputs, not by the other loads of a
# net it reads, which would draw it towards the middle of a wide net.
proc pin_centroid {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed $peer]} continue
            if {!$output && ![$other isOutputSignal]} continue
            lassign [dict get $placed $peer] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set is_input [expr {[$bterm getIoType] eq "INPUT"}]
            if {$output == $is_input} continue
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each new cell goes where its placed neighbours pull it; cells that hang on other new cells follow in
# later rounds. Returns the number of cells placed.
proc place_new_cells {insts domain site_width padding_sites} {
    set block [ord::get_db_block]
    set placed [dict create]
    set new [dict create]
    foreach inst $insts {
        dict set new $inst 1
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![dict exists $new $inst]} {
            set box [$inst getBBox]
            dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set targets [dict create]
    for {set round 0} {$round < 20} {incr round} {
        set progress 0
        foreach inst $insts {
            set centre [pin_centroid $inst $placed]
            if {$centre eq {}} continue
            if {![dict exists $targets $inst] || [dict get $targets $inst] ne $centre} {
                set progress 1
            }
            dict set targets $inst $centre
            dict set placed $inst $centre
        }
        if {!$progress} break
    }

    set runs [filler_rows]
    set count 0
    foreach inst $insts {
        if {![dict exists $targets $inst]} {
            error "eco: new cell [$inst getName] has no placed neighbour"
        }
        lassign [dict get $targets $inst] tx ty
        set width [[$inst getMaster] getWidth]
        set best {}
        set best_cost {}
        foreach pass {1 0} {
            set need [expr {$width + $pass * $padding_sites * $site_width}]
            set rows [lsort -integer -index 1 [lmap y [dict keys $runs] { list $y [expr {abs($y - $ty)}] }]]
            foreach entry $rows {
                lassign $entry y dy
                if {$best_cost ne {} && $dy > $best_cost} break
                set list [dict get $runs $y]
                set index 0
                foreach run $list {
                    lassign $run x0 x1 run_domain
                    if {$run_domain eq $domain && $x1 - $x0 >= $need} {
                        set x [expr {$tx - $width / 2}]
                        set x [expr {max($x0, min($x, $x1 - $need))}]
                        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                        if {$best_cost eq {} || $cost < $best_cost} {
                            set best_cost $cost
                            set best [list $y $index $x]
                        }
                    }
                    incr index
                }
            }
            if {$best ne {}} break
        }
        if {$best eq {}} {
            error "eco: no room for [$inst getName] in domain '$domain'"
        }
        lassign $best y index x
        set list [dict get $runs $y]
        lassign [lindex $list $index] x0 x1 run_domain fillers
        set left {}
        set right {}
        foreach filler $fillers {
            set box [$filler getBBox]
            if {[$box xMax] <= $x} {
                lappend left $filler
            } elseif {[$box xMin] >= $x + $width} {
                lappend right $filler
            } else {
                odb::dbInst_destroy $filler
            }
        }
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # the run splits around the new cell
        set pieces {}
        if {[llength $left]} {
            lappend pieces [list $x0 [[[lindex $left end] getBBox] xMax] $run_domain $left]
        }
        if {[llength $right]} {
            lappend pieces [list [[[lindex $right 0] getBBox] xMin] $x1 $run_domain $right]
        }
        dict set runs $y [concat [lrange $list 0 [expr {$index - 1}]] $pieces [lrange $list [expr {$index + 1}] end]]
        incr count
    }
    return $count
}

# Every cell but the given ones is held while the detailed placer runs, and gets its own status back.
proc place_holding_others {movable} {
    set free [dict create]
    foreach inst $movable {
        dict set free $inst 1
    }
    set held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free $inst] || ![$inst isPlaced]} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# TIMING REPAIR OF THE PATCH
# The release's placed cells are held FIRM, so that repair can neither move nor resize them: it sizes the
# patch's own cells, adds buffers and clones, and leaves the release's buffers in place. The statuses come
# back afterwards.
proc hold_release_cells {new_cells} {
    set new [dict create]
    foreach inst $new_cells {
        dict set new $inst 1
    }
    set held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new $inst] || ![$inst isPlaced] || [is_fill $inst]} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
    return $held
}

proc release_cells {held} {
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# A release cell on a failing path may take the same cell in the fastest threshold voltage, which has the
# same footprint, so that the cell keeps its place. Registers, clock gates, the clock tree, macros and
# clamps keep their cells.
proc swap_threshold {start rounds} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set changed 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || ![dict exists $start [$inst getName]] || [is_kept $inst]} continue
                set master [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} continue
                set target [[ord::get_db] findMaster $faster]
                if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
                $inst swapMaster $target
                incr changed
            }
        }
        if {!$changed} break
        incr swapped $changed
    }
    return $swapped
}

# SIZING IN PLACE
# A release cell on a failing path may take another size of its own function if the larger footprint fits
# at the same lower-left corner: into free sites or fillers on its right, inside its row and its power
# domain. A mirrored cell keeps its transform's origin when its master changes, so its corner is set back.
# A register at either end of a failing path may take another size or threshold voltage of its own cell
# (SDFH to SDFH), at the same corner, so that its clock pin stays where the clock tree has it. With scope all, the ECO's own cells on
# failing paths are sized the same way, in place, which keeps their routes. Each
# size is tried with the timer and kept only if it raises the worst slack, or the total negative slack
# without lowering the worst. Returns the number of release cells that changed their size.
proc equivalent_masters {} {
    set classes [dict create]
    set seen [dict create]
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set key {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            lappend key [list [get_name $port] [$port function]]
        }
        $iterator finish
        set key [lsort $key]
        if {[regexp {^(DHL|DLL|ICG|TAP|FILL|DECAP)} $name]} continue
        set dont_use 0
        foreach pattern $::synth_dont_use {
            if {[string match $pattern $name]} {
                set dont_use 1
            }
        }
        dict lappend classes $key $name
        dict set ::master_class $name $key
        dict set ::master_usable $name [expr {!$dont_use || [is_register_master $name]}]
    }
    set ::master_classes $classes
}

proc is_register_master {name} {
    return [regexp {^(SDF|DFF)} $name]
}

proc row_occupancy {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $rows
}

# Whether inst, widened to width at its origin, overlaps only fillers and stays in its row and domain.
# Returns the fillers that it would cover, or -1.
proc fits_in_place {inst width rows} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + $width}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set inside 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $y0 && [$rbox xMin] <= $x0 && [$rbox xMax] >= $x1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return -1
    }
    set group [$inst getGroup]
    foreach region [$block getRegions] {
        foreach rb [$region getBoundaries] {
            set overlaps [expr {$x0 < [$rb xMax] && $x1 > [$rb xMin] && $y0 < [$rb yMax] && $y1 > [$rb yMin]}]
            set within [expr {$x0 >= [$rb xMin] && $x1 <= [$rb xMax] && $y0 >= [$rb yMin] && $y1 <= [$rb yMax]}]
            set mine [expr {$group ne "NULL" && [$group getRegion] eq $region}]
            if {$mine && $overlaps && !$within} {
                return -1
            }
            if {!$mine && $overlaps} {
                return -1
            }
        }
    }
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set within 0
        foreach rb [[$group getRegion] getBoundaries] {
            if {$x0 >= [$rb xMin] && $x1 <= [$rb xMax] && $y0 >= [$rb yMin] && $y1 <= [$rb yMax]} {
                set within 1
            }
        }
        if {!$within} {
            return -1
        }
    }
    set covered {}
    if {[dict exists $rows $y0]} {
        foreach item [dict get $rows $y0] {
            lassign $item a b other
            if {$other eq $inst || $b <= $x0 || $a >= $x1} continue
            if {![is_fill $other]} {
                return -1
            }
            lappend covered $other
        }
    }
    return $covered
}

proc size_in_place {start rounds {scope release}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    if {![info exists ::master_classes]} {
        equivalent_masters
    }
    set resized [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 400 -endpoint_path_count 1]
        if {![llength $ends]} break
        set cells {}
        set listed [dict create]
        foreach end $ends {
            set pins {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend pins $pin
                }
            }
            lappend pins [get_property $end endpoint]
            foreach pin $pins {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL"} continue
                set name [$inst getName]
                set release [dict exists $start $name]
                if {[dict exists $listed $name] || !($release || $scope eq "all") || ![$inst isPlaced]} continue
                dict set listed $name 1
                if {[is_kept $inst] && !($release && [is_register_master [[$inst getMaster] getName]])} continue
                lappend cells $inst
            }
        }
        set rows [row_occupancy]
        set changed 0
        foreach inst $cells {
            set original [$inst getMaster]
            set name [$original getName]
            if {![dict exists $::master_class $name]} continue
            set location [$inst getLocation]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            set best $original
            set best_wns [sta::worst_slack_cmd max]
            set best_tns [sta::total_negative_slack_cmd max]
            set best_cover {}
            foreach candidate [dict get $::master_classes [dict get $::master_class $name]] {
                if {$candidate eq $name || ![dict get $::master_usable $candidate]} continue
                set master [$db findMaster $candidate]
                if {$master eq "NULL" || [$master getHeight] != [$original getHeight]} continue
                if {[is_register_master $name] && [regsub {x[0-9]+_ASAP7_75t_(R|L|SL)$} $candidate ""] ne [regsub {x[0-9]+_ASAP7_75t_(R|L|SL)$} $name ""]} continue
                set cover [fits_in_place $inst [$master getWidth] $rows]
                if {$cover eq "-1"} continue
                $inst swapMaster $master
                $inst setLocation {*}$location
                set wns [sta::worst_slack_cmd max]
                set tns [sta::total_negative_slack_cmd max]
                if {$wns > $best_wns + 1e-13 || ($wns >= $best_wns - 1e-14 && $tns > $best_tns + 5e-13)} {
                    set best $master
                    set best_wns $wns
                    set best_tns $tns
                    set best_cover $cover
                }
            }
            $inst swapMaster $best
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
            if {$best ne $original} {
                foreach fill $best_cover {
                    odb::dbInst_destroy $fill
                }
                dict set resized [$inst getName] 1
                dict set ::sized_in_place [$inst getName] [$best getName]
                incr changed
                set rows [row_occupancy]
            }
        }
        if {!$changed} break
    }
    return [dict size $resized]
}

# SPLITTING SLOW GATES
# An AND-OR or OR-AND gate of the ECO's own (AO*, OA*, AOI*, OAI*) whose input on a failing path takes more
# than delay_limit (user units) may be split in two: a gate of its other terms, and a small gate that joins
# the critical term to it, so that the critical input passes one fast stage. Each split is timed with the
# new gates at the old one's place and kept only if it raises the worst slack, or the total negative slack
# without lowering the worst. Release cells are never split. Returns the number of gates split; the new
# gates are left for the caller to place.
proc term_groups {master} {
    set groups [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        dict lappend groups [string index $pin 0] $pin
    }
    set list {}
    foreach letter [lsort [dict keys $groups]] {
        lappend list [lsort [dict get $groups $letter]]
    }
    return $list
}

proc usable_master {names} {
    set db [ord::get_db]
    foreach name $names {
        set master [$db findMaster $name]
        if {$master eq "NULL"} continue
        set banned 0
        foreach pattern $::synth_dont_use {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned} {
            return $master
        }
    }
    return NULL
}

# The gate that forms the other terms, as {gate MASTER NET_GROUPS}, or {net NAME} if one input is left.
# NET_GROUPS lists the nets of each term, largest term first.
proc rest_gate {kind groups nets} {
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set net_groups [lmap group $groups { lmap pin $group { dict get $nets $pin } }]
    if {[llength $groups] == 1 && [llength [lindex $groups 0]] == 1} {
        return [list net [lindex $net_groups 0 0]]
    }
    set sizes [lmap group $groups { llength $group }]
    if {[llength $groups] == 1} {
        set base [expr {$kind eq "AO" ? "AND" : "OR"}][llength [lindex $groups 0]]
        set net_groups [lmap net [lindex $net_groups 0] { list $net }]
    } elseif {[lsearch -not -exact $sizes 1] < 0} {
        set base [expr {$kind eq "AO" ? "OR" : "AND"}][llength $groups]
    } else {
        set base $kind[join $sizes ""]
    }
    set master [usable_master [list ${base}x1_ASAP7_75t_SL ${base}x2_ASAP7_75t_SL]]
    if {$master eq "NULL"} {
        return {}
    }
    return [list gate $master $net_groups]
}

# Connects the input terms of inst to net groups of the same sizes, in the order of its pin letters.
proc connect_terms {inst net_groups} {
    set block [ord::get_db_block]
    set targets [term_groups [$inst getMaster]]
    if {[llength $targets] != [llength $net_groups]} {
        error "eco: [[$inst getMaster] getName] has [llength $targets] terms, not [llength $net_groups]"
    }
    foreach target $targets nets $net_groups {
        if {[llength $target] != [llength $nets]} {
            error "eco: term sizes of [[$inst getMaster] getName] differ from the split gate's"
        }
        foreach pin $target net $nets {
            [$inst findITerm $pin] connect [$block findNet $net]
        }
    }
}

proc split_slow_gates {start delay_limit} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    set candidates [dict create]
    foreach end $ends {
        set previous {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && [llength $previous]} {
                lassign $previous in_pin in_arrival
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set in_inst [sta::sta_to_db_inst [get_cells -of_objects $in_pin]]
                if {$inst ne "NULL" && $inst eq $in_inst && $arrival - $in_arrival > $delay_limit
                    && ![dict exists $start [$inst getName]] && ![dict exists $candidates $inst]} {
                    dict set candidates $inst [lindex [split [get_full_name $in_pin] /] end]
                }
            }
            set previous [list $pin $arrival]
        }
    }
    set split 0
    dict for {inst critical} $candidates {
        set master [$inst getMaster]
        if {![regexp {^(AOI|OAI|AO|OA)[0-9]+x} [$master getName] -> family]} continue
        set kind [string range $family 0 1]
        set inverted [expr {[string length $family] == 3}]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set critical_group {}
        set rest {}
        foreach group [term_groups $master] {
            if {[lsearch -exact $group $critical] >= 0} {
                set critical_group $group
            } else {
                lappend rest $group
            }
        }
        set size [llength $critical_group]
        if {!$size || ![llength $rest]} continue
        if {$inverted} {
            set join_names [dict get {AO {1 NOR2 2 AOI21} OA {1 NAND2 2 OAI21}} $kind]
        } else {
            set join_names [dict get {AO {1 OR2 2 AO21 3 AO31} OA {1 AND2 2 OA21 3 OA31}} $kind]
        }
        if {![dict exists $join_names $size]} continue
        set join_base [dict get $join_names $size]
        set join_master [usable_master [list ${join_base}x2_ASAP7_75t_SL ${join_base}x1_ASAP7_75t_SL]]
        set rest_spec [rest_gate $kind $rest $nets]
        if {$join_master eq "NULL" || ![llength $rest_spec]} continue

        # Trial: the new gates stand at the old one's place and take over its output.
        set name [$inst getName]
        set location [$inst getLocation]
        set wns [sta::worst_slack_cmd max]
        set tns [sta::total_negative_slack_cmd max]
        set made {}
        if {[lindex $rest_spec 0] eq "net"} {
            set rest_net [lindex $rest_spec 1]
        } else {
            set rest_net ${name}_rest_y
            odb::dbNet_create $block $rest_net
            set rest_inst [odb::dbInst_create $block [lindex $rest_spec 1] ${name}_rest]
            connect_terms $rest_inst [lindex $rest_spec 2]
            [$rest_inst findITerm Y] connect [$block findNet $rest_net]
            $rest_inst setLocation {*}$location
            $rest_inst setPlacementStatus PLACED
            lappend made $rest_inst
        }
        set out_net [$output getNet]
        set join_inst [odb::dbInst_create $block $join_master ${name}_join]
        connect_terms $join_inst [list [lmap pin $critical_group { dict get $nets $pin }] [list $rest_net]]
        $join_inst setLocation {*}$location
        $join_inst setPlacementStatus PLACED
        lappend made $join_inst
        $output disconnect
        [$join_inst findITerm Y] connect $out_net
        set new_wns [sta::worst_slack_cmd max]
        set new_tns [sta::total_negative_slack_cmd max]
        if {$new_wns > $wns + 1e-13 || ($new_wns >= $wns - 1e-14 && $new_tns > $tns + 5e-13)} {
            odb::dbInst_destroy $inst
            incr split
        } else {
            foreach cell $made {
                odb::dbInst_destroy $cell
            }
            if {[lindex $rest_spec 0] ne "net"} {
                odb::dbNet_destroy [$block findNet $rest_net]
            }
            $output connect $out_net
        }
    }
    return $split
}
