# ============================================================================
# eco.tcl : timing and electrical repair on the routed partition
# ============================================================================
# Run by make through ORFS's run target, once per step (ZONE_ECO_STEP):
#   before  extract the routed database and report
#   repair  repair against that extraction, legalize and route the changes
#   after   extract the repaired database and report
# extract_parasitics drops the router's patches, so no session that
# extracts writes the database, and the repair reads the SPEF instead.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] eco_common.tcl]
set step $::env(ZONE_ECO_STEP)
set spef_before $::env(RESULTS_DIR)/5_eco_before.spef
set spef_after  $::env(RESULTS_DIR)/5_eco_after.spef

proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_spefs $spef
}

# Antenna diodes leave the netlist while fanout is judged, because the
# sign-off limit of 8 counts logic loads only. Only nets with more pins
# than the given limit lose theirs, so that every other load keeps the
# diodes' pin capacitance. Each diode is recorded with the nearest gate on
# its net, and goes back onto that gate's net.
proc detach_diodes {limit} {
  set diodes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set gates {}
    set cells {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend cells $iterm
      } else {
        lappend gates $iterm
      }
    }
    if {$cells eq "" || [llength $gates] + [llength $cells] <= $limit} continue
    foreach iterm $cells {
      lassign [[$iterm getInst] getLocation] x y
      set gate ""
      set nearest ""
      foreach sink $gates {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set gate $sink
        }
      }
      $iterm disconnect
      lappend diodes [list $iterm $gate $net]
    }
  }
  return $diodes
}

# Limit of the first driver over its fanout limit, or none
proc fanout_limit {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -scenes [lindex $::env(CORNERS) 0]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(\d+)\s+\d+.*\(VIOLATED\)} $line -> limit]} { return $limit }
  }
  return ""
}

proc attach_diodes {diodes} {
  foreach entry $diodes {
    lassign $entry iterm gate net
    if {$gate ne "" && [$gate getNet] ne "NULL"} { set net [$gate getNet] }
    $iterm connect $net
  }
}

proc count_violators {kind} {
  set count 0
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -$kind -violators -scenes $corner
    set text [sta::redirect_string_end]
    set lines [lsearch -all -regexp [split $text "\n"] {\(VIOLATED\)}]
    set count [expr {max($count, [llength $lines])}]
  }
  return $count
}

# Setup at the slow corner, hold at each, then the electrical limits and
# antennas, as lines that the run record quotes. Fanout comes last, once
# the diodes are detached.
proc report_eco {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} continue
      puts [format "ECO %s %s %s: WNS %.4f ns at %s" $label $corner $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
  foreach side {max min} check {setup hold} {
    puts [format "ECO %s %s: %d endpoints failing over both corners" $label $check \
      [sta::endpoint_violation_count $side]]
  }
  set first [lindex $::env(CORNERS) 0]
  foreach kind {max_slew max_capacitance} {
    puts [format "ECO %s %s: %d pins over" $label $kind [count_violators $kind]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $first
  set limits [sta::redirect_string_end]
  sta::redirect_string_begin
  set antenna_nets [check_antennas]
  sta::redirect_string_end
  detach_diodes 0
  puts [format "ECO %s max_fanout: %d pins over" $label [count_violators max_fanout]]
  puts [format "ECO %s antennas: %d nets" $label $antenna_nets]
  puts -nonewline $limits
  report_check_types -max_fanout -violators -scenes $first
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
if {$step eq "before"} {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  extract_to $spef_before
  report_eco before
  exit
}

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------
if {$step eq "after"} {
  load_design 5_eco.odb 5_eco.sdc
  set_propagated_clock [all_clocks]
  extract_to $spef_after
  report_eco after
  exit
}

# ----------------------------------------------------------------------------
# Repair on the extracted loads
# ----------------------------------------------------------------------------
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $spef_before
scale_layer_rc $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]

# Each net's pins and their places, to find the nets that repair touched
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Every global reroute of this stage, including those of the antenna
# rounds, keeps to Metal3 and above, with Metal2 only at the pins. On Metal2
# the incremental route ran nets for up to 480 um, which broke the Metal2
# antenna ratio, and the router joined the diodes that repair then placed
# through Metal3. The detailed router keeps the flow's layers.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reroute_layers Metal3-$::env(MAX_ROUTING_LAYER)
remove_fillers
set_routing_layers -signal $reroute_layers
global_route -start_incremental
set limit [fanout_limit]
set diodes {}
if {$limit ne ""} { set diodes [detach_diodes $limit] }

# Early clock leaves. The tree stage balances on the placement estimate,
# which reads long clock wires slow. In run zone-route-10 one leaf behind
# the mouth copy clkbuf_7_61_0_clk_core_regs_mouth1, 580 um from it, clocked
# its eight MBIST capture registers at 1.281 ns once extracted, 0.32 ns
# before the median and 0.125 ns before any other of the 5,718 registers,
# and that set the flat clock skew (0.744 ns against 0.7). Every other
# register lay within 0.19 ns below the median. A leaf whose registers'
# mean lies more than clock_pad_early below the median gets buffers ahead of
# its driver, one for each clock_pad_step of the gap, four at most, and
# repair then sees the new clock. A buf_1 ahead of a buf_16 measured 0.17 ns
# once routed at the top; buf_2 drives harder, and from 0.12 to 0.20 ns a
# buffer the leaf still lands inside the body of the spread.
set clock_pad_early 0.25
set clock_pad_step  0.15
# Latest rising arrival in ns over the loaded corners, from the pin's paths
proc clock_sink_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  if {$latest eq ""} { error "no clock arrival at [get_full_name $pin]" }
  return $latest
}
# Registers only: the macros hang on buffers of their own.
proc is_clock_sink {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_dff* $master]}]
}
sta::worst_slack_cmd max
set leaves [dict create]
set sink_arrivals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[is_clock_sink [$iterm getInst]]} { lappend sinks [clock_sink_arrival $iterm] }
  }
  if {![llength $sinks]} continue
  lappend sink_arrivals {*}$sinks
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
  dict set leaves [$driver getName] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
}
set sink_arrivals [lsort -real $sink_arrivals]
set clock_median [lindex $sink_arrivals [expr {[llength $sink_arrivals] / 2}]]
puts [format "Clock leaves: %d registers from %.3f to %.3f ns, median %.3f ns" [llength $sink_arrivals] \
  [lindex $sink_arrivals 0] [lindex $sink_arrivals end] $clock_median]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set padded 0
dict for {name mean} $leaves {
  set gap [expr {$clock_median - $mean}]
  if {$gap <= $clock_pad_early} continue
  set count [expr {max(1, min(4, round($gap / $clock_pad_step)))}]
  set driver [$block findInst $name]
  set input [$driver findITerm A]
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $pad_master "clock_pad_${padded}_$i"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set upstream [$input getNet]
    set net [odb::dbNet_create $block "clock_pad_${padded}_${i}_net"]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $net
    $input connect $net
  }
  puts [format "Clock pad %s: registers %.3f ns, %.3f ns before the median, %d buffers" $name $mean $gap $count]
  incr padded
}
puts "Clock leaves padded: $padded"

# repair_design cannot rebuild a routed net from its wires (RSZ-0074), so it
# buffers on Steiner trees of the placement. repair_timing takes the
# extracted loads of a routed design by itself.
foreach port [unbuffered_ports] { buffer_port $port sg13g2_buf_2 }
est::set_parasitics_src placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ZONE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ZONE_ECO_HOLD_MARGIN) -verbose
attach_diodes $diodes

# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every changed net go, so that the router lays them afresh.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts "ECO nets rerouted: $changed"
global_route -end_incremental
set_routing_layers -signal $signal_layers

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  set_routing_layers -signal $reroute_layers
  repair_antennas
  set_routing_layers -signal $signal_layers
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
