# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# axil_clk comes from the same source as clk, divided by two outside the block, so its rising edges
# fall on every other clk edge and paths between the two are timed as synchronous.
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top level holds the two clock ports within 50 ps of each other (the integration notes, section
# Clocks), so paths between the clocks carry that window on top of the uncertainty, both ways.
set port_window 50
foreach {from to} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $port_window}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $port_window}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# CASE ANALYSIS
# Sleep mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Sleep mode: the clamp-enable flop holds 1, so every clamp is on. The flop's only output is QN, which then reads 0.
set_case_analysis 0 [get_pins {u_aon.u_power.iso_enable_q*/QN}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set axil_at [at_mean_arrival axil_clk]

# stream input, west
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_at -max 450 $stream_in
set_input_delay {*}$clk_at -min 0 $stream_in
set_output_delay {*}$clk_at -max 400 [get_ports s_axis_tready]
set_output_delay {*}$clk_at -min 0 [get_ports s_axis_tready]

# coefficient and record results, east
set result_out [get_ports {m_axis_coef_tdata[*] m_axis_coef_tlast m_axis_coef_tvalid m_axis_rec_tdata[*] m_axis_rec_tlast m_axis_rec_tvalid}]
set result_in [get_ports {m_axis_coef_tready m_axis_rec_tready}]
set_output_delay {*}$clk_at -max 400 $result_out
set_output_delay {*}$clk_at -min 0 $result_out
set_input_delay {*}$clk_at -max 450 $result_in
set_input_delay {*}$clk_at -min 0 $result_in

# AXI4-Lite, south
set axil_in [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_at -max 1000 $axil_in
set_input_delay {*}$axil_at -min 0 $axil_in
set_output_delay {*}$axil_at -max 1000 $axil_out
set_output_delay {*}$axil_at -min 0 $axil_out
set_output_delay {*}$axil_at -max 550 [get_ports irq]
set_output_delay {*}$axil_at -min 0 [get_ports irq]

# power control and reset, south
set power_in [get_ports {rst_n pwr_sw_rst_n pwr_sleep_req pwr_iso_en}]
set power_out [get_ports {pwr_sleep_ack pwr_iso_ack}]
set_input_delay {*}$clk_at -max 550 $power_in
set_input_delay {*}$clk_at -min 0 $power_in
set_output_delay {*}$clk_at -max 550 $power_out
set_output_delay {*}$clk_at -min 0 $power_out

# scan, south
# Chain 0 runs on axil_clk, the other chains on clk.
set scan_clk_in [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_clk_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$axil_at -max 550 [get_ports {scan_in[0]}]
set_input_delay {*}$axil_at -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axil_at -max 550 [get_ports {scan_out[0]}]
set_output_delay {*}$axil_at -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$clk_at -max 550 $scan_clk_in
set_input_delay {*}$clk_at -min 0 $scan_clk_in
set_output_delay {*}$clk_at -max 550 $scan_clk_out
set_output_delay {*}$clk_at -min 0 $scan_clk_out
