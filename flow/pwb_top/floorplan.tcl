# ============================================================================
# floorplan.tcl : partitions, keep-outs, pins and scan flops
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}
proc dbu { um } {
  return [ord::microns_to_dbu $um]
}

# ----------------------------------------------------------------------------
# Partitions, west to east along the south edge
# ----------------------------------------------------------------------------

set zones {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pwb_zone" } {
    lappend zones [$inst getName]
  }
}
set zones [lsort -dictionary $zones]

set site_width  0.48
set row_height  3.78
set channel     [expr { floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width }]
set west_margin [expr { ceil($::env(WEST_MARGIN) / $site_width) * $site_width }]
set zone_x      [expr { [um [$core xMin]] + $west_margin }]
set zone_y      [expr { [um [$core yMin]] + $::env(SOUTH_MARGIN_ROWS) * $row_height }]

foreach name $zones {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [dbu $zone_x] [dbu $zone_y]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  utl::report "$name at ([format %.2f $zone_x], [format %.2f $zone_y]) R0"
  set zone_x [expr { $zone_x + [um [[$inst getMaster] getWidth]] + $channel }]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The partition's own step, which also stops on any flop left plain. It must
# come before the power grid, where scan replacement crashes on this kit.
source [file join [file dirname [file normalize [info script]]] .. pwb_zone scan_replace.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set placed {}

proc place_port { name layer x y size } {
  upvar placed placed
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
  lappend placed $name
}

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Zone ports sit directly below the partition pin that each one feeds.
set die_south [um [$die yMin]]
foreach name [ports_matching {zone*}] {
  regexp {^zone(\d+)_(.*)$} $name -> index rest
  set inst  [$block findInst u_zone$index]
  set iterm [$inst findITerm zone_$rest]
  if { $inst == "NULL" || $iterm == "NULL" } {
    utl::error FLW 3 "no partition pin for port $name"
  }
  set box [$iterm getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  place_port $name Metal2 $x $die_south {0.24 1.2}
}

# Fabric master, centred on the north edge
set fabric      [ports_matching {fab_*}]
set pitch       1.44
set die_north   [um [$die yMax]]
set centre      [expr { ([um [$die xMin]] + [um [$die xMax]]) / 2 }]
set x           [expr { floor(($centre - [llength $fabric] * $pitch / 2) / $site_width) * $site_width }]
foreach name $fabric {
  place_port $name Metal4 $x $die_north {0.24 1.2}
  set x [expr { $x + $pitch }]
}

# Clock, resets, test and AXI4-Lite, upward from the southwest corner
set west [concat {clk_core rst_core_n rst_cfg_n test_mode scan_en} \
            [ports_matching {scan_in* scan_out*}] {clk_cfg_phase irq} [ports_matching {cfg_*}]]
set die_west [um [$die xMin]]
set y [expr { ceil(([um [$core yMin]] + 4.0) / 0.42) * 0.42 }]
foreach name $west {
  place_port $name Metal3 $die_west $y {1.2 0.24}
  set y [expr { $y + 0.84 }]
}

set missing {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 4 "ports without a side: [lrange $missing 0 9]"
}
utl::report "Placed [llength $placed] pins"
