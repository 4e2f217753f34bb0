# Detailed routing of an ECO round in a session of its own (ECO_ROUTE_APART),
# without the extracted parasitics and the resizer of the ECO session: the
# lane's router took 45 GB beside them. Reads 5_4_eco_grt.odb, which holds
# the global routes of the round, and writes 5_4_eco_routed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
if { ![grt::have_routes] } {
  utl::error FLW 973 "eco route: 5_4_eco_grt.odb has no global routes"
}
# The router routes every net again from its global route, changed or not:
# the first iteration of a routed round of lane run 12 assigned tracks to as
# many wires as the lane's first detailed route did. The wires kept from
# before only stood in its way, and it stopped 6 min into that iteration on
# DRT-1231 (a pin without access point) at a scan-enable pin that no change
# had touched. Every signal wire is therefore removed first; the global
# routes stay as the router's guides.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 980 "eco route: $removed wires removed, every net routed from its global route"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 951 "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
