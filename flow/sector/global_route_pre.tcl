# HORIZONTAL LAYERS AT GLOBAL ROUTE
# With the tree and decap in place, four tiles at the SRAM column's edges in
# band X stayed one track short on Metal3 and Metal5. The router alone gets
# more of those layers, so that placement keeps the floorplan's settings.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.08
