# ============================================================================
# route_diodes.tcl : antenna diodes at partition and SRAM inputs
# ============================================================================
# check_antennas sees neither the top's metal on a partition input nor the
# wire inside an SRAM, so such nets can break the ratio in the GDS while it
# passes. A diode is placed beside each partition input, beside each gate
# that an input drives and beside each SRAM input, before global routing.
# A diode counts only from the metal that joins it, so each one stands next
# to the pin that it guards.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} { error "route_diodes: no sg13g2_antennanp" }

# SRAM pins face a keep-out strip of 10 um (macros.tcl)
set sram_offset [expr {round(10.5 * $dbu)}]

# The hook runs inside a proc of the stage, so the serial is global.
set ::diode_serial 0
proc place_diode {net x y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  while {[$block findInst "diode_in_$::diode_serial"] ne "NULL"} { incr ::diode_serial }
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y)))}]
  set inst [odb::dbInst_create $block $master "diode_in_$::diode_serial"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Partition inputs and their gates
# ----------------------------------------------------------------------------
set pin_diodes  0
set gate_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  place_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr pin_diodes
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
    lassign [[$load getInst] getLocation] x y
    place_diode $net $x $y
    incr gate_diodes
  }
}

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------
set sram_diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      set y [expr {[$macro_box yMin] - $sram_offset - [$diode getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $sram_offset}]
    }
    place_diode $net $x $y
    incr sram_diodes
  }
}
utl::report "Antenna diodes: $pin_diodes at partition inputs, $gate_diodes at their gates, $sram_diodes at SRAM inputs"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] route_layers.tcl]
