# ============================================================================
# pwb_top.mk : top-level flow from the partition abstract to placement
# ============================================================================

TOP_BUILD      ?= $(BUILD)/flow-top
TOP_THREADS    := 4
TOP_CONFIG      = $(CURDIR)/flow/pwb_top/config.mk
# Hooks of the floorplan and placement. The later stages of
# pwb_top_finish.mk name their own, so that a change to one of those
# reruns the flow from that stage only.
TOP_FINISH_HOOKS = $(addprefix flow/pwb_top/,scan_stitch.tcl scan_chains.tcl cts_trunk.tcl \
                     cts_balance.tcl cts_repair.tcl cts_hold.tcl cts_capture.tcl cts_shift.tcl route_diodes.tcl \
                     route_layers.tcl route_capture.tcl eco.tcl eco_thin.tcl final_check.tcl final_views.tcl keep_out.tcl)
TOP_HOOKS       = $(filter-out $(TOP_FINISH_HOOKS),$(wildcard flow/pwb_top/*.tcl))
TOP_SCAN_HOOK   = flow/pwb_zone/scan_replace.tcl
TOP_RESULTS     = $(TOP_BUILD)/results/ihp-sg13g2/pwb_top/base
TOP_STAMPS      = $(TOP_BUILD)/stamps
TOP_SYNTH_V     = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB  = $(TOP_RESULTS)/3_6_place_repair_timing.odb

TOP_RTL        ?= $(filter-out rtl/pwb_zone.sv rtl/zone_%.sv rtl/pwb_sram_%.sv,$(wildcard rtl/*.sv))
TOP_SDC        ?= $(firstword $(wildcard constraints/pwb_top/flow.sdc) $(TOP_BUILD)/func.sdc)

# Per-layer RC of the estimates, fitted to extraction and shared with the
# partition, scaled per corner at the top
TOP_LAYER_RC   ?= $(CURDIR)/flow/pwb_top/layer_rc.tcl
TOP_LAYER_RC_FILES = $(TOP_LAYER_RC) $(CURDIR)/flow/layer_rc.tcl $(CURDIR)/flow/eco_common.tcl

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

ZONE_BUILD     ?= $(BUILD)/flow-zone
ZONE_RESULTS   ?= $(ZONE_BUILD)/results/ihp-sg13g2/pwb_zone/base
ZONE_CONFIG     = $(CURDIR)/flow/pwb_zone/config.mk
# The partition's placement ends with timing repair, which writes no SDC of
# its own, so that stage takes the SDC of placement.
ZONE_SOURCE    ?= $(firstword $(foreach stage,3_6_place_repair_timing 3_place 2_floorplan, \
                    $(if $(wildcard $(ZONE_RESULTS)/$(stage).odb),$(stage))))
ZONE_SOURCE_SDC = $(ZONE_RESULTS)/$(if $(filter 3_6_%,$(ZONE_SOURCE)),3_place,$(ZONE_SOURCE)).sdc
TOP_ABSTRACT    = $(TOP_BUILD)/abstract
# The top is built on the routed partition's views. The abstract of its
# placement serves the early check of the top's netlist.
ZONE_VIEWS     ?= $(ZONE_VIEWS_DIR)
ZONE_VIEW_FILES = $(addprefix $(ZONE_VIEWS)/,pwb_zone.lef pwb_zone_slow.lib pwb_zone_fast.lib pwb_zone_typ.lib)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
             WORK_HOME=$(abspath $(TOP_BUILD)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
             TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath $(TOP_SDC)) \
             ZONE_VIEWS=$(abspath $(ZONE_VIEWS)) NUM_CORES=$(TOP_THREADS) \
             LAYER_PARASITICS_FILE=$(TOP_LAYER_RC)

ABSTRACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ZONE_CONFIG) \
              WORK_HOME=$(abspath $(TOP_ABSTRACT)) RESULTS_DIR=$(abspath $(TOP_ABSTRACT)) \
              LOG_DIR=$(abspath $(TOP_ABSTRACT))/logs REPORTS_DIR=$(abspath $(TOP_ABSTRACT))/reports \
              OBJECTS_DIR=$(abspath $(TOP_ABSTRACT))/objects ABSTRACT_SOURCE=$(ZONE_SOURCE) \
              PWB_ROOT=$(CURDIR) NUM_CORES=$(TOP_THREADS)

# A stage reruns when the content of its inputs changes, never on dates alone.
# $(1) stage, $(2) input files, $(3) its result, $(4) commands
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { echo "$(2)"; cat $(2) flow/pwb_top.mk; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ] && [ -e $(3) ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  ( $(4) ) || exit 1; \
	  echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top-abstract top-synth top-floorplan top-place early-top

# Timing views are written one corner per session, because with both corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
# set_driving_cell is dropped, since write_timing_model adds that cell's delay
# to every arc.
top-abstract: zone-place
	$(call top_stage,abstract,$(ZONE_RESULTS)/$(ZONE_SOURCE).odb $(ZONE_SOURCE_SDC) $(ZONE_CONFIG) constraints/pwb_zone/views.sdc, \
	  $(TOP_ABSTRACT)/pwb_zone_typ.lib, \
	  mkdir -p $(TOP_ABSTRACT) && \
	  cp $(ZONE_RESULTS)/$(ZONE_SOURCE).odb $(TOP_ABSTRACT)/ && \
	  { sed -e '/set_driving_cell/d' $(ZONE_SOURCE_SDC); \
	    cat constraints/pwb_zone/views.sdc; } > $(TOP_ABSTRACT)/$(ZONE_SOURCE).sdc && \
	  $(ABSTRACT_ORFS) CORNERS=slow do-generate_abstract && \
	  mv $(TOP_ABSTRACT)/logs/generate_abstract.log $(TOP_ABSTRACT)/logs/generate_abstract_slow.log && \
	  $(ABSTRACT_ORFS) CORNERS=fast do-generate_abstract && \
	  mv $(TOP_ABSTRACT)/logs/generate_abstract.log $(TOP_ABSTRACT)/logs/generate_abstract_fast.log && \
	  $(ABSTRACT_ORFS) CORNERS=typ do-generate_abstract && \
	  mv $(TOP_ABSTRACT)/logs/generate_abstract.log $(TOP_ABSTRACT)/logs/generate_abstract_typ.log)

top-synth: $(if $(filter $(TOP_ABSTRACT),$(ZONE_VIEWS)),top-abstract,$(if $(filter $(ZONE_VIEWS_DIR),$(ZONE_VIEWS)),zone-views))
	$(call top_stage,synth,$(TOP_CONFIG) $(TOP_RTL) $(TOP_SDC) $(ZONE_VIEW_FILES), \
	  $(TOP_RESULTS)/1_synth.odb, \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# The partitions are placed by floorplan.tcl, so the stock macro placer is
# skipped. It would refuse the fixed blocks (MPL-0065).
top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_SCAN_HOOK) $(TOP_SDC), \
	  $(TOP_RESULTS)/2_floorplan.odb, \
	  $(TOP_ORFS) do-2_1_floorplan && \
	  cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb && \
	  $(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pwb_top/checks.tcl RUN_LOG_NAME_STEM=2_checks \
	    CHECK_STAGE=2_floorplan CHECK_SDC=$(abspath $(TOP_SDC)))

# Placement ends with ORFS's optional timing repair (3_6).
top-place: top-floorplan
	$(call top_stage,place,$(TOP_STAMPS)/floorplan $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_SDC) $(TOP_LAYER_RC_FILES), \
	  $(TOP_PLACED_ODB), \
	  $(TOP_ORFS) do-place && \
	  $(TOP_ORFS) do-3_6_place_repair_timing && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pwb_top/checks.tcl RUN_LOG_NAME_STEM=3_checks \
	    CHECK_STAGE=3_6_place_repair_timing CHECK_SDC=$(abspath $(TOP_SDC)) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pwb_top/place_report.tcl RUN_LOG_NAME_STEM=3_report)

# CI does not place the top, so its early sign-off reads the netlist.
early-top: top-synth
	signoff run signoff/pwb_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early-top
