source flow/config.tcl
set_thread_count $threads

proc fail {text} {
    puts "clock_insertion FAIL: $text"
    exit 1
}

# DESIGN
# Inputs come from the environment: CHECK_DEF (or CHECK_VERILOG and CHECK_TOP), CHECK_SPEF, CHECK_SDC and
# CHECK_LIMITS, a list of clocks and their insertion caps in ps.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)]} {
    if {![file exists $::env(CHECK_DEF)]} { fail "no layout $::env(CHECK_DEF)" }
    read_def $::env(CHECK_DEF)
    set source "layout $::env(CHECK_DEF)"
} elseif {[info exists ::env(CHECK_VERILOG)]} {
    read_verilog $::env(CHECK_VERILOG)
    link_design $::env(CHECK_TOP)
    set source "netlist $::env(CHECK_VERILOG), no wires"
} else {
    fail "neither CHECK_DEF nor CHECK_VERILOG given"
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} { fail "no parasitics $::env(CHECK_SPEF)" }
    read_spef $::env(CHECK_SPEF)
    append source ", parasitics $::env(CHECK_SPEF)"
} elseif {[info exists ::env(CHECK_DEF)]} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        append source ", parasitics extracted from the routing"
    } else {
        # Clock nets as the tree builder takes them
        source $rc_script
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        append source ", parasitics estimated from the placement"
    }
}
set_propagated_clock [all_clocks]
puts "clock_insertion: $source, slow corner, late arrivals with the constraints' derates"

# SINKS
# Register clock pins without the clock gates, and every macro clock pin.
proc sink_pins {clock} {
    set pins {}
    set seen {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
            dict set seen [get_full_name $pin] 1
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] < 0} continue
            set clocks [lmap item [sta::pin_property [sta::find_pin [get_full_name $pin]] clocks] { get_name $item }]
            if {$clock in $clocks && ![dict exists $seen [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# PORT REGISTERS
# Registers whose data comes from an input port or goes to an output port, scan and clock ports aside.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|axil_clk|scan_)} [get_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} { lappend data_outputs $port }
}
set port_cells {}
proc path_cells {paths side} {
    set cells {}
    foreach path $paths {
        set pin [get_property $path $side]
        if {[get_cells -quiet -of_objects $pin] ne ""} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return $cells
}
if {[llength $data_inputs]} {
    set paths [find_timing_paths -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set port_cells [concat $port_cells [path_cells $paths endpoint]]
}
if {[llength $data_outputs]} {
    set paths [find_timing_paths -to $data_outputs -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    set port_cells [concat $port_cells [path_cells $paths startpoint]]
}
set port_cells [lsort -unique $port_cells]

# FIGURES
# Port registers stay within 5% of the period of their mean, as sign-off holds them at every corner.
set spread_limit_pct 5.0
set failed 0
set clock_count 0
foreach {clock cap} $::env(CHECK_LIMITS) {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "no clock $clock in $::env(CHECK_SDC)"
    }
    incr clock_count
    set period [get_property [get_clocks $clock] period]
    set sinks [sink_pins $clock]
    if {![llength $sinks]} { fail "clock $clock reaches no register or macro" }
    set values {}
    set macro_values {}
    set port_values {}
    set worst_value -1.0
    foreach pin $sinks {
        set value [arrival $pin]
        lappend values $value
        if {$value > $worst_value} {
            set worst_value $value
            set worst_pin [get_full_name $pin]
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_values $value
        }
        if {[lsearch -sorted -exact $port_cells $cell] >= 0} {
            lappend port_values $value
        }
    }
    lassign [statistics $values] low high mean
    puts [format "clock_insertion: %s: %d sinks (%d macro pins), insertion min %.1f max %.1f mean %.1f ps, cap %s ps" \
        $clock [llength $values] [llength $macro_values] $low $high $mean $cap]
    if {[llength $macro_values]} {
        lassign [statistics $macro_values] macro_low macro_high macro_mean
        puts [format "clock_insertion: %s: macro clock pins min %.1f max %.1f mean %.1f ps" $clock $macro_low $macro_high $macro_mean]
    }
    if {[llength $port_values]} {
        lassign [statistics $port_values] port_low port_high port_mean
        set spread [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
        set spread_pct [expr {100.0 * $spread / $period}]
        puts [format "clock_insertion: %s: %d port registers, mean %.1f ps, spread %.1f ps about it (%.1f%% of the period)" \
            $clock [llength $port_values] $port_mean $spread $spread_pct]
        if {$spread_pct > $spread_limit_pct} {
            puts [format "clock_insertion: %s: port register spread %.1f%% over its limit of %g%%" $clock $spread_pct $spread_limit_pct]
            set failed 1
        }
    } else {
        fail "$clock: no register on a port path"
    }
    puts "clock_insertion: $clock: latest sink $worst_pin"
    if {$high > $cap} {
        puts [format "clock_insertion: %s: insertion %.1f ps over its cap of %s ps" $clock $high $cap]
        set failed 1
    }
}
if {$clock_count == 0} { fail "no clock to judge" }
if {$failed} {
    puts "clock_insertion FAIL: insertion or port register spread over its limit"
    exit 1
}
puts "clock_insertion PASS: every clock within its insertion cap and port register spread"
exit 0
