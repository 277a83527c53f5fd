#!/bin/bash
# Landing tests of the fmbconv block: function, the flow, own checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off groups that need only the sources
signoff_sources() {
  signoff run signoff/fmbconv.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources
}

# Early sign-off on the stitched placement
signoff_early() {
  signoff run signoff/fmbconv.toml --early build/fmbconv/results/4_scan.def
}

# The layout routed and finished, the clock tree check seen to fail on
# broken copies of it, and the synthesis and the final netlist each proved
# equal to the RTL
layout() {
  make finish \
    && make test_clock_tree_check \
    && make equivalence_release \
    && make equivalence_final
}

# A step in the background, its output kept until it is awaited
background() {
  local name="$1"
  shift
  mkdir -p build/ci
  local log="build/ci/$(echo "$name" | tr -c 'a-z0-9\n' '_').log"
  ( start=$SECONDS; "$@" > "$log" 2>&1; status=$?; echo "$((SECONDS - start))" > "$log.time"; exit $status ) &
  background_pid["$name"]=$!
  background_log["$name"]=$log
  echo "=== $name: started in the background"
}

await() {
  local name="$1"
  echo "=== $name"
  local status=0
  wait "${background_pid[$name]}" || status=$?
  cat "${background_log[$name]}"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(cat "${background_log[$name]}.time") s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL (exit $status)"
  fi
}

declare -A background_pid background_log

# The sign-off groups on the sources and the latency bench share no files
# with the flow, so they run beside the other steps.
background "sign-off: lock, design, bench, coverage, mutants" signoff_sources
background "latency bench" make latency
step "flow through scan stitching, floorplan check and its failing input, equivalence" make ci
# The scan flush reads the stitched netlist through make, so it runs before
# the rest of the layout starts in the same build folder.
step "scan flush of the stitched netlist" make scan_flush FINAL_NET=build/fmbconv/results/4_scan.v CHAIN_REPORT=build/fmbconv/reports/4_scan_chains.txt
step "scan flush fails on a broken chain" make test_scan_flush
# The rest of the layout runs beside the simulations.
background "layout routed, clock tree check and its failing inputs, equivalence of synthesis and final netlist" layout
step "model self-test" python3 -m pytest -q tests/model
step "register renaming of the synthesis stops on bad inputs" tests/register_names/run.sh
step "register names of the equivalence job stop on bad inputs" tests/equivalence_names/run.sh
step "testbench at five expand columns" make bench_c5
step "four-state check after reset" make xcheck
step "sign-off early checks on the placed design" signoff_early
await "latency bench"
await "layout routed, clock tree check and its failing inputs, equivalence of synthesis and final netlist"
await "sign-off: lock, design, bench, coverage, mutants"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
