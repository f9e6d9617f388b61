# ============================================================================
# place_hold.tcl : fabric port held and B loop gathered
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set die        [$block getDieArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]

# ----------------------------------------------------------------------------
# Registers on the fab_ nets
# ----------------------------------------------------------------------------

array set pin_x {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { ![string match fab_* [$bterm getName]] || $net == "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && ![info exists pin_x($inst)] } {
      set pin_x($inst) [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers in rows under the pins
# ----------------------------------------------------------------------------

# Registers go west to east in the order of their pins, dealt over enough
# rows that neighbours in one row stand a register width apart. They are
# fixed for global placement only, so that the B loop and the arbiter's last
# stage are drawn to the fabric pins. place_release.tcl frees them.
set widest 0
foreach inst [array names pin_x] {
  set widest [expr { max($widest, [[$inst getMaster] getWidth]) }]
}
set pin_pitch [ord::microns_to_dbu 1.44]
set rows      [expr { int(ceil(double($widest) / $pin_pitch)) }]
set top_row   [expr { [$core yMax] - $::env(PORT_FLOP_GAP_ROWS) * $row_height }]

# The array's keys are database handles, whose text holds an address that
# differs from one session to the next, so registers under the same pin
# are first put in the order of their names. Otherwise the placement does
# not repeat.
set order [lsort -integer -index 1 [lsort -dictionary -index 2 \
  [lmap inst [array names pin_x] { list $inst $pin_x($inst) [$inst getName] }]]]
set index 0
foreach entry $order {
  lassign $entry inst x
  set row [expr { $index % $rows }]
  set x   [expr { $x - [[$inst getMaster] getWidth] / 2 }]
  set x   [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
  set y   [expr { $top_row - ($row + 1) * $row_height }]
  $inst setOrient [expr { ($y - [$core yMin]) / $row_height % 2 ? "MX" : "R0" }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::report "Held $index fabric port registers in $rows rows under the fab_ pins"

# ----------------------------------------------------------------------------
# B loop cells
# ----------------------------------------------------------------------------

# Synthesis is flat, so only registers keep their unit's name. Each of them
# is a seed, for the centre or not.
set centre_units {u_tracker.* u_epochs.* u_barrier.* u_read_issue.* u_rdata.* u_errors.*
                  u_arbiter.u_fabric_stage.*}

array set label {}
set unlabelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set label($inst) outside
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  if { [$master isSequential] } {
    set label($inst) outside
    foreach pattern $centre_units {
      if { [string match $pattern [$inst getName]] } {
        set label($inst) centre
        break
      }
    }
  } else {
    lappend unlabelled $inst
  }
}

# ----------------------------------------------------------------------------
# Logic between the registers
# ----------------------------------------------------------------------------

# Each gate takes the label held by most of its labelled neighbours, one
# logic level a round. Clock, reset and scan enable nets are skipped by their
# fanout.
set max_fanout 40
for { set round 0 } { $round < 12 && [llength $unlabelled] > 0 } { incr round } {
  set decided {}
  set waiting {}
  foreach inst $unlabelled {
    array set votes {centre 0 outside 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pins [$net getITerms]
      if { [llength $pins] > $max_fanout } {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if { $other ne $inst && [info exists label($other)] } {
          incr votes($label($other))
        }
      }
    }
    if { $votes(centre) + $votes(outside) == 0 } {
      lappend waiting $inst
    } else {
      lappend decided $inst [expr { $votes(centre) > $votes(outside) ? "centre" : "outside" }]
    }
  }
  foreach {inst side} $decided {
    set label($inst) $side
  }
  set unlabelled $waiting
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if { [info exists label($inst)] && $label($inst) eq "centre" && [$inst getPlacementStatus] ne "FIRM" } {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr { $member_area + [ord::dbu_to_microns [$master getWidth]] \
                                         * [ord::dbu_to_microns [$master getHeight]] }]
  }
}

# ----------------------------------------------------------------------------
# Window at the strip centre
# ----------------------------------------------------------------------------

# A GPL region cannot hold these cells, because the placer counts the four
# partitions against the region's own area (GPL-0302, then GPL-0305). The
# strip's ends are blocked instead, above a band along the partitions where
# each one's bus logic stays. place_release.tcl removes the blockages
# before repair.
set strip_south 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set strip_south [expr { max($strip_south, [[$inst getBBox] yMax]) }]
  }
}
set band_north    [expr { $strip_south + [ord::microns_to_dbu $::env(WINDOW_SOUTH_BAND)] }]
set window_height [ord::dbu_to_microns [expr { [$core yMax] - $band_north }]]
set window_width  [expr { $member_area / ($::env(WINDOW_UTILIZATION) * $window_height) }]
set centre_x      [expr { ([$die xMin] + [$die xMax]) / 2 }]
set half_width    [ord::microns_to_dbu [expr { $window_width / 2 }]]
set window_west   [expr { max([$core xMin], $centre_x - $half_width) }]
set window_east   [expr { min([$core xMax], $centre_x + $half_width) }]

foreach {west east} [list [$core xMin] $window_west $window_east [$core xMax]] {
  if { $east > $west } {
    odb::dbBlockage_create $block $west $band_north $east [$core yMax]
  }
}

# The channels between the partitions are blocked too, or the window's
# overflow lands there, a millimetre from its logic.
set zone_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach west_zone [lrange $zone_boxes 0 end-1] east_zone [lrange $zone_boxes 1 end] {
  odb::dbBlockage_create $block [lindex $west_zone 2] [lindex $west_zone 1] \
    [lindex $east_zone 0] [lindex $west_zone 3]
}

# ----------------------------------------------------------------------------
# Keep-out over the partitions' pin rows
# ----------------------------------------------------------------------------

# Each partition brings 347 Metal2 pins out on its north edge within
# 408 um. In the closing run closing-7 global routing overflowed, and the
# router's markers after repair gathered, in the strip's south band right
# over those pins, where the top's cells took the same Metal2 and Metal3
# tracks for their own pin access. No cell is placed within
# PIN_KEEPOUT_HEIGHT of the edge over the span of a partition's pins,
# widened by PIN_KEEPOUT_MARGIN on each side, so that the pins' wires leave
# the edge before they meet cell pins. These blockages hold through repair
# (place_release.tcl keeps them) and keep_out.tcl moves later cells out.
set keep_outs 0
if { $::env(PIN_KEEPOUT_HEIGHT) > 0 } {
  set keep_height [ord::microns_to_dbu $::env(PIN_KEEPOUT_HEIGHT)]
  set keep_margin [ord::microns_to_dbu $::env(PIN_KEEPOUT_MARGIN)]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
    set box [$inst getBBox]
    set west ""
    set east ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } { continue }
      set pin [$iterm getBBox]
      if { [$pin yMax] < [$box yMax] - [ord::microns_to_dbu 1] } { continue }
      if { $west eq "" || [$pin xMin] < $west } { set west [$pin xMin] }
      if { $east eq "" || [$pin xMax] > $east } { set east [$pin xMax] }
    }
    if { $west eq "" } {
      utl::error FLW 14 "no signal pin found on the north edge of [$inst getName]"
    }
    set west [expr { max([$core xMin], $west - $keep_margin) }]
    set east [expr { min([$core xMax], $east + $keep_margin) }]
    odb::dbBlockage_create $block $west [$box yMax] $east [expr { [$box yMax] + $keep_height }]
    utl::report [format "Pin keep-out over %s: x %.1f to %.1f um, %.1f um high" [$inst getName] \
      [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] $::env(PIN_KEEPOUT_HEIGHT)]
    incr keep_outs
  }
}

utl::report [format "Window %.1f x %.1f um from x %.1f for %d cells of %.0f um2, %d left unlabelled" \
  [ord::dbu_to_microns [expr { $window_east - $window_west }]] $window_height \
  [ord::dbu_to_microns $window_west] [llength $members] $member_area [llength $unlabelled]]
