source flow/config.tcl
lassign $argv file_list out_dir
set_thread_count $threads

# LIBRARIES
# Cells first, since the first library sets the units, macros last.
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use -quiet $synth_dont_use
unset_dont_use $clock_gate_cell
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# DESIGN
set rtl_files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    lappend rtl_files [string trim $line]
}
# COEF_LANES in the environment overrides the RTL's default, for the lane-count record.
set parameters {}
if {[info exists ::env(COEF_LANES)]} {
    lappend parameters -parameter COEF_LANES=$::env(COEF_LANES)
}
read_rtl -top $top {*}$parameters {*}$rtl_files
set_keep_hierarchy $keep_modules
set_flatten_separator $flatten_separator

# Registers keep their names and stay apart for the RTL proof, and flops keep the RTL's polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $func_sdc

# An always-enabled root gate is kept only under dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/$top.v
