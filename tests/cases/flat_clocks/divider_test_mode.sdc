# ============================================================================
# divider_test_mode.sdc : divider flat-check design in a scan mode
# ============================================================================
# The test clock mux passes clk_core, so clk_cfg is not defined.
set_case_analysis 1 [get_ports test_mode]
