# ============================================================================
# route_diodes.tcl : antenna diodes at the partition boundary
# ============================================================================
# The partition's abstract carries no antenna values, so nets that cross its
# edge can break the rule in the GDS while check_antennas passes. A diode is
# placed beside each partition input and beside each gate that a partition
# output drives, before global routing.

# The flow's 1.0 ns transition limit (flow.sdc) serves placement and the
# tree. From global routing on, nets take the Liberty's limit again: nets
# from the south margin to the strip cross a partition, where no buffer can
# stand, and at the first global routing of run top-route-9 a buffer that
# repair added could not be legalized (DPL-0036). A design limit above the
# Liberty's leaves the Liberty's.
set_max_transition 10.0 [current_design]

source $::env(TOP_HOOKS_DIR)/keep_out.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc place_diode {block master name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach zone [$block getInsts] {
  if {![[$zone getMaster] isBlock]} continue
  set zone_box [$zone getBBox]
  foreach iterm [$zone getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # inputs: beside the pin, outside the partition
    if {[$iterm isInputSignal]} {
      set y [expr {[$box yMin] > ([$zone_box yMin] + [$zone_box yMax]) / 2 ? [$zone_box yMax] + 1 * $dbu : [$zone_box yMin] - 5 * $dbu}]
      place_diode $block $diode "antenna_[$zone getName]_[incr count]" $net $x $y
      continue
    }

    # outputs: beside every gate that the pin drives
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      place_diode $block $diode "antenna_[$zone getName]_[incr count]" $net $x $y
    }
  }
}
utl::report "Antenna diodes at partition pins: $count"

# The top's own inputs are a hard block's inputs at the chip, and an input
# net has no driver inside the die to protect its metal. A diode stands
# beside each input pin whose net reaches a gate of the top, and beside
# each such gate. A net that reaches only partition pins has the diode
# placed above.
set core [$block getCoreArea]
set input_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
  set gates {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend gates $load }
  }
  if {[llength $gates] == 0} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  place_diode $block $diode "antenna_input_[incr input_count]" $net $x $y
  foreach load $gates {
    lassign [[$load getInst] getLocation] x y
    place_diode $block $diode "antenna_input_[incr input_count]" $net $x $y
  }
}
utl::report "Antenna diodes at top inputs and their gates: $input_count"

# The divider's output reaches the clk_cfg mux on a long Metal2 run. In
# the closing run closing-2 it broke the ratio at the mux's A0 (217.33
# against 200), and each round of the repair stage's antenna repair added
# a diode that left the pin's own metal unprotected. A diode stands beside
# each of the mux's clock inputs from the start, so that the router joins
# it to the pin on the same metal.
set clock_mux [$block findInst u_clocks.u_cfg_clock_mux.u_cell]
if {$clock_mux eq "NULL"} { error "route_diodes: no clk_cfg mux cell" }
lassign [$clock_mux getLocation] mux_x mux_y
foreach pin {A0 A1} {
  set net [[$clock_mux findITerm $pin] getNet]
  if {$net eq "NULL"} { error "route_diodes: clk_cfg mux $pin unconnected" }
  place_diode $block $diode "antenna_clock_mux_$pin" $net $mux_x $mux_y
}
utl::report "Antenna diodes at the clk_cfg mux: 2"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
move_out_of_blockages
detailed_placement
check_placement -verbose

# The stage's own repair after global routing legalizes its buffers with
# detailed_placement and no hook in between, and a buffer that it strings
# along a net across a partition lies beyond the legalizer's reach. In a
# trial with the wider window of config.mk, the last repair of the stage
# added two buffers on one net and one of them could not be legalized
# (DPL-0036). For the rest of the stage, detailed_placement first moves
# cells out of the blockages.
if { [info commands orfs_detailed_placement] eq "" } {
  rename detailed_placement orfs_detailed_placement
  proc detailed_placement { args } {
    move_out_of_blockages
    orfs_detailed_placement {*}$args
  }
}

# Layer adjustments are kept in the database from the floorplan, so the
# route stage's own are applied here.
source [file join [file dirname [info script]] route_layers.tcl]
