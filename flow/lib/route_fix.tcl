# Clock leaves and long signal wires on the global routes, before detailed
# routing
#
# In lane run 11 the global-route estimate showed clock leaves of up to 30
# sinks strung along a row for 90 um, with 410 ps of slew at TT against 60,
# and place buffers whose nets read up to 507 ps against 320. Such nets were
# left to the routed ECO before, whose detailed routing needs the whole
# machine. Here the leaves are split and the wires buffered while that costs
# only an incremental global route, and setup and hold are repaired after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_grt.odb 5_1_grt.sdc
source $::env(FLOW_LIB)/clock_split.tcl
# the stage's layer adjustments and routing layers
source $::env(PRE_GLOBAL_ROUTE_TCL)
# the estimates' layer RC of the global-route repair (route_repair.tcl)
if { [env_var_exists_and_non_empty ROUTE_RC_TCL] } {
  source $::env(ROUTE_RC_TCL)
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty MAX_FANOUT] } {
  source $::env(FLOW_LIB)/fanout.tcl
}

# The incremental router reports congestion around the hold buffers at the
# macro pins (GRT-0115). A full global route after the repairs detoured nets
# into slews of over 1 ns, so the incremental routes stand and the detailed
# router takes the congestion.
proc route_fix_legalize {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { ![grt::have_routes] } {
  utl::error FLW 975 "route fix: 5_1_0_grt.odb has no global routes"
}

# Clock leaves, in a few passes since each split halves a leaf's far side.
# The specification's 60 ps hold at TT, and the flow sees SS and FF, so the
# limit is kept at SS.
set clock_slew 60
# insert_buffer legalizes its buffer, which needs the placer's grid
detailed_placement
for { set pass 1 } { $pass <= 3 } { incr pass } {
  global_route -start_incremental
  set split [clock_split $clock_slew route$pass]
  route_fix_legalize
  if { $split == 0 } {
    break
  }
}

# signal wires, then setup and hold with the new clock arrivals, to the
# margin of the global-route repair (route_repair.tcl)
set setup_margin $::env(SETUP_SLACK_MARGIN)
if { [env_var_exists_and_non_empty ROUTE_SETUP_MARGIN] } {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose
route_fix_legalize
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
route_fix_legalize
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set worst [expr { max($worst, [get_property $pin slew_max]) }]
}
utl::info FLW 974 [format "worst clock pin slew %.1f ps" $worst]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
