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
# VDD_AON is a secondary net of the core so that its mesh straps run over the switched area.
set_voltage_domain -name CORE -power VDD_SW -ground VSS -secondary_power VDD_AON
set_voltage_domain -name AON -region AON -power VDD_AON -ground VSS

proc mesh_offset {net origin} {
    set offset [expr {fmod([dict get $::mesh_offsets $net] - $origin, $::mesh_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $::mesh_pitch}]
    }
    return $offset
}

# GRIDS
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set aon_box [lindex [[[aon_group] getRegion] getBoundaries] 0]
set grids [list \
    core_grid CORE [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] {VSS VDD_SW VDD_AON} \
    aon_grid AON [expr {[$aon_box xMin] / $dbu}] [expr {[$aon_box yMin] / $dbu}] {VSS VDD_AON}]

foreach {grid domain origin_x origin_y mesh_nets} $grids {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
    foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
        lassign $strap width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach net $mesh_nets {
        add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $net $origin_y] -nets $net
        add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $net $origin_x] -nets $net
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
# Macro supply pins are M4 straps, crossed by the M5 straps of the domain that holds the macro.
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
