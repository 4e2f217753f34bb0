# Top global routing layers and adjustments
#
# The platform takes a quarter off every layer. Over the lanes only M6 and
# M7 are free, and every wire between a lane and T crosses them, so those
# two keep more of their tracks.
# Lane 2's wires reach T through the strip between lane 1 and the notch,
# which holds no cells. At a quarter off M2 to M5 that strip overflowed by
# one track in up to 26 gcells at the corner (top runs 20 and 21), so those
# layers keep 85%. T's cells fill 13% of its rows (GPL-0019, top run 21).
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
