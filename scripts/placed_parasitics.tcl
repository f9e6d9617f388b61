# ============================================================================
# placed_parasitics.tcl : netlist and estimated SPEF of a placed database
# ============================================================================
# openroad -exit scripts/placed_parasitics.tcl, with PLACED_ODB, PLACED_LIBS,
# PLACED_NETLIST and PLACED_SPEF set.

foreach lib $::env(PLACED_LIBS) { read_liberty $lib }
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Physical-only cells carry no signal and stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# Placement estimate, because the database has no routed wire yet
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
