# ============================================================================
# cts_post.tcl : SRAM clocks, mouth buffers and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_fanout 8

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each pin joins the nearest leaf net of the tree that still has room under
# the fanout limit, so the macro is clocked with its neighbouring registers.
# Leaves are the buffered nets below clk_core, found through buffers only,
# so that no macro lands behind a clock gate.
set leaves {}
set pending [list [$block findNet clk_core]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    incr sinks
    if {[string match sg13g2_buf* [$master getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} { lappend leaves [list $net $driver $sinks] }
}

foreach entry $::zone_sram_clock_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks >= $max_fanout} continue
    lassign [$driver getLocation] x y
    # Registers across the macro are far away for a wire, however close.
    set distance [expr {abs($x - $pin_x) + 4 * abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf net with room for [$inst getName]/$pin" }
  set net [lindex $best 0]
  $iterm connect $net
  set index [lsearch -exact $leaves $best]
  lset leaves $index 2 [expr {[lindex $best 2] + 1}]
  puts [format "SRAM clock %s/%s on %s (%d sinks), driver %.0f um away" [$inst getName] $pin \
    [$net getName] [expr {[lindex $best 2] + 1}] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Detours round the macro column, tree nets included
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] mouth_buffers.tcl]
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# ----------------------------------------------------------------------------
# SDC_FILE is unset in this stage, so the flow passes the path as ZONE_FLOW_SDC.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(ZONE_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
