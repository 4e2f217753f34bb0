# Before the tree: clock wires on the upper layers, macros off the tree
source $::env(FLOW_LIB)/clock.tcl

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4
# and up, so it is sized with the resistance of M5.
set_wire_rc -clock -layer M5

clock_detach_macros {fake*}
