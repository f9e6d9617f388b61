# ============================================================================
# config.mk : ORFS settings for the pwb_zone partition
# ============================================================================
# PWB_ROOT (the checkout) and ZONE_VERILOG come from flow/pwb_zone.mk.

export DESIGN_NAME     = pwb_zone
export DESIGN_NICKNAME = pwb_zone
export PLATFORM        = ihp-sg13g2

ZONE_FLOW = $(PWB_ROOT)/flow/pwb_zone
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS   = slow fast

# Wire parasitics of every estimate, fitted to the extraction of a routed run
export LAYER_PARASITICS_FILE = $(PWB_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES          = $(ZONE_VERILOG)
export SDC_FILE               = $(PWB_ROOT)/constraints/pwb_zone/flow.sdc
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 7142

# The default ABC script gives slow logic on this kit; the area script maps
# for delay. ABC's buffers are removed and the placer's repair rebuilds them.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core from synthesis, cells and macros over the core. The first placement
# put 20,271 cells of 467,845 um2 after scan replacement and ABC buffer
# removal, and the macros take 442,587 um2 (4 x 702.83 x 136.97 +
# 419.95 x 136.97). The column fills the northeast corner, and the height
# of 1,621.62 um (429 rows of 3.78) leaves a band of about 650 um under it.
# No wire crosses a macro, because the macros block Metal1 to Metal4, so
# every wire that leaves a channel runs west through the spine. The width of
# 1,132.32 um (2,359 sites of 0.48) gives the 702.83 um column, its 40 um
# keep-out and a spine of 389 um. Cells and macros at the floorplan (947,115
# um2 with taps and scan flops) then take 51.6% of the core.
# The die adds 2.88 um (6 sites) and 3.78 um (one row) on each side.
export DIE_AREA  = 0 0 1138.08 1629.18
export CORE_AREA = 2.88 3.78 1135.20 1625.40

export MAKE_TRACKS         = $(ZONE_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(ZONE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(ZONE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ZONE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export PDN_TCL             = $(ZONE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(ZONE_FLOW)/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ZONE_FLOW)/global_place_pre.tcl
export PRE_IO_PLACEMENT_TCL         = $(ZONE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(ZONE_FLOW)/global_place_post.tcl
export PLACE_DENSITY                = 0.55
export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well. Port budgets follow
# the built tree, so timing is repaired in POST_CTS_TCL after the SDC is
# read again, and the stock repair of the stage is skipped.
# Repeaters every 250 um in place of 100 take four buf_16 stages off the
# upper tree levels, about 0.45 ns of insertion at the slow corner.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250
export PRE_CTS_TCL            = $(ZONE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ZONE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ZONE_FLOW_SDC          = $(PWB_ROOT)/constraints/pwb_zone/flow.sdc
export HOLD_SLACK_MARGIN      = 0.05
# Repair leaves room for extraction, which found skid outputs at 358 fF
# against 300 and SRAM address pins 4% over their slew limit after routing
# with no margin.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SETUP_SLACK_MARGIN     = 0.05
# Repair would remove the mouth buffers of mouth_buffers.tcl, whose detour
# the placement estimate does not see.
export SKIP_BUFFER_REMOVAL    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(ZONE_FLOW)/route_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(ZONE_FLOW)/antennas.tcl

# Filler only, placed after detailed routing. Placed before it, the filler
# left the router's antenna repair no room for its diodes (DPL-0036).
# Decap cells break Metal1 spacing once the wires are in.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------
# eco.tcl repairs against the extraction and reroutes what it changed. Its
# slew and capacitance margins are SLEW_MARGIN and CAP_MARGIN. A hold margin
# of 0.03 ns covers the sign-off corners' own extraction.
export ZONE_ECO_SETUP_MARGIN = 0.05
export ZONE_ECO_HOLD_MARGIN  = 0.03

export SKIP_REPORT_METRICS = 1
