# Top outline
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/floorplan.tcl

scan_replace_flops
scan_remove_open_clock_gates
scan_join_clock_gates

# Three lanes and two channels across, two lanes and one channel high, with
# the upper right quarter cut away for the entropy coder. OpenROAD takes the
# L as a polygon and makes rows only inside it.
set lane [[ord::get_db] findMaster rdo_lane]
set lane_width [fp_um [$lane getWidth]]
set lane_height [fp_um [$lane getHeight]]
set width [expr { 3 * $lane_width + 2 * $::env(TOP_CHANNEL_X) }]
set height [expr { 2 * $lane_height + $::env(TOP_CHANNEL_Y) }]
set notch_x [expr { $width / 2 }]
set notch_y [expr { $height / 2 }]

set outline "0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height"
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
utl::info FLW 930 [format "top %.3f x %.3f um, notch from (%.3f, %.3f), lane %.3f x %.3f um" \
  $width $height $notch_x $notch_y $lane_width $lane_height]
