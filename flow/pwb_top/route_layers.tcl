# ============================================================================
# route_layers.tcl : global routing layers and capacity after the tree
# ============================================================================
# The placement's adjustments (0.65, 0.50, 0.15) overflowed by 746 at the
# centre of the strip once the tree, the diodes and hold repair were in. Less
# is held back on Metal2 and Metal3, and detailed routing finds pin access
# in what remains. In the closing run closing-7, with 0.10 on Metal4 and
# Metal5, global routing stopped at an overflow of 15 (GRT-0116), one track
# over in 15 gcells on every layer, in two patches of the strip's south band
# over the partitions' drn_ and rdat_ pins (near x 1,720 um and from 2,660
# to 2,890 um, y 1,700 to 1,770 um), while Metal4 and Metal5 carried 17%
# and 19% of their tracks. The overflow had stood at 17 from the 25th extra
# iteration on. Metal4 and Metal5 hold back 0.05, which gives each of those
# gcells about one track more there, where no pin needs access, and Metal2
# and Metal3 keep their share for pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.05
