source constraints/vld_func.sdc

# a port that the block does not have
set_false_path -to [get_ports m_axis_coef_tuser]
