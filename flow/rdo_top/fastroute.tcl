# Top global routing layers and adjustments
#
# The platform takes a quarter off every layer. Over the lanes only M6 and
# M7 are free, and every wire between a lane and T crosses them, so those
# two keep more of their tracks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
