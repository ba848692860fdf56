source flow/config.tcl
set netlist $::env(UPF_CHECK_NETLIST)
set upf $::env(UPF_CHECK_UPF)
set top $::env(UPF_CHECK_TOP)

set faults 0
proc fault {text} {
    incr ::faults
    if {$::faults <= 60} {
        puts "upf_check: $text"
    }
}

# names: total, up to three examples
proc some {names} {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
        lappend shown ...
    }
    return "[llength $names] ([join $shown {, }])"
}

foreach file [list $netlist $upf] {
    if {![file readable $file]} {
        puts "upf_check FAIL: missing $file"
        exit 1
    }
}

# The database escapes the brackets of flat names, which the netlist and the UPF spell plain.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

set instance_count 0
set open {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    incr instance_count
    set cell_of($name) [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open "$name/[[$iterm getMTerm] getName]"
        } else {
            set supply($name,$type) [$net getName]
        }
    }
    if {![info exists supply($name,POWER)] || ![info exists supply($name,GROUND)]} {
        lappend open $name
    }
}
if {[llength $open]} {
    fault "instances or supply pins without a supply net in $netlist: [some $open]"
}

# UPF AS WRITTEN
# A reader of its own records every command with its options, so that any command or option that the check
# does not judge fails it.
set option_values {
    upf_version {}
    set_design_top {}
    create_supply_port {-direction 1}
    create_supply_net {}
    connect_supply_net {-ports 1}
    create_supply_set {-function 1}
    create_power_domain {-include_scope 0 -elements 1 -supply 1}
    add_power_state {-state 2}
    set_isolation {-domain 1 -applies_to 1 -clamp_value 1 -isolation_supply 1 -isolation_signal 1 -isolation_sense 1
        -location 1 -elements 1}
}
set commands {}
proc record {command args} {
    lappend ::commands [list $command $args]
    return
}
set reader [interp create -safe]
foreach command [dict keys $option_values] {
    interp alias $reader $command {} record $command
}
set file [open $upf]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
    fault "$upf not read past: $message"
}
interp delete $reader

proc parse {command words} {
    set counts [dict get $::option_values $command]
    set result [dict create names {}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string index $word 0] ne "-"} {
            dict lappend result names $word
            continue
        }
        if {![dict exists $counts $word]} {
            fault "$command [lindex $words 0]: option $word is not checked"
            continue
        }
        set count [dict get $counts $word]
        dict lappend result $word [lrange $words [expr {$index + 1}] [expr {$index + $count}]]
        incr index $count
    }
    return $result
}

set design_top ""
set supply_sets [dict create]
set domains [dict create]
set strategies [dict create]
set off_states {}
foreach entry $commands {
    lassign $entry command words
    set parsed [parse $command $words]
    set name [lindex [dict get $parsed names] 0]
    switch $command {
        set_design_top {
            set design_top $name
        }
        create_supply_set {
            set functions [dict create]
            foreach value [dict get $parsed -function] {
                dict set functions {*}[lindex $value 0]
            }
            dict set supply_sets $name $functions
        }
        create_power_domain {
            set domain [dict create scope [dict exists $parsed -include_scope] elements {} primary ""]
            if {[dict exists $parsed -elements]} {
                dict set domain elements [lindex [dict get $parsed -elements] 0 0]
            }
            if {[dict exists $parsed -supply]} {
                foreach value [dict get $parsed -supply] {
                    lassign [lindex $value 0] handle set
                    if {$handle eq "primary"} {
                        dict set domain primary $set
                    }
                }
            }
            dict set domains $name $domain
        }
        add_power_state {
            foreach value [dict get $parsed -state] {
                if {[regexp {power\s*==\s*OFF} [lindex $value 1]]} {
                    lappend off_states $name
                }
            }
        }
        set_isolation {
            set strategy [dict create]
            foreach option {-domain -applies_to -clamp_value -isolation_supply -isolation_signal -isolation_sense
                -location -elements} {
                dict set strategy $option [expr {[dict exists $parsed $option] ? [lindex [dict get $parsed $option] 0 0] : ""}]
            }
            dict set strategies $name $strategy
        }
    }
}

# UPF AS LOADED
if {[catch {read_upf -file $upf} message]} {
    fault "read_upf stops: $message"
}
set loaded [dict create]
foreach power_domain [$block getPowerDomains] {
    dict set loaded [$power_domain getName] $power_domain
}
dict for {name domain} $domains {
    if {![dict exists $loaded $name]} {
        fault "domain $name is not in the loaded power intent"
        continue
    }
    set elements [[dict get $loaded $name] getElements]
    set written [llength [dict get $domain elements]]
    if {[llength $elements] != $written && !([dict get $domain scope] && [llength $elements] == $written + 1)} {
        fault "domain $name has [llength $elements] elements loaded against $written written"
    }
    foreach isolation [[dict get $loaded $name] getIsolations] {
        set loaded_strategy([$isolation getName]) $isolation
    }
}
dict for {name strategy} $strategies {
    if {![info exists loaded_strategy($name)]} {
        fault "isolation strategy $name is not in the loaded power intent"
        continue
    }
    set isolation $loaded_strategy($name)
    foreach {option value} [list -clamp_value [$isolation getClampValue] -isolation_signal [$isolation getIsolationSignal] \
        -isolation_sense [$isolation getIsolationSense]] {
        if {$value ne [dict get $strategy $option]} {
            fault "strategy $name: $option loaded as $value, written as [dict get $strategy $option]"
        }
    }
}

# TOP AND SUPPLIES
if {$design_top ne $top || [$block getName] ne $top} {
    fault "set_design_top names '$design_top', the netlist's top is [$block getName]"
}
dict for {name functions} $supply_sets {
    foreach function {power ground} {
        if {![dict exists $functions $function]} {
            fault "supply set $name has no $function"
        } elseif {[$block findBTerm [dict get $functions $function]] eq "NULL"} {
            fault "supply set $name: [dict get $functions $function] is not a supply port of the netlist"
        }
    }
}

# DOMAINS
set top_domain ""
dict for {name domain} $domains {
    set primary [dict get $domain primary]
    if {![dict exists $supply_sets $primary]} {
        fault "domain $name has no primary supply set of the UPF"
        dict set domains $name primary_nets {}
    } else {
        dict set domains $name primary_nets [list [dict get $supply_sets $primary power] [dict get $supply_sets $primary ground]]
    }
    if {[dict get $domain scope]} {
        if {$top_domain ne ""} {
            fault "domains $top_domain and $name both include the top"
        }
        set top_domain $name
    }
    set missing {}
    foreach element [dict get $domain elements] {
        if {![info exists cell_of($element)]} {
            lappend missing $element
        } elseif {[info exists domain_of($element)]} {
            fault "$element is in domains $domain_of($element) and $name"
        } else {
            set domain_of($element) $name
        }
    }
    if {[llength $missing]} {
        fault "domain $name names elements that are not instances of the netlist: [some $missing]"
    }
}

proc domain_name {name} {
    return [expr {[info exists ::domain_of($name)] ? $::domain_of($name) : ""}]
}

proc power_of {name} {
    return [expr {[info exists ::supply($name,POWER)] ? $::supply($name,POWER) : "none"}]
}

# Each instance's supply pins against its domain's primary supply set
set counts [dict create]
set wrong [dict create]
foreach name [array names cell_of] {
    if {![info exists domain_of($name)]} {
        if {$top_domain eq ""} {
            fault "$name is in no domain"
            continue
        }
        set domain_of($name) $top_domain
    }
    set domain $domain_of($name)
    lassign [dict get $domains $domain primary_nets] power ground
    set have [list [power_of $name] [expr {[info exists supply($name,GROUND)] ? $supply($name,GROUND) : "none"}]]
    if {$have eq [list $power $ground]} {
        dict incr counts $domain
    } else {
        dict lappend wrong "on [join $have /] in $domain, whose primary supply is $power/$ground" $name
    }
}
dict for {text names} $wrong {
    fault "instances $text: [some [lsort -dictionary $names]]"
}

# ISOLATION
# Each clamp is on the isolation supply, outside the domain that it isolates, of the cell its value needs,
# with one input from that domain and the other reached from the isolation signal through buffers and
# inverters on the isolation supply, inverted as its cell and the sense need.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# net, signal net: inversions from the signal to the net, or -1, with the cells on the way
proc trace_from {net signal} {
    set inversions 0
    set cells {}
    for {set step 0} {$step < 50} {incr step} {
        if {$net eq $signal} {
            return [list $inversions $cells]
        }
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(CK)?(BUF|HB|INV)} $cell -> clock kind]} break
        lappend cells [plain_name $inst]
        if {$kind eq "INV"} {
            incr inversions
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [list -1 $cells]
}

set clamp_count 0
set clamped_by [dict create]
dict for {name strategy} $strategies {
    set domain [dict get $strategy -domain]
    set value [dict get $strategy -clamp_value]
    set sense [dict get $strategy -isolation_sense]
    if {![dict exists $domains $domain]} {
        fault "strategy $name: no domain $domain"
        continue
    }
    if {$value ni {0 1} || $sense ni {high low} || [dict get $strategy -applies_to] ni {outputs both}} {
        fault "strategy $name: clamp value '$value', sense '$sense' and applies_to '[dict get $strategy -applies_to]' are not those of the clamps"
        continue
    }
    set isolation_set [dict get $strategy -isolation_supply]
    if {![dict exists $supply_sets $isolation_set]} {
        fault "strategy $name: no isolation supply set '$isolation_set'"
        continue
    }
    set isolation_power [dict get $supply_sets $isolation_set power]
    if {$isolation_set in $off_states} {
        fault "strategy $name: the isolation supply $isolation_set has a state with its power off"
    }
    set signal_name [dict get $strategy -isolation_signal]
    set signal [$block findNet $signal_name]
    if {$signal eq "NULL"} {
        fault "strategy $name: the isolation signal '$signal_name' is not a net of the netlist"
    } else {
        set iterm [driver_of $signal]
        if {$iterm ne "NULL" && [power_of [plain_name [$iterm getInst]]] ne $isolation_power} {
            fault "strategy $name: the isolation signal's driver [plain_name [$iterm getInst]] is not on $isolation_power"
        }
    }
    set cell_kind [expr {$value == 0 ? "AND" : "OR"}]
    # the level of the clamp's enable pin while isolated, and so the inversions from the signal
    set enable_level [expr {$value == 0 ? 0 : 1}]
    set signal_level [expr {$sense eq "high" ? 1 : 0}]
    set parity [expr {$enable_level != $signal_level}]
    set missing {}
    foreach element [dict get $strategy -elements] {
        incr clamp_count
        set inst [$block findInst $element]
        if {$inst eq "NULL"} {
            lappend missing $element
            continue
        }
        if {[power_of $element] ne $isolation_power} {
            fault "clamp $element is on [power_of $element], not on $isolation_power"
        }
        if {[domain_name $element] eq $domain} {
            fault "clamp $element is inside $domain, which it isolates"
        }
        if {![string match "${cell_kind}2x*" $cell_of($element)]} {
            fault "clamp $element is $cell_of($element), which does not clamp to $value"
        }
        set inputs 0
        set data 0
        set enable 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            incr inputs
            set net [$iterm getNet]
            if {$signal ne "NULL"} {
                lassign [trace_from $net $signal] inversions cells
                if {$inversions >= 0} {
                    incr enable
                    if {$inversions % 2 != $parity} {
                        fault "clamp $element: pin [[$iterm getMTerm] getName] is $inversions inversions from the isolation signal, so it does not clamp while the signal is $sense"
                    }
                    foreach cell $cells {
                        if {[power_of $cell] ne $isolation_power} {
                            fault "clamp $element: $cell between the isolation signal and its enable is on [power_of $cell]"
                        }
                    }
                    continue
                }
            }
            set iterm [driver_of $net]
            if {$iterm ne "NULL" && [domain_name [plain_name [$iterm getInst]]] eq $domain} {
                incr data
                dict set clamped_by $net $element
            }
        }
        if {$inputs != 2 || $data != 1 || ($signal ne "NULL" && $enable != 1)} {
            fault "clamp $element has $data inputs from $domain and $enable from the isolation signal"
        }
    }
    if {[llength $missing]} {
        fault "strategy $name names clamps that are not instances of the netlist: [some $missing]"
    }
}

# Every output of an isolated domain that reaches another domain or a port passes a clamp of the UPF
set isolated {}
dict for {name strategy} $strategies {
    lappend isolated [dict get $strategy -domain]
}
set isolated [lsort -unique $isolated]
set crossings 0
set bare [dict create]
foreach net [$block getNets] {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} continue
    set domain [domain_name [plain_name [$iterm getInst]]]
    if {$domain ni $isolated} continue
    set readers {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal] && [domain_name [plain_name [$other getInst]]] ne $domain} {
            lappend readers [plain_name [$other getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend readers "port [$bterm getName]"
        }
    }
    foreach reader $readers {
        incr crossings
        if {![dict exists $clamped_by $net] || [dict get $clamped_by $net] ne $reader} {
            dict set bare $reader "$domain output [$net getName]"
        }
    }
}
foreach reader [lsort -dictionary [dict keys $bare]] {
    fault "[dict get $bare $reader] reaches $reader, which is not a clamp of the UPF"
}

# RESULT
set summary [join [lmap {domain count} $counts { string cat "$count in $domain" }] ", "]
if {$faults} {
    puts "upf_check FAIL: $faults faults in $upf against $netlist"
    exit 1
}
puts "upf_check PASS: $upf against $netlist, $instance_count instances on their domains' primary supplies ($summary),\
    $clamp_count clamps on the isolation supply, $crossings crossings clamped"
exit 0
