# rdo_top, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, clk divided by two outside with rising edges aligned, so
# the two clocks are timed as one synchronous pair
create_clock -name aclk -period 1818 [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# The chip keeps clk and aclk within 20 ps of each other at the ports
# (func mode), and that skew adds to the uncertainty of every path between
# the two clocks.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 47 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# Functional mode: scan enable held low, so every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The winner buffers have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# residuals from the prediction engine
set_input_delay {*}$core -max 360 [get_ports {res_valid res_data[*] res_header[*]}]
set_input_delay {*}$core -min 0 [get_ports {res_valid res_data[*] res_header[*]}]
set_output_delay {*}$core -max 360 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# levels and decision to the entropy coder
set_input_delay {*}$core -max 320 [get_ports lvl_ready]
set_input_delay {*}$core -min 0 [get_ports lvl_ready]
set levels [get_ports {lvl_valid lvl_data[*] lvl_last lvl_candidate[*] lvl_cost[*] lvl_tag[*]}]
set_output_delay {*}$core -max 320 $levels
set_output_delay {*}$core -min 0 $levels

# rate tables from the entropy coder
set_input_delay {*}$core -max 320 [get_ports {rt_valid rt_data[*] rt_last}]
set_input_delay {*}$core -min 0 [get_ports {rt_valid rt_data[*] rt_last}]
set_output_delay {*}$core -max 320 [get_ports rt_ready]
set_output_delay {*}$core -min 0 [get_ports rt_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets, each registered at its pin
set_input_delay {*}$core -max 360 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 1000 [get_ports aresetn]
set_input_delay {*}$axi -min 0 [get_ports aresetn]

# scan chains
set_input_delay {*}$core -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
