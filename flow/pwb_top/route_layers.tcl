# ============================================================================
# route_layers.tcl : global routing layers and capacity after the tree
# ============================================================================
# The placement's adjustments (0.65, 0.50, 0.15) overflowed by 746 at the
# centre of the strip once the tree, the diodes and hold repair were in. Less
# is held back on Metal2 and Metal3, and detailed routing finds pin access
# in what remains.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10
