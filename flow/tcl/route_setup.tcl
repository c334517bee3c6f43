# ==============================================================================
# route_setup.tcl  routing capacity seen by the global router
# ==============================================================================

# The detailed router slows down most where Metal2 is crowded, so the global
# router leaves more of Metal2 to it than the placer assumed. Metal3 keeps
# the placer's share, because the accumulator channel mouths overflowed
# with half of it held back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
