source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db build/flow/floorplan.odb

# SUPPLY CONNECTIONS
assign_domains
connect_supplies

# VOLTAGE DOMAINS
set_voltage_domain -name CORE -power VDD_SW -ground VSS -secondary_power VDD_AON
set_voltage_domain -name AON -region AON -power VDD_AON -ground VSS

proc mesh_offset {net origin pitch} {
    set offset [expr {fmod([dict get $::mesh_offsets $net] - $origin, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return $offset
}

# ROW-END STRAPS
# A pair stands on each side of a store macro's halo that faces rows, unless a core pair outside the halo
# stands closer than the strap spacing. Core pairs that reach into the halo are cut there. Offsets place a
# strap's centre. Pairs beside every switched macro took so many M3 tracks with their via stacks that
# global routing overflowed, and the store's row ends hold the macro clock buffers that drew the drop.
proc add_row_end_straps {grid origin_x nets} {
    lassign $::m5_strap width spacing pitch offset
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set pair [expr {2 * $width + $spacing}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::store_master} continue
        set box [$inst getBBox]
        set halo_west [expr {[$box xMin] / $dbu - $::macro_halo}]
        set halo_east [expr {[$box xMax] / $dbu + $::macro_halo}]
        foreach start [list [expr {$halo_west - $::row_end_gap - $pair}] [expr {$halo_east + $::row_end_gap}]] {
            if {$start < [$core xMin] / $dbu + 1.0 || $start + $pair > [$core xMax] / $dbu - 1.0} continue
            set first [expr {floor(($start - $origin_x - $offset + $width / 2.0) / $pitch)}]
            set clear 1
            foreach k [list $first [expr {$first + 1}]] {
                set core_start [expr {$origin_x + $offset - $width / 2.0 + $k * $pitch}]
                if {$core_start < $halo_east && $core_start + $pair > $halo_west} continue
                if {$core_start < $start + $pair + $spacing && $core_start + $pair + $spacing > $start} {
                    set clear 0
                }
            }
            if {!$clear} continue
            add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch \
                -offset [expr {$start + $width / 2.0 - $origin_x}] -number_of_straps 1 -nets $nets
            puts [format "pdn: row-end straps at %.3f um beside %s" $start [$inst getName]]
        }
    }
}

# GRIDS
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set aon_box [lindex [[[aon_group] getRegion] getBoundaries] 0]
# VDD_AON stays within its area, where its bumps stand, so the switched area's straps carry only VSS and
# VDD_SW, and its mesh takes two nets at a closer pitch than the always-on mesh of three.
set grids [list \
    core_grid CORE [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] {VSS VDD_SW} $core_mesh_pitch \
    aon_grid AON [expr {[$aon_box xMin] / $dbu}] [expr {[$aon_box yMin] / $dbu}] {VSS VDD_AON} $aon_mesh_pitch]

foreach {grid domain origin_x origin_y nets mesh_pitch} $grids {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
    foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
        lassign $strap width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -nets $nets
    }
    if {$grid eq "core_grid"} {
        add_row_end_straps $grid $origin_x $nets
    }
    foreach net $nets {
        add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $net $origin_y $mesh_pitch] \
            -nets $net
        add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $net $origin_x $mesh_pitch] \
            -nets $net
    }
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}

    # wider cut pitches keep the deck's via spacing on V6 and the GDS merge on V8
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# Macro supply pins are M4 straps, crossed by the M5 straps of the domain that holds the macro. The
# register files draw the most current, so they get M5 straps of their own, three for every one of the
# core, which spread it over more M6 crossings. Their straps keep 0.6 um off the pin column, on the west
# edge in R0 and on the east edge in MY, so each master and orientation has a grid of its own. Over the
# store, M6 straps of their own join the M5 straps to the core's M7 at more points.
set register_files {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {fakeregfile_64x64 fakeregfile_128x64}} {
        dict lappend register_files "$master [$inst getOrient]" [$inst getName]
    }
}
lassign $macro_m5_strap width spacing pitch
dict for {key insts} $register_files {
    lassign $key master orient
    set grid ${master}_$orient
    set offset [dict get [list R0 $macro_m5_offset_r0 MY $macro_m5_offset_my] $orient]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $insts -halo $macro_halo
    add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset -nets {VSS VDD_SW}
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}

    # With these straps over the FIFO as well, global routing was left one track short in its channel.
    if {$master eq $store_master} {
        lassign $macro_m6_strap m6_width m6_spacing m6_pitch m6_offset
        add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
            -nets {VSS VDD_SW}
        add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    }
}

define_pdn_grid -name core_macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -name aon_macros -voltage_domains AON -macro -instances {u_aon.*u_macro} -halo $macro_halo
add_pdn_connect -grid aon_macros -layers {M4 M5}

pdngen
puts "pdn: straps joined across the always-on edge [bridge_straps {M8 M9} $bridge_gap]"

# CHECKS
foreach net {VSS VDD_SW VDD_AON} {
    check_power_grid -net $net
}

write_stage pdn
