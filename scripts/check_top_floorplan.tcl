# ============================================================================
# check_top_floorplan.tcl : top die, margins, channels and strip
# ============================================================================
# openroad -exit scripts/check_top_floorplan.tcl, with TOP_FLOORPLAN (the
# floorplan database) and TOP_PLACED (a placed or later database) set.

foreach name {TOP_FLOORPLAN TOP_PLACED} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name is not set or does not exist"
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set zone_count     4
set channel_limit  40.0
set west_minimum   100.0
set south_rows     12
set strip_floor    400.0
set strip_density  0.40
set cell_growth    1.2
set margin_minimum 25.0

set failures 0
proc judge {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Area of the standard cells whose centre lies in a box. Filler is left
# out, so that a routed database reads as its placement.
proc cell_area_in {block left low right high} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x < $right && $y >= $low && $y < $high} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Floorplan database
# ----------------------------------------------------------------------------
read_db $::env(TOP_FLOORPLAN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

set core_left  [microns [$core xMin]]
set core_low   [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_high  [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pwb_zone"} {
    lappend zones [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set zones [lmap entry [lsort -real -index 0 $zones] { lindex $entry 1 }]
judge {[llength $zones] == $zone_count} "$zone_count partitions placed ([llength $zones] found)"
if {![llength $zones]} { error "no pwb_zone instance in $::env(TOP_FLOORPLAN)" }

# ----------------------------------------------------------------------------
# Partitions in a row along the south edge
# ----------------------------------------------------------------------------
set south_margin [expr {$south_rows * $row_height}]
set bottoms {}
foreach inst $zones {
  lappend bottoms [format %.2f [expr {[microns [[$inst getBBox] yMin]] - $core_low}]]
  judge {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    "[$inst getName] fixed in R0 ([$inst getOrient], [$inst getPlacementStatus])"
}
judge {[llength [lsort -unique $bottoms]] == 1 && abs([lindex $bottoms 0] - $south_margin) < 0.01} \
  [format "south margin %s um (%d rows, %.2f um)" [lsort -unique $bottoms] $south_rows $south_margin]

set first [[lindex $zones 0] getBBox]
set west [expr {[microns [$first xMin]] - $core_left}]
set west_target [expr {ceil($west_minimum / $site_width - 1e-6) * $site_width}]
judge {abs($west - $west_target) < 0.01} [format "west margin %.2f um (%.2f, %.0f um in whole sites)" $west $west_target $west_minimum]

set channel_target [expr {floor($channel_limit / $site_width + 1e-6) * $site_width}]
set channels {}
foreach left [lrange $zones 0 end-1] right [lrange $zones 1 end] {
  set gap [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
  lappend channels [list [$left getName] [$right getName] $gap]
  judge {$gap <= $channel_limit && abs($gap - $channel_target) < 0.01} \
    [format "channel %s to %s %.2f um (%.2f, at most %.0f um)" [$left getName] [$right getName] $gap $channel_target $channel_limit]
}

set east [expr {$core_right - [microns [[[lindex $zones end] getBBox] xMax]]}]
judge {abs($east) < 0.01} [format "%s flush with the east core edge (%.2f um)" [[lindex $zones end] getName] $east]

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
set strip_low [microns [[[lindex $zones 0] getBBox] yMax]]
set strip_height [expr {$core_high - $strip_low}]
set strip_rows [expr {$strip_height / $row_height}]
judge {$strip_height >= $strip_floor && abs($strip_rows - round($strip_rows)) < 1e-3} \
  [format "strip %.2f um high, %.0f rows (at least %.0f um)" $strip_height $strip_rows $strip_floor]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set strip_area [expr {$strip_height * $core_width}]
set planned [expr {$cell_growth * $cell_area / $strip_area}]
judge {$planned <= $strip_density} \
  [format "strip utilization %.1f%% at the floorplan, %.1f%% with %.0f%% growth (at most %.0f%%)" \
    [expr {100 * $cell_area / $strip_area}] [expr {100 * $planned}] [expr {100 * ($cell_growth - 1)}] [expr {100 * $strip_density}]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set margin_x [expr {$core_left - [microns [$die xMin]]}]
set margin_y [expr {$core_low - [microns [$die yMin]]}]
set margin_x_target [expr {ceil($margin_minimum / $site_width - 1e-6) * $site_width}]
set margin_y_target [expr {ceil($margin_minimum / $row_height - 1e-6) * $row_height}]
judge {abs($margin_x - $margin_x_target) < 0.01 && abs([microns [$die xMax]] - $core_right - $margin_x_target) < 0.01} \
  [format "core margin %.2f um east and west (%.2f)" $margin_x $margin_x_target]
judge {abs($margin_y - $margin_y_target) < 0.01 && abs([microns [$die yMax]] - $core_high - $margin_y_target) < 0.01} \
  [format "core margin %.2f um north and south (%.2f)" $margin_y $margin_y_target]
puts [format "  die %.2f x %.2f um, ratio %.2f:1, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}] $core_width [expr {$core_high - $core_low}]]

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
# Channels carry no signal, so no top cell may stand in one; the strip's
# placed density is reported against its plan.
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(TOP_PLACED)
set placed_block [[$placed getChip] getBlock]
foreach entry $channels {
  lassign $entry left_name right_name gap
  set left_box [[$placed_block findInst $left_name] getBBox]
  set right_box [[$placed_block findInst $right_name] getBBox]
  set area [cell_area_in $placed_block [microns [$left_box xMax]] [microns [$left_box yMin]] \
    [microns [$right_box xMin]] [microns [$left_box yMax]]]
  judge {$area == 0} [format "channel %s to %s holds %.1f um2 of cells" $left_name $right_name $area]
}
set placed_area [cell_area_in $placed_block $core_left $strip_low $core_right $core_high]
puts [format "  strip utilization %.1f%% placed (%.0f um2 of cells)" [expr {100 * $placed_area / $strip_area}] $placed_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  error "$failures top floorplan targets missed"
}
puts "All top floorplan targets met"
