# Lane outline
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/floorplan.tcl

scan_replace_flops
scan_remove_open_clock_gates
scan_join_clock_gates

# area after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [fp_um [$master getWidth]] * [fp_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The macro columns fix the height. The width is chosen so that cells, taps
# and macros fill LANE_UTILIZATION of the core once global placement has
# buffered the netlist by LANE_CELL_GROWTH. Taps come every 25 um of a row
# and at both ends.
set margin $::env(LANE_CORE_MARGIN)
set core_height [expr { $::env(LANE_HEIGHT) - 2 * $margin }]
set target [expr { $::env(LANE_UTILIZATION) / 100.0 }]
set placed_area [expr { $cell_area * $::env(LANE_CELL_GROWTH) + $macro_area }]
set core_width [expr { $placed_area / ($target * $core_height) }]
set tap_area [expr { ($core_width / 25.0 + 2) * ($core_height / 0.27) * 0.108 * 0.27 }]
set core_width [expr { ($placed_area + $tap_area) / ($target * $core_height) }]
set width [fp_snap_up [expr { $core_width + 2 * $margin }] 0.432]

set ::env(DIE_AREA) "0 0 $width $::env(LANE_HEIGHT)"
set ::env(CORE_AREA) "$margin $margin [expr { $width - $margin }] [expr { $::env(LANE_HEIGHT) - $margin }]"
utl::info FLW 920 [format "lane %.3f x %.3f um: cells %.0f um2, macros %.0f um2" \
  $width $::env(LANE_HEIGHT) $cell_area $macro_area]
