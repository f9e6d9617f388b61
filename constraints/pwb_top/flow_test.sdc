# ============================================================================
# flow_test.sdc : test-mode reset paths in the repair after the tree
# ============================================================================
# Read after flow.sdc by every stage from global routing on: the tree stage
# appends it to the SDC that it writes, and each later stage writes it on.
#
# flow.sdc holds test_mode at 0 at the port, which makes every test-mode
# reset bypass constant, so no repair on that SDC sees the paths that only
# test mode uses. A repair that buffers a net that the bypass shares with a
# functional reset can then lengthen the bypass unseen. test_mode is
# therefore left free here, and the test clock mux alone is held on its
# functional input, so that both clocks and every register-to-register path
# stay as in func. The bypass paths from the two reset ports then take the
# bounds of shift.sdc and capture.sdc.
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_pins u_clocks.u_cfg_clock_mux.u_cell/S]
# test_mode itself is static: every mode holds it at one level, so no path
# starts at the port.
set_false_path -from [get_ports test_mode]

# The top's 3.0 ns share of the 8.0 ns from the rst_core_n port through the
# bypass to each partition pin. The pair of -from and -to outranks the
# port's 20 ns bound of flow.sdc, which the bypass paths to the top's own
# flops take, as in shift and capture.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_zone*/rst_core_n]
