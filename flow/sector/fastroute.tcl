# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry the cells' pin access, so the global router leaves
# them emptier than the upper layers to keep detailed routing short.
# Metal3 keeps 75% of its tracks, because the margin wiring turns into
# bands X and Y on the horizontal layers beside the SRAM column edges, and
# with decap and the clock tree in place Metal3 and Metal5 were one track
# short in 900 tiles there at 60%.
# TopMetal1 tracks are 3.28 um apart (make_tracks.tcl), each usable; the
# power straps block their own.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
