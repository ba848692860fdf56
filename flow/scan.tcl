# SCAN SWAP
# Each plain flop becomes its scan twin under its own name, so that the registers keep the RTL's names.
# The twin has the same D, CLK and QN, SE on scan_en, and SI left open until the chains are stitched.
proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

proc swap_scan_flops {scan_map scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} continue
        if {![dict exists $scan_map $base]} continue
        set twin [$db findMaster [dict get $scan_map $base]$suffix]
        if {$twin eq "NULL"} {
            error "no scan twin [dict get $scan_map $base]$suffix for [$inst getName]"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $new
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        [$new findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# Clock gates whose test enable is tied take scan_en, so that shift reaches the gated registers.
proc connect_gate_test_enables {scan_enable} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {[tie_driven $net]} {
            $iterm disconnect
            $iterm connect $scan_enable
            drop_if_unread $net
            incr count
        }
    }
    return $count
}

# SCAN STITCH
# Chains by clock and supply: chain 0 axil_clk always-on, chain 1 clk always-on, chains 2 to 15 clk
# switched. Switched flops are cut into strips by x, whose lengths differ by at most one flop, each strip
# ordered along y in alternate directions.
proc flop_clock {inst} {
    set clocks [sta::pin_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    set names [lsort -unique [lmap clock $clocks { get_name $clock }]]
    if {[llength $names] != 1} {
        error "scan flop [$inst getName] has clocks {$names}"
    }
    return [lindex $names 0]
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {insts strips} {
    set items [lmap inst $insts { concat [list $inst] [flop_center $inst] }]
    set items [lsort -integer -index 1 $items]
    set count [llength $items]
    set chains {}
    for {set k 0} {$k < $strips} {incr k} {
        set first [expr {$count * $k / $strips}]
        set last [expr {$count * ($k + 1) / $strips - 1}]
        set strip [lrange $items $first $last]
        set strip [lsort -integer -index 2 $strip]
        if {$k % 2} {
            set strip [lreverse $strip]
        }
        lappend chains [lmap item $strip { lindex $item 0 }]
    }
    return $chains
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no scan port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return [list $bterm $net]
}

# The chain's last QN reaches scan_out through the RTL's tie or through the data pin of its clamp.
proc connect_scan_out {port last_net} {
    lassign [scan_port_net $port] bterm net
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
        $bterm disconnect
        $bterm connect $last_net
        drop_if_unread $net
        return
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [tie_driven [$iterm getNet]]} {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $last_net
            drop_if_unread $old
            return
        }
    }
    error "$port is driven by [$driver getName], which has no tied input for the chain"
}

proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set group [aon_group]
    set flops [dict create axil_clk_aon {} clk_aon {} clk_sw {}]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        set clock [flop_clock $inst]
        set supply [expr {[in_group $inst $group] ? "aon" : "sw"}]
        if {$clock eq "axil_clk" && $supply eq "sw"} {
            error "flop [$inst getName] on axil_clk lies in the switched domain"
        }
        dict lappend flops ${clock}_$supply $inst
    }
    set chains [concat [snake_order [dict get $flops axil_clk_aon] 1] [snake_order [dict get $flops clk_aon] 1] \
        [snake_order [dict get $flops clk_sw] [expr {$chain_count - 2}]]]

    set index 0
    foreach chain $chains {
        if {![llength $chain]} {
            error "scan chain $index is empty"
        }
        lassign [scan_port_net "scan_in\[$index\]"] bterm net
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${index}_[llength $chain]"]
                [$inst findITerm QN] connect $net
            }
        }
        connect_scan_out "scan_out\[$index\]" $net
        puts "scan: chain $index has [llength $chain] flops"
        incr index
    }
    return $index
}

# STAGE
if {[info exists scan_procs_only]} {
    return
}

source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db build/flow/pdn.odb

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan: flops swapped [swap_scan_flops $scan_map $scan_enable]"
puts "scan: clock gates on scan_en [connect_gate_test_enables $scan_enable]"
assign_domains
connect_supplies

write_stage scan
