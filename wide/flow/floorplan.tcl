source flow/config.tcl
source flow/domains.tcl
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $synth_netlist
link_design $top
read_sdc $func_sdc

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE SIZE
# A 3:2 core on the site grid at the starting utilization, unless the outline is frozen.
if {$core_sites ne "" && $core_rows ne ""} {
    set sites $core_sites
    set rows $core_rows
} else {
    set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
    set sites [expr {int(ceil(sqrt($core_area * $core_aspect) / $site_width))}]
    set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
}
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d sites by %d rows, %.3f x %.3f um" \
    $cell_area $macro_area $sites $rows $core_w $core_h]

proc snap_y {y} {
    return [expr {round($y / $::row_height) * $::row_height}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size fakeregfile_64x64] fifo_w fifo_h
lassign [master_size fakeram_256x128] table_w table_h
lassign [master_size fakeram_256x64] ucode_w ucode_h
lassign [master_size fakeram_256x128] context_w context_h
lassign [master_size fakeregfile_128x64] store_w store_h

# MACRO GRID
# Pins of every macro are on its west edge in R0, so MY turns them east. A macro's origin lands on a
# multiple of the M4 pitch, so that its pins lie on tracks, and its pin column halfway between two M5
# tracks, where a via on a track cannot reach the macro's M4 supply straps. Positions count from the core's
# origin; macro_x gives the least such position at or east of x.
proc macro_x {x width orientation} {
    set offset [expr {$orientation eq "MY" ? $width - $::macro_pin_width : 0.0}]
    set pin [expr {$::core_margin + $x + $offset}]
    set pin [expr {ceil(($pin - $::macro_pin_column_offset) / $::macro_track_pitch - 1e-6) * $::macro_track_pitch
        + $::macro_pin_column_offset}]
    return [expr {$pin - $offset - $::core_margin}]
}

# The same, at or west of x, for macros flush with the east or north edge.
proc macro_x_west {x width orientation} {
    set east [macro_x $x $width $orientation]
    if {$east > $x + 1e-6} {
        set east [expr {$east - $::macro_track_pitch}]
    }
    return $east
}

proc macro_y {y} {
    set y [expr {floor(($::core_margin + $y - $::macro_track_offset) / $::macro_track_pitch + 1e-6) * $::macro_track_pitch
        + $::macro_track_offset - $::core_margin}]
    if {$y < 0} {
        set y [expr {$y + $::macro_track_pitch}]
    }
    return $y
}

# ROWS OF MACROS
# South edge, west to east: the two context banks, each a facing pair across the channel that holds its
# logic, with the motion-vector unit above them; then the always-on area from the east side of the last
# context macro to the east edge, with the four microcode macros as two facing pairs across their fetch
# channels and the result clamps in the strip east of them. Both rows stand back to back where they meet,
# so that no channel under 14 um opens between them.
set context_names {even_low even_high odd_low odd_high}
set context_x {}
set x 0.0
foreach name $context_names orientation {MY R0 MY R0} gap [list 0.0 $context_channel $macro_back_gap $context_channel] {
    set x [macro_x [expr {$x + $gap}] $context_w $orientation]
    lappend context_x $x
    set x [expr {$x + $context_w}]
}
set context_east $x

set ucode_x {}
foreach orientation {MY R0 MY R0} gap [list $macro_back_gap $ucode_channel $macro_back_gap $ucode_channel] {
    set x [macro_x [expr {$x + $gap}] $ucode_w $orientation]
    lappend ucode_x $x
    set x [expr {$x + $ucode_w}]
}
set ucode_east $x
if {$core_w - $ucode_east < $macro_channel} {
    error [format "floorplan: %.2f um east of the microcode macros, at least %.1f needed" [expr {$core_w - $ucode_east}] $macro_channel]
}

# North edge: the FIFO as a facing pair on the west edge beside the stream pins, the table macros
# facing each other across the table engine with the first one back to back over the last context macro,
# and the coefficient store at the east edge as two facing pairs stacked, with the lane logic in their
# channel. The sequencer takes the open column between the tables and the store, above the microcode.
set fifo_y [macro_y [expr {$fifo_centre_y - $core_margin - $fifo_h / 2}]]
set fifo0_x [macro_x 0.0 $fifo_w MY]
set fifo1_x [macro_x [expr {$fifo0_x + $fifo_w + $fifo_channel}] $fifo_w R0]
set table_y [macro_y [expr {$core_h - $table_h}]]
set table0_x [macro_x [expr {$context_east + $macro_back_gap}] $table_w MY]
set table1_x [macro_x [expr {$table0_x + $table_w + $table_channel}] $table_w R0]
set store1_x [macro_x_west [expr {$core_w - $store_w}] $store_w R0]
set store0_x [macro_x_west [expr {$store1_x - $store_channel - $store_w}] $store_w MY]
set store_y [macro_y [expr {$core_h - 2 * $store_h - $macro_track_pitch}]]
if {$store0_x - $table1_x - $table_w < $macro_channel} {
    error [format "floorplan: %.2f um between the tables and the store" [expr {$store0_x - $table1_x - $table_w}]]
}
if {$table_y - $ucode_h < $macro_channel} {
    error [format "floorplan: %.2f um between the microcode and the tables" [expr {$table_y - $ucode_h}]]
}

# VOLTAGE AREA
# The always-on area is a fence on the south edge from the last context macro's east side to the east
# edge, one row of microcode macros and the rows above them tall.
set x0 [expr {$core_margin + $context_east}]
set y0 $core_margin
set x1 [expr {$core_margin + $core_w}]
set aon_top [snap_y $aon_top_min]
set y1 [expr {$core_margin + $aon_top}]
create_voltage_domain AON -area [list $x0 $y0 $x1 $y1]

# ROWS
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
if {$x0 > $die_w / 2 || $x1 < $die_w / 2} {
    error "floorplan: the always-on area does not span the die's centre"
}
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
    -site $site -gap $domain_gap
source $tracks_script

set region [[aon_group] getRegion]
$region setRegionType EXCLUSIVE
puts "floorplan: always-on cells [assign_domains]"

# MACROS
proc place_one {master path x y orientation} {
    set found [find_macros $master $path]
    if {[llength $found] != 1} {
        error "macro $path of $master: [llength $found] matches"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list [expr {$::core_margin + $x}] [expr {$::core_margin + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set south_y [macro_y 0.0]
foreach name $context_names orientation {MY R0 MY R0} x $context_x {
    place_one fakeram_256x128 u_core/u_mv/u_context/u_$name/u_macro $x $south_y $orientation
}
foreach bank {0 1 2 3} orientation {MY R0 MY R0} x $ucode_x {
    place_one fakeram_256x64 u_aon/u_ucode/u_bank$bank/u_macro $x $south_y $orientation
}
place_one fakeregfile_64x64 u_core/u_fe/u_fifo/u_mem0/u_macro $fifo0_x $fifo_y MY
place_one fakeregfile_64x64 u_core/u_fe/u_fifo/u_mem1/u_macro $fifo1_x $fifo_y R0
place_one fakeram_256x128 u_core/u_tbl/u_mem0/u_macro $table0_x $table_y MY
place_one fakeram_256x128 u_core/u_tbl/u_mem1/u_macro $table1_x $table_y R0
place_one fakeregfile_128x64 u_core/u_coef/u_store/u_mem0/u_macro $store0_x $store_y MY
place_one fakeregfile_128x64 u_core/u_coef/u_store/u_mem1/u_macro $store1_x $store_y R0
place_one fakeregfile_128x64 u_core/u_coef/u_store/u_mem2/u_macro $store0_x [expr {$store_y + $store_h}] MY
place_one fakeregfile_128x64 u_core/u_coef/u_store/u_mem3/u_macro $store1_x [expr {$store_y + $store_h}] R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] was not placed"
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "floorplan: always-on cells with taps [assign_domains]"

# ADDRESS CLAMPS
# The clamps of the microcode address and enable stand in the fence's top row over the back-to-back banks
# 1 and 2, between the two fetch channels, where the address from the sequencer enters the fence and
# reaches both channels alike. They are the clamps whose output reaches a microcode macro's address or
# enable pin through at most four gates.
proc reaches_ucode {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {u_ucode} [$inst getName]] && [regexp {^(addr_in|ce_in)} [[$iterm getMTerm] getName]]} {
                return 1
            }
            continue
        }
        if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_ucode [$out getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set address_clamps {}
foreach inst [$block getInsts] {
    if {![regexp {u_aon[./]g_clamp\\?\[\d+\\?\][./]u_clamp[./]u_cell$} [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL" && [reaches_ucode [$out getNet] 4]} {
        lappend address_clamps $inst
    }
}
if {[llength $address_clamps] == 0} {
    error "floorplan: no clamp reaches the microcode macros"
}

set clamp_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($y1 * $dbu) && [$box xMin] < round(($core_margin + [lindex $ucode_x 2]) * $dbu)
        && [$box xMax] > round(($core_margin + [lindex $ucode_x 2]) * $dbu)
        && ($clamp_row eq "NULL" || [$box yMin] > [[$clamp_row getBBox] yMin])} {
        set clamp_row $row
    }
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_box [$clamp_row getBBox]
# Each keeps the free site to its right that placement leaves beside every cell.
set clamp_width [tcl::mathop::+ {*}[lmap inst $address_clamps { expr {[[$inst getMaster] getWidth] + $place_padding * $site_dbu} }]]
set x [expr {round(($core_margin + [lindex $ucode_x 2]) * $dbu) - $clamp_width / 2}]
foreach item [lsort -dictionary -index 0 [lmap inst $address_clamps { list [$inst getName] $inst }]] {
    set inst [lindex $item 1]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    foreach other [$block getInsts] {
        if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {[$box yMin] != [$row_box yMin] || [$box xMax] <= $x || [$box xMin] >= $x + $width} continue
        set x [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site_dbu - 1) / $site_dbu + $place_padding) * $site_dbu}]
    }
    $inst setOrient [$clamp_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $place_padding * $site_dbu}]
}
puts [format "floorplan: %d address clamps fixed at y = %.3f um between the fetch channels" [llength $address_clamps] \
    [expr {[$row_box yMin] / double($dbu)}]]

# PINS
# Stream on the west edge above the context macros, beside the FIFO, results on the east edge within the
# always-on height, AXI4-Lite, power control, scan and clocks on the south edge within the always-on span.
set edge_margin 2.0
set context_top [expr {$core_margin + $context_h}]
set west_pins [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set east_pins [get_ports {m_axis_*}]
set south_pins [get_ports {s_axil_* pwr_* rst_n irq scan_*}]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$context_top + $macro_channel}]-[expr {$die_h - $edge_margin}]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$core_margin + $edge_margin}]-[expr {$core_margin + $aon_top - $edge_margin}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$x0 + $edge_margin}]-[expr {$x1 - $edge_margin}]

# s_axis_tready is the lowest stream pin, just above the context macros and outside the always-on span.
# Its clamp and port buffer stand at the always-on area's west end, and its wire runs over the context
# macros on the upper layers.
place_pin -pin_name s_axis_tready -layer $pin_layer_horizontal \
    -location [list 0 [expr {$context_top + $macro_channel / 2}]] -force_to_die_boundary

# The clocks enter below the die's centre, where the tree's root stands.
set clock_x [expr {$die_w / 2 - 1.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name axil_clk -layer $pin_layer_vertical -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# REPORT
puts [format "floorplan: utilization %.1f%% of the core, always-on area %.2f x %.2f um from x = %.2f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0]
puts [format "floorplan: channels context %.2f, fetch %.2f, tables %.2f, store %.2f, FIFO %.2f um, sequencer column %.2f um, %.2f um east of the microcode" \
    [expr {[lindex $context_x 1] - [lindex $context_x 0] - $context_w}] [expr {[lindex $ucode_x 1] - [lindex $ucode_x 0] - $ucode_w}] \
    [expr {$table1_x - $table0_x - $table_w}] [expr {$store1_x - $store0_x - $store_w}] [expr {$fifo1_x - $fifo0_x - $fifo_w}] \
    [expr {$store0_x - $table1_x - $table_w}] [expr {$core_w - $ucode_east}]]

write_stage floorplan
write_def build/flow/floorplan.def
