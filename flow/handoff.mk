# ============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# ============================================================================
# The views come from the databases that the top's finishing stages name:
# FINISH_RESULTS for the top, FINISH_ZONE_RESULTS and FINISH_VIEWS for the
# partition that the top was built on.

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_TOP      = $(HANDOFF)/pwb_top
HANDOFF_ZONE     = $(HANDOFF)/pwb_zone
HANDOFF_MANIFEST = $(HANDOFF)/MANIFEST.json
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift mbist capture

HANDOFF_TOP_DB   = $(FINISH_RESULTS)/6_final.odb
HANDOFF_ZONE_DB  = $(FINISH_ZONE_RESULTS)/6_final.odb

HANDOFF_INPUTS   = $(HANDOFF_TOP_DB) $(addprefix $(FINISH_RESULTS)/,6_final.gds 6_final.v 6_final.spef) \
                   $(HANDOFF_ZONE_DB) $(addprefix $(FINISH_ZONE_RESULTS)/,6_final.gds 6_final.v 6_final.spef) \
                   $(FINISH_VIEWS)/6_final.odb $(FINISH_VIEWS)/pwb_zone.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(FINISH_VIEWS)/pwb_zone_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),constraints/pwb_top/$(mode).sdc constraints/pwb_zone/$(mode).sdc)

# The top's configuration names no typical libraries, so its typical
# session is given the kit's and the partition's here.
HANDOFF_SRAM_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_TOP_TYP_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach size,256x32 256x16,$(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_$(size)_c2_bm_bist_typ_1p20V_25C.lib) \
                        $(abspath $(FINISH_VIEWS))/pwb_zone_typ.lib

# KIND:FILE of each view of level $(1), FILE relative to the level's folder
handoff_views = gds:$(1).gds lef:$(1).lef $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner):$(1)_$(corner).lib) \
                netlist:$(1).v $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner):$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),sdc_$(mode):sdc/$(mode).sdc)

# The kit's extraction rules are nominal. Sign-off reads max RC at the slow
# corner and min RC at the fast one as the capacitance times 1.12 and 0.88,
# so each corner's SPEF is the extraction with its unit scaled to match.
HANDOFF_SPEF_SCALE = slow:1.12 typ:1.00 fast:0.88

# $(1) extraction, $(2) level folder and name stem
handoff_spefs = for entry in $(HANDOFF_SPEF_SCALE); do \
                  awk -v scale=$${entry\#*:} '!done && /^\*C_UNIT/ { printf "*C_UNIT %g %s\n", $$2 * scale, $$3; done = 1; next } { print }' \
                    $(1) > $(2)_$${entry%:*}.spef || exit 1; \
                done

# --view arguments of the manifest generator for level $(1) from database $(2)
handoff_manifest_views = $(foreach view,$(call handoff_views,$(1)), \
                           --view $(1) $(word 1,$(subst :, ,$(view))) $(1)/$(word 2,$(subst :, ,$(view))) $(2))

.PHONY: handoff handoff-manifest-cases

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The partition's views are rebuilt first only when the top reads them from
# the partition's own work folder.
handoff: $(if $(filter $(ZONE_VIEWS_DIR),$(FINISH_VIEWS)),zone-views) top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP)/sdc $(HANDOFF_ZONE)/sdc

	@status=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file" >&2; status=1; }; \
	done; exit $$status
	@grep -q 'ADDITIONAL_GDS=' $(FINISH_STAMPS)/final.commands || \
	  { echo "handoff: $(FINISH_RESULTS)/6_final.gds holds an empty pwb_zone cell" >&2; exit 1; }
	@cmp -s $(FINISH_VIEWS)/6_final.odb $(HANDOFF_ZONE_DB) || \
	  { echo "handoff: the views in $(FINISH_VIEWS) were not written from $(HANDOFF_ZONE_DB)" >&2; exit 1; }

	rm -f $(FINISH_RESULTS)/pwb_top.lef $(FINISH_RESULTS)/pwb_top_*.lib $(FINISH_RESULTS)/pwb_top_*.spef
	sed -e '/set_driving_cell/d' constraints/pwb_top/func.sdc > $(FINISH_RESULTS)/7_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(FINISH_ORFS_FINAL) CORNERS=$$corner TYP_LIB_FILES="$(HANDOFF_TOP_TYP_LIBS)" \
	    run RUN_SCRIPT=$(FINISH_HOOKS)/final_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

	cp $(FINISH_RESULTS)/6_final.gds  $(HANDOFF_TOP)/pwb_top.gds
	cp $(FINISH_RESULTS)/pwb_top.lef  $(HANDOFF_TOP)/pwb_top.lef
	for corner in $(HANDOFF_CORNERS); do cp $(FINISH_RESULTS)/pwb_top_$$corner.lib $(HANDOFF_TOP)/ || exit 1; done
	cp $(FINISH_RESULTS)/6_final.v    $(HANDOFF_TOP)/pwb_top.v
	$(call handoff_spefs,$(FINISH_RESULTS)/6_final.spef,$(HANDOFF_TOP)/pwb_top)
	cp $(foreach mode,$(HANDOFF_MODES),constraints/pwb_top/$(mode).sdc) $(HANDOFF_TOP)/sdc/

	cp $(FINISH_ZONE_RESULTS)/6_final.gds  $(HANDOFF_ZONE)/pwb_zone.gds
	cp $(FINISH_VIEWS)/pwb_zone.lef        $(HANDOFF_ZONE)/pwb_zone.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(FINISH_VIEWS)/pwb_zone_$(corner).lib) $(HANDOFF_ZONE)/
	cp $(FINISH_ZONE_RESULTS)/6_final.v    $(HANDOFF_ZONE)/pwb_zone.v
	$(call handoff_spefs,$(FINISH_ZONE_RESULTS)/6_final.spef,$(HANDOFF_ZONE)/pwb_zone)
	cp $(foreach mode,$(HANDOFF_MODES),constraints/pwb_zone/$(mode).sdc) $(HANDOFF_ZONE)/sdc/

	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF_MANIFEST) \
	  $(call handoff_manifest_views,pwb_top,$(HANDOFF_TOP_DB)) \
	  $(call handoff_manifest_views,pwb_zone,$(HANDOFF_ZONE_DB))

# ----------------------------------------------------------------------------
# Bad inputs of the manifest generator
# ----------------------------------------------------------------------------
# A fake hand-off folder, once whole and once without the partition's fast
# Liberty view. The second must fail and leave no manifest.
HANDOFF_CASE      = tests/cases/handoff_manifest
HANDOFF_CASE_WORK = $(BUILD)/handoff-cases
HANDOFF_CASE_VIEWS = \
  --view pwb_top  lef          pwb_top/pwb_top.lef        $(HANDOFF_CASE)/run/pwb_top_final.txt \
  --view pwb_top  liberty_slow pwb_top/pwb_top_slow.lib   $(HANDOFF_CASE)/run/pwb_top_final.txt \
  --view pwb_top  sdc_func     pwb_top/sdc/func.sdc       $(HANDOFF_CASE)/run/pwb_top_final.txt \
  --view pwb_zone lef          pwb_zone/pwb_zone.lef      $(HANDOFF_CASE)/run/pwb_zone_final.txt \
  --view pwb_zone liberty_slow pwb_zone/pwb_zone_slow.lib $(HANDOFF_CASE)/run/pwb_zone_final.txt

handoff-manifest-cases:
	@mkdir -p $(HANDOFF_CASE_WORK)
	python3 scripts/handoff_manifest.py --root $(HANDOFF_CASE)/views --out $(HANDOFF_CASE_WORK)/whole.json \
	  $(HANDOFF_CASE_VIEWS) > $(HANDOFF_CASE_WORK)/whole.log
	@grep -q '"generated": "Generated by scripts/handoff_manifest.py' $(HANDOFF_CASE_WORK)/whole.json
	@grep -q "\"sha256\": \"$$(sha256sum < $(HANDOFF_CASE)/views/pwb_zone/pwb_zone.lef | cut -d' ' -f1)\"" \
	  $(HANDOFF_CASE_WORK)/whole.json
	@echo "PASS handoff_manifest.py lists the whole fake folder with its digests"
	@if python3 scripts/handoff_manifest.py --root $(HANDOFF_CASE)/views --out $(HANDOFF_CASE_WORK)/missing.json \
	    $(HANDOFF_CASE_VIEWS) --view pwb_zone liberty_fast pwb_zone/pwb_zone_fast.lib \
	    $(HANDOFF_CASE)/run/pwb_zone_final.txt > $(HANDOFF_CASE_WORK)/missing.log; then \
	  echo "FAIL handoff_manifest.py accepted a folder without pwb_zone_fast.lib"; exit 1; fi
	@grep -q "^FAIL missing view pwb_zone/pwb_zone_fast.lib" $(HANDOFF_CASE_WORK)/missing.log
	@test ! -e $(HANDOFF_CASE_WORK)/missing.json
	@echo "PASS handoff_manifest.py rejects a folder without pwb_zone_fast.lib"
