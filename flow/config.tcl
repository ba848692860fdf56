# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads 4

# threshold flavors at the slow corner
set vt_tags {L R SL}
set lib_groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
set slow_libs {}
foreach tag $vt_tags {
    foreach group $lib_groups {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group ${tag}VT]
    }
}

# fast corner for hold, same flavors
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS
set top vld
set func_sdc constraints/vld_func.sdc

# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQN no scan twin without an asynchronous reset.
# Scan flops come in by swap after the floorplan, clock gates by instance or inference.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG*}
set clock_gate_cell ICGx1_ASAP7_75t_R

# A gate on fewer registers than this saves less power than its deeper tree costs in insertion delay.
set clock_gate_min_bits 16
set keep_modules {vld_aon vld_core}
set flatten_separator .

# FLOORPLAN
set synth_netlist build/synth/vld.v
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# The outline is frozen at 3389 sites by 451 rows, a 3:2 core sized for 52% utilization by the frozen
# netlist, so that a later netlist moves the utilization and never the die (185.166 x 123.930 um).
set core_width 183.006
set core_height 121.770
set core_margin 1.08
set max_placed_utilization 0.70
set aon_top_min 46.0
set macro_channel 14.0
set macro_halo 2.0
# Macro pins stand 12 nm above a multiple of the M4 pitch from the macro's origin, as the M4 tracks do
# from the die's, so the origin goes on a multiple of the pitch.
set macro_track_pitch 0.048
set macro_track_offset 0.0
set macro_pin_width 0.024
set macro_pin_column_offset 0.024
set domain_gap 1.08
set aon_west_end 14.0
set ucode_channel 20.0
set store_channel 16.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
# M8 and M9 carry power alone. Each net's mesh straps stand at the same offsets in the core grid and in
# the always-on grid, so that VSS straps line up across the area's edge and are joined there.
set rail_width 0.018

# The store and FIFO register files draw about 10 mA each through M5 to M7, whose vias carry 8 to 12 ohm
# a cut, so the straps there are wide enough for arrays of cuts. M7 is at the widest entry of its width
# table. M6 stays narrower, since at that width its straps overflow the signal routes over the table
# macros. M8 and M9 straps are 1.8 um, just under the width from which a via to them needs two cuts, at
# the least pitches for which the grid generator keeps every net's straps: 8 um for the two nets of the
# switched area, 12 um for the three of the always-on area.
set m5_strap {0.312 0.216 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.5 5.4 1.0}
set macro_m5_strap {0.312 0.498 1.62}
set macro_m5_offset_r0 0.6
set macro_m5_offset_my 1.08
set mesh_width 1.8
set core_mesh_pitch 8.0
set aon_mesh_pitch 12.0
set mesh_offsets {VSS 2.0 VDD_SW 6.0 VDD_AON 10.0}
set bridge_gap 12.0

# Over the coefficient store the M6 straps stand at a third of the core pitch.
set store_master fakeregfile_128x64
set macro_m6_strap {0.288 0.096 1.8 0.3}

# Rows stop short of a macro's halo, which cuts the core straps, so the last cells of a row beside a macro
# hang on up to 5 um of rail, where the macro clock buffers stand. A pair of M5 straps just outside each
# store macro's halo feeds them.
set row_end_gap 0.15

# SCAN
set scan_chains 16
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
# One free site right of every cell at placement. Without it the netlist grown by the RECORD operation left
# one to six gcell edges over capacity after repair, with 4.8% of the die above what detailed routing fills.
# At a density of 0.60, the sequencer's 32-bit loop counts left one M3 edge of its register file's read
# multiplexers one track over after repair (x = 49.6 um, beside an M5 strap's via stacks), whatever the
# iterations; padding those cells alone did not clear it, and 0.59 did.
set place_density 0.59
set place_padding 1

# The FIFO macros' pin columns face a channel that also holds the stream's input buffers, and after repair
# its gcell edges beside the upper macro's write data pins ran one to six tracks over. A strip along the
# upper macro's column, clear of the row-end taps, is held to 45% cell density.
set fifo_channel_width 5.5
set fifo_channel_density 45

set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
# The root buffer and the switched root gate stand in the always-on area below the die's centre, and a
# trunk buffer at the core's centre drives the switched tree. Clock wires are estimated on M5.
set clock_root_gate u_aon/u_power/u_clock_gate/u_cell
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_root_gate_cell ICGx4_ASAP7_75t_L
set clock_unit_gate_cell ICGx2_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_depth 3.0
set clock_root_rise 0.54
set clock_wire_layer M5
set clock_trunk_layers M5-M6
set clock_sink_cluster 24
set clock_cluster_diameter 40
set clock_max_skew 30
set clock_macro_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer_delay 50.0
set clock_macro_wire 0.4
set clock_macro_reach 30.0

# Macros are clocked a little ahead of the registers, which eases hold at their inputs and setup from
# their outputs; setup into them has hundreds of ps to spare.
set clock_macro_lead 15.0

# timing repair after the tree, in ps
set setup_margin 5
set hold_margin 15

# At the repair's default price of area the tree's and the global routes' setup repairs took back every
# buffering step and left 20 to 28 ps of setup. The core has 40% of its sites free, so a percent of the
# period is priced at ten percent of area.
set repair_area_per_period 10

# ROUTING
set route_adjustment 0.15
set route_setup_reach 30
set route_hold_reach 5

# Each flavor's rows need fillers of their own implant.
set fill_cells {}
foreach tag $vt_tags {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$tag
    }
}

# FINISH
# The SRAM stand-ins have no layout of their own.
set gds_allow_empty {fake(ram|regfile)_.*}
set picture_width 800
