# ============================================================================
# narrow_channel.tcl : top floorplan with u_zone1 one site west
# ============================================================================
# openroad -exit tests/cases/top_floorplan/narrow_channel.tcl, with
# TOP_SOURCE (a floorplan database) and TOP_MOVED (the copy to write).

read_db $::env(TOP_SOURCE)
set inst [[ord::get_db_block] findInst u_zone1]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - [$site getWidth]}] $y
$inst setPlacementStatus LOCKED
write_db $::env(TOP_MOVED)
