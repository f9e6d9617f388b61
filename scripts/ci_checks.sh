#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run on every landing
# ============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

report() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|BENCH|  +(fail|error))' "build/ci/$name.log" | tail -n 30 || true
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $?
}

# Function of the top, coverage and mutants included, runs beside the partition flow
echo "=== signoff-top-function (background)"
signoff run signoff/pwb_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-top \
  > build/ci/signoff-top-function.log 2>&1 &
function_pid=$!

# Partition flow through global placement, with its own stops
step zone-place make zone-place

# Floorplan and scan targets on the placed partition, and the stops' bad inputs
step floorplan-targets make check-floorplan
step floorplan-bad-inputs make check-floorplan-cases
step flow-stop-bad-inputs make zone-check-cases
step handoff-bad-inputs make handoff-manifest-cases
step antenna-bad-inputs make own-antenna-cases

# Constraints and taps of each level. The top's netlist is synthesized on
# the abstract of the placed partition, since CI does not route it.
step early-zone make early-zone
step early-top make early-top ZONE_VIEWS=build/flow-top/abstract

wait "$function_pid"
report signoff-top-function $?

# Register-reset crossings and clk_cfg pulses, seen only from inside
step bench-probes make probes

# The partition where it stands in the top's bench
step signoff-zone-function signoff run signoff/pwb_zone.toml --only lock,design,bench --out build/signoff/ci-zone

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
