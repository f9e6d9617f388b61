# ============================================================================
# pwb_top_finish.mk : top scan, clock tree, routing and views
# ============================================================================

FINISH_BUILD    ?= $(BUILD)/top-finish/flow-top
FINISH_RESULTS   = $(FINISH_BUILD)/results/ihp-sg13g2/pwb_top/base
FINISH_LOGS      = $(FINISH_BUILD)/logs/ihp-sg13g2/pwb_top/base
FINISH_REPORTS   = $(FINISH_BUILD)/reports/ihp-sg13g2/pwb_top/base
FINISH_STAMPS    = $(FINISH_BUILD)/stamps
FINISH_HOOKS     = $(CURDIR)/flow/pwb_top

# The placed top comes from the placement flow's work folder.
FINISH_SOURCE   ?= $(TOP_BUILD)
FINISH_SOURCE_RESULTS = $(FINISH_SOURCE)/results/ihp-sg13g2/pwb_top/base
FINISH_VIEWS    ?= $(ZONE_VIEWS)

# The partition's layout and netlist, once it is routed
FINISH_ZONE_RESULTS ?= $(ZONE_RESULTS)
FINISH_ZONE_GDS     ?= $(FINISH_ZONE_RESULTS)/6_final.gds

FINISH_FLOW_SDC    = $(CURDIR)/constraints/pwb_top/flow.sdc
FINISH_CAPTURE_SDC = $(CURDIR)/constraints/pwb_top/capture.sdc
FINISH_MODES       = func shift mbist capture

# Partition chain lengths, as its stitch reported them
FINISH_ZONE_CHAINS ?= $(shell grep -h '^Scan chain [0-3]:' $(ZONE_BUILD)/logs/ihp-sg13g2/pwb_zone/base/3_3_place_gp.log 2>/dev/null \
                        | sort -u | sed -e 's/^Scan chain [0-3]: \([0-9]*\) .*/\1/' | head -4 | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Every setting of the later stages is passed here, so that the placement
# configuration stays as it is.
FINISH_CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

FINISH_VARS = \
  TOP_HOOKS_DIR=$(FINISH_HOOKS) \
  LAYER_PARASITICS_FILE=$(TOP_LAYER_RC) \
  TOP_LAYER_RC=$(TOP_LAYER_RC) \
  TOP_FLOW_SDC=$(FINISH_FLOW_SDC) \
  TOP_ZONE_SLOW_LIB=$(abspath $(FINISH_VIEWS))/pwb_zone_slow.lib \
  HOLD_SLACK_MARGIN=0.05 \
  SETUP_SLACK_MARGIN=0.0 \
  TNS_END_PERCENT=10 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  SKIP_REPORT_METRICS=1

FINISH_SCAN_VARS = \
  TOP_ZONE_CHAIN_LENGTHS="$(FINISH_ZONE_CHAINS)"

FINISH_CTS_VARS = \
  PRE_CTS_TCL=$(FINISH_HOOKS)/cts_trunk.tcl \
  POST_CTS_TCL=$(FINISH_HOOKS)/cts_repair.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_ARGS="$(FINISH_CTS_ARGS)"

FINISH_ROUTE_VARS = \
  PRE_GLOBAL_ROUTE_TCL=$(FINISH_HOOKS)/route_diodes.tcl \
  MAX_REPAIR_ANTENNAS_ITER_GRT=5

# Filler goes in after detailed routing. Placed before it, the filler left
# the router's antenna repair no room for its diodes (DPL-0036). The route
# stage makes one round of antenna repair, since the ECO routes again and
# repairs the rest; each round costs about ten minutes of routing.
FINISH_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

FINISH_DRT_VARS = \
  $(FINISH_ROUTE_VARS) \
  MAX_REPAIR_ANTENNAS_ITER_DRT=1 \
  FILL_CELLS="$(FINISH_FILL_CELLS)"

# The ECO's detailed routing stops after 30 iterations (the route stage
# needed 19 in closing-8), then lays the nets at the markers left again,
# twice at most (eco.tcl).
FINISH_ECO_VARS = \
  $(FINISH_ROUTE_VARS) \
  MAX_REPAIR_ANTENNAS_ITER_DRT=3 \
  TOP_ECO_DRT_ITERATIONS=30 \
  TOP_ECO_DRT_PASSES=2 \
  FILL_CELLS="$(FINISH_FILL_CELLS)"

# Without the partition's routed layout the top GDS holds an empty pwb_zone
# cell, and is for inspection only. The kit's own list of empty SRAM cells
# is repeated then, with pwb_zone added.
FINISH_FINAL_VARS = \
  FILL_CELLS= \
  $(if $(wildcard $(FINISH_ZONE_GDS)),ADDITIONAL_GDS="$(abspath $(FINISH_ZONE_GDS))",GDS_ALLOW_EMPTY="$(FINISH_GDS_ALLOW_EMPTY)")

FINISH_GDS_ALLOW_EMPTY = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|pwb_zone

FINISH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
                WORK_HOME=$(abspath $(FINISH_BUILD)) TOP_BUILD=$(abspath $(FINISH_BUILD)) \
                TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(FINISH_FLOW_SDC) \
                ZONE_VIEWS=$(abspath $(FINISH_VIEWS)) $(FINISH_VARS)

# Detailed routing and the ECO run on 8 threads, the other stages on 6.
# The counts are part of each stage's commands, so a stage run with other
# counts is run again.
FINISH_THREADS       ?= 6
FINISH_ROUTE_THREADS ?= 8

FINISH_ORFS_SCAN  = $(FINISH_ORFS) NUM_CORES=$(FINISH_THREADS) $(FINISH_SCAN_VARS)
FINISH_ORFS_CTS   = $(FINISH_ORFS) NUM_CORES=$(FINISH_THREADS) $(FINISH_CTS_VARS)
FINISH_ORFS_GRT   = $(FINISH_ORFS) NUM_CORES=$(FINISH_THREADS) $(FINISH_ROUTE_VARS)
FINISH_ORFS_DRT   = $(FINISH_ORFS) NUM_CORES=$(FINISH_ROUTE_THREADS) $(FINISH_DRT_VARS)
FINISH_ORFS_ECO   = $(FINISH_ORFS) NUM_CORES=$(FINISH_ROUTE_THREADS) $(FINISH_ECO_VARS)
FINISH_ORFS_FINAL = $(FINISH_ORFS) NUM_CORES=$(FINISH_THREADS) $(FINISH_FINAL_VARS)

# A stage reruns when the content of its inputs or its commands change,
# never on dates alone. The commands are kept beside the stamp.
# $(1) stage, $(2) input files, $(3) its result, $(4) commands
define finish_stage
	$(shell mkdir -p $(FINISH_STAMPS))$(file >$(FINISH_STAMPS)/$(1).commands,$(4))
	@hash=$$( { echo "$(2)"; cat $(2) $(FINISH_STAMPS)/$(1).commands; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(FINISH_STAMPS)/$(1) 2>/dev/null)" ] && [ -e $(3) ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(FINISH_STAMPS)/$(1); \
	  ( $(4) ) || exit 1; \
	  echo $$hash > $(FINISH_STAMPS)/$(1); \
	fi
endef

.PHONY: top-scan top-cts top-grt top-route top-eco top-eco-close top-final top-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The placement carries the partition's LEF, so it is rebuilt first when
# the views change, unless FINISH_SOURCE names a frozen copy.
top-scan: $(if $(filter $(TOP_BUILD),$(FINISH_SOURCE)),top-place)
	$(call finish_stage,scan,$(FINISH_SOURCE_RESULTS)/3_6_place_repair_timing.odb constraints/pwb_top/flow.sdc \
	    flow/pwb_top/scan_stitch.tcl flow/pwb_top/scan_chains.tcl flow/pwb_top/keep_out.tcl $(addprefix $(FINISH_VIEWS)/,pwb_zone.lef pwb_zone_slow.lib pwb_zone_fast.lib), \
	  $(FINISH_RESULTS)/3_place.odb, \
	  mkdir -p $(FINISH_RESULTS) && \
	  cp $(FINISH_SOURCE_RESULTS)/3_6_place_repair_timing.odb $(FINISH_RESULTS)/ && \
	  cp $(FINISH_FLOW_SDC) $(FINISH_RESULTS)/3_place.sdc && \
	  rm -f $(FINISH_RESULTS)/3_place.odb $(FINISH_RESULTS)/4_* $(FINISH_RESULTS)/5_* $(FINISH_RESULTS)/6_* && \
	  $(FINISH_ORFS_SCAN) run RUN_SCRIPT=$(FINISH_HOOKS)/scan_chains.tcl RUN_LOG_NAME_STEM=3_7_scan)

# The tree step writes 4_1_cts.odb with setup repaired, and hold repaired
# except on clk_cfg. Hold is then repaired in func with one corner loaded at
# a time, so that clk_cfg's latency is that corner's, then in capture, whose
# session matches the test mux input first. Last, the reset bypass is
# repaired in shift, where its nets are live. The SDC that the tree writes
# for the later stages takes flow_test.sdc, so that every repair from global
# routing on also times the test-mode reset bypass.
FINISH_HOLD = $(FINISH_ORFS_CTS) TOP_CAPTURE_SDC=$(FINISH_CAPTURE_SDC) run

top-cts: top-scan
	$(call finish_stage,cts,$(FINISH_STAMPS)/scan flow/pwb_top/keep_out.tcl flow/pwb_top/cts_trunk.tcl flow/pwb_top/cts_balance.tcl \
	    flow/pwb_top/cts_repair.tcl flow/pwb_top/cts_hold.tcl flow/pwb_top/cts_capture.tcl flow/pwb_top/cts_shift.tcl \
	    constraints/pwb_top/flow.sdc constraints/pwb_top/flow_test.sdc constraints/pwb_top/capture.sdc \
	    constraints/pwb_top/shift.sdc, \
	  $(FINISH_RESULTS)/4_cts.odb, \
	  rm -f $(FINISH_RESULTS)/4_* $(FINISH_RESULTS)/5_* $(FINISH_RESULTS)/6_* && \
	  cp $(FINISH_FLOW_SDC) $(FINISH_RESULTS)/4_flow.sdc && \
	  cp $(FINISH_CAPTURE_SDC) $(FINISH_RESULTS)/4_capture.sdc && \
	  cp $(CURDIR)/constraints/pwb_top/shift.sdc $(FINISH_RESULTS)/4_shift.sdc && \
	  $(FINISH_ORFS_CTS) do-4_1_cts && \
	  $(FINISH_HOLD) CORNERS=fast TOP_HOLD_IN=4_1_cts.odb TOP_HOLD_OUT=4_2_hold_fast.odb TOP_HOLD_SDC=4_flow.sdc \
	    RUN_SCRIPT=$(FINISH_HOOKS)/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_fast && \
	  $(FINISH_HOLD) CORNERS=slow TOP_HOLD_IN=4_2_hold_fast.odb TOP_HOLD_OUT=4_3_hold_slow.odb TOP_HOLD_SDC=4_flow.sdc \
	    RUN_SCRIPT=$(FINISH_HOOKS)/cts_hold.tcl RUN_LOG_NAME_STEM=4_3_hold_slow && \
	  $(FINISH_HOLD) TOP_HOLD_IN=4_3_hold_slow.odb \
	    RUN_SCRIPT=$(FINISH_HOOKS)/cts_capture.tcl RUN_LOG_NAME_STEM=4_4_capture && \
	  $(FINISH_ORFS_CTS) run RUN_SCRIPT=$(FINISH_HOOKS)/cts_shift.tcl RUN_LOG_NAME_STEM=4_5_shift && \
	  cat $(CURDIR)/constraints/pwb_top/flow_test.sdc >> $(FINISH_RESULTS)/4_cts.sdc)

# Global routing with the boundary diodes and antenna repair, and hold
# repaired once more in capture, then detailed routing on 8 threads.
top-grt: top-cts
	$(call finish_stage,grt,$(FINISH_STAMPS)/cts flow/pwb_top/keep_out.tcl flow/pwb_top/route_diodes.tcl flow/pwb_top/route_layers.tcl \
	    flow/pwb_top/route_capture.tcl constraints/pwb_top/capture.sdc, \
	  $(FINISH_RESULTS)/5_1_grt.odb, \
	  rm -f $(FINISH_RESULTS)/5_* $(FINISH_RESULTS)/6_* && \
	  $(FINISH_ORFS_GRT) do-5_1_grt && \
	  mv $(FINISH_RESULTS)/5_1_grt.odb $(FINISH_RESULTS)/5_1_grt_func.odb && \
	  cp $(FINISH_CAPTURE_SDC) $(FINISH_RESULTS)/5_capture.sdc && \
	  $(FINISH_ORFS_GRT) run RUN_SCRIPT=$(FINISH_HOOKS)/route_capture.tcl RUN_LOG_NAME_STEM=5_1_grt_capture)

top-route: top-grt
	$(call finish_stage,drt,$(FINISH_STAMPS)/grt, \
	  $(FINISH_RESULTS)/5_route.odb, \
	  rm -f $(FINISH_RESULTS)/5_2_* $(FINISH_RESULTS)/5_3_* $(FINISH_RESULTS)/5_route.* $(FINISH_RESULTS)/6_* && \
	  $(FINISH_ORFS_DRT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on extracted parasitics of the routed database: electrical limits,
# setup and hold, then the changed nets routed again with antenna repair.
# Setup repair judges the nets that it changes on the top's own wire
# estimate (flow/pwb_top_wire_rc.tcl, from scripts/fit_top_wire_rc.py).
# Repair at global route does not see the extracted loads of long nets, and
# a second round repairs what the first left on the nets that it changed.
# Then hold is repaired with the fast corner alone, on the extraction of
# the second round, so that the clk_cfg crossings are seen.
FINISH_ECO_RUN = $(FINISH_ORFS_ECO) run RUN_SCRIPT=$(FINISH_HOOKS)/eco.tcl
FINISH_ECO_EXTRACT = $(FINISH_ECO_RUN) TOP_ECO_STEP=extract

top-eco: top-route
	$(call finish_stage,eco,$(FINISH_STAMPS)/drt flow/pwb_top/eco.tcl flow/pwb_top_wire_rc.tcl flow/pwb_top/keep_out.tcl \
	    flow/pwb_top/cts_balance.tcl flow/pwb_top/route_layers.tcl $(TOP_LAYER_RC_FILES), \
	  $(FINISH_RESULTS)/5_4_eco.odb, \
	  rm -f $(FINISH_RESULTS)/5_4_* $(FINISH_RESULTS)/6_* && \
	  cp $(FINISH_RESULTS)/5_route.sdc $(FINISH_RESULTS)/5_4_eco.sdc && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_route.odb TOP_ECO_LABEL=before RUN_LOG_NAME_STEM=5_4_eco_before && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=repair TOP_ECO_SDC=5_4_eco.sdc TOP_ECO_DB=5_route.odb \
	    TOP_ECO_SPEF=5_4_eco_before.spef TOP_ECO_OUT=5_4_eco_1.odb RUN_LOG_NAME_STEM=5_4_eco_repair_1 && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_4_eco_1.odb TOP_ECO_LABEL=round_1 RUN_LOG_NAME_STEM=5_4_eco_round_1 && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=repair TOP_ECO_SDC=5_4_eco.sdc TOP_ECO_DB=5_4_eco_1.odb \
	    TOP_ECO_SPEF=5_4_eco_round_1.spef TOP_ECO_OUT=5_4_eco_2.odb RUN_LOG_NAME_STEM=5_4_eco_repair_2 && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_4_eco_2.odb TOP_ECO_LABEL=round_2 RUN_LOG_NAME_STEM=5_4_eco_round_2 && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=hold TOP_ECO_SDC=5_4_eco.sdc CORNERS=fast TOP_ECO_DB=5_4_eco_2.odb \
	    TOP_ECO_SPEF=5_4_eco_round_2.spef TOP_ECO_OUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_hold && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_4_eco.odb TOP_ECO_LABEL=after RUN_LOG_NAME_STEM=5_4_eco_after)

# A third repair round on the ECO's database, for the endpoints that the two
# rounds of top-eco leave, then hold at the fast corner again. In closing-11
# they left u_errors.error_id[1] at -0.23 ns on the extraction of the second
# round, where a third took it over the limit. This round first thins the
# repeater chains on the paths that still miss on the extraction
# (TOP_ECO_THIN, eco_thin.tcl): in run top-route-18 a third round without it left
# the test-mode reset path into u_zone3 at -0.32 ns, where the rounds'
# estimates read it met. After the fast-corner hold session, hold is
# repaired once more with the capture SDC at the slow corner (eco.tcl).
top-eco-close: top-eco
	$(call finish_stage,eco_close,$(FINISH_STAMPS)/eco flow/pwb_top/eco_thin.tcl, \
	  $(FINISH_RESULTS)/5_5_eco_close.odb, \
	  rm -f $(FINISH_RESULTS)/5_5_* $(FINISH_RESULTS)/6_* && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=repair TOP_ECO_THIN=1 TOP_ECO_SDC=5_4_eco.sdc TOP_ECO_DB=5_4_eco.odb \
	    TOP_ECO_SPEF=5_4_eco_after.spef TOP_ECO_OUT=5_5_eco_3.odb RUN_LOG_NAME_STEM=5_5_eco_repair_3 && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_5_eco_3.odb TOP_ECO_LABEL=round_3 RUN_LOG_NAME_STEM=5_5_eco_round_3 && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=hold TOP_ECO_SDC=5_4_eco.sdc CORNERS=fast TOP_ECO_DB=5_5_eco_3.odb \
	    TOP_ECO_SPEF=5_4_eco_round_3.spef TOP_ECO_OUT=5_5_eco_4.odb RUN_LOG_NAME_STEM=5_5_eco_hold && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_5_eco_4.odb TOP_ECO_LABEL=held RUN_LOG_NAME_STEM=5_5_eco_held && \
	  $(FINISH_ECO_RUN) TOP_ECO_STEP=capture TOP_ECO_SDC=5_capture.sdc CORNERS=slow TOP_ECO_DB=5_5_eco_4.odb \
	    TOP_ECO_SPEF=5_4_eco_held.spef TOP_ECO_OUT=5_5_eco_close.odb RUN_LOG_NAME_STEM=5_5_eco_capture && \
	  $(FINISH_ECO_EXTRACT) TOP_ECO_DB=5_5_eco_close.odb TOP_ECO_LABEL=closed RUN_LOG_NAME_STEM=5_5_eco_closed)

# The final report with extraction, and the GDS merged with the partition's
# layout. Metal fill is off in this flow (USE_FILL), so its step is only a
# copy, made here from the ECO's database.
top-final: top-eco-close
	$(call finish_stage,final,$(FINISH_STAMPS)/eco_close $(wildcard $(FINISH_ZONE_GDS)), \
	  $(FINISH_RESULTS)/6_final.gds, \
	  rm -f $(FINISH_RESULTS)/6_* && \
	  cp $(FINISH_RESULTS)/5_5_eco_close.odb $(FINISH_RESULTS)/6_1_fill.odb && \
	  $(FINISH_ORFS_FINAL) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed && \
	  $(FINISH_ORFS_FINAL) do-gds)

# Each mode at each corner in a session of its own, on the extracted final
# database (or FINISH_CHECK_DB at an earlier stage, with global-route
# parasitics)
FINISH_CHECK_DB ?= 6_final.odb

top-check:
	for mode in $(FINISH_MODES); do for corner in slow fast; do \
	  $(FINISH_ORFS_FINAL) CORNERS=$$corner TOP_CHECK_DB=$(FINISH_CHECK_DB) \
	    TOP_CHECK_SDC=$(CURDIR)/constraints/pwb_top/$$mode.sdc \
	    run RUN_SCRIPT=$(FINISH_HOOKS)/final_check.tcl RUN_LOG_NAME_STEM=7_check_$${mode}_$$corner \
	    > /dev/null || exit 1; \
	done; done
	grep -h '^Check ' $(addprefix $(FINISH_LOGS)/7_check_,$(foreach mode,$(FINISH_MODES),$(mode)_slow.log $(mode)_fast.log))
