# Net RC table for scripts/fit_layer_rc.py: for each net, the global-route
# estimate and the extraction of the same netlist after detailed routing.
# NET_RC_DB is a database with global routes (5_1_grt.odb), NET_RC_SPEF the
# extraction of its detailed route, NET_RC_OUT the table.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NET_RC_DB) 5_route.sdc
source $::env(UTILS_DIR)/write_net_rc.tcl
if { ![grt::have_routes] } {
  utl::error FLW 990 "net RC: $::env(NET_RC_DB) has no global routes"
}
estimate_parasitics -global_routing
record_wire_rc grt
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(NET_RC_SPEF)
}
record_wire_rc rcx
write_rc_csv $::env(NET_RC_OUT)
