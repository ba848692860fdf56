source flow/config.tcl
source flow/domains.tcl
source flow/eco_common.tcl
set_thread_count $threads
set eco $::env(ECO_DIR)
set out $eco/flow

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $out/repair.odb
set block [ord::get_db_block]

# FIGURES
# Against the release's final database. Fillers are counted apart.
set counts [compare_records "against the release" [read_record $out/start_record.tsv]]
# A net counts as routed again when its routed length or its pin count differs from the release's.
set start_wires [read_wires $out/start_wires.tsv]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set now [list [expr {$wire eq "NULL" ? 0 : [$wire getLength]}] [llength [$net getITerms]]]
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
        incr rerouted
    }
}
puts "eco: nets routed again against the release $rerouted"
foreach file [glob $out/*_drc.rpt] {
    set in [open $file]
    set text [read $in]
    close $in
    puts "eco: [file tail $file] markers [regexp -all {violation type} $text]"
}

# FINAL LAYOUT AND NETLISTS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/final_logic.v
puts "eco: layout $out/final.def, netlists $out/final.v and $out/final_logic.v"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
puts "eco: parasitics $out/final.spef"

# GDS
# As in the release: a run-time copy of the technology file names every LEF by its full path.
file mkdir $out/klayout
set lyt [open $platform_dir/KLayout/asap7.lyt]
set text [read $lyt]
close $lyt
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat <lef-files> $lef </lef-files> }] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $text $lef_entries text]} {
    error "eco: no LEF entry in $platform_dir/KLayout/asap7.lyt"
}
set text [string map [list ./platforms/asap7/KLayout/ $platform_dir/KLayout/] $text]
set lyt [open $out/klayout/asap7.lyt w]
puts -nonewline $lyt $text
close $lyt

set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
exec klayout -zz -rd tech=$out/klayout/asap7.lyt -rd def_file=$out/final.def \
    -rd gds_files=[join $cell_gds " "] -rd out_file=$out/vld.gds -rd top=$top \
    -rd allow_empty=$gds_allow_empty -r flow/def2gds.py >@ stdout 2>@ stderr
puts "eco: layout $out/vld.gds"
