# Top floorplan
source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
lassign [fp_die] die_lx die_ly die_ux die_uy
set notch_x [expr { $die_ux / 2 }]
set notch_y [expr { $die_uy / 2 }]
set channel_x $::env(TOP_CHANNEL_X)
set channel_y $::env(TOP_CHANNEL_Y)

# Lanes 0, 1 and 2 go across the bottom and lane 3 above lane 0. Lanes 0 and
# 3 are mirrored, so that their ports face lane 1 and the top region.
set lanes {}
for { set index 0 } { $index < 4 } { incr index } {
  lappend lanes [fp_find_macro rdo_lane u_lane$index]
}
lassign [fp_size [lindex $lanes 0]] lane_width lane_height
set lane_places [list \
  0 0 MY \
  [expr { $lane_width + $channel_x }] 0 R0 \
  [expr { 2 * ($lane_width + $channel_x) }] 0 R0 \
  0 [expr { $lane_height + $channel_y }] MY]
foreach inst $lanes {x y orient} $lane_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Rows are kept only in the top region, right of lane 3 and up to the
# notch, so that the channels stay plain. The row along the die's top edge
# goes too: its rail would lie half outside the die.
set region_lx $lane_width
set region_ly [expr { $lane_height + $channel_y }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set ly [fp_um [$box yMin]]
  set lx [fp_um [$box xMin]]
  set ux [fp_um [$box xMax]]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set row_height [fp_um [$site getHeight]]
  if { $ly < $region_ly || $ux <= $region_lx || $ly + $row_height > $die_uy - 1e-6 } {
    continue
  }
  set site_width [fp_um [$site getWidth]]
  set start [expr { $lx + ceil(($region_lx - $lx) / $site_width - 1e-6) * $site_width }]
  set start [expr { max($start, $lx) }]
  set count [expr { int(floor((min($ux, $notch_x) - $start) / $site_width + 1e-6)) }]
  odb::dbRow_create $block $name $site [fp_dbu $start] [fp_dbu $ly] $orient HORIZONTAL \
    $count [$site getWidth]
}

# winner buffers along the notch edge
set winners [list [fp_find_macro fakeram_256x64 u_wl0] [fp_find_macro fakeram_256x64 u_wl1]]
set winner_width [lindex [fp_size [lindex $winners 0]] 0]
fp_stack $winners [expr { $notch_x - $winner_width }] [expr { $die_uy - 2.0 }] down 2.16 R0

# The notch is the entropy coder's. It has no rows, and routing obstructions
# keep every layer out of it for tools that work on the bounding box.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [fp_dbu $notch_x] [fp_dbu $notch_y] [fp_dbu $die_ux] [fp_dbu $die_uy]
}

# Residuals enter on M6 on the west edge, over lane 3, which blocks M1-M5.
# Over lane 3 the 154 residual wires have M6 alone. With a pin at every
# other track global routing overflowed beside the pins, and every later
# incremental route went through the overflow again (top runs 4 and 5), so
# the pins are spread over most of lane 3's edge, at every twelfth track.
set lane3_ly [expr { $lane_height + $channel_y }]
set tracks $::fp_tracks
dict set ::fp_tracks M6 [list 0.016 0.384]
set rest [fp_pins_along [fp_ports_in_order {res_valid res_ready res_header res_data}] \
  M6 west $die_lx [expr { $die_uy - 2.0 }] $lane3_ly]
set ::fp_tracks $tracks

# clocks and resets at the inner corner
lappend rest {*}[fp_pins_along {clk aclk rst_n aresetn} M6 east $notch_x \
  [expr { $notch_y + 1.0 }] [expr { $notch_y + 5.0 }]]

# levels beside the winner buffers
set winners_ly [fp_um [[[lindex $winners end] getBBox] yMin]]
lappend rest {*}[fp_pins_along [fp_ports_in_order {lvl_valid lvl_ready lvl_last lvl_tag lvl_candidate lvl_cost lvl_data}] \
  M6 east $notch_x $winners_ly $die_uy]

# Rate tables enter on the vertical inner edge, just above the corner, at
# every fourth M6 track. On the horizontal edge their wires joined lane 2's
# in the strip above lane 1 and overflowed where it turns into T (top run 20).
dict set ::fp_tracks M6 [list 0.016 0.128]
lappend rest {*}[fp_pins_along [fp_ports_in_order {rt_valid rt_ready rt_last rt_data}] \
  M6 east $notch_x [expr { $region_ly + 1.0 }] [expr { $winners_ly - 2.0 }]]
set ::fp_tracks $tracks

# AXI4-Lite under the lane 0 / lane 1 channel. A pin under one of the M7
# strap pairs of flow/rdo_top/pdn.tcl (0.544 um straps 0.128 um apart,
# centred at 2.0 and 7.4 um plus multiples of 10.8 um, with M6 straps just
# above the edge) has no way out: with the lane 0.88 um wider in lane run
# 12, four pins came under one and global routing overflowed there. The
# pins skip each pair with 0.3 um to spare.
set axi [fp_ports_in_order {s_axi_aw s_axi_w s_axi_b s_axi_ar s_axi_r}]
set channel_middle [expr { $lane_width + $channel_x / 2 }]
set axi_start [expr { $channel_middle - [llength $axi] * 0.064 }]
set axi_zones {}
for { set k 0 } { $k * 10.8 < $die_ux } { incr k } {
  foreach offset {2.0 7.4} {
    set centre [expr { $offset + $k * 10.8 }]
    lappend axi_zones [list [expr { $centre - 0.272 - 0.3 }] [expr { $centre + 0.944 + 0.3 }]]
  }
}
set axi_zones [lsort -real -index 0 $axi_zones]
set axi_from $axi_start
foreach zone $axi_zones {
  lassign $zone zone_lo zone_hi
  if { $zone_hi <= $axi_from || [llength $axi] == 0 } {
    continue
  }
  if { $zone_lo > $axi_from } {
    set axi [fp_pins_along $axi M7 south $die_ly $axi_from $zone_lo]
  }
  set axi_from $zone_hi
}
lappend rest {*}[fp_pins_along $axi M7 south $die_ly $axi_from $die_ux]

# Scan ports on the north edge above T. Each port needs a buffer, and T
# holds the only rows, so pins under a channel would be buffered round
# through T, and a lane's scan output would cross the block twice.
lappend rest {*}[fp_pins_along [fp_ports_in_order {scan_en scan_in scan_out}] M7 north $die_uy \
  [expr { $lane_width + 2.0 }] [expr { $notch_x - 2.0 }]]

if { [llength $rest] > 0 } {
  utl::error FLW 931 "[llength $rest] pins did not fit: [lrange $rest 0 5]"
}
fp_check_pins
