# Before the top's tree: clock wires on the upper layers, winner macros and
# lanes off the tree
source $::env(FLOW_LIB)/clock.tcl

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4
# and up, so it is sized with the resistance of M5.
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
