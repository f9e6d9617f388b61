# ============================================================================
# flat_design.tcl : both levels linked flat with their parasitics
# ============================================================================
# Sourced by flat_clocks.tcl and flat_timing.tcl in sta. The FLAT_* variables
# come from scripts/own_checks.mk.

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} { error "$name: $path does not exist" }
  }
  return $::env($name)
}

proc spef_divider {path} {
  set handle [open $path]
  set divider ""
  while {[gets $handle line] >= 0 && ![string match "\*D_NET*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  return $divider
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib [flat_input FLAT_LIBS] { read_liberty $lib }
read_verilog [flat_input FLAT_ZONE_NETLIST]
read_verilog [flat_input FLAT_TOP_NETLIST]
link_design pwb_top

set zone_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pwb_zone" *] { get_full_name $cell }]]
if {![llength $zone_instances]} {
  error "the top netlist has no pwb_zone instance"
}
foreach inst $zone_instances {
  if {[get_property [get_cells $inst] is_hierarchical] == 0} { error "$inst links to a Liberty cell, not to the partition netlist" }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A flat layout whose names hold a slash is written with the divider |, and
# the reader takes that divider only while it is set.
set top_spef [flat_input FLAT_TOP_SPEF]
sta::set_path_divider [spef_divider $top_spef]
read_spef $top_spef
sta::set_path_divider /

# Each partition instance takes the same SPEF below its own path, which the
# reader can join only with the divider /.
set zone_spef [flat_input FLAT_ZONE_SPEF]
if {[spef_divider $zone_spef] ne "/"} {
  error "$zone_spef uses the divider [spef_divider $zone_spef], which read_spef -path cannot join"
}
foreach inst $zone_instances {
  read_spef -path $inst $zone_spef
}

# A partition SPEF that misses its path leaves nets without wires and no
# error, so every driver with a load must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set partial [lsearch -inline -regexp $annotation {^Found \d+ partially}]
if {![regexp {^Found 0 } $partial]} {
  error "parasitics: $partial"
}
set loaded {}
set first [expr {[lsearch -regexp $annotation {^Found \d+ unannotated}] + 1}]
foreach line [lrange $annotation $first [lsearch -regexp $annotation {^Found \d+ partially}]-1] {
  set name [string trim $line]
  if {$name eq ""} continue
  # A port's net carries its name. A driver that cannot be found again counts as loaded.
  set net [expr {[llength [get_pins -quiet $name]] ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net eq ""} {
    lappend loaded $name
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend loaded $name }
}
if {[llength $loaded]} {
  error "parasitics: [llength $loaded] loaded drivers carry none, such as [lrange $loaded 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [flat_input FLAT_SDC]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  foreach sdc [flat_input FLAT_EXTRA_SDC] { read_sdc $sdc }
}
set_propagated_clock [all_clocks]

set flat_mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "mode"}]
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "corner"}]
puts "flat: [llength $zone_instances] partitions ([join $zone_instances { }]), mode $flat_mode, corner $flat_corner"
