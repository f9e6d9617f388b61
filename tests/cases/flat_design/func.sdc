# ============================================================================
# func.sdc : clock and port budgets of the flat-check design
# ============================================================================
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay  -clock clk_core -max 2.9 [get_ports data_in]
set_input_delay  -clock clk_core -min 0.6 [get_ports data_in]
set_output_delay -clock clk_core -max 2.9 [get_ports data_out]
set_output_delay -clock clk_core -min 0.0 [get_ports data_out]

# Reset
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
