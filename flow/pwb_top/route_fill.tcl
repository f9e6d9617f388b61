# ============================================================================
# route_fill.tcl : filler cells ahead of detailed routing
# ============================================================================
# Fillers without decap are placed before detailed routing, which then
# routes clean around them.
filler_placement $::env(TOP_FILL_CELLS)
check_placement
global_connect
