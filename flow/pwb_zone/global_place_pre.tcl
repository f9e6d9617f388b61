# ============================================================================
# global_place_pre.tcl : density guides for global placement
# ============================================================================
# The blockages are added after macro placement, whose fit check would count
# them as blocked, and removed again in global_place_post.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set column_x  [$core xMax]
set column_y0 [$core yMax]
set column_y1 [$core yMin]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_x  [expr {min($column_x, [$box xMin])}]
  set column_y0 [expr {min($column_y0, [$box yMin])}]
  set column_y1 [expr {max($column_y1, [$box yMax])}]
  lappend rows [list [$box xMin] [$box yMin] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Spine beside the column
# ----------------------------------------------------------------------------
# The spine carries every wire that leaves a channel, because the macros
# block Metal1 to Metal4. Its density is held down so that those wires
# still find tracks.
set spine_density 45
set west_keepout  40.0
create_blockage -max_density $spine_density -region [list \
  [expr {[$core xMin] / double($dbu)}] [expr {$column_y0 / double($dbu)}] \
  [expr {$column_x / double($dbu) - $west_keepout}] [expr {$column_y1 / double($dbu)}]]

# ----------------------------------------------------------------------------
# Bank channels
# ----------------------------------------------------------------------------
# Left free, the placer fills the channels with logic that is not tied to
# the macros, whose nets then cross a macro row to the band. A low density
# between the pin keep-outs leaves room for the SRAM interface registers
# only. Bank macros span the column, and a channel is a gap between two of
# them taller than the back-to-back gaps.
set channel_density 35
set pin_keepout     10.0
set min_channel     60.0
set banks [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $column_x]]
for {set index 1} {$index < [llength $banks]} {incr index} {
  set y0 [expr {[lindex $banks $index-1 2] / double($dbu) + $pin_keepout}]
  set y1 [expr {[lindex $banks $index 1] / double($dbu) - $pin_keepout}]
  if {$y1 - $y0 < $min_channel} continue
  puts [format "Channel density %d%% from y %.2f to %.2f" $channel_density $y0 $y1]
  create_blockage -max_density $channel_density -region [list \
    [expr {$column_x / double($dbu)}] $y0 [expr {[$core xMax] / double($dbu)}] $y1]
}
