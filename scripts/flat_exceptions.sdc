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

# ----------------------------------------------------------------------------
# Scan data into the partitions
# ----------------------------------------------------------------------------
# func.sdc and mbist.sdc cut the paths to the partitions' scan_in pins,
# since scan_en holds at 0 in those modes and each chain's first flop takes
# its D input. Flat, those pins are no endpoints (STA-1551) and the cut is
# lost: the closing run closing-9 timed scan_in[14] into the SCD pin of
# u_zone3's first chain flop at -0.292 ns in func. The cut is restated
# through the pins for the modes whose SDC carries it; shift times them.
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) in {func mbist}} {
  set_false_path -through [get_pins u_zone*/scan_in*]
}
