# ==============================================================================
# routing.tcl  signal layers and global routing capacity
# ==============================================================================

# Signals stay on Metal1 to Metal5, and the top metals carry the core grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# About a third of each layer is held back for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
