# ============================================================================
# gatesim.mk : gate-level scan, reset and MBIST simulations
# ============================================================================
# Every netlist is a variable. For the final run, point GATESIM_ZONE_ODB (or
# GATESIM_ZONE_V) at the routed partition and GATESIM_TOP_V at the final top.

BUILD             ?= build
GATESIM_WORK      ?= $(BUILD)/gatesim
GATESIM_THREADS   ?= 4
GATESIM_SPREAD    ?= 4

# Partition netlist, written from its database unless GATESIM_ZONE_V is given
GATESIM_ZONE_ODB  ?= $(BUILD)/flow-zone/results/ihp-sg13g2/pwb_zone/base/3_6_place_repair_timing.odb
GATESIM_ZONE_V    ?= $(GATESIM_WORK)/netlists/pwb_zone.v

# Top netlist. GATESIM_TOP_V = $(GATESIM_WORK)/netlists/pwb_top.v writes it
# from GATESIM_TOP_ODB.
GATESIM_TOP_ODB   ?=
GATESIM_TOP_V     ?= $(BUILD)/flow-top/results/ihp-sg13g2/pwb_top/base/1_2_yosys.v

GATESIM_SCAN       = python3 scripts/gatesim/scan_check.py --threads $(GATESIM_THREADS) --spread $(GATESIM_SPREAD)

# The clk_cfg divider is kept off the chains by the stitch, so that its
# early clock pin launches no data.
GATESIM_OFF_CHAIN  = --off-chain 'u_clocks.divider$$_SDFF_PN0_'
GATESIM_ICARUS     = python3 scripts/gatesim/icarus_check.py
GATESIM_CASES     := $(GATESIM_WORK)/cases

.PHONY: gatesim gatesim-scan gatesim-scan-zone gatesim-scan-top gatesim-scan-full gatesim-reset gatesim-mbist \
        gatesim-mbist-fault gatesim-cases gatesim-scan-case gatesim-reset-case gatesim-mbist-case \
        gatesim-mbist-fault-case gatesim-clock-tree-case

gatesim: gatesim-scan gatesim-reset gatesim-mbist gatesim-mbist-fault

# ----------------------------------------------------------------------------
# Netlists from databases
# ----------------------------------------------------------------------------
$(GATESIM_WORK)/netlists/pwb_zone.v: $(GATESIM_ZONE_ODB)
	@mkdir -p $(@D)
	GATESIM_ODB=$< GATESIM_NETLIST=$@ openroad -no_init -threads $(GATESIM_THREADS) -exit \
	  scripts/gatesim/write_netlist.tcl -log $(@D)/pwb_zone.log

$(GATESIM_WORK)/netlists/pwb_top.v: $(GATESIM_TOP_ODB)
	@mkdir -p $(@D)
	@test -n "$(GATESIM_TOP_ODB)" || { echo "FAIL GATESIM_TOP_ODB is not set"; exit 1; }
	GATESIM_ODB=$< GATESIM_NETLIST=$@ openroad -no_init -threads $(GATESIM_THREADS) -exit \
	  scripts/gatesim/write_netlist.tcl -log $(@D)/pwb_top.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
gatesim-scan: gatesim-scan-zone gatesim-scan-top gatesim-scan-full

gatesim-scan-zone: $(GATESIM_ZONE_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_SCAN) --level zone --zone-netlist $(GATESIM_ZONE_V) \
	  --work $(GATESIM_WORK)/scan-zone | tee $(GATESIM_WORK)/scan-zone.log

# The top alone, each partition standing in as a wire from scan_in to scan_out
gatesim-scan-top: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_SCAN) --level top --zone-netlist $(GATESIM_ZONE_V) --top-netlist $(GATESIM_TOP_V) \
	  $(GATESIM_OFF_CHAIN) --work $(GATESIM_WORK)/scan-top | tee $(GATESIM_WORK)/scan-top.log

gatesim-scan-full: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_SCAN) --level full --zone-netlist $(GATESIM_ZONE_V) --top-netlist $(GATESIM_TOP_V) \
	  $(GATESIM_OFF_CHAIN) --work $(GATESIM_WORK)/scan-full | tee $(GATESIM_WORK)/scan-full.log

# ----------------------------------------------------------------------------
# Reset and MBIST, four-state
# ----------------------------------------------------------------------------
gatesim-reset: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_ICARUS) --bench reset --zone-netlist $(GATESIM_ZONE_V) --top-netlist $(GATESIM_TOP_V) \
	  --work $(GATESIM_WORK)/reset | tee $(GATESIM_WORK)/reset.log

gatesim-mbist: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_ICARUS) --bench mbist --zone-netlist $(GATESIM_ZONE_V) --top-netlist $(GATESIM_TOP_V) \
	  --work $(GATESIM_WORK)/mbist | tee $(GATESIM_WORK)/mbist.log

# One read data bit of one macro is held by a force in the bench. MBIST_FAIL
# must then name that macro alone.
GATESIM_STUCK_MACRO ?= u_zone2/u_odd_high
GATESIM_STUCK_BIT   ?= 9
GATESIM_STUCK_VALUE ?= 0
GATESIM_STUCK        = --stuck-read-bit $(GATESIM_STUCK_MACRO) $(GATESIM_STUCK_BIT) $(GATESIM_STUCK_VALUE)

gatesim-mbist-fault: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_WORK)
	set -o pipefail; $(GATESIM_ICARUS) --bench mbist $(GATESIM_STUCK) --zone-netlist $(GATESIM_ZONE_V) \
	  --top-netlist $(GATESIM_TOP_V) --work $(GATESIM_WORK)/mbist-fault | tee $(GATESIM_WORK)/mbist-fault.log
	@grep -q "^PASS failing macros: $(GATESIM_STUCK_MACRO), the stuck $(GATESIM_STUCK_MACRO) alone" \
	  $(GATESIM_WORK)/mbist-fault.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must reject a netlist spoilt by its case script, for the reason
# that the script plants.
gatesim-cases: gatesim-scan-case gatesim-reset-case gatesim-mbist-case gatesim-mbist-fault-case \
               gatesim-clock-tree-case

gatesim-scan-case: $(GATESIM_ZONE_V)
	@mkdir -p $(GATESIM_CASES)
	python3 tests/cases/gatesim_scan/broken_link.py $(GATESIM_ZONE_V) $(GATESIM_CASES)/broken_link.v
	@if $(GATESIM_SCAN) --level zone --zone-netlist $(GATESIM_CASES)/broken_link.v \
	    --work $(GATESIM_CASES)/scan > $(GATESIM_CASES)/scan.log 2>&1; then \
	  echo "FAIL scan_check.py accepted broken_link.v"; exit 1; fi
	@grep -E "^FAIL chain [0-9]+ trace: SCD of .* is unconnected" $(GATESIM_CASES)/scan.log
	@grep -E "^FAIL chain [0-9]+: the pattern never arrives" $(GATESIM_CASES)/scan.log
	@echo "PASS scan_check.py rejects broken_link.v"
	@if $(GATESIM_SCAN) --level zone --zone-netlist $(GATESIM_ZONE_V) --off-chain 'u_reset_sync.u_sync.first_stage$$_DFF_PN0_' \
	    --work $(GATESIM_CASES)/scan-off > $(GATESIM_CASES)/scan-off.log 2>&1; then \
	  echo "FAIL scan_check.py accepted a chained flop as left off"; exit 1; fi
	@grep -F "first_stage\$$_DFF_PN0_ is left off the chains (but a chain passes through it)" $(GATESIM_CASES)/scan-off.log
	@echo "PASS scan_check.py rejects a chained flop listed as left off"

gatesim-reset-case: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_CASES)
	python3 tests/cases/gatesim_reset/unreset_ready.py $(GATESIM_ZONE_V) $(GATESIM_CASES)/unreset_ready.v
	@if $(GATESIM_ICARUS) --bench reset --zone-netlist $(GATESIM_CASES)/unreset_ready.v \
	    --top-netlist $(GATESIM_TOP_V) --work $(GATESIM_CASES)/reset > $(GATESIM_CASES)/reset.log 2>&1; then \
	  echo "FAIL icarus_check.py reset accepted unreset_ready.v"; exit 1; fi
	@grep -E "^FAIL zone0_awready unknown" $(GATESIM_CASES)/reset.log
	@echo "PASS icarus_check.py reset rejects unreset_ready.v"

gatesim-mbist-case: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_CASES)
	python3 tests/cases/gatesim_mbist/guard_and_stuck_bit.py $(GATESIM_ZONE_V) $(GATESIM_CASES)/guard_and_stuck_bit.v
	@if $(GATESIM_ICARUS) --bench mbist --zone-netlist $(GATESIM_CASES)/guard_and_stuck_bit.v \
	    --top-netlist $(GATESIM_TOP_V) --work $(GATESIM_CASES)/mbist > $(GATESIM_CASES)/mbist.log 2>&1; then \
	  echo "FAIL icarus_check.py mbist accepted guard_and_stuck_bit.v"; exit 1; fi
	@set -o pipefail; grep -E "^FAIL BIST_EN rises and falls .*: not u_zone0/u_mask" $(GATESIM_CASES)/mbist.log | cut -c1-160
	@grep -E "^FAIL failing macros: u_zone0/u_odd_low, u_zone1/u_odd_low, u_zone2/u_odd_low, u_zone3/u_odd_low$$" \
	  $(GATESIM_CASES)/mbist.log
	@echo "PASS icarus_check.py mbist rejects guard_and_stuck_bit.v"

# The stuck bit planted on a partition whose u_odd_low fails everywhere must
# not pass as that macro alone.
gatesim-mbist-fault-case: $(GATESIM_ZONE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM_CASES)/mbist-fault
	python3 tests/cases/gatesim_mbist/guard_and_stuck_bit.py $(GATESIM_ZONE_V) $(GATESIM_CASES)/mbist-fault/guard_and_stuck_bit.v
	@if $(GATESIM_ICARUS) --bench mbist $(GATESIM_STUCK) --zone-netlist $(GATESIM_CASES)/mbist-fault/guard_and_stuck_bit.v \
	    --top-netlist $(GATESIM_TOP_V) --work $(GATESIM_CASES)/mbist-fault > $(GATESIM_CASES)/mbist-fault.log 2>&1; then \
	  echo "FAIL icarus_check.py mbist with a stuck bit accepted guard_and_stuck_bit.v"; exit 1; fi
	@grep -E "^FAIL failing macros: .*u_zone0/u_odd_low.*, expected $(GATESIM_STUCK_MACRO) alone$$" \
	  $(GATESIM_CASES)/mbist-fault.log
	@echo "PASS icarus_check.py mbist with a stuck bit rejects guard_and_stuck_bit.v"

# IHP's bare flop models lose a bit behind a clock tree in Icarus, and the
# delayed models that the reset and MBIST runs use must keep it.
GATESIM_IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

gatesim-clock-tree-case:
	@mkdir -p $(GATESIM_CASES)/clock_tree
	$(GATESIM_ICARUS) --write-cells $(GATESIM_CASES)/clock_tree/q_delay_cells.v
	iverilog -g2012 -s clock_tree_tb -o $(GATESIM_CASES)/clock_tree/clock_tree_tb.vvp \
	  $(GATESIM_IHP_CELLS)/sg13g2_stdcell.v $(GATESIM_IHP_CELLS)/sg13g2_udp.v \
	  $(GATESIM_CASES)/clock_tree/q_delay_cells.v tests/cases/gatesim_clock_tree/clock_tree_tb.sv \
	  > $(GATESIM_CASES)/clock_tree/iverilog.log 2>&1
	vvp -n $(GATESIM_CASES)/clock_tree/clock_tree_tb.vvp | tee $(GATESIM_CASES)/clock_tree/clock_tree.log
	@grep -Eq "^CLOCK_TREE bare [1-9][0-9]* errors, delayed 0 errors" $(GATESIM_CASES)/clock_tree/clock_tree.log
	@echo "PASS delayed flop models keep the bit that the bare models lose behind a clock tree"
