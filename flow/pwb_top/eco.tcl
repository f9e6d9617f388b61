# ============================================================================
# eco.tcl : repair of the routed top on extracted parasitics
# ============================================================================
# TOP_ECO_STEP names the session on TOP_ECO_DB: extract, repair, hold or
# capture.
# Extraction drops the router's patches from the database, so the
# session that writes the repaired database reads the extraction of the one
# before it. Repair runs twice, because each net that it changes is judged
# on its placement estimate until it is routed and extracted again. Repair
# loads both corners and the route stage's SDC, which carries flow_test.sdc
# and so times the test-mode reset bypass too. The hold session then loads
# the fast corner alone, so that clk_cfg's latency is that corner's. The
# capture session repairs hold once more with the capture SDC at the slow
# corner, since in shift and capture the test clock mux clocks u_regs from
# the divider tap, which the repair sessions pad, and the flow SDC does not
# time that: in run top-route-22 eight paths from the cfg_ ports into u_regs
# read -0.026 ns at sign-off, where the last capture-mode repair had been
# that of global routing. Run once on a copy of that run's closing
# database, the session put in 20 hold cells and the shift and capture
# SDCs read +0.07 ns on the flow's extraction.

source $::env(TOP_HOOKS_DIR)/keep_out.tcl
source $::env(TOP_HOOKS_DIR)/cts_balance.tcl
source [file join [file dirname $::env(TOP_HOOKS_DIR)] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
set step    $::env(TOP_ECO_STEP)
set reports $::env(REPORTS_DIR)

proc read_extraction { spef } {
  read_corner_spefs $spef
  set_propagated_clock [all_clocks]

  # With both corners loaded, clk_cfg takes the slow corner's latency up to
  # the divider at the fast corner too, so its hold is cut here as in
  # cts_repair.tcl and left to the hold sessions, which load one corner.
  if {[llength $::env(CORNERS)] > 1} {
    set_false_path -hold -to   [get_clocks clk_cfg]
    set_false_path -hold -from [get_clocks clk_cfg]
  }
}

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_extraction $spef
}

# The timer's own fanout count stops the session with a segmentation fault,
# so drivers with more loads than the kit's limit of 8 are counted from the
# database, antenna diodes aside.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
        incr loads
      }
    }
    if { $loads > 8 } {
      incr count
    }
  }
  return $count
}

# Pins over a limit at one corner, as the timer reads them
proc limit_violators {kind corner} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -scenes $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Next drive strength of a cell's kind that the flow may use, or none
proc stronger_master {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> base size]} { return "" }
  foreach step {2 4 8} {
    set candidate ${base}_[expr {$size * $step}]
    set master [[ord::get_db] findMaster $candidate]
    if {$master eq "NULL"} continue
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} { set allowed 0 }
    }
    if {$allowed} { return $candidate }
  }
  return ""
}

# repair_design judges a routed net on its placement estimate, which can
# read it well under the extracted load (the top's arbiter stage outputs
# at under 240 fF against 322 fF extracted). Drivers that the extraction
# still finds over the capacitance or slew limit are therefore upsized, or
# buffered at the driver where the kit has no stronger cell of their kind.
proc repair_extracted_loads {corner buffer} {
  set block [ord::get_db_block]
  set drivers {}
  foreach kind {max_capacitance max_slew} {
    foreach name [limit_violators $kind $corner] {
      set split [string last / $name]
      if {$split < 0} continue
      set inst_name [string range $name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      if {$inst eq "NULL"} { error "extracted load: no instance for $name" }
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} { dict set drivers [[$candidate getInst] getName]/[[$candidate getMTerm] getName] $candidate }
      }
    }
  }
  set resized 0
  set buffered 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set stronger [expr {[[$inst getMaster] isBlock] ? "" : [stronger_master $master]}]
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      utl::report "Extracted load: $name $master resized to $stronger"
      incr resized
      continue
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    # insert_buffer stops with a segmentation fault when it has to make up
    # the buffer's and the net's names itself, so both are given.
    set index 0
    while {[$block findInst eco_load_buffer_$index] ne "NULL" || [$block findNet eco_load_net_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell $buffer -location $location \
      -buffer_name eco_load_buffer_$index -net_name eco_load_net_$index
    utl::report "Extracted load: $name $master buffered with $buffer"
    incr buffered
  }
  utl::report "Extracted load: $resized drivers resized, $buffered buffered"
}

# Partition clock latency range (min and max) from its timing view
proc zone_clock_range {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set range {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} $side]
    if {![regexp $pattern $text -> value]} { error "no ${side}_clock_tree_path arc in $liberty" }
    lappend range $value
  }
  return $range
}

# The taps were balanced on the placement estimate, and arrived up to
# 0.5 ns apart once extracted. Early taps get more delay cells here, from
# the extracted arrivals. The target is the latest partition tap, each
# partition tap being its pin's arrival plus its view's mean latency. A
# register tap raises the target only where it lies more than half the
# partition's own spread above it, since the partitions' sinks spread over
# that range anyway. Padding every tap up to the late column06 raised the
# insertion to 5.111 ns in run top-route-5.
proc balance_partition_taps {rounds} {
  set block [ord::get_db_block]
  lassign [zone_clock_range $::env(TOP_ZONE_SLOW_LIB)] low high
  set zone_latency [expr {($low + $high) / 2.0}]
  set zone_taps {}
  set register_taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_u_zone* $name]} { lappend zone_taps $inst }
    if {[string match clock_tap_column* $name] || $name eq "clock_tap_margin"} { lappend register_taps $inst }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set measured [dict create]
    foreach tap $zone_taps {
      set pin [lsearch -inline [tree_sinks [[$tap findITerm X] getNet]] u_zone*/clk_core]
      dict set measured [$tap getName] [expr {[clock_arrival $pin] + $zone_latency}]
    }
    foreach tap $register_taps {
      dict set measured [$tap getName] [mean_arrival [tree_sinks [[$tap findITerm X] getNet]]]
    }
    if {$round == 0} {
      foreach tap $zone_taps {
        set value [dict get $measured [$tap getName]]
        if {![info exists target] || $value > $target} { set target $value }
      }
      foreach tap $register_taps {
        set reach [expr {[dict get $measured [$tap getName]] - ($high - $low) / 2.0}]
        if {$reach > $target} { set target $reach }
      }
    }
    set report [format "Tap balance round %d, target %.3f ns:" $round $target]
    set changed 0
    dict for {name value} $measured {
      append report [format " %s %+.3f" [string range $name 10 end] [expr {$value - $target}]]
      if {[pad_clock_tap [$block findInst $name] [expr {$target - $value}]]} { set changed 1 }
    }
    utl::report $report
    if {!$changed} break
  }
}

proc report_eco { label } {
  set reports $::env(REPORTS_DIR)
  utl::report "ECO $label, extracted"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  utl::report "ECO $label: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min]"
  utl::report "ECO $label: slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [fanout_violations]"
  report_check_types -max_slew -max_capacitance -violators > $reports/5_4_eco_${label}_electrical.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/5_4_eco_${label}_setup.rpt
  utl::report "ECO $label: antenna nets [check_antennas -report_file $reports/5_4_eco_${label}_antennas.log]"
}

# The hold sessions load the fast corner alone, and OpenROAD puts the same
# delay cell in every hold repair (sg13g2_dlygate4sd3_1, the best delay for
# its area), which takes 0.70 ns at the slow corner. Repair checks setup at
# the loaded corner only, so in run top-route-21 the hold session put one
# on fab_bid[4], ahead of the port buffer, to give u_tracker.b_id_q[4] the
# last 2 ps of its 0.05 ns hold margin, and the B line decode behind the same
# buffer missed setup by 0.38 ns at the slow corner. The extraction
# session, which loads both corners, therefore lists the drivers whose
# setup slack is under that cell's slow delay with the hold margin on top,
# and the hold session closes their nets to hold buffers: repair then
# delays the paths nearer their endpoints, or leaves the margin short.
set ::hold_guard_slack 0.75

proc hold_guard_file { spef } {
  return $::env(RESULTS_DIR)/[file rootname [file tail $spef]]_setup_drivers.txt
}

# Instance output pins and input ports with less setup slack than the guard
proc write_hold_guard { file } {
  set drivers [concat [get_pins -hierarchical -filter "direction == output" *] \
                 [get_ports -filter "direction == input" *]]
  set out [open $file w]
  set count 0
  foreach pin $drivers {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && $slack < $::hold_guard_slack } {
      puts $out [list [get_full_name $pin] $slack]
      incr count
    }
  }
  close $out
  utl::report "Hold guard: $count of [llength $drivers] drivers under $::hold_guard_slack ns of setup slack"
}

# Closes the nets of the listed drivers to hold buffers, and returns the
# nets that it closed
proc close_guarded_nets { file } {
  set block [ord::get_db_block]
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set closed {}
  foreach line $lines {
    set name [lindex $line 0]
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" } {
      set net [$bterm getNet]
    } else {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || $pin eq "" } {
        error "hold guard: no pin $name"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    if { $net ne "NULL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend closed $net
    }
  }
  utl::report "Hold guard: [llength $closed] nets closed to hold buffers"
  return $closed
}

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
if { $step eq "extract" } {
  set label $::env(TOP_ECO_LABEL)
  load_design $::env(TOP_ECO_DB) 5_4_eco.sdc
  extract $::env(RESULTS_DIR)/5_4_eco_${label}.spef
  report_eco $label
  write_hold_guard [hold_guard_file 5_4_eco_${label}.spef]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if { $step ni {repair hold capture} } {
  error "TOP_ECO_STEP $step is none of extract, repair, hold and capture"
}
# The capture SDC computes its port budgets from the tree's arrivals, as in
# route_capture.tcl.
if { $step eq "capture" } {
  set ::clock_tree_built 1
}
load_design $::env(TOP_ECO_DB) $::env(TOP_ECO_SDC)
read_extraction $::env(RESULTS_DIR)/$::env(TOP_ECO_SPEF)
# The hold session loads the route stage's SDC, whose port budgets name
# the reference pins that the tree stage measured, and takes back the tree
# stage's cut of clk_cfg hold, which that SDC carries. The flow's own SDC
# measures the tree's mean arrival when it is read; read without
# ::clock_tree_built, with ideal clocks, it put the port budgets at the
# clock's source, and a trial showed hold misses of 1.9 ns on 8,259
# endpoints. Read a second time, it replaces input delays that have
# reference pins, which the sign-off's SDC library warns leaves OpenSTA to
# crash later, and a trial stopped after writing its database (invalid
# command name ")").
if { $step eq "hold" } {
  unset_path_exceptions -hold -to   [get_clocks clk_cfg]
  unset_path_exceptions -hold -from [get_clocks clk_cfg]
}
utl::report "ECO $step session: $::env(TOP_ECO_SDC) at corners $::env(CORNERS)"
scale_layer_rc [file join [file dirname $::env(TOP_HOOKS_DIR)] layer_rc.tcl]
# Setup repair judges the nets that it changes on the top's own estimate
# (flow/pwb_top_wire_rc.tcl). The estimate of layer_rc.tcl is fitted to the
# partition, where nets are short; the top's long nets run through the strip
# with a layer change every 27 um on average, and those routed over 200 um
# in run top-route-19 read 1.18 ohm and 0.194 fF a um, against 0.437 ohm and
# 0.161 fF on that estimate. On it, the repair round of run top-route-18
# read +0.114 ns on the test-mode reset bypass into u_zone3 after putting a
# buf_16 ahead of 1.17 mm of wire, and the path read -0.32 ns once routed
# and extracted. Hold repair keeps the lighter estimate, which reads less
# delay in the wires that it adds, the safe side for hold.
if { $step eq "repair" } {
  scale_layer_rc [file join [file dirname $::env(TOP_HOOKS_DIR)] pwb_top_wire_rc.tcl]
}
source $::env(TOP_HOOKS_DIR)/route_layers.tcl
set block [ord::get_db_block]

# Net pins with each cell's master and place, to find the nets that repair
# changes, and each cell's master, to find the cells it leaves alone
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The closing round first thins repeater chains (eco_thin.tcl), before the
# global router's incremental mode.
set thin [expr { $step eq "repair" && [info exists ::env(TOP_ECO_THIN)] && $::env(TOP_ECO_THIN) }]
if { $thin } {
  source $::env(TOP_HOOKS_DIR)/eco_thin.tcl
  set thinned [eco_thin_before]
}

# Filler comes out so that repair has room, and goes back after routing.
remove_fillers
global_route -start_incremental
if { $thin } {
  eco_thin_after $thinned
}

# repair_design cannot rebuild a routed net from its wires (RSZ-0074), so it
# buffers on Steiner trees of the placement. repair_timing takes the
# extracted loads of the routed nets by itself. Every violating endpoint is
# repaired here, not the flow's share of them. Nets that repair changes are
# judged on their placement estimate until they are routed and extracted
# again, and read light: on the routed top of run top-route-9 a repair to
# 50 ps of margin ended with every func endpoint met in the session and
# -0.29 ns on 55 endpoints once extracted. Setup is therefore repaired to
# 0.4 ns of margin, which gave -0.16 ns on 20 endpoints on the same
# database after one round.
est::set_parasitics_src placement

if { $step eq "repair" } {
  set divider_tap [$block findInst clock_tap_divider]
  set divider_clock [lsearch -inline [tree_sinks [[$divider_tap findITerm X] getNet]] */CLK]
  set cfg_sinks [tree_sinks [[[$block findInst u_clocks.u_cfg_clock_mux.u_cell] findITerm X] getNet]]
  set divider_offset [expr {[mean_arrival $cfg_sinks] - [clock_arrival $divider_clock]}]
  # One round each for the taps and the divider. Delay cells added in this
  # session stand stacked at their driver and unrouted, and the timer reads
  # them well under their delay: in the closing run closing-2, three rounds
  # took u_zone0's tap from -0.294 to -0.064 ns of the 4.520 ns target on the
  # session's own figures, while the next extraction put it at +0.152 ns, and
  # column00 went from -0.176 to -0.054 in the session and to +0.145 once
  # extracted. The cells' table delays (cts_balance.tcl) summed to 0.44 and
  # 0.32 ns, and the two taps' extracted arrivals rose by 0.446 and 0.321 ns
  # from one extraction to the next, so one round on the table
  # lands each tap within a table step below its target, and the next
  # session's target is no longer raised by an overshoot (flat insertion
  # 5.192 ns against 5.1 ns in closing-2).
  balance_partition_taps 1

  # This session's timer keeps clk_cfg's source latency from before any
  # change ahead of the divider, and a trial padded it by 0.9 ns in three
  # rounds. clk_cfg is therefore followed through the divider's clock pin,
  # at the offset that its registers had before, and brought to the mean of
  # the top's clk_core registers, so that clk_cfg to clk_core hold keeps
  # the margin it had after the tree.
  set core_sinks {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_column* [$inst getName]] || [$inst getName] eq "clock_tap_margin"} {
      lappend core_sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    }
  }
  for {set round 0} {$round < 1} {incr round} {
    set core_mean [mean_arrival $core_sinks]
    set cfg_mean [expr {[clock_arrival $divider_clock] + $divider_offset}]
    utl::report [format "Divider round %d: clk_core registers %.3f ns, clk_cfg registers %.3f ns" $round $core_mean $cfg_mean]
    if {![pad_clock_tap $divider_tap [expr {$core_mean - $cfg_mean}]]} break
  }

  # Delay cells ahead of the divider's clock pin leave the timer's search
  # for clk_cfg from before them, and the first backward search after that
  # stops on an assertion (RequiredVisitor, run top-route-9). Delays and
  # arrivals are therefore found again from scratch before any repair.
  sta::delays_invalid
  sta::arrivals_invalid
  repair_design_helper
  repair_extracted_loads slow sg13g2_buf_4
  repair_timing_helper -setup -setup_margin 0.4 -repair_tns 100 -skip_buffer_removal
  repair_timing_helper -hold
}

# Hold at the fast corner alone. Repair with both corners loaded cuts
# clk_cfg's hold, and it pads the divider's clock by its table, so the
# clk_cfg to clk_core crossings are first seen here. On closing-3's
# repaired top this session read -3.6 ps on u_regs.error_clear_seen[1],
# as the sign-off did (run top-route-10).
if { $step in {hold capture} } {
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay min -group_path_count 4 -format end
  set closed [close_guarded_nets [hold_guard_file $::env(TOP_ECO_SPEF)]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  foreach net $closed {
    $net setDoNotTouch 0
  }
  # A hold miss that the closed nets leave is repaired all the same.
  if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 } {
    utl::warn FLW 15 "hold misses left by the guard are repaired on the closed nets too"
    repair_timing -hold -hold_margin 0 -verbose
  }
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 4 -format end
}

# Signal wire estimate (kohm and pF per um) of the session, and the fitted
# resistance of each routing layer (kohm per um) and cut (kohm), from the
# files that the session read
proc layer_rc_values { files } {
  set values [dict create]
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if { [regexp {^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> r c] } {
        dict set values signal [list $r $c]
      } elseif { [regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name r] } {
        dict set values $name $r
      }
    }
  }
  foreach key {signal Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4} {
    if { ![dict exists $values $key] } {
      error "no $key value in $files"
    }
  }
  return $values
}

# Routed length (um) and resistance (kohm) of a net's wire, from the layer
# and cut values
proc routed_resistance { net values } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0.0
  set resistance 0.0
  set previous ""
  set layer ""
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [$decoder getPoint]
      if { $previous ne "" } {
        set stretch [expr {double(abs([lindex $point 0] - [lindex $previous 0]) \
                                  + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        set length [expr {$length + $stretch}]
        if { ![dict exists $values $layer] } {
          error "no resistance for $layer on net [$net getName]"
        }
        set resistance [expr {$resistance + $stretch * [dict get $values $layer]}]
      }
      set previous $point
    } elseif { $op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      if { ![dict exists $values $cut] } {
        error "no resistance for $cut on net [$net getName]"
      }
      set resistance [expr {$resistance + [dict get $values $cut]}]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $length $resistance]
}

# Nets that this session laid and that the router laid far slower than the
# estimate on which the session judged them: over twice the estimate's
# resistance for their routed length, with the extra resistance worth more
# than 20 ps against the estimate's wire capacitance at the slow corner. The
# next extraction times them; they are listed here so that none goes
# unseen, since the estimate cannot show them.
proc report_slow_nets { names step } {
  set files [list [file join [file dirname $::env(TOP_HOOKS_DIR)] layer_rc.tcl]]
  if { $step eq "repair" } {
    lappend files [file join [file dirname $::env(TOP_HOOKS_DIR)] pwb_top_wire_rc.tcl]
  }
  set values [layer_rc_values $files]
  lassign [dict get $values signal] r_estimate c_estimate
  set c_scale [dict get $::corner_capacitance_scale slow]
  set block [ord::get_db_block]
  set slow {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [routed_resistance $net $values] length resistance
    set estimate [expr {$length * $r_estimate}]
    set extra [expr {($resistance - $estimate) * $length * $c_estimate * $c_scale}]
    if { $resistance > 2.0 * $estimate && $extra > 0.020 } {
      lappend slow [list $name $length $resistance $estimate $extra]
    }
  }
  utl::report "ECO slow nets: [llength $slow] of [llength $names] nets laid in this session read over twice\
    their estimate's resistance, by more than 20 ps"
  foreach item [lrange [lsort -real -decreasing -index 4 $slow] 0 19] {
    lassign $item name length resistance estimate extra
    utl::report [format "ECO slow net %s: %.0f um, %.3f kohm routed, %.3f kohm estimated, %.3f ns over" \
                   $name $length $resistance $estimate $extra]
  }
}

# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name] \
         || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
move_out_of_blockages
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The router keeps every wire it finds, so the wires of each net whose pins
# changed are removed and laid again from the new guides.
set relaid {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend relaid $name
}
utl::report "ECO: [llength $relaid] nets with changed pins routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# The router's search is bounded. In closing-4's second repair round one or
# two markers on Metal2 stayed through more than 35 iterations of up to 8
# minutes each, where closing-3's rounds met in 5 to 15. In closing-8 the
# route stage needed 19 iterations to reach no marker and its antenna
# round 14, while the first repair round, bounded at 12, stopped at 14
# markers with its count still falling (91, 58, 58, 14, 14); the bound is
# therefore set above the route stage's own count (TOP_ECO_DRT_ITERATIONS).
# After the bound, the wires at each marker that is left are taken up and
# the router lays them again from their guides with a fresh search: in the
# first pass those of the markers' own signal nets alone, in a later pass
# also those of the other signal nets whose guides cross a marker on its
# layer or the next, clock nets aside. In closing-8, a first pass that took
# up 170 nets around 14 markers ended at 97, and a second with 367 nets at
# 152. On closing-4's first round, three markers between signal wires and
# the VDD via stacks on Metal4 outlasted a pass that took up the marker
# nets alone. Markers left after the last pass stay in the report and the
# database, for the final check and the sign-off to count.
set eco_drc_report $reports/5_4_eco_drc.rpt
set route_args [list -output_drc $eco_drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
                  -verbose 1 -droute_end_iter $::env(TOP_ECO_DRT_ITERATIONS)]

# The router's markers, one a record, as a list of {nets layer box}:
#   violation type: Short
#           srcs: net:net17062 net:net16470
#           bbox = (1062.14, 1755.50) - (1062.34, 1755.70) on Layer Metal4
proc drc_markers { report } {
  set markers {}
  set nets {}
  set f [open $report]
  foreach line [split [read $f] "\n"] {
    if { [regexp {^violation type:} $line] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> srcs] } {
      foreach src [split [string trim $srcs] " "] {
        if { [regexp {^net:(.+)$} $src -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $nets $layer [list $x0 $y0 $x1 $y1]]
    } elseif { [string trim $line] ne "" } {
      utl::warn FLW 13 "marker report line not understood: $line"
    }
  }
  close $f
  return $markers
}

# Signal nets to lay again at the markers: each marker's own and, with
# crossing set, those whose guides cross the marker's box, grown by 1 um,
# on its layer or the next.
proc marker_nets { markers crossing } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  set names {}
  foreach marker $markers {
    lassign $marker nets layer box
    foreach name $nets {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "marker report names net $name, which the database does not hold"
      }
      lappend names $name
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    lassign $box x0 y0 x1 y1
    lappend windows [list $level [expr {round(($x0 - 1) * $dbu)}] [expr {round(($y0 - 1) * $dbu)}] \
                       [expr {round(($x1 + 1) * $dbu)}] [expr {round(($y1 + 1) * $dbu)}]]
  }
  if { !$crossing } {
    return [lsort -unique $names]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" } {
      continue
    }
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set b [$guide getBox]
      set hit 0
      foreach window $windows {
        lassign $window wlevel wx0 wy0 wx1 wy1
        if { abs($level - $wlevel) <= 1 && [$b xMin] <= $wx1 && [$b xMax] >= $wx0 \
               && [$b yMin] <= $wy1 && [$b yMax] >= $wy0 } {
          set hit 1
          break
        }
      }
      if { $hit } {
        lappend names [$net getName]
        break
      }
    }
  }
  return [lsort -unique $names]
}

proc eco_detailed_route { route_args report passes {first 1} } {
  set block [ord::get_db_block]
  if { $first } {
    detailed_route {*}$route_args
  }
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set markers [drc_markers $report]
    if { [llength $markers] == 0 } {
      return
    }
    set taken 0
    foreach name [marker_nets $markers [expr {$pass > 1}]] {
      set net [$block findNet $name]
      if { [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    utl::report "ECO route pass $pass: [llength $markers] markers left, wires of $taken signal nets taken up\
      ([expr {$pass > 1 ? "marker nets and nets crossing them" : "marker nets"}])"
    if { $taken == 0 } {
      return
    }
    detailed_route {*}$route_args
  }
  utl::report "ECO route: [llength [drc_markers $report]] markers left after $passes passes"
}

eco_detailed_route $route_args $eco_drc_report $::env(TOP_ECO_DRT_PASSES)
for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
  repair_antennas
  eco_detailed_route $route_args $eco_drc_report $::env(TOP_ECO_DRT_PASSES)
}
check_antennas -report_file $reports/5_4_eco_antennas.log
report_slow_nets $relaid $step

filler_placement $::env(FILL_CELLS)
global_connect
if { ![design_is_routed] } {
  error "nets left unrouted after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT)
