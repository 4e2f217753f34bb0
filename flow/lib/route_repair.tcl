# Repair on global-route parasitics, each pass bounded
#
# The stock step repairs hold without a bound, and on the lane it went on
# inserting buffers for a thousand iterations after the hold TNS had stopped
# improving. Here each repair has an iteration limit, and what is left goes
# to the routed database's ECO.
#
# ROUTE_RC_TCL, where set, holds layer RC fitted to the extraction of an
# earlier routed run (scripts/fit_layer_rc.py), for the estimates from here
# on. It is read after global routing, since the router's own costs read the
# layer RC too: sourced before it, the lane's global route of run 12 ended
# with 16 gcells over capacity instead of none.
if { [env_var_exists_and_non_empty ROUTE_RC_TCL] } {
  source $::env(ROUTE_RC_TCL)
}
estimate_parasitics -global_routing
# Extraction read slews up to 27% over the limit that the global-route
# estimate had met (lane run 5), so the design repair may keep a margin
# under the limit.
set slew_margin 0
if { [env_var_exists_and_non_empty ROUTE_SLEW_MARGIN] } {
  set slew_margin $::env(ROUTE_SLEW_MARGIN)
}
if { [env_var_exists_and_non_empty MAX_FANOUT] } {
  source $::env(FLOW_LIB)/fanout.tcl
}
# ROUTE_SETUP_MARGIN, where set, is the setup margin of the repairs on the
# global routes, in place of the clock tree's SETUP_SLACK_MARGIN.
set setup_margin $::env(SETUP_SLACK_MARGIN)
if { [env_var_exists_and_non_empty ROUTE_SETUP_MARGIN] } {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
repair_design -slew_margin $slew_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The hold repair and legalization above took setup from +4.5 to -33.9 ps
# in lane run 10d. One more bounded setup pass on the final estimate met it
# again (+5.1 ps, hold +9.8 ps, lane run 10e).
repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
