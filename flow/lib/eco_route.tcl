# Detailed routing of an ECO round in a session of its own (ECO_ROUTE_APART),
# without the extracted parasitics and the resizer of the ECO session: the
# lane's router took 45 GB beside them. Reads 5_4_eco_grt.odb, which holds
# the global routes of the round, and writes 5_4_eco_routed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
if { ![grt::have_routes] } {
  utl::error FLW 973 "eco route: 5_4_eco_grt.odb has no global routes"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 951 "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
