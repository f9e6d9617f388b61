# ============================================================================
# cts_trunk.tcl : clk_core trunk with partition and strip taps
# ============================================================================
# The trunk leaves clk_core at the southwest corner, runs north through the
# west margin and east along the south edge of the strip to the clock pin of
# u_zone3. Each partition pin hangs on its own tap, and the top's registers
# are split by position among tap nets, below which the tree builder works.
# Taps off the trunk's row hang on branch buffers beside it.
# Taps are balanced after the tree is built, in cts_repair.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

set ::clock_trunk_master [$db findMaster sg13g2_buf_16]
set ::clock_tap_master   [$db findMaster sg13g2_buf_16]
set trunk_spacing [expr {500 * $dbu}]
set tap_width     [expr {600 * $dbu}]

proc clock_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------
# The divider is the flop that drives the test mux input A0.
set root_net [[$block findBTerm clk_core] getNet]
set cfg_mux [$block findInst u_clocks.u_cfg_clock_mux.u_cell]
set divider ""
set net [[$cfg_mux findITerm A0] getNet]
while {$divider eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "test mux input A0 has no driver" }
  if {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set divider [$driver getName]
  }
}
set zone_pins {}
set divider_pins {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend zone_pins $iterm
  } elseif {[$inst getName] in [list [$cfg_mux getName] $divider]} {
    lappend divider_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[llength $zone_pins] != 4} { error "expected four partition clock pins on clk_core, found [llength $zone_pins]" }
if {[llength $divider_pins] != 2} { error "divider clock pin and test mux input not both on clk_core" }

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The strip begins one row above the partitions' north edge.
set zone_top 0
foreach iterm $zone_pins {
  set zone_top [expr {max($zone_top, [[[$iterm getInst] getBBox] yMax])}]
}
set trunk_y [expr {$zone_top + 8 * $dbu}]
set trunk_x [expr {[$core xMin] + 30 * $dbu}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set zone_far 0
foreach iterm $zone_pins { set zone_far [expr {max($zone_far, [lindex [pin_center $iterm] 0])}] }

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Buffers every 500 um along the path. Each trunk net is remembered with the
# point of its driver, so that taps can join the nearest one.
foreach iterm [concat $zone_pins $divider_pins $sinks] { $iterm disconnect }

set trunk_points {}
for {set y [expr {$port_y}]} {$y < $trunk_y} {set y [expr {$y + $trunk_spacing}]} {
  lappend trunk_points [list $trunk_x $y]
}
for {set x $trunk_x} {$x < $zone_far + $trunk_spacing} {set x [expr {$x + $trunk_spacing}]} {
  lappend trunk_points [list $x $trunk_y]
}

set trunk_nets {}
set net $root_net
set index 0
foreach point $trunk_points {
  lassign $point x y
  set net [clock_buffer $block $::clock_trunk_master "clock_trunk_$index" $x $y $net]
  lappend trunk_nets [list $x $y $net]
  incr index
}
utl::report "Clock trunk: [llength $trunk_nets] buffers"

proc nearest_trunk {trunk_nets x y} {
  set best ""
  set best_distance ""
  foreach entry $trunk_nets {
    lassign $entry trunk_x trunk_y net
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Taps away from the trunk's row join a branch buffer beside the trunk
# buffer that they are nearest to, so that a trunk net carries the next
# trunk buffer and the partition taps on its row alone. On closing-3's
# tree, the register taps and the delay cells that pad them hung on the
# trunk nets from about 220 um north of the row: the strip's trunk nets
# were routed 770 to 1,296 um long for buffers 500 um apart, and their
# stages took 0.26 to 0.33 ns at global routing against 0.18 ns for a bare
# stage, which made u_zone3's tap, and with it every padded tap, late.
set ::clock_branches [dict create]
proc branch_net {block trunk_nets x y} {
  set best ""
  set best_distance ""
  set index 0
  foreach entry $trunk_nets {
    lassign $entry trunk_x trunk_y net
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {![dict exists $::clock_branches $best]} {
    lassign [lindex $trunk_nets $best] trunk_x trunk_y net
    dict set ::clock_branches $best \
      [clock_buffer $block $::clock_trunk_master "clock_branch_$best" $trunk_x $trunk_y $net]
  }
  return [dict get $::clock_branches $best]
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
foreach iterm $zone_pins {
  set name [[$iterm getInst] getName]
  lassign [pin_center $iterm] x y
  set tap_net [clock_buffer $block $::clock_tap_master "clock_tap_$name" $x $trunk_y [nearest_trunk $trunk_nets $x $trunk_y]]
  $iterm connect $tap_net
}

# ----------------------------------------------------------------------------
# Divider tap
# ----------------------------------------------------------------------------
# The divider and the test mux input share a tap of their own, which
# cts_repair.tcl delays so that clk_cfg reaches its registers with clk_core.
lassign [[$block findInst $divider] getLocation] x y
set divider_net [clock_buffer $block $::clock_tap_master "clock_tap_divider" $x $y [branch_net $block $trunk_nets $x $y]]
foreach iterm $divider_pins { $iterm connect $divider_net }

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# Registers in the margins below the strip form one group, and the strip is
# cut into columns about 600 um wide. Each tap driver stands at the centre
# of its registers.
set groups [dict create]
foreach iterm $sinks {
  lassign [pin_center $iterm] x y
  if {$y < $zone_top} {
    set key margin
  } else {
    set key [format "column%02d" [expr {int(($x - [$core xMin]) / $tap_width)}]]
  }
  dict lappend groups $key $iterm
}

set ::clock_tap_nets {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  if {$key ne "margin"} {
    set source [branch_net $block $trunk_nets $x $trunk_y]
  } else {
    set source [branch_net $block $trunk_nets $x $y]
  }
  set tap_net [clock_buffer $block $::clock_tap_master "clock_tap_$key" $x $y $source]
  foreach iterm $members { $iterm connect $tap_net }
  lappend ::clock_tap_nets [$tap_net getName]
  utl::report "Clock tap $key: [llength $members] sinks"
}

utl::report "Clock branches: [dict size $::clock_branches] buffers"

# The tree builder works below the register taps and on clk_cfg, and leaves
# the trunk, its branches and the partition taps as they are.
set cfg_net [[[$block findInst u_clocks.u_cfg_clock_mux.u_cell] findITerm X] getNet]
lappend ::clock_tap_nets [$cfg_net getName]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# CTS_ARGS carries the stock flags, and the tap nets are added here.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets]]
