source flow/config.tcl
set_thread_count $threads

proc fail {text} {
    puts "timing_record FAIL: $text"
    exit 1
}

# INPUTS
# One corner a session, so that no view of another corner leaks into the latencies.
set corner $::env(RECORD_CORNER)
set database $::env(RECORD_DB)
set parasitics $::env(RECORD_SPEF)
set constraints $::env(RECORD_SDC)
switch -- $corner {
    slow { set libs $slow_libs; set corner_name SS }
    fast { set libs $fast_libs; set corner_name FF }
    default { fail "corner $corner is neither slow nor fast" }
}
foreach file [list $database $parasitics $constraints] {
    if {![file exists $file]} { fail "missing $file" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The port budgets set loads, so the parasitics are read again after the constraints.
read_spef $parasitics

set out [open $::env(RECORD_OUT) w]
proc line {text} {
    puts $::out $text
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# CLOCK PINS
# Late and early arrival at every register and macro clock pin by instance, clock gates aside.
proc clock_arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [list $late $early]
}

set registers [dict create]
set macros [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fake* $master]} continue
        dict set registers [get_full_name $cell] [list [get_name $clock] {*}[clock_arrivals $pin]]
    }
}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
        set clocks [sta::pin_property [sta::find_pin [get_full_name $pin]] clocks]
        if {[llength $clocks] != 1} { fail "[llength $clocks] clocks reach [get_full_name $pin]" }
        dict lappend macros [get_full_name $cell] [list [get_name [lindex $clocks 0]] {*}[clock_arrivals $pin]]
    }
}
if {![dict size $registers]} { fail "no clocked register" }
if {![dict size $macros]} { fail "no macro clock pin" }

# The launch clock's arrival at the start of a path. A macro with two clock pins launches from the later
# one on setup paths and from the earlier one on hold paths.
proc launch_latency {cell min_max} {
    set index [expr {$min_max eq "max" ? 1 : 2}]
    if {[dict exists $::registers $cell]} {
        return [lindex [dict get $::registers $cell] $index]
    }
    if {[dict exists $::macros $cell]} {
        set values [lmap pin [dict get $::macros $cell] { lindex $pin $index }]
        return [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    }
    fail "no clock pin at the start of a path at $cell"
}

# PATH BREAKDOWN
# Each cell delay goes to the unit in its name. Synthesis keeps unit names on registers only, so gates
# count by domain, and cells that the flow added count by kind. Clamps stand apart because the loop
# crosses them.
proc cell_group {name} {
    if {[regexp {^u_aon\.(g_clamp|g_scan_clamp|u_clamp)} $name]} { return clamps }
    if {[regexp {^(u_core|u_aon)\.(u_[A-Za-z0-9_]+)\.} $name -> top unit]} { return "$top.$unit cells" }
    if {[regexp {^(u_core|u_aon)\.} $name -> top]} { return "$top gates" }
    if {[regexp {^hold[0-9]} $name]} { return "hold buffers" }
    if {[regexp {^(input|output)[0-9]} $name]} { return "port buffers" }
    if {[regexp {^remap[0-9]} $name]} { return "remapped gates" }
    if {[regexp {^(rebuffer|split|load_slew|buffer|wire)[0-9]} $name]} { return "repair buffers" }
    return "other cells"
}

proc describe {path_end min_max {print 1}} {
    set points [get_property $path_end points]
    if {![llength $points]} { fail "a path with no points" }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set slack [get_property $path_end slack]
    set launch_clock [get_name [get_property $path_end startpoint_clock]]
    set capture_clock [get_name [$path_end target_clk]]

    # launch
    set first [get_property [lindex $points 0] arrival]
    if {[instance_of $start] eq ""} {
        set launch [format "input port, arrival %.1f ps with its budget" $first]
        set origin $first
    } else {
        set origin [launch_latency [instance_of $start] $min_max]
        set launch [format "clock latency %.1f ps" $origin]
    }
    set clock_to_output [expr {$first - $origin}]
    set cells [dict create]

    # data
    set wires 0.0
    set previous $first
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        set cell [instance_of [get_full_name $pin]]
        if {$cell eq "" || [get_property $pin direction] eq "input"} {
            set wires [expr {$wires + $delay}]
        } else {
            set group [cell_group $cell]
            if {![dict exists $cells $group]} { dict set cells $group 0.0 }
            dict set cells $group [expr {[dict get $cells $group] + $delay}]
        }
    }
    set groups [lmap {name value} [lsort -stride 2 -index 1 -real -decreasing $cells] { format "%s %.1f" $name $value }]
    if {![llength $groups]} { set groups none }

    # capture
    set time [ps [$path_end target_clk_time]]
    set capture [ps [$path_end target_clk_delay]]
    set crpr [ps [$path_end check_crpr]]
    set margin [ps [$path_end margin]]
    set required [ps [$path_end data_required_time]]
    if {$min_max eq "max"} {
        set uncertainty [expr {$time + $capture + $crpr - $margin - $required}]
        set check setup
    } else {
        set uncertainty [expr {$required - $time - $capture - $crpr - $margin}]
        set check hold
    }
    if {[instance_of $end] eq ""} {
        set check "output budget"
    }

    if {$print} {
        line [format "  slack %.1f ps, %s to %s" $slack $launch_clock $capture_clock]
        line "    from $start"
        line "    to   $end"
        line "    launch: $launch"
        line [format "    data %.1f ps: clock to output %.1f, cells (%s), wires %.1f" [expr {$previous - $origin}] \
            $clock_to_output [join $groups ", "] $wires]
        line [format "    capture: clock latency %.1f ps, uncertainty %.1f, reconvergence credit %.1f, %s %.1f" \
            $capture $uncertainty [expr {abs($crpr)}] $check $margin]
    }
    lassign [lsort -stride 2 -index 1 -real -decreasing $cells] largest largest_delay
    return [dict create slack $slack start $start end $end data [expr {$previous - $origin}] \
        largest $largest largest_delay $largest_delay]
}

proc worst_paths {min_max count args} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    return [lrange $ends 0 [expr {$count - 1}]]
}

line "timing record, mode func, corner $corner_name"
line "  layout $database, parasitics $parasitics, constraints $constraints"
line ""

# SETUP
if {$corner eq "slow"} {
    line "WORST SETUP PATHS"
    set ends [worst_paths max 5]
    if {![llength $ends]} { fail "no setup path" }
    foreach end $ends {
        describe $end max
    }
    line ""

    # worst path of each clock
    set limits [dict create]
    foreach clock [all_clocks] {
        set ends [worst_paths max 1 -to $clock]
        if {![llength $ends]} { fail "no setup path to $clock" }
        dict set limits [get_name $clock] [lindex $ends 0]
    }

    set starts [concat [all_registers -clock_pins] \
        [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]]
    set ends [worst_paths max 1 -from $starts -to [all_registers -data_pins]]
    if {![llength $ends]} { fail "no setup path between registers" }
    line "WORST SETUP PATH BETWEEN REGISTERS"
    set inner [describe [lindex $ends 0] max]
    line ""

    # BRANCH LOOP
    # The fetch address leaves the switched sequencer through the clamps into the microcode macros, and
    # the instruction comes back into the sequencer's fetch registers.
    set sequencer_clocks {}
    foreach pin [all_registers -clock_pins] {
        if {[string match u_core.u_seq.* [get_full_name $pin]]} { lappend sequencer_clocks $pin }
    }
    set sequencer_data {}
    foreach pin [all_registers -data_pins] {
        if {[string match u_core.u_seq.* [get_full_name $pin]]} { lappend sequencer_data $pin }
    }
    set ucode [get_cells -quiet -filter "ref_name =~ fake*" u_aon.u_ucode.*]
    set clamp_outputs [get_pins -quiet -of_objects [get_cells -quiet u_aon.g_clamp*] -filter "direction == output"]
    if {![llength $sequencer_clocks] || ![llength $ucode] || ![llength $clamp_outputs]} {
        fail "branch loop: [llength $sequencer_clocks] sequencer registers, [llength $ucode] microcode macros,\
            [llength $clamp_outputs] clamps"
    }
    set ucode_inputs [get_pins -of_objects $ucode -filter "direction == input"]
    set ucode_clocks [get_pins -of_objects $ucode -filter "lib_pin_name == clk"]
    line "BRANCH LOOP"
    line " fetch, sequencer through the clamps into the microcode macros"
    set ends [worst_paths max 1 -from $sequencer_clocks -through $clamp_outputs -to $ucode_inputs]
    if {![llength $ends]} { fail "branch loop: no setup path from the sequencer through the clamps into the microcode macros" }
    set fetch [describe [lindex $ends 0] max]
    line " instruction, microcode macros into the sequencer"
    set ends [worst_paths max 1 -from $ucode_clocks -to $sequencer_data]
    if {![llength $ends]} { fail "branch loop: no setup path from the microcode macros into the sequencer" }
    set fetched [describe [lindex $ends 0] max]
    line ""
}

# BRANCH LOOP HOLD BUFFERS
# Hold buffers on the fetch path serve another path that shares the segment they sit on. The worst hold path
# through them is reported with the slack that it would keep without them.
if {$corner eq "fast"} {
    set sequencer_clocks {}
    foreach pin [all_registers -clock_pins] {
        if {[string match u_core.u_seq.* [get_full_name $pin]]} { lappend sequencer_clocks $pin }
    }
    set ucode [get_cells -quiet -filter "ref_name =~ fake*" u_aon.u_ucode.*]
    set clamp_outputs [get_pins -quiet -of_objects [get_cells -quiet u_aon.g_clamp*] -filter "direction == output"]
    if {![llength $sequencer_clocks] || ![llength $ucode] || ![llength $clamp_outputs]} {
        fail "branch loop hold: [llength $sequencer_clocks] sequencer registers, [llength $ucode] microcode macros,\
            [llength $clamp_outputs] clamps"
    }
    set ucode_inputs [get_pins -of_objects $ucode -filter "direction == input"]
    set ends [worst_paths max 1 -from $sequencer_clocks -through $clamp_outputs -to $ucode_inputs]
    if {![llength $ends]} { fail "branch loop hold: no fetch path at $corner_name" }
    set buffers {}
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set cell [instance_of [get_full_name $pin]]
        if {$cell ne "" && [get_property $pin direction] eq "output" && [cell_group $cell] eq "hold buffers"} {
            lappend buffers $cell
        }
    }
    line "BRANCH LOOP HOLD BUFFERS"
    if {![llength $buffers]} {
        line "  the fetch path holds no hold buffer"
    } else {
        line "  fetch path: [llength $buffers] hold buffers, [lindex $buffers 0] to [lindex $buffers end]"
        set input [get_pins -quiet -of_objects [get_cells [lindex $buffers 0]] -filter "direction == input"]
        set holds [worst_paths min 1 -through $input]
        if {![llength $holds]} { fail "branch loop hold: no hold path through [lindex $buffers 0]" }
        set hold [lindex $holds 0]
        set delay 0.0
        set previous ""
        foreach point [get_property $hold points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [instance_of [get_full_name $pin]]
            if {$previous ne "" && [get_property $pin direction] eq "output" && $cell in $buffers} {
                set delay [expr {$delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        line "  worst hold path through them:"
        set found [describe $hold min]
        line [format "  they give it %.1f ps, so without them its hold slack would be %.1f ps" $delay \
            [expr {[dict get $found slack] - $delay}]]
    }
    line ""
}

# HOLD
if {$corner eq "fast"} {
    line "WORST HOLD PATHS"
    set ends [worst_paths min 5]
    if {![llength $ends]} { fail "no hold path" }
    foreach end $ends {
        describe $end min
    }
    line ""
}

# CLOCK TREE
# Each macro group's clock pins against the mean of the registers on the same clock.
line "CLOCK TREE, late arrivals"
foreach {cell entry} $registers {
    lassign $entry clock late
    dict lappend by_clock $clock $late
}
foreach clock [lsort [dict keys $by_clock]] {
    set values [dict get $by_clock $clock]
    set register_mean($clock) [mean $values]
    line [format "  %s registers (%d): %.1f to %.1f ps, mean %.1f, spread %.1f" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $register_mean($clock) \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
foreach {cell pins} $macros {
    regsub {\.u_mem[0-9]+\.u_macro$} $cell "" group
    dict lappend group_cells $group $cell
    foreach pin $pins {
        dict lappend group_pins $group $pin
    }
}
foreach group [lsort [dict keys $group_pins]] {
    set clocks [lsort -unique [lmap pin [dict get $group_pins $group] { lindex $pin 0 }]]
    if {[llength $clocks] != 1} { fail "clock tree: macros of $group on clocks $clocks" }
    set clock [lindex $clocks 0]
    if {![info exists register_mean($clock)]} { fail "clock tree: no register on $clock, the clock of $group" }
    set values [lmap pin [dict get $group_pins $group] { lindex $pin 1 }]
    set lead [expr {$register_mean($clock) - [mean $values]}]
    line [format "  %s macros (%d, %d clock pins): %.1f to %.1f ps, mean %.1f ps %s the %s registers' mean" \
        $group [llength [dict get $group_cells $group]] [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {abs($lead)}] [expr {$lead >= 0 ? "ahead of" : "behind"}] $clock]
}
line ""

# LIMIT
if {$corner eq "slow"} {
    line "LIMIT"
    foreach clock [dict keys $limits] {
        set worst [describe [dict get $limits $clock] max 0]
        line [format "  %s: %.1f ps of slack at SS, from %s to %s, whose largest part is %s (%.1f of %.1f ps of data)." \
            $clock [dict get $worst slack] [dict get $worst start] [dict get $worst end] [dict get $worst largest] \
            [dict get $worst largest_delay] [dict get $worst data]]
    }
    line [format "  Between registers the worst slack is %.1f ps, and the branch loop keeps %.1f ps on its fetch\
        and %.1f ps on its instruction." [dict get $inner slack] [dict get $fetch slack] [dict get $fetched slack]]
    line "  At the present port budgets each period can shorten by at most its clock's slack."
}
close $out
puts "timing_record: $corner_name record in $::env(RECORD_OUT)"
