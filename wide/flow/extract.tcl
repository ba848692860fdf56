source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The kit's cut resistances, as its RC script gives them and sign-off sets them; V9 takes V8's. Without
# them the extraction leaves vias out, and a wire-heavy path reads about 10 ps fast.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
