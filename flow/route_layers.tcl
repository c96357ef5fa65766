# ==============================================================================
# route_layers.tcl     Routing layers and track adjustments of the global route
# ==============================================================================
# Sourced by the global route and by its repair, whose incremental routes
# must see the same layers and adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# Over the ring banks, whose obstructions reach M4, M6 is the only
# horizontal layer, and the first global route overflowed there (33,378 over
# the ring row and its channels, 26,000 of it on M4 and M6). M6 and M7 keep
# more of their tracks.
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_UPPER)
