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
set keep_modules {vld_aon vld_core}
set flatten_separator .

# FLOORPLAN
set synth_netlist build/synth/vld.v
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set target_utilization 0.52
set max_placed_utilization 0.70
set aspect_ratio 1.5
set core_margin 1.08
set aon_top_min 46.0
set macro_channel 14.0
set macro_halo 2.0
set macro_track_pitch 0.048
set macro_track_offset 0.012
set domain_gap 1.08
set aon_west_end 14.0
set ucode_channel 20.0
set store_channel 16.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
# M8 and M9 carry power alone: each net has one strap in every mesh pitch, at the same place in the
# core grid and in the always-on grid, so that straps of one net line up across the area's edge.
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.5 10.8 1.0}
set mesh_width 1.6
set mesh_pitch 20.0
set mesh_offsets {VSS 4.0 VDD_SW 10.0 VDD_AON 16.0}
set bridge_gap 12.0

# SCAN
set scan_chains 16
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
