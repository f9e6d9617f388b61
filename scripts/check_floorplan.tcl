# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl, with ZONE_RESULTS (the ORFS
# results folder) and optionally ZONE_CONFIG and ZONE_PLACED set.

set results   $::env(ZONE_RESULTS)
set config    [expr {[info exists ::env(ZONE_CONFIG)] ? $::env(ZONE_CONFIG) : "flow/pwb_zone/config.mk"}]
set placed_db [expr {[info exists ::env(ZONE_PLACED)] ? $::env(ZONE_PLACED) : "$results/3_place.odb"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 53.0
set utilization_tolerance 3.0
set chain_count 4
set chain_spread 8
set max_layer Metal5
set supply_layer TopMetal1
set min_keepout 10.0
set spine_edge 210.0
set row_height 3.78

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

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
judge {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer} \
  "MAX_ROUTING_LAYER is $max_layer in $config"

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
judge {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "utilization %.1f%% at the floorplan (target %.0f%% +- %.0f)" $utilization $target_utilization $utilization_tolerance]
puts [format "  core %.2f x %.2f um, cells and macros %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $used]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
read_db $placed_db
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macro column, orientation and keep-outs
# ----------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  }
}
judge {[lsort [dict keys $macros]] eq {u_even_high u_even_low u_mask u_odd_high u_odd_low}} \
  "five SRAM macros: [lsort [dict keys $macros]]"

set expected {u_even_low MX u_even_high R0 u_odd_low MX u_odd_high R0 u_mask R0}
dict for {name orientation} $expected {
  if {![dict exists $macros $name]} continue
  set inst [dict get $macros $name]
  judge {[$inst getOrient] eq $orientation} "$name orientation [$inst getOrient] (expected $orientation)"
  judge {[microns [expr {[$core xMax] - [[$inst getBBox] xMax]}]] < 0.5} \
    "$name flush with the east core edge"
}

# The column fills the northeast corner, so its top macro meets the north
# core edge within one row.
if {[dict exists $macros u_odd_high]} {
  set gap [microns [expr {[$core yMax] - [[[dict get $macros u_odd_high] getBBox] yMax]}]]
  judge {$gap >= 0 && $gap < $row_height} [format "u_odd_high within a row of the north core edge (%.2f um)" $gap]
}

foreach {lower upper} {u_even_low u_even_high u_odd_low u_odd_high} {
  if {![dict exists $macros $lower] || ![dict exists $macros $upper]} continue
  set low_box [[dict get $macros $lower] getBBox]
  set high_box [[dict get $macros $upper] getBBox]
  set channel [microns [expr {[$high_box yMin] - [$low_box yMax]}]]
  judge {$channel > 0} [format "%s faces %s across a %.1f um channel" $lower $upper $channel]
}

# Every macro sits in a full keep-out that reaches past its north, south
# and west edges, or up to the core edge where the macro is closer to it.
dict for {name inst} $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set area [$blockage getBBox]
    set north [expr {[$area yMax] >= [$core yMax] ? $dbu * $min_keepout : [$area yMax] - [$box yMax]}]
    set margin [expr {min([$box xMin] - [$area xMin], [$box yMin] - [$area yMin], $north)}]
    if {[$area xMax] >= [$box xMax] - 1 && [microns $margin] >= $min_keepout} { set covered 1 }
  }
  judge $covered "$name has a keep-out of at least $min_keepout um"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# North pins stand west of the column, since nothing lies north of it.
set column_x [$die xMax]
dict for {name inst} $macros {
  set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
}
set max_level [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} { lappend wrong "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $max_level} {
    lappend wrong "$name on [$layer getName]"
  }
  if {[string match zone_* $name]} {
    if {[$box yMin] != [$die yMin]} { lappend wrong "$name off the south edge" }
  } else {
    if {[$box yMax] != [$die yMax]} { lappend wrong "$name off the north edge" }
    if {[$box xMax] > $column_x} { lappend wrong "$name over the macro column" }
    if {$name in {clk_core rst_core_n} && [microns [$box xMax]] > $spine_edge} {
      lappend wrong "$name not above the spine"
    }
  }
}
judge {[llength $wrong] == 0} "$pin_count signal pins on their sides and layers [lrange $wrong 0 9]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is traced from scan_in[k] through scan-data pins, passing through
# any buffers that placement added, until a net reaches a scan_out port.
proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[next_scan_pins [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {[reaches_scan_out [[$inst findITerm X] getNet]]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chained 0
set bad_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend lengths 0; continue }
  set length 0
  set last ""
  set loads [next_scan_pins [$bterm getNet]]
  while {[llength $loads] == 1 && $length <= $scan_flops} {
    set last [lindex $loads 0]
    incr length
    set loads [next_scan_pins [[$last findITerm Q] getNet]]
  }
  if {$last eq "" || ![reaches_scan_out [[$last findITerm Q] getNet]]} {
    lappend bad_ends "chain $chain does not reach a scan_out port"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend bad_ends "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge {[llength [lsearch -all -not $lengths 0]] == $chain_count} "$chain_count scan chains, lengths $lengths"
judge {$spread <= $chain_spread} "chains balanced within $chain_spread flops (spread $spread)"
judge {$chained == $scan_flops} "$chained of $scan_flops scan flops in chains"
judge {[llength $bad_ends] == 0} "chain ends [join $bad_ends {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  error "$failures floorplan or scan targets missed"
}
puts "All floorplan and scan targets met"
