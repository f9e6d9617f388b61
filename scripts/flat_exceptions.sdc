# ============================================================================
# flat_exceptions.sdc : level exceptions restated for the flat netlist
# ============================================================================
# Read after a mode SDC of the top, in flat timing only.

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# Flat, the top's 5.0 ns from rst_core_n would run on into each partition,
# while its 3.0 ns to the partition pin names a pin that is no endpoint here.
# The path through a partition pin gets the sum of the two levels' budgets,
# the top's 3.0 ns and the partition's own 5.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n] \
  -through [get_pins u_zone*/rst_core_n]
