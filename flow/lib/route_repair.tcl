# Repair on global-route parasitics, each pass bounded
#
# The stock step repairs hold without a bound, and on the lane it went on
# inserting buffers for a thousand iterations after the hold TNS had stopped
# improving. Here each repair has an iteration limit, and what is left goes
# to the routed database's ECO.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
