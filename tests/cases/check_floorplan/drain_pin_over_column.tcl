# ============================================================================
# drain_pin_over_column.tcl : placed partition with a drain pin over the SRAMs
# ============================================================================
# openroad -exit tests/cases/check_floorplan/drain_pin_over_column.tcl, with
# ZONE_SOURCE (a placed database) set; writes ZONE_PLACED for
# check_floorplan.tcl to reject.

read_db $::env(ZONE_SOURCE)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name drn_valid -layer Metal2 -pin_size {0.2 0.5} \
  -location [list [expr {[$die xMax] / double($dbu) - 100.0}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
write_db $::env(ZONE_PLACED)
