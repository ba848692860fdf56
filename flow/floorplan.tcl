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
set core_w $core_width
set core_h $core_height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, frozen core %.3f x %.3f um" $cell_area $macro_area $core_w $core_h]

proc snap_x {x} {
    return [expr {round($x / $::site_width) * $::site_width}]
}

proc snap_y {y} {
    return [expr {round($y / $::row_height) * $::row_height}]
}

# COLUMNS
# West to east: stream FIFO, front end, table macros around the table engine, then the always-on
# area under the sequencer, the context macros and the coefficient store at the east edge.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size fakeregfile_64x64] fifo_w fifo_h
lassign [master_size fakeram_256x128] table_w table_h
lassign [master_size fakeram_256x64] ucode_w ucode_h
lassign [master_size fakeram_256x64] context_w context_h
lassign [master_size fakeregfile_128x64] store_w store_h

set table0_x [snap_x [expr {max(0.12 * $core_w, $fifo_w + $macro_channel + 1.0)}]]
set table1_x [snap_x [expr {$table0_x + $table_w + max($macro_channel + 1.0, 0.08 * $core_w)}]]
set table_y [expr {$core_h - $table_h}]
set aon_x [snap_x [expr {$table1_x + $table_w}]]
set aon_top [snap_y $aon_top_min]
set ucode0_x [snap_x [expr {$aon_x + $aon_west_end}]]
set ucode1_x [snap_x [expr {$ucode0_x + $ucode_w + $ucode_channel}]]
set store1_x [snap_x [expr {$core_w - $store_w}]]
set store0_x [snap_x [expr {$store1_x - $store_channel - $store_w}]]
set context1_x [snap_x [expr {$store0_x - $macro_channel - 1.0 - $context_w}]]
set context0_x [snap_x [expr {$context1_x - $macro_channel - 1.0 - $context_w}]]
set context_y [expr {$core_h - $context_h}]
set fifo_y [snap_y [expr {0.55 * $core_h}]]

# VOLTAGE AREA
# The always-on area is a fence on the south edge from the table macros' east side to the east edge.
set x0 [expr {$core_margin + $aon_x}]
set y0 $core_margin
set x1 [expr {$core_margin + $core_w}]
set y1 [expr {$core_margin + $aon_top}]
create_voltage_domain AON -area [list $x0 $y0 $x1 $y1]

# ROWS
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
    -site $site -gap $domain_gap
source $tracks_script

set region [[aon_group] getRegion]
$region setRegionType EXCLUSIVE
puts "floorplan: always-on cells [assign_domains]"

# MACROS
# Pins of every macro are on its west edge in R0, so MY turns them east.
proc place_macros {master path x y orientation} {
    set found [find_macros $master $path]
    if {[llength $found] != 1} {
        error "macro $path of $master: [llength $found] matches"
    }
    set inst [lindex $found 0]

    # Pins land on M4 tracks, rounded down so stacked macros never overlap.
    # The small term keeps an exact multiple from rounding down a whole pitch.
    set y [expr {floor(($::core_margin + $y - $::macro_track_offset) / $::macro_track_pitch + 1e-6) * $::macro_track_pitch
        + $::macro_track_offset}]
    if {$y < $::core_margin} {
        set y [expr {$y + $::macro_track_pitch}]
    }

    # The pin column stands halfway between two M5 tracks. A via on a track inside the column reaches
    # past it to the macro's supply straps on M4, 24 nm further in.
    set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}]
    set pin_x [expr {$::core_margin + $x + ($orientation eq "MY" ? $width - $::macro_pin_width : 0.0)}]
    set pin_x [expr {floor(($pin_x - $::macro_pin_column_offset) / $::macro_track_pitch + 1e-6) * $::macro_track_pitch
        + $::macro_pin_column_offset}]
    set x [expr {$pin_x - ($orientation eq "MY" ? $width - $::macro_pin_width : 0.0)}]
    if {$x < $::core_margin} {
        set x [expr {$x + $::macro_track_pitch}]
    }
    if {$x + $width > $::core_margin + $::core_w} {
        set x [expr {$x - $::macro_track_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

place_macros fakeregfile_64x64 u_core/u_fe/u_fifo/u_mem0/u_macro 0 $fifo_y MY
# Three pitches between the stacked FIFO macros keep their M4 blockages at least 72 nm apart after rounding.
place_macros fakeregfile_64x64 u_core/u_fe/u_fifo/u_mem1/u_macro 0 [expr {$fifo_y - $fifo_h - 3 * $macro_track_pitch}] MY
place_macros fakeram_256x128 u_core/u_tbl/u_mem0/u_macro $table0_x $table_y MY
place_macros fakeram_256x128 u_core/u_tbl/u_mem1/u_macro $table1_x $table_y R0
place_macros fakeram_256x64 u_aon/u_ucode/u_mem0/u_macro $ucode0_x 0 MY
place_macros fakeram_256x64 u_aon/u_ucode/u_mem1/u_macro $ucode1_x 0 R0
place_macros fakeram_256x64 u_core/u_mv/u_ctx/u_mem0/u_macro $context0_x $context_y MY
place_macros fakeram_256x64 u_core/u_mv/u_ctx/u_mem1/u_macro $context1_x $context_y MY

# Two facing pairs of store macros with the lane logic in their channel, flush with the north edge, so
# that no channel under 14 um opens above them.
set store_y [expr {max($aon_top, $core_h - 2 * $store_h - $macro_track_pitch)}]
place_macros fakeregfile_128x64 u_core/u_coef/u_store/u_mem0/u_macro $store0_x $store_y MY
place_macros fakeregfile_128x64 u_core/u_coef/u_store/u_mem1/u_macro $store1_x $store_y R0
place_macros fakeregfile_128x64 u_core/u_coef/u_store/u_mem2/u_macro $store0_x [expr {$store_y + $store_h}] MY
place_macros fakeregfile_128x64 u_core/u_coef/u_store/u_mem3/u_macro $store1_x [expr {$store_y + $store_h}] R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] was not placed"
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "floorplan: always-on cells with taps [assign_domains]"

# PINS
# Stream on the west edge beside the FIFO, results on the east edge within the always-on height,
# AXI4-Lite, power control, scan and clocks on the south edge within the always-on span.
set west_pins [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set east_pins [get_ports {m_axis_*}]
set south_pins [get_ports {s_axil_* pwr_* rst_n irq scan_*}]
set edge_margin 2.0
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$core_margin + $aon_top}]-[expr {$die_h - $edge_margin}]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$core_margin + $edge_margin}]-[expr {$core_margin + $aon_top - $edge_margin}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$x0 + $edge_margin}]-[expr {$x1 - $edge_margin}]

# s_axis_tready is the lowest stream pin, below the others and outside the always-on span
place_pin -pin_name s_axis_tready -layer $pin_layer_horizontal -location [list 0 [expr {$core_margin + $aon_top / 2}]] \
    -force_to_die_boundary

# The clocks enter below the die's centre, where the tree's root stands, because a port wire from the
# middle of the always-on area to the root cost about 100 ps of insertion delay behind the port's driver.
set clock_x [expr {$die_w / 2 - 1.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name axil_clk -layer $pin_layer_vertical -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# REPORT
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.1f%% of the core, always-on area %.2f x %.2f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

write_stage floorplan
write_def build/flow/floorplan.def
