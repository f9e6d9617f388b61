# ============================================================================
# pwb_zone.mk : partition flow from RTL to GDS and views
# ============================================================================
# Each stage reruns when the content of its inputs changes. A stamp holds the
# SHA-256 of those files and of the previous stage's stamp.

BUILD        ?= build
ZONE_WORK    := $(BUILD)/flow-zone
ZONE_STAMPS  := $(ZONE_WORK)/stamps
ZONE_RESULTS := $(ZONE_WORK)/results/ihp-sg13g2/pwb_zone/base
# Placement ends with ORFS's optional timing repair (3_6), which sizes the
# gates that global placement left at drive 1 and repairs SRAM input hold.
ZONE_PLACED_ODB := $(ZONE_RESULTS)/3_6_place_repair_timing.odb

ZONE_RTL ?= rtl/pwb_sync.sv rtl/pwb_reset_sync.sv rtl/pwb_clock_gate.sv \
            rtl/pwb_sram_2p_256x32.sv rtl/pwb_sram_2p_256x16.sv \
            $(sort $(wildcard rtl/zone_*.sv)) rtl/pwb_zone.sv

ZONE_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
            DESIGN_CONFIG=$(CURDIR)/flow/pwb_zone/config.mk \
            WORK_HOME=$(abspath $(ZONE_WORK)) \
            PWB_ROOT=$(CURDIR) \
            ZONE_VERILOG="$(abspath $(ZONE_RTL))" \
            NUM_CORES=4

ZONE_SYNTH_INPUTS := $(ZONE_RTL) flow/pwb_zone/config.mk constraints/pwb_zone/flow.sdc
ZONE_FLOORPLAN_INPUTS := flow/pwb_zone/config.mk flow/pwb_zone/tracks.tcl flow/pwb_zone/fastroute.tcl \
                         flow/pwb_zone/scan_replace.tcl flow/pwb_zone/macros.tcl flow/pwb_zone/pdn.tcl \
                         flow/pwb_zone/check_supply.tcl
ZONE_PLACE_INPUTS := flow/pwb_zone/config.mk flow/layer_rc.tcl flow/pwb_zone/global_place_pre.tcl flow/pwb_zone/pins.tcl flow/pwb_zone/global_place_post.tcl flow/pwb_zone/scan_stitch.tcl \
                     flow/pwb_zone/check_place.tcl constraints/pwb_zone/flow.sdc \
                     constraints/pwb_zone/func.sdc constraints/pwb_zone/shift.sdc constraints/pwb_zone/mbist.sdc

ZONE_SDCS := $(addprefix constraints/pwb_zone/,flow.sdc func.sdc shift.sdc mbist.sdc)
ZONE_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

# stage_hash FILES PREVIOUS_STAMP
zone_hash = cat $(1) $(2) | sha256sum | cut -d' ' -f1

# Stages of one work folder never run side by side.
ZONE_LOCK = flock $(ZONE_WORK)/.lock

.PHONY: zone-synth zone-floorplan zone-place zone-report zone-image check-floorplan check-floorplan-cases zone-check-cases early-zone
.PHONY: zone-cts zone-grt zone-route zone-eco zone-final zone-views zone-route-image

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
zone-synth:
	@mkdir -p $(ZONE_STAMPS)
	@hash=$$($(call zone_hash,$(ZONE_SYNTH_INPUTS))); \
	if [ "$$hash" = "$$(cat $(ZONE_STAMPS)/synth 2>/dev/null)" ] && [ -f $(ZONE_RESULTS)/1_synth.odb ]; then \
	  echo "zone-synth: inputs unchanged"; \
	else \
	  rm -f $(ZONE_STAMPS)/synth $(ZONE_STAMPS)/floorplan $(ZONE_STAMPS)/place; \
	  $(ZONE_LOCK) $(ZONE_ORFS) clean_synth && $(ZONE_LOCK) $(ZONE_ORFS) synth && \
	  echo "$$hash" > $(ZONE_STAMPS)/synth; \
	fi

zone-floorplan: zone-synth
	@hash=$$($(call zone_hash,$(ZONE_FLOORPLAN_INPUTS),$(ZONE_STAMPS)/synth)); \
	if [ "$$hash" = "$$(cat $(ZONE_STAMPS)/floorplan 2>/dev/null)" ] && [ -f $(ZONE_RESULTS)/2_floorplan.odb ]; then \
	  echo "zone-floorplan: inputs unchanged"; \
	else \
	  rm -f $(ZONE_STAMPS)/floorplan $(ZONE_STAMPS)/place; \
	  $(ZONE_LOCK) $(ZONE_ORFS) clean_floorplan && $(ZONE_LOCK) $(ZONE_ORFS) floorplan && \
	  echo "$$hash" > $(ZONE_STAMPS)/floorplan; \
	fi

zone-place: zone-floorplan
	@hash=$$($(call zone_hash,$(ZONE_PLACE_INPUTS),$(ZONE_STAMPS)/floorplan)); \
	if [ "$$hash" = "$$(cat $(ZONE_STAMPS)/place 2>/dev/null)" ] && [ -f $(ZONE_PLACED_ODB) ]; then \
	  echo "zone-place: inputs unchanged"; \
	else \
	  rm -f $(ZONE_STAMPS)/place; \
	  $(ZONE_LOCK) $(ZONE_ORFS) clean_place && $(ZONE_LOCK) $(ZONE_ORFS) place && \
	  rm -f $(ZONE_PLACED_ODB) && $(ZONE_LOCK) $(ZONE_ORFS) place_repair_timing && \
	  for sdc in $(ZONE_SDCS); do \
	    ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_PLACED_ODB) ZONE_LIBS="$(ZONE_SLOW_LIBS)" ZONE_SDC=$$sdc \
	      openroad -no_init -threads 4 -exit flow/pwb_zone/check_place.tcl \
	      -log $(ZONE_WORK)/check_place_$$(basename $$sdc .sdc).log || exit 1; \
	  done && \
	  echo "$$hash" > $(ZONE_STAMPS)/place; \
	fi

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------
# ORFS's tree step reads 3_place.odb, which is the placement before its
# optional repair, so the repaired database takes its place first. The
# stock steps are called by their do- targets, which ignore file dates.
ZONE_CTS_INPUTS   := flow/pwb_zone/config.mk flow/layer_rc.tcl flow/pwb_zone/cts_pre.tcl flow/pwb_zone/cts_post.tcl \
                     flow/pwb_zone/column.tcl flow/pwb_zone/clock_taps.tcl flow/pwb_zone/mouth_buffers.tcl \
                     constraints/pwb_zone/flow.sdc
ZONE_GRT_INPUTS   := flow/pwb_zone/config.mk flow/layer_rc.tcl flow/pwb_zone/fastroute.tcl \
                     flow/pwb_zone/route_layers.tcl flow/pwb_zone/route_diodes.tcl flow/pwb_zone/antennas.tcl
ZONE_ROUTE_INPUTS := flow/pwb_zone/config.mk
ZONE_ECO_INPUTS   := flow/pwb_zone/config.mk flow/layer_rc.tcl flow/eco_common.tcl flow/pwb_zone/eco.tcl flow/pwb_zone/route_layers.tcl
ZONE_FINAL_INPUTS := flow/pwb_zone/config.mk
ZONE_VIEW_INPUTS  := flow/pwb_zone/config.mk constraints/pwb_zone/flow.sdc constraints/pwb_zone/views.sdc
ZONE_VIEWS_DIR    := $(ZONE_WORK)/views
ZONE_ROUTE_THREADS := 8

# zone_stage NAME INPUTS PREVIOUS RESULT COMMANDS
define zone_stage
	@hash=$$($(call zone_hash,$(2),$(ZONE_STAMPS)/$(3))); \
	if [ "$$hash" = "$$(cat $(ZONE_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(4) ]; then \
	  echo "zone-$(1): inputs unchanged"; \
	else \
	  rm -f $(ZONE_STAMPS)/$(1); \
	  ( $(5) ) && echo "$$hash" > $(ZONE_STAMPS)/$(1); \
	fi
endef

zone-cts: zone-place
	$(call zone_stage,cts,$(ZONE_CTS_INPUTS),place,$(ZONE_RESULTS)/4_cts.odb, \
	  rm -f $(ZONE_STAMPS)/grt $(ZONE_STAMPS)/route $(ZONE_STAMPS)/eco $(ZONE_STAMPS)/final $(ZONE_STAMPS)/views && \
	  cp $(ZONE_PLACED_ODB) $(ZONE_RESULTS)/3_place.odb && \
	  $(ZONE_LOCK) $(ZONE_ORFS) clean_cts && $(ZONE_LOCK) $(ZONE_ORFS) do-cts)

zone-grt: zone-cts
	$(call zone_stage,grt,$(ZONE_GRT_INPUTS),cts,$(ZONE_RESULTS)/5_1_grt.odb, \
	  rm -f $(ZONE_STAMPS)/route $(ZONE_STAMPS)/eco $(ZONE_STAMPS)/final $(ZONE_STAMPS)/views && \
	  $(ZONE_LOCK) $(ZONE_ORFS) do-5_1_grt)

zone-route: zone-grt
	$(call zone_stage,route,$(ZONE_ROUTE_INPUTS),grt,$(ZONE_RESULTS)/5_route.odb, \
	  rm -f $(ZONE_STAMPS)/eco $(ZONE_STAMPS)/final $(ZONE_STAMPS)/views && \
	  $(ZONE_LOCK) $(ZONE_ORFS) NUM_CORES=$(ZONE_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on the extracted routes. Each step is a session of its own, since
# extraction drops the router's patches from the database in memory.
ZONE_ECO_ORFS = $(ZONE_ORFS) NUM_CORES=$(ZONE_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/pwb_zone/eco.tcl

zone-eco: zone-route
	$(call zone_stage,eco,$(ZONE_ECO_INPUTS),route,$(ZONE_RESULTS)/5_eco.odb, \
	  rm -f $(ZONE_STAMPS)/final $(ZONE_STAMPS)/views $(ZONE_RESULTS)/5_eco.odb && \
	  for step in before repair after; do \
	    $(ZONE_LOCK) $(ZONE_ECO_ORFS) ZONE_ECO_STEP=$$step RUN_LOG_NAME_STEM=5_4_eco_$$step run || exit 1; \
	  done && \
	  test -f $(ZONE_RESULTS)/5_eco.odb)

# The final report and the GDS start from the repaired database.
zone-final: zone-eco
	$(call zone_stage,final,$(ZONE_FINAL_INPUTS),eco,$(ZONE_RESULTS)/6_final.gds, \
	  rm -f $(ZONE_STAMPS)/views && \
	  cp $(ZONE_RESULTS)/5_eco.odb $(ZONE_RESULTS)/6_1_fill.odb && \
	  cp $(ZONE_RESULTS)/5_eco.sdc $(ZONE_RESULTS)/6_1_fill.sdc && \
	  cp $(ZONE_RESULTS)/5_eco.sdc $(ZONE_RESULTS)/6_final.sdc && \
	  $(ZONE_LOCK) $(ZONE_ORFS) do-6_report elapsed && $(ZONE_LOCK) $(ZONE_ORFS) do-gds)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. set_driving_cell is
# dropped, since write_timing_model adds that cell's delay to every arc.
ZONE_VIEW_ORFS = $(ZONE_ORFS) RESULTS_DIR=$(abspath $(ZONE_VIEWS_DIR)) \
                 LOG_DIR=$(abspath $(ZONE_VIEWS_DIR))/logs REPORTS_DIR=$(abspath $(ZONE_VIEWS_DIR))/reports

zone-views: zone-final
	$(call zone_stage,views,$(ZONE_VIEW_INPUTS),final,$(ZONE_VIEWS_DIR)/pwb_zone_typ.lib, \
	  mkdir -p $(ZONE_VIEWS_DIR) && \
	  cp $(ZONE_RESULTS)/6_final.odb $(ZONE_RESULTS)/6_final.spef $(ZONE_VIEWS_DIR)/ && \
	  { sed -e '/set_driving_cell/d' $(ZONE_RESULTS)/6_final.sdc; cat constraints/pwb_zone/views.sdc; } \
	    > $(ZONE_VIEWS_DIR)/6_final.sdc && \
	  for corner in slow fast typ; do \
	    $(ZONE_LOCK) $(ZONE_VIEW_ORFS) CORNERS=$$corner do-generate_abstract && \
	    mv $(ZONE_VIEWS_DIR)/logs/generate_abstract.log $(ZONE_VIEWS_DIR)/logs/generate_abstract_$$corner.log || exit 1; \
	  done)

zone-route-image: zone-final
	@mkdir -p $(ZONE_WORK)/images
	$(PYTHON_EXE) flow/pwb_zone/layout_image.py $(ZONE_RESULTS)/6_final.def $(ZONE_WORK)/images/pwb_zone_route.png

# ----------------------------------------------------------------------------
# Reports and checks on the placed partition
# ----------------------------------------------------------------------------
zone-report: zone-place
	for mode in flow func shift mbist; do \
	  ZONE_RESULTS=$(ZONE_RESULTS) ZONE_WORK=$(ZONE_WORK) ZONE_LIBS="$(ZONE_SLOW_LIBS)" PWB_ROOT=$(CURDIR) \
	    ZONE_ODB=$(ZONE_PLACED_ODB) ZONE_SDC=constraints/pwb_zone/$$mode.sdc \
	    ZONE_ROUTE=$$([ $$mode = func ] && echo 1 || echo 0) \
	    openroad -no_init -threads 4 -exit flow/pwb_zone/report_place.tcl \
	    -log $(ZONE_WORK)/report_place_$$mode.log || exit 1; \
	done

zone-image: zone-place
	@mkdir -p $(ZONE_WORK)/images
	ZONE_PLACED=$(ZONE_PLACED_ODB) openroad -no_init -exit flow/pwb_zone/write_def.tcl
	$(PYTHON_EXE) flow/pwb_zone/layout_image.py $(ZONE_PLACED_ODB:.odb=.def) $(ZONE_WORK)/images/pwb_zone_place.png \
	  $(wildcard $(ZONE_WORK)/reports/3_6_place_repair_timing/place_congestion.rpt) \
	  $(if $(wildcard $(ZONE_WORK)/reports/3_6_place_repair_timing/place_congestion.rpt),$(ZONE_WORK)/images/pwb_zone_overflow.png)

check-floorplan: zone-place
	ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_PLACED_ODB) openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl \
	  -log $(ZONE_WORK)/check_floorplan.log

# The check must reject each bad input, each for its own reason.
ZONE_CASES := tests/cases/check_floorplan

check-floorplan-cases: zone-place
	@mkdir -p $(ZONE_WORK)/cases
	@if ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_PLACED_ODB) ZONE_CONFIG=$(ZONE_CASES)/wrong_top_layer.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(ZONE_WORK)/cases/wrong_top_layer.log 2>&1; then \
	  echo "FAIL check_floorplan accepted $(ZONE_CASES)/wrong_top_layer.mk"; exit 1; fi
	@grep -q "^FAIL MAX_ROUTING_LAYER" $(ZONE_WORK)/cases/wrong_top_layer.log
	@echo "PASS check_floorplan rejects wrong_top_layer.mk"
	@ZONE_SOURCE=$(ZONE_PLACED_ODB) ZONE_PLACED=$(ZONE_WORK)/cases/zone_pin_north.odb \
	  openroad -no_init -exit $(ZONE_CASES)/zone_pin_north.tcl > $(ZONE_WORK)/cases/zone_pin_north_make.log 2>&1
	@if ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_WORK)/cases/zone_pin_north.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(ZONE_WORK)/cases/zone_pin_north.log 2>&1; then \
	  echo "FAIL check_floorplan accepted $(ZONE_CASES)/zone_pin_north.tcl"; exit 1; fi
	@grep -q "^FAIL .*zone_awvalid off the south edge" $(ZONE_WORK)/cases/zone_pin_north.log
	@echo "PASS check_floorplan rejects zone_pin_north.tcl"
	@ZONE_SOURCE=$(ZONE_PLACED_ODB) ZONE_PLACED=$(ZONE_WORK)/cases/drain_pin_over_column.odb \
	  openroad -no_init -exit $(ZONE_CASES)/drain_pin_over_column.tcl > $(ZONE_WORK)/cases/drain_pin_over_column_make.log 2>&1
	@if ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_WORK)/cases/drain_pin_over_column.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(ZONE_WORK)/cases/drain_pin_over_column.log 2>&1; then \
	  echo "FAIL check_floorplan accepted $(ZONE_CASES)/drain_pin_over_column.tcl"; exit 1; fi
	@grep -q "^FAIL .*drn_valid over the macro column" $(ZONE_WORK)/cases/drain_pin_over_column.log
	@echo "PASS check_floorplan rejects drain_pin_over_column.tcl"
	@ZONE_SOURCE=$(ZONE_PLACED_ODB) ZONE_PLACED=$(ZONE_WORK)/cases/column_off_north.odb \
	  openroad -no_init -exit $(ZONE_CASES)/column_off_north.tcl > $(ZONE_WORK)/cases/column_off_north_make.log 2>&1
	@if ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_WORK)/cases/column_off_north.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(ZONE_WORK)/cases/column_off_north.log 2>&1; then \
	  echo "FAIL check_floorplan accepted $(ZONE_CASES)/column_off_north.tcl"; exit 1; fi
	@grep -q "^FAIL u_odd_high within a row of the north core edge" $(ZONE_WORK)/cases/column_off_north.log
	@echo "PASS check_floorplan rejects column_off_north.tcl"

early-zone: zone-place
	signoff run signoff/pwb_zone.toml --early $(ZONE_PLACED_ODB) --out $(BUILD)/signoff/early-zone

# The flow's own stops must each reject a bad input.
zone-check-cases: zone-place
	@mkdir -p $(ZONE_WORK)/cases
	@for sdc in unmatched_name open_outputs; do \
	  if ZONE_RESULTS=$(ZONE_RESULTS) ZONE_PLACED=$(ZONE_PLACED_ODB) ZONE_LIBS="$(ZONE_SLOW_LIBS)" \
	      ZONE_SDC=tests/cases/flow_checks/$$sdc.sdc \
	      openroad -no_init -exit flow/pwb_zone/check_place.tcl > $(ZONE_WORK)/cases/$$sdc.log 2>&1; then \
	    echo "FAIL check_place.tcl accepted $$sdc.sdc"; exit 1; fi; \
	  echo "PASS check_place.tcl rejects $$sdc.sdc"; \
	done
	@grep -q "matches nothing: get_ports zone_awprot" $(ZONE_WORK)/cases/unmatched_name.log
	@grep -q "unconstrained endpoints" $(ZONE_WORK)/cases/open_outputs.log
	@if ZONE_RESULTS=$(ZONE_RESULTS) REPORTS_DIR=$(ZONE_WORK)/cases \
	    openroad -no_init -exit tests/cases/flow_checks/pdn_without_sram_grid.tcl > $(ZONE_WORK)/cases/pdn.log 2>&1; then \
	  echo "FAIL check_supply.tcl accepted a grid without the SRAM straps"; exit 1; fi
	@grep -q "PSM-0069" $(ZONE_WORK)/cases/pdn.log
	@echo "PASS check_supply.tcl rejects a grid without the SRAM straps"
