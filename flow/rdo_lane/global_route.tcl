# Lane global routing: layer adjustments
source $::env(FASTROUTE_TCL)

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
