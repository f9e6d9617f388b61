# ============================================================================
# own_checks.mk : project checks beyond the sign-off command
# ============================================================================
# Every input is a variable. The defaults read the sign-off runs of both
# levels (signoff run ... --out $(OWN_TOP_RUN), $(OWN_ZONE_RUN)) and the
# top's floorplan. A missing input fails its check.

BUILD            ?= build
THREADS          ?= 4
OWN_WORK         ?= $(BUILD)/own-checks
OWN_TOP_RUN      ?= $(BUILD)/signoff/pwb_top
OWN_ZONE_RUN     ?= $(BUILD)/signoff/pwb_zone

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
OWN_CORNERS      := slow_1p08V_125C fast_1p32V_m40C
OWN_MODES        ?= func shift mbist $(if $(wildcard constraints/pwb_top/capture.sdc),capture)
OWN_CLOCK_MODES  ?= func shift $(if $(wildcard constraints/pwb_top/capture.sdc),capture)

OWN_TOP_NETLIST  ?= $(OWN_TOP_RUN)/layout/final.v
OWN_ZONE_NETLIST ?= $(OWN_ZONE_RUN)/layout/final.v
OWN_TOP_ODB      ?= $(OWN_TOP_RUN)/layout/final.odb
OWN_ZONE_ODB     ?= $(OWN_ZONE_RUN)/layout/final.odb
OWN_TOP_REPORT   ?= $(OWN_TOP_RUN)/report.json
OWN_ZONE_REPORT  ?= $(OWN_ZONE_RUN)/report.json
$(foreach corner,$(OWN_CORNERS), \
  $(eval OWN_TOP_SPEF_$(corner)  ?= $(OWN_TOP_RUN)/parasitics/$(corner).spef) \
  $(eval OWN_ZONE_SPEF_$(corner) ?= $(OWN_ZONE_RUN)/parasitics/$(corner).spef))

OWN_TOP_FLOORPLAN ?= $(BUILD)/flow-top/results/ihp-sg13g2/pwb_top/base/2_floorplan.odb
OWN_TOP_LAYOUT    ?= $(BUILD)/flow-top/results/ihp-sg13g2/pwb_top/base/3_6_place_repair_timing.odb

OWN_PLATFORM     ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_SRAM_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
OWN_TECH_LEF     ?= $(OWN_PLATFORM)/lef/sg13g2_tech.lef
OWN_POWER_LIB    ?= $(OWN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_SUPPLY_NETS  ?= VDD VSS
OWN_LIBS_slow_1p08V_125C ?= $(OWN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x32 256x16,$(OWN_SRAM_LIBS)/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
OWN_LIBS_fast_1p32V_m40C ?= $(OWN_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach size,256x32 256x16,$(OWN_SRAM_LIBS)/RM_IHPSG13_2P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)

.PHONY: own-checks own-flat-clocks own-flat-timing own-ir-total own-current-density own-top-floorplan \
        own-checks-placed own-check-cases own-antennas own-antenna-cases

own-checks: own-top-floorplan own-flat-clocks own-flat-timing own-ir-total own-current-density own-antennas

# ----------------------------------------------------------------------------
# Flat timing and clocks
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, so that no generated clock mixes
# corners. $(1) clocks or timing, $(2) mode, $(3) corner
define own_flat_session
FLAT_LIBS="$(OWN_LIBS_$(3))" FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_ZONE_NETLIST=$(OWN_ZONE_NETLIST) \
  FLAT_TOP_SPEF=$(OWN_TOP_SPEF_$(3)) FLAT_ZONE_SPEF=$(OWN_ZONE_SPEF_$(3)) \
  FLAT_SDC=constraints/pwb_top/$(2).sdc FLAT_EXTRA_SDC=scripts/flat_exceptions.sdc \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_RESULT=$(OWN_WORK)/flat/$(1)_$(2)_$(3).tsv \
  sta -no_splash -threads $(THREADS) -exit scripts/flat_$(1).tcl > $(OWN_WORK)/flat/$(1)_$(2)_$(3).log 2>&1 || status=1; \
  grep -E "^(PASS|FAIL|ROOT|Error)" $(OWN_WORK)/flat/$(1)_$(2)_$(3).log || true;
endef

# The shift and capture modes leave clk_cfg undefined, so its source pin is
# named here to find the divider as a clock root in every mode.
OWN_CLOCK_SOURCES ?= clk_cfg u_clocks.u_cfg_clock_mux.u_cell/X

own-flat-clocks: export FLAT_CLOCK_SOURCES = $(OWN_CLOCK_SOURCES)
own-flat-clocks:
	@mkdir -p $(OWN_WORK)/flat
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_CLOCK_MODES),$(call own_flat_session,clocks,$(mode),$(corner)))) \
	$(PYTHON_EXE) scripts/flat_report.py clocks $(OWN_WORK)/flat_clocks.rpt $(OWN_TOP_REPORT) $(OWN_ZONE_REPORT) \
	  $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_CLOCK_MODES),$(OWN_WORK)/flat/clocks_$(mode)_$(corner).tsv)) \
	  > /dev/null || status=1; \
	echo "clock insertion and skew: $(OWN_WORK)/flat_clocks.rpt"; exit $$status

own-flat-timing:
	@mkdir -p $(OWN_WORK)/flat
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(call own_flat_session,timing,$(mode),$(corner)))) \
	$(PYTHON_EXE) scripts/flat_report.py timing $(OWN_WORK)/flat_timing.rpt $(OWN_TOP_REPORT) $(OWN_ZONE_REPORT) \
	  $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(OWN_WORK)/flat/timing_$(mode)_$(corner).tsv)) \
	  > /dev/null || status=1; \
	echo "flat timing: $(OWN_WORK)/flat_timing.rpt"; exit $$status

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# Both read the IR folders of the sign-off runs, which are at the workload's
# power, and scale them to 1.25 times that power.
own-ir-total:
	@mkdir -p $(OWN_WORK)
	$(PYTHON_EXE) scripts/ir_total.py $(OWN_WORK)/ir_total.rpt $(OWN_POWER_LIB) $(OWN_TOP_RUN) $(OWN_ZONE_RUN) $(OWN_SUPPLY_NETS)

own-current-density:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for level in top zone; do \
	  if [ $$level = top ]; then odb=$(OWN_TOP_ODB); run=$(OWN_TOP_RUN); else odb=$(OWN_ZONE_ODB); run=$(OWN_ZONE_RUN); fi; \
	  echo "=== pwb_$$level"; \
	  GRID_ODB=$$odb GRID_TABLE=$(OWN_WORK)/grid_$$level.tsv openroad -no_init -exit scripts/grid_shapes.tcl \
	    > $(OWN_WORK)/grid_$$level.log 2>&1 || { tail -n 3 $(OWN_WORK)/grid_$$level.log; status=1; continue; }; \
	  $(PYTHON_EXE) scripts/current_density.py $(OWN_WORK)/current_density_$$level.rpt $(OWN_TECH_LEF) \
	    $(OWN_WORK)/grid_$$level.tsv $$run/ir $(OWN_SUPPLY_NETS) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Layout antennas
# ----------------------------------------------------------------------------
# The kit's deck on each level's GDS, with a diode counted only from the
# layer that joins it. The top's GDS holds the partitions and SRAMs, whose
# metal and gates check_antennas does not see.
OWN_ZONE_GDS ?= $(BUILD)/flow-zone/results/ihp-sg13g2/pwb_zone/base/6_final.gds
OWN_TOP_GDS  ?= $(BUILD)/top-finish/flow-top/results/ihp-sg13g2/pwb_top/base/6_final.gds

own-antennas:
	@status=0; \
	$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_WORK)/antenna_zone $(OWN_ZONE_GDS) pwb_zone $(THREADS) || status=1; \
	$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_WORK)/antenna_top $(OWN_TOP_GDS) pwb_top $(THREADS) || status=1; \
	exit $$status

OWN_ANTENNA_CASES = $(OWN_CASE_WORK)/antenna

own-antenna-cases:
	@mkdir -p $(OWN_ANTENNA_CASES)
	@$(PYTHON_EXE) $(OWN_CASES)/antenna_strict/make_cases.py $(OWN_ANTENNA_CASES)
	$(call own_accepts,$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_ANTENNA_CASES)/diode \
	  $(OWN_ANTENNA_CASES)/diode.gds antenna_case 2,antenna_strict on diode.gds,$(OWN_ANTENNA_CASES)/diode.log)
	$(call own_rejects,$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_ANTENNA_CASES)/bare \
	  $(OWN_ANTENNA_CASES)/bare.gds antenna_case 2,antenna_strict on bare.gds,$(OWN_ANTENNA_CASES)/bare.log,^FAIL 1 gates .* Ant.b_Metal3 302)
	$(call own_rejects,$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_ANTENNA_CASES)/late_diode \
	  $(OWN_ANTENNA_CASES)/late_diode.gds antenna_case 2,antenna_strict on late_diode.gds,$(OWN_ANTENNA_CASES)/late_diode.log,^FAIL 1 gates .* Ant.b_Metal3 302)
	$(call own_rejects,$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_ANTENNA_CASES)/missing \
	  $(OWN_ANTENNA_CASES)/missing.gds antenna_case 2,antenna_strict without a layout,$(OWN_ANTENNA_CASES)/missing.log,^FAIL layout .* not found)

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------
own-top-floorplan:
	@mkdir -p $(OWN_WORK)
	TOP_FLOORPLAN=$(OWN_TOP_FLOORPLAN) TOP_PLACED=$(OWN_TOP_LAYOUT) openroad -no_init -threads $(THREADS) -exit \
	  scripts/check_top_floorplan.tcl -log $(OWN_WORK)/top_floorplan.log

# ----------------------------------------------------------------------------
# Flat checks on the placed databases
# ----------------------------------------------------------------------------
# Before routing, each level's netlist and placement-estimated SPEF stand in
# for the sign-off outputs. One SPEF serves both corners, and with no clock
# tree the clock figures are those of one unbuffered net.
OWN_ZONE_PLACED ?= $(BUILD)/flow-zone/results/ihp-sg13g2/pwb_zone/base/3_6_place_repair_timing.odb
OWN_TOP_PLACED  ?= $(BUILD)/flow-top/results/ihp-sg13g2/pwb_top/base/3_6_place_repair_timing.odb
OWN_ZONE_VIEW   ?= $(BUILD)/flow-top/abstract/pwb_zone_slow.lib
OWN_PLACED       = $(OWN_WORK)/placed

own-checks-placed:
	@mkdir -p $(OWN_PLACED)
	PLACED_ODB=$(OWN_ZONE_PLACED) PLACED_LIBS="$(OWN_LIBS_slow_1p08V_125C)" \
	  PLACED_NETLIST=$(OWN_PLACED)/pwb_zone.v PLACED_SPEF=$(OWN_PLACED)/pwb_zone.spef \
	  openroad -no_init -threads $(THREADS) -exit scripts/placed_parasitics.tcl -log $(OWN_PLACED)/pwb_zone.log
	PLACED_ODB=$(OWN_TOP_PLACED) PLACED_LIBS="$(word 1,$(OWN_LIBS_slow_1p08V_125C)) $(OWN_ZONE_VIEW)" \
	  PLACED_NETLIST=$(OWN_PLACED)/pwb_top.v PLACED_SPEF=$(OWN_PLACED)/pwb_top.spef \
	  openroad -no_init -threads $(THREADS) -exit scripts/placed_parasitics.tcl -log $(OWN_PLACED)/pwb_top.log
	$(MAKE) --no-print-directory -k own-flat-clocks own-flat-timing OWN_WORK=$(OWN_PLACED) \
	  OWN_TOP_NETLIST=$(OWN_PLACED)/pwb_top.v OWN_ZONE_NETLIST=$(OWN_PLACED)/pwb_zone.v \
	  OWN_TOP_REPORT=none OWN_ZONE_REPORT=none \
	  $(foreach corner,$(OWN_CORNERS),OWN_TOP_SPEF_$(corner)=$(OWN_PLACED)/pwb_top.spef OWN_ZONE_SPEF_$(corner)=$(OWN_PLACED)/pwb_zone.spef)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check passes its good input and rejects each bad one for its own reason.
OWN_CASES = tests/cases
OWN_CASE_WORK = $(OWN_WORK)/cases
OWN_FIXTURE = FLAT_LIBS=$(word 1,$(OWN_LIBS_slow_1p08V_125C)) \
  FLAT_TOP_NETLIST=$(OWN_CASES)/flat_design/pwb_top.v FLAT_ZONE_NETLIST=$(OWN_CASES)/flat_design/pwb_zone.v \
  FLAT_SDC=$(OWN_CASES)/flat_design/func.sdc FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C

# $(1) what is run, $(2) the case, $(3) its log, $(4) the line that must name the failure
define own_rejects
	@if $(1) > $(3) 2>&1; then echo "FAIL $(2) was accepted"; exit 1; fi
	@grep -q "$(4)" $(3) || { echo "FAIL $(2) was rejected for another reason, see $(3)"; exit 1; }
	@echo "PASS $(2) rejected: $$(grep -m1 "$(4)" $(3))"
endef
define own_accepts
	@$(1) > $(3) 2>&1 || { echo "FAIL $(2) was rejected, see $(3)"; exit 1; }
	@echo "PASS $(2) accepted"
endef

own-check-cases: own-antenna-cases
	@mkdir -p $(OWN_CASE_WORK)
	$(call own_accepts,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/clocks_good.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on flat_design,$(OWN_CASE_WORK)/clocks_good.log)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/late_trunk.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/clocks_trunk.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on late_trunk.spef,$(OWN_CASE_WORK)/clocks_trunk.log,^FAIL insertion)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_clocks/late_zone_clock.spef FLAT_RESULT=$(OWN_CASE_WORK)/clocks_zone.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on late_zone_clock.spef,$(OWN_CASE_WORK)/clocks_zone.log,^FAIL skew)
	$(call own_accepts,$(OWN_FIXTURE) FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider.sdc FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/clocks_divider.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on divider_top.v,$(OWN_CASE_WORK)/clocks_divider.log)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_launch_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider.sdc FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_launch_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/clocks_divider_launch.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on divider_launch_top.v,$(OWN_CASE_WORK)/clocks_divider_launch.log,^FAIL skew .* at divider/CLK)
	$(call own_accepts,$(OWN_FIXTURE) FLAT_MODE=shift FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider_test_mode.sdc FLAT_CLOCK_SOURCES="clk_cfg cfg_clock_mux/X" \
	  FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_top_test_mode.spef FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef \
	  FLAT_RESULT=$(OWN_CASE_WORK)/clocks_divider_shift.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on divider_top.v in shift,$(OWN_CASE_WORK)/clocks_divider_shift.log)
	@grep "^ROOT divider/CLK .* left out of the skew" $(OWN_CASE_WORK)/clocks_divider_shift.log \
	  || { echo "FAIL flat_clocks on divider_top.v in shift kept divider/CLK in the skew"; exit 1; }
	$(call own_rejects,$(OWN_FIXTURE) FLAT_MODE=shift FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_launch_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider_test_mode.sdc FLAT_CLOCK_SOURCES="clk_cfg cfg_clock_mux/X" \
	  FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_launch_top_test_mode.spef FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef \
	  FLAT_RESULT=$(OWN_CASE_WORK)/clocks_divider_launch_shift.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks on divider_launch_top.v in shift,$(OWN_CASE_WORK)/clocks_divider_launch_shift.log,^FAIL skew .* at divider/CLK)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_MODE=shift FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider_test_mode.sdc FLAT_CLOCK_SOURCES="clk_cfg cfg_mux/X" \
	  FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_top_test_mode.spef FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef \
	  FLAT_RESULT=$(OWN_CASE_WORK)/clocks_source_missing.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks with a missing clock source,$(OWN_CASE_WORK)/clocks_source_missing.log,cfg_mux/X does not name one pin)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_MODE=shift FLAT_TOP_NETLIST=$(OWN_CASES)/flat_clocks/divider_top.v \
	  FLAT_EXTRA_SDC=$(OWN_CASES)/flat_clocks/divider_test_mode.sdc FLAT_CLOCK_SOURCES="clk_cfg clock_leaf/X" \
	  FLAT_TOP_SPEF=$(OWN_CASES)/flat_clocks/divider_top_test_mode.spef FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef \
	  FLAT_RESULT=$(OWN_CASE_WORK)/clocks_source_rootless.tsv \
	  sta -no_splash -exit scripts/flat_clocks.tcl,flat_clocks with a clock source behind no register,$(OWN_CASE_WORK)/clocks_source_rootless.log,no register clock pin drives clock_leaf/X)
	$(call own_accepts,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/timing_good.tsv \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat_timing on flat_design,$(OWN_CASE_WORK)/timing_good.log)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_timing/slow_zone_net.spef FLAT_RESULT=$(OWN_CASE_WORK)/timing_setup.tsv \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat_timing on slow_zone_net.spef,$(OWN_CASE_WORK)/timing_setup.log,^FAIL setup)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_clocks/late_zone_clock.spef FLAT_RESULT=$(OWN_CASE_WORK)/timing_hold.tsv \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat_timing on late_zone_clock.spef,$(OWN_CASE_WORK)/timing_hold.log,^FAIL hold)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_design/pwb_top.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/missing.spef FLAT_RESULT=$(OWN_CASE_WORK)/timing_missing.tsv \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat_timing without a partition SPEF,$(OWN_CASE_WORK)/timing_missing.log,missing.spef does not exist)
	$(call own_rejects,$(OWN_FIXTURE) FLAT_TOP_SPEF=$(OWN_CASES)/flat_timing/top_net_missing.spef \
	  FLAT_ZONE_SPEF=$(OWN_CASES)/flat_design/pwb_zone.spef FLAT_RESULT=$(OWN_CASE_WORK)/timing_unannotated.tsv \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat_timing on top_net_missing.spef,$(OWN_CASE_WORK)/timing_unannotated.log,parasitics: Found 1 partially)
	$(call own_accepts,$(PYTHON_EXE) scripts/ir_total.py $(OWN_CASE_WORK)/ir_good.rpt $(OWN_POWER_LIB) \
	  $(OWN_CASES)/ir_total/top $(OWN_CASES)/ir_total/zone VDD,ir_total on ir_total/zone,$(OWN_CASE_WORK)/ir_good.log)
	$(call own_rejects,$(PYTHON_EXE) scripts/ir_total.py $(OWN_CASE_WORK)/ir_high.rpt $(OWN_POWER_LIB) \
	  $(OWN_CASES)/ir_total/top $(OWN_CASES)/ir_total/zone_high_drop VDD,ir_total on zone_high_drop,$(OWN_CASE_WORK)/ir_high.log,FAIL limit 2%)
	$(call own_rejects,$(PYTHON_EXE) scripts/ir_total.py $(OWN_CASE_WORK)/ir_smoke.rpt $(OWN_POWER_LIB) \
	  $(OWN_CASES)/ir_total/top $(OWN_CASES)/ir_total/zone_smoke VDD,ir_total on zone_smoke,$(OWN_CASE_WORK)/ir_smoke.log,^FAIL partition power from the run test=smoke)
	$(call own_accepts,$(PYTHON_EXE) scripts/current_density.py $(OWN_CASE_WORK)/cd_good.rpt $(OWN_TECH_LEF) \
	  $(OWN_CASES)/current_density/grid.tsv $(OWN_CASES)/current_density/good VDD,current_density on current_density/good,$(OWN_CASE_WORK)/cd_good.log)
	$(call own_rejects,$(PYTHON_EXE) scripts/current_density.py $(OWN_CASE_WORK)/cd_rail.rpt $(OWN_TECH_LEF) \
	  $(OWN_CASES)/current_density/grid.tsv $(OWN_CASES)/current_density/rail_overload VDD,current_density on rail_overload,$(OWN_CASE_WORK)/cd_rail.log,Metal1 .* FAIL)
	$(call own_rejects,$(PYTHON_EXE) scripts/current_density.py $(OWN_CASE_WORK)/cd_via.rpt $(OWN_TECH_LEF) \
	  $(OWN_CASES)/current_density/grid.tsv $(OWN_CASES)/current_density/via_overload VDD,current_density on via_overload,$(OWN_CASE_WORK)/cd_via.log,Via1 .* FAIL)
	@TOP_SOURCE=$(OWN_TOP_FLOORPLAN) TOP_MOVED=$(OWN_CASE_WORK)/narrow_channel.odb \
	  openroad -no_init -exit $(OWN_CASES)/top_floorplan/narrow_channel.tcl > $(OWN_CASE_WORK)/narrow_channel_make.log 2>&1
	$(call own_rejects,TOP_FLOORPLAN=$(OWN_CASE_WORK)/narrow_channel.odb TOP_PLACED=$(OWN_TOP_LAYOUT) \
	  openroad -no_init -exit scripts/check_top_floorplan.tcl,check_top_floorplan on narrow_channel.tcl,$(OWN_CASE_WORK)/narrow_channel.log,^FAIL channel u_zone0 to u_zone1 39.36)
