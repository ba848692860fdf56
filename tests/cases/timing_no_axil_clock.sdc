# axil_clk is left out on purpose, so its registers are unclocked.
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 450 [all_inputs]
set_output_delay -clock clk 400 [all_outputs]
