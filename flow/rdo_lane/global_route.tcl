# Lane global routing: layer adjustments
#
# The floorplan keeps the platform's quarter off every layer. In lane run 5
# global routing then filled 58% of M2 and 4% of M5, and the detailed router
# spent 4 h and 43.9 GB mostly on M2 end-of-line and short violations near
# the cell pins (runs/lane-route-5.rst). M2 carries the pin access of every
# cell under the rails, so global routing keeps half of it free and moves
# the longer wires up to M5, which only the grid's stripes use.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M4 0.25
set_global_routing_layer_adjustment M5 0.10
