#!/usr/bin/env bash
# The continuous-integration suite. Each step runs even if an earlier one
# failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
export NUM_CORES
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

verdict() {
  local log=$1
  tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/okanogan_pgc.toml "$@" --out "$out" 2>&1 | tee "$out.log"
  verdict "$out.log"
}

mkdir -p build/ci

# model and generated cases
step model python3 -m pytest -q tests

# testbench, coverage, mutants and planted faults on the RTL
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants,faults

# no asynchronous path from a synchronized reset to a clock-gate enable or a
# register's input, an asynchronously cleared ready and a reset on a data port caught
step reset-reach make --no-print-directory reset-reach
step reset-reach-fails make --no-print-directory reset-reach-fails
step reset-reach-data-port-fails make --no-print-directory reset-reach-data-port-fails
step reset-reach-ready-port-fails make --no-print-directory reset-reach-ready-port-fails

# the tools and modules that make signoff needs, and a missing module named
step preflight make --no-print-directory preflight
step preflight-check-fails make --no-print-directory preflight-check-fails

# the testbench at LANES = 1 and 3, which the sign-off bench cannot set
step lanes make --no-print-directory lanes

# flow through detailed placement, with the constraint, placement and supply checks
step flow make --no-print-directory flow-ci NUM_CORES=$NUM_CORES

# constraints and taps on the placed database
step early signoff_step build/ci/early --early build/flow/results/ihp-sg13g2/okanogan_pgc/base/3_place.odb

# spare cell clusters in the placed database, a database with one spare gate
# removed, one spare input open and one clock gate's enable tied low, and one
# with a clock gate opened as a metal-only ECO opens it
step spare-cells make --no-print-directory spare-cells-check \
  SPARE_ODB=build/flow/results/ihp-sg13g2/okanogan_pgc/base/3_place.odb
step spare-cells-check-fails make --no-print-directory spare-cells-check-fails \
  SPARE_ODB=build/flow/results/ihp-sg13g2/okanogan_pgc/base/3_place.odb
step spare-cells-check-opened make --no-print-directory spare-cells-check-opened \
  SPARE_ODB=build/flow/results/ihp-sg13g2/okanogan_pgc/base/3_place.odb

# the scan chains in the placed database, and a chain report they contradict
step scan-chains make --no-print-directory scan-chains-check
step scan-chains-check-fails make --no-print-directory scan-chains-check-fails

# the slice check rejects a trace register far from its site
step slices-check-fails make --no-print-directory slices-check-fails

# the floorplan check rejects a bad settings file
step floorplan-check-fails make --no-print-directory floorplan-check-fails NUM_CORES=$NUM_CORES

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
