# After the top's tree: winner macros on the register tree, the trees
# balanced against the lanes and each other, then repair
source $::env(FLOW_LIB)/clock.tcl
clock_attach_macros

set ::clock_tree_built 1
source $::env(FLOW_LIB)/clock_balance.tcl
source flow/rdo_top/clock_inputs.tcl
balance_port_buffer clk [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
global_connect

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again with the tree built.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
