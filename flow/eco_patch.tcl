source flow/config.tcl
source flow/domains.tcl
source flow/eco_common.tcl
set_thread_count $threads
set eco $::env(ECO_DIR)
set round $::env(ECO_ROUND)
file mkdir $eco/patch

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db build/flow/final.odb
dump_database $eco/patch/start_cells.tsv

# PLAN
# The changed compare points of the two synthesized netlists select the sinks. Their new logic is made
# from database nets where the old netlist has the same logic, and from new cells elsewhere. Sinks that a
# proof of an earlier round failed take fewer matches by signature, and at last only nets of the same
# structure.
set lib_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend lib_args --lib $lib
}
exec python3 scripts/eco_patch.py plan --old $synth_netlist --new $eco/synth/vld_gates.v \
    --database $eco/patch/start_cells.tsv --points $eco/points/points.txt --exact $eco/patch/exact.txt --ban $eco/patch/ban.txt \
    --trace $eco/patch/trace.txt --solver tools/sat.sh \
    {*}$lib_args --tcl $eco/patch/plan.tcl >@ stdout 2>@ stderr
apply_patch $eco/patch/plan.tcl
write_verilog -remove_cells [concat $tap_cell $fill_cells] $eco/patch/patched.v
puts "eco: round $round patched netlist $eco/patch/patched.v"
