# Before the top's tree: clock wires on the upper layers, winner macros and
# lanes off the tree
source $::env(FLOW_LIB)/clock.tcl

# The platform estimates clock wires at 51 ohm/um. The top's clock nets
# route on M5 and up (MIN_CLK_ROUTING_LAYER), so the tree is sized and
# balanced with the resistance of M5.
set_wire_rc -clock -layer M5

clock_detach_macros {fake*}

# The lanes get drivers of their own after the tree (flow/lib/clock_balance.tcl).
set ::detached_lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rdo_lane"} continue
  set iterm [$inst findITerm clk]
  lappend ::detached_lane_clocks $iterm
  $iterm disconnect
}
puts "clock: [llength $::detached_lane_clocks] lane clock pins taken off the tree"
