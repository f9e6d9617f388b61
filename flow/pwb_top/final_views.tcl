# ============================================================================
# final_views.tcl : parasitics, timing view and abstract of one corner
# ============================================================================
# Run once for each corner, with only that corner loaded, because with
# several loaded the fast view takes the slow clock-to-output.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 7_views.sdc
set corner [lindex $::env(CORNERS) 0]

# RCX reads one rules file for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/pwb_top_$corner.spef
read_spef $::env(RESULTS_DIR)/pwb_top_$corner.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/pwb_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pwb_top.lef
}
