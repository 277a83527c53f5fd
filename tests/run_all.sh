#!/bin/bash
# Landing tests of the fmbconv block: function, the base's flow, the release's change, own checks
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

# The base's bench on the frozen units
signoff_base_sources() {
  signoff run signoff/fmbconv_base.toml --only design,bench --out build/signoff/base_sources
}

# Early sign-off on the base's stitched placement
signoff_early() {
  signoff run signoff/fmbconv_base.toml --early build/base/results/4_scan.def
}

# The base routed, the change applied in metal, compared with the base, the
# comparison seen to fail on a moved and an added cell, the changed RTL's
# synthesis and the release's final netlist each proved equal to the changed
# RTL
release_change() {
  make finish \
    && make eco_compare BASE_DEF=build/base/final/fmbconv.def BASE_GDS=build/base/final/fmbconv.gds \
         ECO_NETS=build/fmbconv/results/10_eco_nets.txt \
    && make test_eco_compare BASE_DEF=build/base/final/fmbconv.def BASE_GDS=build/base/final/fmbconv.gds \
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
background "base: sign-off design and bench" signoff_base_sources
background "latency bench" make latency
step "base: flow through scan stitching, floorplan check and its failing input, equivalence" make ci
# The rest of the base's layout and the change run beside the simulations.
background "release: base routed, change in metal, comparison and its failing inputs, equivalence of synthesis and final netlist" release_change
step "model self-test" python3 -m pytest -q tests/model
step "register renaming of the synthesis stops on bad inputs" tests/register_names/run.sh
step "register names of the equivalence job stop on bad inputs" tests/equivalence_names/run.sh
step "testbench at five expand columns" make bench_c5
step "four-state check after reset" make xcheck
step "base: sign-off early checks on the placed design" signoff_early
step "base: scan flush of the stitched netlist" make scan_flush FINAL_NET=build/base/results/4_scan.v CHAIN_REPORT=build/base/reports/4_scan_chains.txt
step "base: scan flush fails on a broken chain" make test_scan_flush
await "latency bench"
await "base: sign-off design and bench"
await "release: base routed, change in metal, comparison and its failing inputs, equivalence of synthesis and final netlist"
await "sign-off: lock, design, bench, coverage, mutants"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
