# The clamps are cut from timing, so the branch loop has no path into the microcode macros.
source constraints/vld_func.sdc
set_false_path -through [get_pins -of_objects [get_cells u_aon.g_clamp*] -filter "direction == output"]
