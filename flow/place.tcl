source flow/config.tcl
source flow/domains.tcl
set scan_procs_only 1
source flow/scan.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/scan.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use

# FIFO CHANNEL
# The derivative's configuration sets no channel.
if {[info exists fifo_channel_width]} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set upper_fifo [[$block findInst u_core.u_fe.u_fifo.u_mem0.u_macro] getBBox]
    set lower_fifo [[$block findInst u_core.u_fe.u_fifo.u_mem1.u_macro] getBBox]
    set channel_x [expr {[$upper_fifo xMax] / $dbu + $macro_halo + 0.5}]
    set channel [list $channel_x [expr {[$lower_fifo yMax] / $dbu}] [expr {$channel_x + $fifo_channel_width}] \
                     [expr {[$upper_fifo yMax] / $dbu}]]
    create_blockage -region $channel -max_density $fifo_channel_density
    puts "place: FIFO channel $channel at $fifo_channel_density%"
}

# GLOBAL PLACEMENT
set_placement_padding -global -right $place_padding
global_placement -density $place_density
puts "place: scan chains [stitch_scan_chains $scan_chains]"

# PORT BUFFERS
# Ports are buffered once the chains drive the scan outputs. scan_en is under case analysis, which buffer_ports passes over.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# The always-on port buffer of s_axis_tready drives its west pin over an unbuffered wire, so that no
# cell on the way stands on switched rows.
set_dont_touch [[[ord::get_db_block] findBTerm s_axis_tready] getNet]
puts "place: always-on cells added [assign_domains]"
puts "place: switched cells moved out of the always-on area [evict_from_domain]"

# CLAMPS
# The power intent names every isolation clamp, so repairs may neither resize nor rebuild them.
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_clamp[./]u_cell$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr clamps
    }
}
if {$clamps == 0} {
    error "place: no isolation clamp found"
}
puts "place: clamps held $clamps"

global_placement -incremental -timing_driven -density $place_density
puts "place: always-on cells added [assign_domains]"
puts "place: switched cells moved out of the always-on area [evict_from_domain]"

# REPAIR
# scan_en is under case analysis in the functional constraints, and still needs its tree.
estimate_parasitics -placement
repair_design -case_ports
puts "place: always-on cells added [assign_domains]"
puts "place: switched cells moved out of the always-on area [evict_from_domain]"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
puts "place: always-on cells added [assign_domains]"
puts "place: switched cells moved out of the always-on area [evict_from_domain]"
connect_supplies

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
report_design_area
report_worst_slack -max
report_tns
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag] && [dict exists $counts $tag]} {
        dict incr counts $tag
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

write_stage place
write_def build/flow/place.def
