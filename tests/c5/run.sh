#!/bin/bash
# Testbench at EXPAND_COLUMNS = 5: the shapes run and the workload, whose
# steady rate must be 416 cycles a pixel, then the same checks on bad inputs.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${C5_BUILD:-build/c5}
simulator=${BENCH_C5_SIMULATOR:?the simulator command is set in tools/sim.mk, run make bench_c5}
mkdir -p "$build"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
# shellcheck disable=SC2086
printf '%s\n' $rtl_files sim/models/*.v tb/fmbconv_tb.sv tests/c5/fmbconv_c5_tb.sv > "$build/bench_c5.f"

# verdict LOG PIXEL_CYCLES: 0 when the run passed, with that figure if one is given
verdict() {
  local log=$1 expected=$2 figure
  if [ "$(tail -1 "$log")" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "  the bench did not pass: $(grep -m 1 'BENCH FAIL' "$log")"
    return 1
  fi
  if [ -n "$expected" ]; then
    figure=$(sed -n 's/^FIGURE pixel_cycles \([0-9]*\)$/\1/p' "$log")
    if [ "$figure" != "$expected" ]; then
      echo "  pixel_cycles is ${figure:-missing}, expected $expected"
      return 1
    fi
    echo "  pixel_cycles $figure"
  fi
  return 0
}

# run NAME PLUSARGS...
run() {
  local name=$1
  shift
  # shellcheck disable=SC2086
  $simulator -f "$build/bench_c5.f" "$@" +period_ns=0.909 > "$build/$name.log" 2>&1
}

failures=0
check() {
  local what=$1 should_pass=$2
  shift 2
  if verdict "$@"; then passed=1; else passed=0; fi
  if [ "$passed" -eq "$should_pass" ]; then
    echo "bench at C = 5, $what: as expected"
  else
    echo "bench at C = 5, $what: NOT as expected (see $1)"
    failures=$((failures + 1))
  fi
}

run shapes +test=shapes +columns=5
check "shapes" 1 "$build/shapes.log" ""
run workload +test=workload +columns=5
check "workload" 1 "$build/workload.log" 416

# Bad inputs: a wrong expected rate, and a bench that expects four columns
check "workload against 415 cycles a pixel" 0 "$build/workload.log" 415
run wrong_columns +test=shapes +columns=4
check "shapes expecting four columns" 0 "$build/wrong_columns.log" ""

[ "$failures" -eq 0 ]
