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
set sinks {}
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
    lappend sinks [list $arrival [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# Register clock pins whose clock-to-output arc feeds a clock source pin,
# found by walking back past wires and enabled cell arcs. The cell that drives
# the source is passed on every input not held constant, because a scan mode
# sets the test clock mux to clk_core and so disables the divider's arc.
proc clock_roots {source} {
  set roots {}
  set visited {}
  set pending [$source vertices]
  while {[llength $pending]} {
    set pending [lassign $pending vertex]
    set name [get_full_name [$vertex pin]]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constant]
          && !($name eq [get_full_name $source] && [sta::pin_sim_logic_value [$edge from_pin]] eq "X")} continue
      switch -- [$edge role] {
        wire - combinational { lappend pending [$edge from] }
        "Reg Clk to Q" - "Latch En to Q" { lappend roots [get_full_name [$edge from_pin]] }
      }
    }
    $edges finish
  }
  return [lsort -unique $roots]
}

# Register data pins that a root launches to, other than its own
proc launched_pins {root} {
  set owner [get_full_name [get_cells -of_objects [get_pins $root]]]
  set loads {}
  foreach path [find_timing_paths -from [get_pins $root] -path_delay max -unconstrained \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [$path pin]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} continue
    if {[get_full_name [get_cells -of_objects $endpoint]] eq $owner} continue
    lappend loads [get_full_name $endpoint]
  }
  return [lsort -unique $loads]
}

# Generated clock sources
set sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] [list [get_name $clock] $pin] }
}

# FLAT_CLOCK_SOURCES holds clock and pin pairs, so that a divider is found
# also in the modes that leave its clock undefined.
set listed {}
if {[info exists ::env(FLAT_CLOCK_SOURCES)]} {
  if {[llength $::env(FLAT_CLOCK_SOURCES)] % 2} {
    error "FLAT_CLOCK_SOURCES: $::env(FLAT_CLOCK_SOURCES) is not a list of clock and pin pairs"
  }
  foreach {name pin} $::env(FLAT_CLOCK_SOURCES) {
    set object [get_pins -quiet $pin]
    if {[llength $object] != 1} { error "FLAT_CLOCK_SOURCES: $pin does not name one pin" }
    lappend listed [get_full_name $object]
    if {![dict exists $sources [get_full_name $object]]} { dict set sources [get_full_name $object] [list $name $object] }
  }
}

# Roots behind each source
set roots {}
dict for {source entry} $sources {
  lassign $entry clock pin
  set found [clock_roots $pin]
  if {$source in $listed && ![llength $found]} { error "FLAT_CLOCK_SOURCES: no register clock pin drives $source" }
  foreach root $found {
    if {![dict exists $roots $root]} { dict set roots $root $clock }
  }
}

# A root is tapped early so that its generated clock lands in the window of
# the other sinks. It is left out of the skew only while it launches no data
# to another register, because then no path is timed between it and them.
# Insertion still counts it.
set excluded {}
dict for {root clock} $roots {
  set arrival [lindex [lsort -real -index 0 [lsearch -all -inline -index 1 -exact $sinks $root]] end 0]
  if {$arrival eq ""} continue
  set loads [launched_pins $root]
  if {[llength $loads]} {
    set more [expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more register pins" : ""}]
    puts [format "ROOT %s at %.3f ns, source register of %s, kept in the skew: it launches data to %s%s" \
      $root $arrival $clock [lindex $loads 0] $more]
  } else {
    puts [format "ROOT %s at %.3f ns, source register of %s, left out of the skew: it launches no data to another register" \
      $root $arrival $clock]
    lappend excluded $root
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set result [open $::env(FLAT_RESULT) w]
puts $result [join {mode corner level clock sinks min_ns max_ns earliest latest} \t]
dict for {key entries} $groups {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low early_pin
  lassign [lindex $sorted end] high late_pin
  puts $result [join [list $flat_mode $flat_corner {*}$key [llength $entries] \
    [format %.3f $low] [format %.3f $high] $early_pin $late_pin] \t]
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

set all [lsort -real -index 0 $sinks]
lassign [lindex $all end] latest latest_pin
set skewed [lmap entry $all {
  if {[lindex $entry 1] in $excluded} continue
  set entry
}]
lassign [lindex $skewed 0] earliest earliest_pin
lassign [lindex $skewed end] skew_latest
set skew [expr {$skew_latest - $earliest}]

set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s insertion %.3f ns at %s, limit %.1f ns (%s %s, %d sinks)" \
  $verdict $latest $latest_pin $insertion_limit $flat_mode $flat_corner $sink_count]

set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s skew %.3f ns, from %.3f ns at %s, limit %.1f ns (%s %s)" \
  $verdict $skew $earliest $earliest_pin $skew_limit $flat_mode $flat_corner]

if {$failures} { exit 1 }
