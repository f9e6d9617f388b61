# ============================================================================
# column_off_north.tcl : placed partition with the top macro moved south
# ============================================================================
# openroad -exit tests/cases/check_floorplan/column_off_north.tcl, with
# ZONE_SOURCE (a placed database) set; writes ZONE_PLACED for
# check_floorplan.tcl to reject.

read_db $::env(ZONE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_odd_high.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - round(10 * 3.78 * $dbu)}]
$macro setPlacementStatus FIRM
write_db $::env(ZONE_PLACED)
