source flow/config.tcl
set_thread_count $threads
set mode $::env(MODE)
set design $::env(VIEWS_TOP)
set handoff $::env(HANDOFF)
set work $::env(VIEWS_WORK)

# DESIGN AT THE SLOW CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_spef $handoff/${design}_SS.spef
read_sdc constraints/vld_$mode.sdc

# REFERENCE PINS
# The mode's constraints count port budgets from the mean clock arrival at the registers, which a helper of
# the sign-off finds in the layout. For the top level each budget names the register that it chose at the
# slow corner instead.
set references {}
foreach {variable clock} {clk_at clk axil_at axil_clk} {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "views: $variable of constraints/vld_$mode.sdc has no reference pin"
    }
    set name [get_full_name [lindex $words [expr {$at + 1}]]]
    dict set references $variable [format {set %s [list -clock %s -reference_pin [get_pins {%s}]]} \
        $variable $clock [string map {[ \\[ ] \\]} $name]]
}

# CLOCK LATENCY
# Figures of every corner's timing session, without derates.
set latency "# CLOCK LATENCY\n# Insertion delay from each clock port to its registers and macros, without derates, in ps (the\n"
append latency "# integration notes, section Clocks). The top level balances its neighbours' port registers against the\n"
append latency "# port registers' mean.\n#   clock     corner  sinks min / mean / max      port registers min / mean / max\n"
foreach corner {SS TT FF} {
    set figures [open $work/latency_$corner.txt]
    set rows {}
    while {[gets $figures line] >= 0} {
        lassign $line clock group count low mean high
        dict set rows $clock $group [format "%5.1f / %5.1f / %5.1f" $low $mean $high]
    }
    close $figures
    foreach clock {clk axil_clk} {
        if {![dict exists $rows $clock sinks] || ![dict exists $rows $clock port_registers]} {
            error "views: no latency of $clock in $work/latency_$corner.txt"
        }
        append latency [format "#   %-9s %-7s %s   %s\n" $clock $corner [dict get $rows $clock sinks] \
            [dict get $rows $clock port_registers]]
    }
}

# TOP-LEVEL CONSTRAINTS
set sdc [open constraints/vld_$mode.sdc]
set text [read $sdc]
close $sdc
set replaced 0
set lines {}
foreach line [split $text "\n"] {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        incr replaced
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $line -> variable]} {
        set line [dict get $references $variable]
        incr replaced
    }
    if {$line eq "# DERATES"} {
        lappend lines {*}[split $latency "\n"]
    }
    lappend lines $line
}
if {$replaced != 3} {
    error "views: constraints/vld_$mode.sdc has $replaced of the three lines that name the sign-off's helper"
}
set out [open $handoff/${design}_$mode.sdc w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "views: constraints $handoff/${design}_$mode.sdc, reference pins [join [dict values $references] {, }]"
