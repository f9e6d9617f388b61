# ============================================================================
# floorplan_size.tcl : die and core sized from the partition outline
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Partition outline and top cell area
set zone_master [$db findMaster pwb_zone]
if { $zone_master == "NULL" } {
  utl::error FLW 1 "pwb_zone master not loaded"
}
set zone_width  [ord::dbu_to_microns [$zone_master getWidth]]
set zone_height [ord::dbu_to_microns [$zone_master getHeight]]

# The strip is sized for the cells as the floorplan leaves them. Synthesis
# buffers are removed after this step and are left out, and flops are counted
# at the size of the scan twins that floorplan.tcl swaps in.
set zone_count 0
set cell_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "pwb_zone" } {
    incr zone_count
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  if { $::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin] } {
    set twin [$db findMaster $twin]
    if { $twin != "NULL" } {
      set area [expr { [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
    }
  }
  set scan_area [expr { $scan_area + $area }]
}
if { $zone_count != 4 } {
  utl::error FLW 2 "expected 4 pwb_zone instances, found $zone_count"
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

set channel      [snap_down $::env(CHANNEL_WIDTH) $site_width]
set west_margin  [snap_up $::env(WEST_MARGIN) $site_width]
set core_width   [expr { $west_margin + 4 * $zone_width + 3 * $channel }]
set core_width   [snap_up $core_width $site_width]

# ----------------------------------------------------------------------------
# Heights
# ----------------------------------------------------------------------------

# The clock tree and timing repair add about 20% to the cells with scan flops.
set south_margin [expr { $::env(SOUTH_MARGIN_ROWS) * $row_height }]
set strip_cells  [expr { 1.2 * $scan_area / ($::env(STRIP_UTILIZATION) * $core_width) }]
# The strip takes the height of the frozen outline, STRIP_HEIGHT_MAX, so that
# the die stays as chip integration has it. The floor and the cell term are
# held against it, and a strip lower than either is reported.
set strip_need   [snap_up [expr { max($::env(STRIP_HEIGHT_MIN), $strip_cells) }] $row_height]
set strip_height [snap_down $::env(STRIP_HEIGHT_MAX) $row_height]
if { $strip_height < $strip_need } {
  utl::warn FLW 3 [format "The outline's strip of %.2f um is lower than the %.2f um that the cells and the floor need" \
    $strip_height $strip_need]
}
set zone_rows    [snap_up $zone_height $row_height]
set core_height  [expr { $south_margin + $zone_rows + $strip_height }]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set margin_x    [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y    [snap_up $::env(CORE_MARGIN) $row_height]
set die_width   [expr { $core_width + 2 * $margin_x }]
set die_height  [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::report "Partition outline      [format %.2f $zone_width] x [format %.2f $zone_height] um"
utl::report "Top cell area          [format %.0f $cell_area] um2 without buffers, [format %.0f $scan_area] um2 with scan flops"
utl::report "West margin, channel   [format %.2f $west_margin], [format %.2f $channel] um"
utl::report "South margin           [format %.2f $south_margin] um"
utl::report "Strip height           [format %.2f $strip_height] um (cells need [format %.1f $strip_cells])"
utl::report "Core                   [format %.2f $core_width] x [format %.2f $core_height] um"
utl::report "Die                    [format %.2f $die_width] x [format %.2f $die_height] um"
