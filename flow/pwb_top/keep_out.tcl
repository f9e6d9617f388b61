# ============================================================================
# keep_out.tcl : repair cells moved off the partitions and channels
# ============================================================================
# Repair buffers long nets along their Steiner trees, and those cross the
# partitions. The partitions and the channels between them are blocked, and
# a buffer deep inside a partition lies beyond the legalizer's reach
# (DPL-0036), so every cell whose origin falls in a blockage is first moved
# to the nearest free edge: north into the strip, south into the margin, or
# sideways. A spot that falls in a further blockage, such as the pin-access
# keep-out north of each partition, is carried on past it in the same
# direction: in run top-route-20 a repair buffer at the north edge of
# u_zone2, whose north spot lay in that keep-out, went to the south margin
# instead, 1.6 mm away, and its path read -1.17 ns on the extraction.

# The blockage that holds a cell origin, or ""
proc holding_blockage { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return $box
    }
  }
  return ""
}

proc inside_blockage { boxes x y } {
  return [expr { [holding_blockage $boxes $x $y] ne "" }]
}

# The first spot out of box, in direction north, south, west or east, that
# no blockage holds
proc spot_beyond { boxes box direction x y width height } {
  while { $box ne "" } {
    lassign $box x0 y0 x1 y1
    switch $direction {
      north { set y $y1 }
      south { set y [expr { $y0 - $height }] }
      west  { set x [expr { $x0 - $width }] }
      east  { set x $x1 }
    }
    set box [holding_blockage $boxes $x $y]
  }
  return [list $x $y]
}

proc move_out_of_blockages {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 } {
        continue
      }
      set best ""
      foreach direction {north south west east} {
        lassign [spot_beyond $boxes $box $direction $x $y [$master getWidth] [$master getHeight]] sx sy
        if { $sx < [$core xMin] || $sy < [$core yMin] || $sx > [$core xMax] - [$master getWidth] \
               || $sy > [$core yMax] - [$master getHeight] } {
          continue
        }
        set distance [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $best eq "" || $distance < [lindex $best 2] } {
          set best [list $sx $sy $distance]
        }
      }
      if { $best ne "" } {
        $inst setLocation [lindex $best 0] [lindex $best 1]
        incr moved
      }
      break
    }
  }
  utl::report "Moved $moved cells out of the partitions and channels"
}
