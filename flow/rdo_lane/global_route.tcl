# Lane global routing: layer adjustments, and the layer RC of the
# estimates from here on
source $::env(FASTROUTE_TCL)

# The platform's layer RC (setRC.tcl) is fitted to other designs. On lane
# run 12 the data paths of the worst endpoints read about 40 ps slower
# extracted than on the global-route estimate, with the wire capacitance
# close and the slews at the loads higher. ROUTE_RC_TCL holds the layer RC
# fitted to that run's extraction (scripts/fit_layer_rc.py), so that the
# repairs on the global routes see those delays.
if { [env_var_exists_and_non_empty ROUTE_RC_TCL] } {
  source $::env(ROUTE_RC_TCL)
}

# M2 carries the pin hookups of every cell, and in lane run 9 it held 58% of
# the global routes and two thirds of the detailed router's violations,
# while M5 carried 4%. Holding back more of M2 moves horizontal wires to M4.
# At 0.50 global routing overflowed (lane run 8).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25

# On the RTL of 204daaa, global routing kept about 100 gcells one
# horizontal track over, above the transform engines, after 30 extra
# iterations and 18 of a second round (lane run 12). M4 used 54% of its
# resources in lane run 11 and routed clean, so it gives up less than M2.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
