# ============================================================================
# place_release.tcl : placement holds undone, test_mode buffered
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]

set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}

# The partitions and the channels between them keep their blockages, so
# that repair, the tree and hold buffers are legalized out of the channels.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set kept $partitions
foreach west_zone [lrange $partitions 0 end-1] east_zone [lrange $partitions 1 end] {
  lappend kept [list [lindex $west_zone 2] [lindex $west_zone 1] [lindex $east_zone 0] [lindex $west_zone 3]]
}
# The keep-outs over the partitions' pin rows (place_hold.tcl) stay as well:
# each one starts on a partition's north edge.
set north_edges [lmap box $partitions { lindex $box 3 }]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] in $north_edges } {
    continue
  }
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $kept } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::report "Released $released port registers and $removed strip blockages"

# ----------------------------------------------------------------------------
# test_mode port buffer
# ----------------------------------------------------------------------------

# The placer's port buffering skips inputs under case analysis, and flow.sdc
# holds test_mode at 0, so its buffer is inserted here beside the pin. Any
# earlier, timing-driven placement would remove it again.
set test_mode [$block findBTerm test_mode]
set pin_box   [$test_mode getBBox]
set driven    [$test_mode getNet]
if { [llength [$driven getITerms]] > 1 } {
  insert_buffer -net [$driven getName] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns [expr { [$core xMin] + $site_width * 10 }]] \
                    [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]] \
    -buffer_name test_mode_input
}
