# Top: repair on global-route parasitics, each pass bounded
#
# With global-route parasitics the resizer routes every changed net again
# at once, and at the top each hold buffer then took about a minute (top
# runs 4 to 7). The global-route parasitics are therefore written out and
# read back over placement estimates: unchanged nets keep their routed
# values and changed ones are estimated. The changed nets are routed once,
# at the end. repair_design is left out, since slew and capacitance were
# repaired in placement and in the tree step.
set spef $::env(RESULTS_DIR)/5_1_grt_repair.spef
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set file [file rootname $spef]_$corner.spef
  if { ![file exists $file] } {
    set file $spef
  }
  read_spef -corner $corner $file
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer removal is left out: it judged the crossings' buffers by estimated
# parasitics, and once routed again the unbuffered nets took setup from
# -35.3 to -72.2 ps; without it the step ended at -29.2 ps (top runs 17, 18).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
detailed_placement
# the changed nets routed again as the rest were
set incremental {}
if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
  lappend incremental -resistance_aware
}
global_route -end_incremental {*}$incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
