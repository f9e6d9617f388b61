# ============================================================================
# flat_clocks.tcl : clock insertion and skew across both levels
# ============================================================================
# sta -exit scripts/flat_clocks.tcl, with the FLAT_* variables of
# flat_design.tcl and FLAT_RESULT, the table to write.

source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 5.1
set skew_limit      0.7

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The edge that a sink acts on, from its clock-to-output arc; a clock pin
# without one (a macro that only samples) counts at its rising edge.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach inst $::zone_instances {
    if {[string first "$inst/" $name] == 0} { return $inst }
  }
  return top
}

# Late arrival of each clock at the sink, less the clock's own edge time
proc late_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator [active_edge $vertex] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [expr {([$path arrival] - $edge_time) * 1e9}]
    if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} { dict set found $clock $arrival }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set groups {}
set sink_count 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set arrivals [late_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr sink_count
  dict for {clock arrival} $arrivals {
    dict lappend groups [list [level_of $pin] $clock] [list $arrival [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set result [open $::env(FLAT_RESULT) w]
puts $result [join {mode corner level clock sinks min_ns max_ns earliest latest} \t]
set all {}
dict for {key entries} $groups {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low early_pin
  lassign [lindex $sorted end] high late_pin
  puts $result [join [list $flat_mode $flat_corner {*}$key [llength $entries] \
    [format %.3f $low] [format %.3f $high] $early_pin $late_pin] \t]
  lappend all [lindex $sorted 0] [lindex $sorted end]
}
close $result

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
if {!$sink_count} {
  puts "FAIL no clock reaches any register"
  exit 1
}
if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] register clock pins see no clock: [lrange $unclocked 0 4]"
  incr failures
}

set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]

set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s insertion %.3f ns at %s, limit %.1f ns (%s %s, %d sinks)" \
  $verdict $latest $latest_pin $insertion_limit $flat_mode $flat_corner $sink_count]

set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s skew %.3f ns, from %.3f ns at %s, limit %.1f ns (%s %s)" \
  $verdict $skew $earliest $earliest_pin $skew_limit $flat_mode $flat_corner]

if {$failures} { exit 1 }
