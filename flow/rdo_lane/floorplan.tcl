# Lane floorplan
source $::env(FLOW_LIB)/floorplan.tcl

lassign [fp_die] die_lx die_ly die_ux die_uy
lassign [fp_core] core_lx core_ly core_ux core_uy
set gap $::env(LANE_MACRO_GAP)
set port_window $::env(LANE_PORT_WINDOW)

# west column, mirrored, from the bottom
set west {}
foreach {master name} {
  fakeram_256x64 u_lv0
  fakeram_256x64 u_lv1
  fakeram7_64x28 u_sig
  fakeram7_64x28 u_gt1
} {
  lappend west [fp_find_macro $master $name]
}
fp_stack $west $core_lx $core_ly up $gap MY

set column_top [fp_um [[[lindex $west end] getBBox] yMax]]
# The upper part of the west edge belongs to the ports and the intake.
if { $column_top > $die_uy - $port_window } {
  utl::error FLW 921 "west column reaches $column_top um, into the port window"
}

# east column, upright, from the top
set east {}
foreach name {u_ft0 u_ft1 u_it0 u_it1} {
  lappend east [fp_find_macro fakeregfile_128x64 $name]
}
set east_x [expr { $core_ux - [lindex [fp_size [lindex $east 0]] 0] }]
fp_stack $east $east_x $core_uy down $gap R0

set column_bottom [fp_um [[[lindex $east end] getBBox] yMin]]
if { $column_bottom < $core_ly } {
  utl::error FLW 922 "east column ends at $column_bottom um, below the core"
}

# About 350 nets enter through the port window on M4. A keep-out strip
# behind the pins leaves them room to turn down into the cells. It starts
# past the end caps, which the legalizer would otherwise count as misplaced.
fp_keepout [expr { $core_lx + 0.216 }] [expr { $die_uy - $port_window }] \
  [expr { $core_lx + 2.16 }] $core_uy

# pins, west edge first, then the west end of the north edge
set pins [fp_ports_in_order {clk rst_n cand_ cfg_ rtw_ cost_ lvl_ stat_ scan_}]
set rest [fp_pins_along $pins M4 west $die_lx [expr { $die_uy - 1.0 }] [expr { $die_uy - $port_window }]]
if { [llength $rest] > 0 } {
  utl::warn FLW 923 "[llength $rest] pins go on the north edge"
  set rest [fp_pins_along $rest M5 north $die_uy [expr { $die_lx + 1.0 }] [expr { $die_lx + $port_window }]]
}
if { [llength $rest] > 0 } {
  utl::error FLW 924 "[llength $rest] pins do not fit the port window"
}
fp_check_pins
