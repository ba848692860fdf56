# The first FIFO macro leaves PD_SW, so the top's domain takes it.
/^    u_core\.u_fe\.u_fifo\.u_mem0\.u_macro$/d
# The clamp of one switched output leaves its strategy.
/^        u_aon\.g_clamp\[5\]\.u_clamp\.u_cell$/d
# The isolation signal takes its RTL path, which the flat netlist does not have.
s#-isolation_signal [^ ]*#-isolation_signal u_aon/u_power/clamp_enable#
# A command that the check does not judge.
$a set_retention keep -domain PD_SW
