# ============================================================================
# grid_shapes.tcl : supply wires, pins and via cuts of a database
# ============================================================================
# openroad -exit scripts/grid_shapes.tcl, with GRID_ODB (the database that
# was analysed) and GRID_TABLE (the table to write), in microns.

if {![file readable $::env(GRID_ODB)]} {
  error "GRID_ODB: $::env(GRID_ODB) does not exist"
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }]
}

set table [open $::env(GRID_TABLE) w]
puts $table [join {kind net layer x0 y0 x1 y1 cuts} \t]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]

  # Pins become plain wires in the analysis, where the sources feed them
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $table [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box] 0] \t]
      }
    }
  }

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $table [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box] 0] \t]
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set cuts {}
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} { dict incr cuts [[$shape getTechLayer] getName] }
      }
      dict for {layer count} $cuts {
        puts $table [join [list via $name $layer {*}[microns $box] $count] \t]
      }
    }
  }
}
close $table
