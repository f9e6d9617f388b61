# ============================================================================
# pwb_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/pwb_top.limits.toml"
design = "designs/pwb_top.json"

[files]
synth = "build/flow-top/results/ihp-sg13g2/pwb_top/base/1_2_yosys.v"
odb   = "build/top-finish/flow-top/results/ihp-sg13g2/pwb_top/base/6_final.odb"
gds   = "build/top-finish/flow-top/results/ihp-sg13g2/pwb_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The partition views are written from its routed database by make
# zone-views, one corner per session.
[[macro]]
name = "pwb_zone"
lef  = "build/flow-zone/views/pwb_zone.lef"
gds  = "build/flow-zone/results/ihp-sg13g2/pwb_zone/base/6_final.gds"
lib  = { slow = "build/flow-zone/views/pwb_zone_slow.lib", typical = "build/flow-zone/views/pwb_zone_typ.lib", fast = "build/flow-zone/views/pwb_zone_fast.lib" }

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
sdc  = ["constraints/pwb_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwb_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pwb_top/mbist.sdc"]

# Capture: test_mode high and scan_en low. The test mux then bypasses the
# divider, so clk_cfg leaves move earlier by its clock-to-output delay, and
# hold from clk_cfg registers into clk_core flops is closed here as well.
[[mode]]
name = "capture"
sdc  = ["constraints/pwb_top/capture.sdc"]

# Capture runs at the shift period, on one clock through the test mux.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Inserted scan
# ----------------------------------------------------------------------------
# Scan flops replace the RTL's flops at the floorplan. The 16 chains run
# through the partitions' chains and are stitched after global placement,
# with a lockup latch where a chain leaves a partition and where it passes
# from the clk_cfg branch to clk_core.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top chains are stitched by the flow after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In capture the test muxes pass both reset pins straight to every flop.
# The tester changes them only with the clocks stopped.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["capture"]
reason = "test-mode reset bypass, changed by the tester only with the clocks stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through two-stage synchronizers on clk_core"
