# ============================================================================
# config.mk : ORFS settings of the pwb_top level
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = pwb_top
export DESIGN_NICKNAME = pwb_top

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS   := $(PROJECT_DIR)/flow/pwb_top
TOP_BUILD   ?= $(PROJECT_DIR)/build/flow-top
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

ZONE_VIEWS    ?= $(TOP_BUILD)/abstract
ZONE_LEF      ?= $(ZONE_VIEWS)/pwb_zone.lef
ZONE_SLOW_LIB ?= $(ZONE_VIEWS)/pwb_zone_slow.lib
ZONE_FAST_LIB ?= $(ZONE_VIEWS)/pwb_zone_fast.lib

export ADDITIONAL_LEFS = $(ZONE_LEF)
export ADDITIONAL_LIBS = $(ZONE_SLOW_LIB)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(ZONE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(ZONE_FAST_LIB)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is known to synthesis by its Liberty view alone, and stays
# a black box.
TOP_RTL ?= $(filter-out $(PROJECT_DIR)/rtl/pwb_zone.sv $(PROJECT_DIR)/rtl/zone_%.sv \
             $(PROJECT_DIR)/rtl/pwb_sram_%.sv, $(wildcard $(PROJECT_DIR)/rtl/*.sv))

export VERILOG_FILES      = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = pwb_zone
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

TOP_SDC ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/pwb_top/flow.sdc) $(TOP_BUILD)/func.sdc)
export SDC_FILE = $(TOP_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core are set by floorplan_size.tcl from the partition outline.
# The strip takes the height of the frozen outline, which must hold both the
# floor and the cell term:
#   plan     400 um
#   cells    1.2 x cell area / (0.40 x 4,772.16 um) = 450.1 um, for the
#            cells as the floorplan leaves them (scan flops in, synthesis
#            buffers out) with the tree and repair allowed for
#   outline  457.38 um (121 rows), the strip of the frozen die of
#            4,823.04 x 2,184.84 um, whose area is a sign-off goal
# The strip's planned density is then 39.4% against 40%.
# Global route after the tree used 21.9% of the tracks on this strip in
# top-route-2, so routing asks for less than the cells.
export STRIP_HEIGHT_MIN    = 400
export STRIP_HEIGHT_MAX    = 457.38
export STRIP_UTILIZATION   = 0.40
export CHANNEL_WIDTH       = 40
export WEST_MARGIN         = 100
export SOUTH_MARGIN_ROWS   = 12
export CORE_MARGIN         = 25

export PRE_FLOORPLAN_TCL   = $(TOP_HOOKS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL  = $(TOP_HOOKS)/floorplan.tcl
export MAKE_TRACKS         = $(TOP_HOOKS)/tracks.tcl
export FASTROUTE_TCL       = $(TOP_HOOKS)/fastroute.tcl
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(TOP_HOOKS)/pdn_finish.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The fabric port registers are held under the fab_ pins, and the strip's
# ends are blocked above a band along the partitions, so that the B loop
# gathers at the centre. The channels are blocked as well. All of it is
# undone before repair.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/place_hold.tcl
export PRE_RESIZE_TCL               = $(TOP_HOOKS)/place_release.tcl
export PORT_FLOP_GAP_ROWS           = 3
export WINDOW_SOUTH_BAND            = 60
# The window held its members at 0.55, and repair, the tree and hold
# buffers brought it to 60% to 90% by routing. In the closing run closing-7
# the router's markers after repair gathered there, in the south band
# (3,569 after two iterations, y 1,700 to 1,800 um). At 0.45 the window is
# 3,327 um wide instead of 2,722 um, and global routing at placement, with
# its tighter adjustments, went from an overflow of 42 to 0 and from 4.41 to
# 4.27 m of wire.
export WINDOW_UTILIZATION           = 0.45
# No cell within this height over each partition's row of north-edge pins
# (place_hold.tcl)
export PIN_KEEPOUT_HEIGHT           = 15
export PIN_KEEPOUT_MARGIN           = 10

export PLACE_DENSITY                = 0.65

# Routability inflation added half the cell area and spread the B loop over
# the strip, while global route then used 28% of the tracks. It is off, and
# global route after placement judges congestion.
export GPL_ROUTABILITY_DRIVEN       = 0

# One timing-driven reweight, with the resizer's changes undone, because a
# kept repair on the spread strip ran for over ten minutes without an end.
# Repair proper follows detailed placement.
export GPL_TIMING_DRIVEN            = 1
export GPL_KEEP_OVERFLOW            = 0
export GLOBAL_PLACEMENT_ARGS        = -timing_driven_net_reweight_overflow {64}
export TNS_END_PERCENT              = 10

export POST_DETAIL_PLACE_TCL        = $(TOP_HOOKS)/connect_supply.tcl
# The placement stage's repair is held to setup, on ideal clocks; hold is
# repaired after the tree (place_setup_only.tcl).
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_HOOKS)/place_setup_only.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_HOOKS)/rebuffer_chains.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 100
export HOLD_SLACK_MARGIN   = 0.03
