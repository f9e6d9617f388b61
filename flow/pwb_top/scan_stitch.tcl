# ============================================================================
# scan_stitch.tcl : sixteen top chains through the partitions
# ============================================================================
# Top chain k enters the partition chain k mod 4 of u_zone<k div 4> and
# continues from its scan_out pin through a lockup latch into a segment of
# top flops, which ends at scan_out[k]. The strip is cut west to east into
# sixteen slices, one segment each, sized so that every chain has the same
# length. The chains are already stitched when scan_out[0] is driven by a
# flop, and the script then leaves them alone.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count   16
set zone_chains   4
set band_height   [expr {round(60.0 * $dbu)}]
set ::scan_lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::scan_tie_master    [[ord::get_db] findMaster sg13g2_tiehi]
set ::scan_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_Q"]
    $iterm connect $net
  }
  return $net
}

# Releases a pin held by a tie cell, and removes the cell once nothing else
# uses it.
proc scan_release {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} return
  $iterm_or_bterm disconnect
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
  }
  if {[llength $ties] == [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

proc scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set scan_out_first [$block findBTerm "scan_out\[0\]"]
set stitched 0
if {[$scan_out_first getNet] ne "NULL"} {
  foreach iterm [[$scan_out_first getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set stitched 1 }
  }
}
if {$stitched} {
  utl::report "Scan chains already stitched"
  return
}

# ----------------------------------------------------------------------------
# Scan flops, clock branches and synchronizer pairs
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] == 0} { error "no scan flops to stitch" }

# A flop belongs to the clk_cfg branch when its clock traces back through
# buffers to the test clock mux.
set cfg_mux [$block findInst u_clocks.u_cfg_clock_mux.u_cell]
if {$cfg_mux eq "NULL"} { error "test clock mux u_clocks.u_cfg_clock_mux.u_cell not found" }
set cfg_root [[$cfg_mux findITerm X] getNet]
set core_root [[$block findBTerm clk_core] getNet]

# The clk_cfg divider stays off the chains, so that its early clock pin
# launches data to no other register. In shift it holds its own state.
set clock_sources {}
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend clock_sources $inst }
  }
}
foreach inst $clock_sources {
  set flops [lsearch -all -inline -not -exact $flops $inst]
  utl::report "Scan chains leave out [$inst getName], the source of clk_cfg"
}

proc clock_root {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set branch [dict create]
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict set branch [$inst getName] [expr {$root eq $cfg_root ? "cfg" : "core"}]
}

set follower [dict create]
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  foreach iterm [[scan_output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
      dict set follower [$inst getName] $load
    }
  }
  if {![dict exists $follower [$inst getName]]} {
    error "synchronizer stage [$inst getName] drives no second stage"
  }
}
set second_stages [lmap load [dict values $follower] { $load getName }]

# ----------------------------------------------------------------------------
# Segment lengths
# ----------------------------------------------------------------------------
# Partition chain lengths come from the partition's stitch (all equal when
# not given).
set zone_lengths [expr {[info exists ::env(TOP_ZONE_CHAIN_LENGTHS)] ? $::env(TOP_ZONE_CHAIN_LENGTHS) : {0 0 0 0}}]
set top_count [llength $flops]
set total $top_count
foreach length $zone_lengths { incr total [expr {$length * $chain_count / $zone_chains}] }
set targets {}
set remaining $top_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set zone_length [lindex $zone_lengths [expr {$chain % $zone_chains}]]
  if {$chain == $chain_count - 1} {
    set length $remaining
  } else {
    set length [expr {max(1, round(double($total) / $chain_count) - $zone_length)}]
  }
  lappend targets $length
  incr remaining -$length
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Units of one or two flops (a synchronizer pair) are sorted west to east and
# cut into slices of the target lengths.
set units {}
foreach inst $flops {
  if {[$inst getName] in $second_stages} continue
  set members [list $inst]
  if {[dict exists $follower [$inst getName]]} { lappend members [dict get $follower [$inst getName]] }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}
set units [lsort -integer -index 0 $units]

set slices {}
set index 0
set count 0
set boundary 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr boundary [lindex $targets $chain]
  set slice {}
  while {$index < [llength $units] && ($count < $boundary || $chain == $chain_count - 1)} {
    set unit [lindex $units $index]
    lappend slice $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }
  lappend slices $slice
}

# Within a slice the clk_cfg flops come first, then the clk_core flops, each
# in a serpentine of 60 um bands from south to north, so that a chain
# changes branch at most once.
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The scan enable joins every top flop after the port's input buffer.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm X] getNet]
  }
}

proc lockup {block name data_net clock_net target_inst} {
  set latch [odb::dbInst_create $block $::scan_lockup_master $name]
  set tie   [odb::dbInst_create $block $::scan_tie_master "${name}_tie"]
  set tie_net [scan_net $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set out_net [scan_net $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  lassign [$target_inst getLocation] x y
  scan_place $latch $x $y
  scan_place $tie $x $y
  return $out_net
}

foreach inst $clock_sources {
  scan_release [$inst findITerm SCE]
  scan_release [$inst findITerm SCD]
  [$inst findITerm SCE] connect $enable_net
  [$inst findITerm SCD] connect [scan_output_net $inst]
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set zone [$block findInst "u_zone[expr {$chain / $zone_chains}]"]
  set zone_pin [$zone findITerm "scan_out\[[expr {$chain % $zone_chains}]\]"]
  set zone_net [$zone_pin getNet]
  if {$zone_net eq "NULL"} {
    set zone_net [scan_net $block "zone_scan_out_$chain"]
    $zone_pin connect $zone_net
  }
  set zone_clock [[$zone findITerm clk_core] getNet]

  set cfg_units {}
  set core_units {}
  foreach unit [lindex $slices $chain] {
    if {[dict get $branch [[lindex $unit 2 0] getName]] eq "cfg"} { lappend cfg_units $unit } else { lappend core_units $unit }
  }
  set members [concat [serpentine $cfg_units $band_height] [serpentine $core_units $band_height]]

  # The partition's last flop is clocked inside the partition, so its output
  # is held for half a cycle by a latch on the top clock.
  set previous [lockup $block "scan_lockup_${chain}_zone" $zone_net $zone_clock [lindex $members 0]]
  incr lockups
  set previous_branch core
  set previous_inst ""
  foreach inst $members {
    set inst_branch [dict get $branch [$inst getName]]
    if {$previous_inst ne "" && $inst_branch ne $previous_branch} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set previous [lockup $block "scan_lockup_${chain}_branch" $previous $clock_net $inst]
      incr lockups
    }
    scan_release [$inst findITerm SCE]
    scan_release [$inst findITerm SCD]
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
    set previous_branch $inst_branch
    set previous_inst $inst
  }

  # scan_out is tied low in the RTL. The tie goes and a port buffer takes
  # the last flop's output.
  set out [$block findBTerm "scan_out\[$chain\]"]
  scan_release $out
  set port_net [scan_net $block "scan_out\[$chain\]"]
  $out connect $port_net
  set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$out getBPins] 0] getBBox]
  scan_place $buffer [[$block getCoreArea] xMin] [$pin_box yMin]

  set zone_length [lindex $zone_lengths [expr {$chain % $zone_chains}]]
  utl::report [format "Scan chain %2d: %4d top flops + %4d in u_zone%d, %s to %s" $chain [llength $members] \
    $zone_length [expr {$chain / $zone_chains}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
utl::report "Scan lockup latches: $lockups"
