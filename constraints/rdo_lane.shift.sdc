# rdo_lane, scan shift mode (times in ps, loads in fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode: scan enable held high, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidates, settings and rate-table writes, broadcast to all lanes
set broadcast [get_ports {cand_data[*] cand_header[*] cand_last cfg_* rtw_*}]
set_input_delay {*}$outside -max 300 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# per-lane handshakes and reset
set own [get_ports {rst_n cand_valid cost_ready lvl_req_valid lvl_req_keep lvl_ready}]
set_input_delay {*}$outside -max 250 $own
set_input_delay {*}$outside -min 0 $own

# results to the top
set results [get_ports {cand_ready[*] cost_valid cost_value[*] cost_candidate[*] cost_slot lvl_valid lvl_data[*] lvl_last stat_*}]
set_output_delay {*}$outside -max 300 $results
set_output_delay {*}$outside -min 0 $results

# scan chains
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
