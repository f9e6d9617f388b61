# ============================================================================
# layer_rc.tcl : fitted wire parasitics, scaled per corner
# ============================================================================
# The top's flow estimates with the capacitance that sign-off extracts at
# each corner, so that the tap balance and repair see the slow corner's
# 12% more wire load.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/layer_rc.tcl
if {[info exists ::env(CORNERS)]} {
  source $flow_dir/eco_common.tcl
  scale_layer_rc $flow_dir/layer_rc.tcl
}
