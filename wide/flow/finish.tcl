source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/eco.odb

# FINAL LAYOUT AND NETLISTS
# The full netlist keeps taps, fillers and decaps for layout comparison; the logic netlist leaves
# them out, since they have no function.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v
write_verilog -remove_cells [concat $tap_cell $fill_cells] build/flow/final_logic.v
puts "finish: layout build/flow/final.def, netlists build/flow/final.v and build/flow/final_logic.v"

# PARASITICS
# One set of extraction rules serves every corner. The wires are extracted in OpenROAD from the final DEF
# with the kit's via resistances, as sign-off extracts them, so that the own checks time the layout as
# sign-off does.
exec env EXTRACT_DEF=build/flow/final.def EXTRACT_SPEF=build/flow/final.spef \
    openroad -no_splash -no_init -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
puts "finish: parasitics build/flow/final.spef"

# GDS
# The technology file names only the technology LEF, relative to a folder of the flow. A run-time copy
# names every LEF by its full path: without the cells' sizes, flipped cells land a row off, and without
# the technology the merged GDS loses its vias.
file mkdir build/flow/klayout
set lyt [open $platform_dir/KLayout/asap7.lyt]
set text [read $lyt]
close $lyt
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat <lef-files> $lef </lef-files> }] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $text $lef_entries text]} {
    error "finish: no LEF entry in $platform_dir/KLayout/asap7.lyt"
}
set text [string map [list ./platforms/asap7/KLayout/ $platform_dir/KLayout/] $text]
set lyt [open build/flow/klayout/asap7.lyt w]
puts -nonewline $lyt $text
close $lyt

set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
exec klayout -zz -rd tech=build/flow/klayout/asap7.lyt -rd def_file=build/flow/final.def \
    -rd gds_files=[join $cell_gds " "] -rd out_file=build/flow/vld.gds -rd top=$top \
    -rd allow_empty=$gds_allow_empty -r flow/def2gds.py >@ stdout 2>@ stderr
puts "finish: layout build/flow/vld.gds"

# PICTURE
file mkdir doc
exec klayout -zz -rd gds=build/flow/vld.gds -rd lyp=$platform_dir/KLayout/asap7.lyp -rd out_file=doc/layout.png \
    -rd width=$picture_width -r flow/layout_image.py >@ stdout 2>@ stderr
puts "finish: picture doc/layout.png"
