# ============================================================================
# pwb_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/pwb_top.limits.toml"
design = "designs/pwb_top.json"

[files]
synth = "build/flow-top/results/ihp-sg13g2/pwb_top/base/1_2_yosys.v"
odb   = "build/flow-top/results/ihp-sg13g2/pwb_top/base/6_final.odb"
gds   = "build/flow-top/results/ihp-sg13g2/pwb_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The partition views are written from its placed database by make
# top-abstract, one corner per session.
[[macro]]
name = "pwb_zone"
lef  = "build/flow-top/abstract/pwb_zone.lef"
lib  = { slow    = "build/flow-top/abstract/pwb_zone_slow.lib", typical = "build/flow-top/abstract/pwb_zone_typ.lib", fast = "build/flow-top/abstract/pwb_zone_fast.lib" }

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
