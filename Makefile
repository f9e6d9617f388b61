# ============================================================================
# Makefile : build, flow and sign-off targets of Tamega-PWB
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4

.PHONY: all bench bench-zone mutants epochs-proof early ci signoff model clean

all: bench

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/pwb_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench-top

bench-zone:
	signoff run signoff/pwb_zone.toml --only lock,design,bench --out $(BUILD)/signoff/bench-zone

mutants:
	signoff run signoff/pwb_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-top

# The epoch counts of the RTL against their registered-flag form of commit
# c22ae68 (specification, section 4.2)
epochs-proof:
	bash scripts/epochs_proof.sh $(BUILD)/epochs-proof

include model/model.mk
include flow/pwb_zone.mk
include flow/pwb_top.mk
include flow/pwb_top_finish.mk
include flow/handoff.mk
include tb/probes.mk
include scripts/own_checks.mk
include scripts/gatesim/gatesim.mk
include scripts/results.mk

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

early: zone-place top-synth
	signoff run signoff/pwb_zone.toml --early $(ZONE_PLACED_ODB) --out $(BUILD)/signoff/early-zone
	signoff run signoff/pwb_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early-top

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels from RTL to GDS and hand-off views, the sign-off command on
# each level, then the project's own checks on the final databases. A level
# that fails does not stop the rest, and the target fails at the end.
SIGNOFF_OUT   ?= $(BUILD)/signoff
FINAL_ZONE_DB  = $(ZONE_RESULTS)/6_final.odb
FINAL_TOP_DB   = $(FINISH_RESULTS)/6_final.odb

signoff:
	$(MAKE) --no-print-directory zone-views zone-route-image
	$(MAKE) --no-print-directory handoff
	@status=0; \
	signoff run signoff/pwb_zone.toml -j $(THREADS) --out $(SIGNOFF_OUT)/pwb_zone || status=1; \
	signoff run signoff/pwb_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/pwb_top || status=1; \
	$(MAKE) --no-print-directory -k own-checks OWN_TOP_RUN=$(SIGNOFF_OUT)/pwb_top OWN_ZONE_RUN=$(SIGNOFF_OUT)/pwb_zone \
	  OWN_TOP_LAYOUT=$(FINAL_TOP_DB) || status=1; \
	$(MAKE) --no-print-directory -k gatesim GATESIM_ZONE_ODB=$(FINAL_ZONE_DB) GATESIM_TOP_ODB=$(FINAL_TOP_DB) \
	  GATESIM_TOP_V=$(BUILD)/gatesim/netlists/pwb_top.v || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
