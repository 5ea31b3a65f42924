# The placer reads these capacities too, so they stay light here. The
# reserves for detailed routing are set before global routing (global_route.tcl).
set_global_routing_layer_adjustment Metal2-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1
