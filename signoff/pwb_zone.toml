# ============================================================================
# pwb_zone.toml : sign-off configuration of the zone partition
# ============================================================================
include = "signoff/pwb_zone.limits.toml"
design = "designs/pwb_zone.json"

[files]
synth = "build/flow-zone/results/ihp-sg13g2/pwb_zone/base/1_2_yosys.v"
odb   = "build/flow-zone/results/ihp-sg13g2/pwb_zone/base/6_final.odb"
gds   = "build/flow-zone/results/ihp-sg13g2/pwb_zone/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# merge_stress is the peak workload: every port posts partial-beat bursts
# while every partition drains and held reads release. The window is the
# run's steady state, between the figures that it prints.
[power]
workload = "test=merge_stress"
from_ns  = "stress_begin_ns"
to_ns    = "stress_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pwb_zone/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwb_zone/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pwb_zone/mbist.sdc"]

# Capture: test_mode high and scan_en low. The test mux then bypasses the
# divider, so clk_cfg leaves move earlier by its clock-to-output delay, and
# hold from clk_cfg registers into clk_core flops is closed here as well.
[[mode]]
name = "capture"
sdc  = ["constraints/pwb_zone/capture.sdc"]

# Capture runs at the shift period, on one clock through the test mux.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.1, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Partition inputs come from top flops and outputs go to top flops, so each
# budget is the top's share of one clk_core period.
# Zone port: the top's own 2.9 ns outside its pins plus 0.3 ns for its port
# buffer row and the wire up to the partition pin.
[[timing.port]]
name      = "zone_*"
modes     = ["func", "mbist"]
input_ns  = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Top-facing ports (drn ord cpl rdat ctl mbist scan): of 7.142 - 0.2 =
# 6.94 ns, the top takes 4.2 ns for clock to Q or setup and up to 2.5 mm of
# buffered strip wire; the partition keeps 2.74 ns for one gate level or a
# flop and its pin wire.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.1, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift: the top's 10 ns outside its pins plus 2 ns of its wire or lockup
# latch to any partition pin.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.1, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Inserted scan
# ----------------------------------------------------------------------------
# Scan flops replace the RTL's flops at the floorplan and the chains are
# stitched after global placement. test_mode is not held: the RTL uses it
# for the clock gates and the reset bypass exactly as the netlist does.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["zone_bresp[0]", "ord_line[5]"]
reason = "the bridge answers only OKAY or SLVERR, and 32 lines need five index bits"

[[allow]]
what   = "unread_input"
names  = ["zone_wlast"]
reason = "bursts are counted from AWLEN, and WLAST is checked only by an assertion"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In capture the test mux passes rst_core_n straight to every flop. The
# tester changes it only with the clock stopped.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["capture"]
reason = "test-mode reset bypass, changed by the tester only with the clock stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.u_sync.first_stage", "u_reset_sync.u_sync.q"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the partition's two-stage synchronizer"
