source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# Each timing view is written in a session of its own, since with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "views: unknown corner $corner"
}
set corner_libs [lmap lib $slow_libs { string map [list _SS_ [dict get $corner_tags $corner]] $lib }]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/final.odb

# The views' constraints are the functional ones without driving cells, which the timing model would
# otherwise count into every arc from an input.
set ::clock_tree_built 1
read_sdc build/handoff/vld_views.sdc
set_propagated_clock [all_clocks]
read_spef build/flow/final.spef

# VIEWS
write_timing_model -library_name vld_$corner -cell_name vld build/handoff/vld_$corner.lib
puts "views: timing model build/handoff/vld_$corner.lib"

# One abstract serves every corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/handoff/vld.lef
    puts "views: abstract build/handoff/vld.lef"
}
