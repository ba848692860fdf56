source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set design $::env(VIEWS_TOP)
set handoff $::env(HANDOFF)
set work $::env(VIEWS_WORK)
set views_sdc $work/${design}_views.sdc

# LIBRARIES OF ONE CORNER
# Each timing view is written in a session of its own, since with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner_tags {SS _SS_ TT _TT_ FF _FF_}
if {![dict exists $corner_tags $corner]} {
    error "views: unknown corner $corner"
}
set corner_libs [lmap lib $slow_libs { string map [list _SS_ [dict get $corner_tags $corner]] $lib }]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
if {[[ord::get_db_block] getName] ne $design} {
    error "views: $::env(VIEWS_DB) holds [[ord::get_db_block] getName], not $design"
}

# PARASITICS
# The kit's extraction rules hold a single model, so the three corners get the same parasitics, as in
# the sign-off.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
puts "views: parasitics $handoff/${design}_$corner.spef"

# CONSTRAINTS
# The functional constraints without driving cells, which the timing model would otherwise count into
# every arc from an input.
set ::clock_tree_built 1
read_spef $handoff/${design}_$corner.spef
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $handoff/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_${corner}_raw.lib

# The router's model carries the constraints' derates in its setup and hold arcs but leaves them out of
# clock-to-output, so those tables are scaled by the late and early derates to match the block's own
# timing. Cell and net derates must be equal for the scaling to hold.
set sdc [open $views_sdc]
set sdc_text [read $sdc]
close $sdc
foreach side {late early} {
    foreach kind {cell_delay net_delay} {
        if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+) -$kind\\s*$" $sdc_text -> value]} {
            error "views: no $side $kind derate in $views_sdc"
        }
        dict set derates $side $kind $value
    }
    if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
        error "views: $side cell and net derates differ"
    }
}
set late [dict get $derates late cell_delay]
set early [dict get $derates early cell_delay]

set raw [open $work/${design}_${corner}_raw.lib]
set lib [open $handoff/${design}_$corner.lib w]
set kind ""
set scale 1.0
set in_values 0
set scaled 0
while {[gets $raw line] >= 0} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set kind ""
        set scale $late
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set scale $early
    } elseif {$kind eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set in_values 1
    } elseif {$in_values && [regexp {^\s*\}} $line]} {
        set in_values 0
    } elseif {$in_values && [regexp {^\s*(values\(|")} $line]} {
        set line [join [lmap token [regexp -all -inline {[-+0-9.eE]+|[^-+0-9.eE]+} $line] {
            if {[string is double -strict $token]} { format %.2f [expr {$token * $scale}] } else { set token }
        }] ""]
        incr scaled
    }
    puts $lib $line
}
close $raw
close $lib
if {!$scaled} {
    error "views: no clock-to-output table in $work/${design}_${corner}_raw.lib"
}
puts "views: timing model $handoff/${design}_$corner.lib, $scaled rows of clock-to-output scaled by $late and $early"

# CLOCK LATENCY
# Without derates, as a tree at the top level balances against it. Port registers take data from an input or
# give it to an output, scan and clock ports aside.
set data_inputs [lmap port [all_inputs] { if {[regexp {^(clk|axil_clk|scan_)} [get_name $port]]} continue; set port }]
set data_outputs [lmap port [all_outputs] { if {[regexp {^scan_} [get_name $port]]} continue; set port }]
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $data_outputs -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
}
unset_timing_derate

set figures [open $work/latency_$corner.txt w]
foreach clock {clk axil_clk} {
    set all {}
    set ports {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set early_arrival [get_property $pin arrival_min_rise]
        set late_arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
            error "views: no clock arrival at [get_full_name $pin]"
        }
        lappend all $early_arrival $late_arrival
        if {[dict exists $port_cells [get_full_name $cell]]} {
            lappend ports $early_arrival $late_arrival
        }
    }
    if {![llength $ports]} {
        error "views: $clock reaches no port register"
    }
    foreach {group values} [list sinks $all port_registers $ports] {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $figures [format "%s %s %d %.1f %.1f %.1f" $clock $group [expr {[llength $values] / 2}] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
}
close $figures
puts "views: clock latency $work/latency_$corner.txt"
if {$corner ne "SS"} {
    exit 0
}

# NETLISTS
# One without supplies and physical cells for timing, one with every cell and its supply pins for
# power-aware simulation and layout comparison.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_pg.v
puts "views: netlists $handoff/$design.v and $handoff/${design}_pg.v"

# ABSTRACT
# The router writes the signal pins. The supply pins are the M9 straps under the bumps, which are the
# sign-off's power sources: each bump's points stand 2 um apart along a strap, so its pin reaches 1 um past
# the first and the last point. M1 to M7 are blocked over the whole die, M8 and M9 where the grid has metal.
write_abstract_lef -bloat_occupied_layers $work/${design}_raw.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 2.0

set config [open $::env(VIEWS_CONFIG)]
set config_text [read $config]
close $config
set supply_nets {VDD_SW POWER VDD_AON POWER VSS GROUND}
set pins {}
dict for {net use} $supply_nets {
    if {![regexp "\nsources\\.$net = \\\[(.*?)\n\\\]" $config_text -> points]} {
        error "views: no power sources for $net in $::env(VIEWS_CONFIG)"
    }
    set runs {}
    foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $points] {
        dict lappend runs $layer,$x $y
    }
    set boxes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend boxes $box }
        }
    }
    # points along one strap split into bumps where they are more than one step apart
    set bumps {}
    dict for {key heights} $runs {
        set heights [lsort -real $heights]
        set first [lindex $heights 0]
        set last $first
        foreach y [lrange $heights 1 end] {
            if {$y - $last > $bump_pitch + 1e-6} {
                lappend bumps [list $key $first $last]
                set first $y
            }
            set last $y
        }
        lappend bumps [list $key $first $last]
    }
    foreach bump $bumps {
        lassign $bump key first last
        lassign [split $key ,] layer x
        set bottom [expr {$first - $bump_pitch / 2}]
        set top [expr {$last + $bump_pitch / 2}]
        set found ""
        foreach box $boxes {
            if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu && [$box yMin] <= $bottom * $dbu && [$box yMax] >= $top * $dbu} {
                set found $box
            }
        }
        if {$found eq ""} {
            error "views: no $net strap on $layer under x $x, y $bottom to $top"
        }
        dict lappend pins $net [list [expr {[$found xMin] / double($dbu)}] $bottom [expr {[$found xMax] / double($dbu)}] $top]
    }
}

# M8 and M9 metal of every supply net, less the pins
set metal {}
dict for {net use} $supply_nets {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]]
            if {$layer eq "M9"} {
                foreach pin [dict get $pins $net] {
                    lassign $pin px0 py0 px1 py1
                    set kept {}
                    foreach piece $pieces {
                        lassign $piece x0 y0 x1 y1
                        if {$px0 > $x0 || $px1 < $x1 || $py1 <= $y0 || $py0 >= $y1} {
                            lappend kept $piece
                            continue
                        }
                        if {$py0 > $y0} { lappend kept [list $x0 $y0 $x1 $py0] }
                        if {$py1 < $y1} { lappend kept [list $x0 $py1 $x1 $y1] }
                    }
                    set pieces $kept
                }
            }
            foreach piece $pieces { dict lappend metal $layer $piece }
        }
    }
}

set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set raw [open $work/${design}_raw.lef]
set lef [open $handoff/$design.lef w]
set skip 0
set signal_pins 0
while {[gets $raw line] >= 0} {
    if {$skip} {
        if {[regexp {^  END(\s|$)} $line]} { set skip 0 }
        continue
    }
    if {[regexp {^  PIN (\S+)} $line -> name] && [dict exists $supply_nets $name]} {
        set skip 1
        continue
    }
    if {[regexp {^  OBS\s*$} $line]} {
        set skip 1
        continue
    }
    if {[regexp {^  PIN } $line]} {
        incr signal_pins
    }
    if {$line eq "END $design"} {
        dict for {net use} $supply_nets {
            puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
            foreach pin [dict get $pins $net] {
                puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$pin]
            }
            puts $lef "    END\n  END $net"
        }
        puts $lef "  OBS"
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            puts $lef "    LAYER $layer ;\n      RECT $die_rect ;"
        }
        foreach layer {M8 M9} {
            puts $lef "    LAYER $layer ;"
            foreach piece [dict get $metal $layer] {
                puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$piece]
            }
        }
        puts $lef "  END"
    }
    puts $lef $line
}
close $raw
close $lef
puts "views: abstract $handoff/$design.lef, $signal_pins signal pins, supply pins at [llength [concat {*}[dict values $pins]]] bump straps"
