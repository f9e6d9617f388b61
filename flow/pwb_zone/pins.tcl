# ============================================================================
# pins.tcl : pin sides of the partition
# ============================================================================
# The zone port is on the south edge and every other pin on the north edge,
# west of the macro column, which fills the northeast corner: clock and
# reset at the west end, then the order, completion, read-data, control,
# MBIST and test pins, and the drain bus next to the column.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]

set column_x $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x [expr {min($column_x, [[$inst getBBox] xMin] / double($dbu))}]
  }
}

set zone_pins  [get_ports -regexp {zone_.*}]
set clock_pins [get_ports -regexp {clk_core|rst_core_n}]
set spine_pins [get_ports -regexp {(ord|cpl|rdat|ctl|mbist|scan)_.*|test_mode}]
set drain_pins [get_ports -regexp {drn_.*}]

set_io_pin_constraint -pin_names $zone_pins  -region bottom:*
set_io_pin_constraint -pin_names $clock_pins -region top:0-20
set_io_pin_constraint -pin_names $spine_pins -region top:25-215
set_io_pin_constraint -pin_names $drain_pins -region top:225-[expr {$column_x - 5.0}]
