# ============================================================================
# place_setup_only.tcl : setup alone in the placement stage's repair
# ============================================================================
# The placement stage's repair (the flow's repair_timing_post_place.tcl)
# calls repair_timing with neither -setup nor -hold, which repairs both, on
# ideal clocks. Hold on ideal clocks has no meaning for the top: the
# partitions' views launch and capture at their own tree latency, and the
# top's tree is not yet built. In the closing run closing-9 that repair
# found 1,174 hold endpoints and inserted 1,453 hold buffers, 357 of them
# delay cells on the partitions' drain outputs, which stood at u_zone1's
# and u_zone2's drain pins and brought the strip's south band there to
# 75% to 85% of its area. With the tree built and those 357 cells taken
# out, no hold endpoint failed with both corners and the flow SDC loaded,
# and at the fast corner alone the drain paths met hold by 0.43 ns or more.
# The leftover router markers of closing-8's repair stage lay among them.
# Hold is repaired after the tree (cts_repair.tcl, cts_hold.tcl and
# cts_capture.tcl), so repair_timing is held to setup for this session.
rename repair_timing place_repair_timing_unrestricted
proc repair_timing { args } {
  if { "-hold" in $args } {
    error "place_setup_only.tcl: no hold repair at placement"
  }
  if { "-setup" ni $args } {
    set args [linsert $args 0 -setup]
  }
  utl::report "Placement repair held to setup: repair_timing $args"
  place_repair_timing_unrestricted {*}$args
}
