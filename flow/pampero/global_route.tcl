# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
# The band carries more wire than cells, which is why the reserves stay below
# the 0.65 and 0.5 that suit a block full of cells.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
