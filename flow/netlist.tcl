source flow/config.tcl
set_thread_count $threads
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/$stage.odb

# Taps have no logic view, so they stay out of the netlists.
write_verilog -remove_cells $tap_cell build/flow/$stage.v

# The RTL ties the scan outputs low, so the proof against it takes a copy without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $tap_cell build/flow/${stage}_without_scan_outputs.v
