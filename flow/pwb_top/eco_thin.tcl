# ============================================================================
# eco_thin.tcl : repeater chains thinned on the paths that miss
# ============================================================================
# Sourced by eco.tcl in the closing round (TOP_ECO_THIN) on the extraction
# of the round before it.
#
# Placement's long-wire repair lays repeaters about 200 um apart, each
# costing 0.13 to 0.18 ns at the slow corner, mostly its own delay, while
# the extraction puts a few tens of ps on the wire between two of them. The
# repair rounds keep every buffer (-skip_buffer_removal), so no round takes
# them out. On the paths that still miss on the extraction, every second
# buffer of a run of three or more that each drive one load is removed,
# the first of the run kept, since it may shield a weak gate. Clock nets
# are left alone. On the extraction of the second round of run
# top-route-18, this took the test-mode reset path into u_zone3 from
# -0.319 to +0.288 ns on the session's estimate (eight repeaters, four
# removed), and every other path of the flow SDC over +0.15 ns. Once
# routed, that path read -0.01 ns: the thinned chain gained 0.31 ns, but
# the repair rounds' buffer ahead of u_zone3 drives 1.17 mm that the
# router laid in 116 vias between Metal3, Metal4 and Metal5, 3.1 kohm
# against the 0.5 kohm that the estimate gives its length, and 0.41 ns of
# wire delay. On the same paths, a wire of more than 0.25 ns, more than a
# buf_16's own delay, therefore gets a buf_16 midway between its driver and
# its load, which takes the load with the antenna diodes on that net.

# A buffer whose output drives one cell input, antenna diodes aside
proc single_load_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
  }
  return [expr {$loads == 1}]
}

# Wire delay from a driver pin to a load pin, the worse of the two edges
proc wire_delay {driver load} {
  set worst 0
  foreach edge {rise fall} {
    set delay [expr {[get_property $load arrival_max_$edge] - [get_property $driver arrival_max_$edge]}]
    if {$delay > $worst} { set worst $delay }
  }
  return $worst
}

# The buffers to remove and the wires to split, chosen on the extraction.
# The paths are read whole first, since a timing query of a pin frees the
# paths that find_timing_paths returned (a segmentation fault in the first
# start of this round in run top-route-19).
proc thin_repeater_chains {} {
  set block [ord::get_db_block]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] eq [$path_end pin]} { set pins [lreverse $pins] }
    set points {}
    foreach pin $pins {
      lappend points [list [get_full_name $pin] [$pin is_driver] [$pin is_top_level_port]]
    }
    lappend paths [list [get_full_name [$path_end pin]] $points]
  }

  set chosen [dict create]
  set ::eco_thin_splits [dict create]
  foreach path $paths {
    lassign $path end points
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      lassign [lindex $points $i] driver driver_is_driver driver_is_port
      lassign [lindex $points [expr {$i + 1}]] load load_is_driver load_is_port
      if {!$driver_is_driver || $driver_is_port || $load_is_driver || $load_is_port} continue
      set delay [wire_delay [get_pins [string map {[ \\[ ] \\]} $driver]] [get_pins [string map {[ \\[ ] \\]} $load]]]
      if {$delay > 0.25} {
        utl::report [format "Long wire to %s: %.3f ns from %s" $load $delay $driver]
        dict set ::eco_thin_splits $load $driver
      }
    }
    set runs {}
    set run {}
    foreach point $points {
      lassign $point name is_driver is_port
      if {$is_port || !$is_driver} continue
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL" && [single_load_buffer $inst]} {
        lappend run [$inst getName]
        continue
      }
      if {[llength $run] >= 3} { lappend runs $run }
      set run {}
    }
    if {[llength $run] >= 3} { lappend runs $run }
    foreach run $runs {
      utl::report "Repeater chain of [llength $run] to $end: $run"
      for {set i 1} {$i < [llength $run]} {incr i 2} { dict set chosen [lindex $run $i] 1 }
    }
  }
  return [dict keys $chosen]
}

# The buffers are chosen before the global router's incremental mode and
# taken out in it, by hand: each load moves to the buffer's input net, and
# the buffer and its output net are deleted. The router then lays the input
# net again. remove_buffers stopped on the first net that it merged in that
# mode (GRT-0703, first start of this round in run top-route-19), and
# before it the router kept the merged net's old guides, across a
# partition's blockage (67 shorts with u_zone0 in a trial).
proc eco_thin_before {} {
  return [thin_repeater_chains]
}

proc eco_thin_after {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  utl::report "Repeater chains: [llength $names] buffers removed"

  # Each long wire gets its buffer, named as repair_extracted_loads names its own
  set index 0
  dict for {load driver} $::eco_thin_splits {
    set load_pin [get_pins -quiet [string map {[ \\[ ] \\]} $load]]
    if {$load_pin eq ""} {
      utl::report "Long wire to $load left as it is: the pin is gone"
      continue
    }
    set net [get_nets -of_objects $load_pin]
    set loads [list $load_pin]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input" && [string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend loads $pin
      }
    }
    set points {}
    foreach name [list $driver $load] {
      set split [string last / $name]
      set inst_name [string range $name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      if {$inst eq "NULL"} break
      set box [[$inst findITerm [string range $name [expr {$split + 1}] end]] getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $points] != 4} {
      utl::report "Long wire to $load left as it is: $driver is gone"
      continue
    }
    lassign $points x0 y0 x1 y1
    set location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    while {[$block findInst eco_split_buffer_$index] ne "NULL" || [$block findNet eco_split_net_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell sg13g2_buf_16 -location $location \
      -buffer_name eco_split_buffer_$index -net_name eco_split_net_$index
    utl::report "Long wire to $load split at $location"
  }
}
