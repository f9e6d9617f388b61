# ============================================================================
# Makefile : build, flow and sign-off targets of Tamega-PWB
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4

.PHONY: all bench bench-zone mutants early ci signoff model clean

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

include model/model.mk
include flow/pwb_zone.mk
include flow/pwb_top.mk
include flow/pwb_top_finish.mk
include tb/probes.mk
include scripts/own_checks.mk
include scripts/gatesim/gatesim.mk

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

early: zone-place top-synth
	signoff run signoff/pwb_zone.toml --early $(ZONE_PLACED_ODB) --out $(BUILD)/signoff/early-zone
	signoff run signoff/pwb_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
