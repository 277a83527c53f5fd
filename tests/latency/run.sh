#!/bin/bash
# Latency bench: builds the RTL with the bound probes and runs two bench runs,
# then checks that a wrong expectation is caught.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${LATENCY_BUILD:-build/latency}
threads=${THREADS:-2}
mkdir -p "$build"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
probe_files="tests/latency/fmb_latency_pkg.sv tests/latency/fmb_weight_probe.sv tests/latency/fmb_drain_probe.sv
             tests/latency/fmb_operand_probe.sv tests/latency/fmb_latency_report.sv tests/latency/fmb_latency_binds.sv"

# The runs are short, so the model is compiled without optimization: about a
# minute instead of ten.
# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module fmbconv_tb \
     -Mdir "$build/obj" -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     $rtl_files sim/models/*.v $probe_files tb/fmbconv_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "latency bench: build failed"
  exit 1
fi

# run NAME SHOULD_PASS PLUSARGS...
failures=0
run() {
  local name=$1 should_pass=$2
  shift 2
  local log="$build/$name.log"
  "$build/obj/Vfmbconv_tb" "$@" +period_ns=0.909 > "$log" 2>&1
  if [ "$should_pass" -eq 1 ]; then
    sed -n '/^Weight latency/,$p' "$log" | grep -v '^- '
  else
    grep 'LATENCY FAIL: [0-9]* failures' "$log"
  fi
  local passed=0
  if grep -q '^BENCH PASS' "$log" && grep -q '^LATENCY PASS' "$log" \
     && ! grep -q 'BENCH FAIL\|LATENCY FAIL' "$log"; then
    passed=1
  fi
  if [ "$passed" -eq "$should_pass" ]; then
    echo "latency bench, $name: as expected"
  else
    echo "latency bench, $name: NOT as expected (see $log)"
    failures=$((failures + 1))
  fi
}

run shapes 1 +test=shapes
run stalls 1 +test=stalls +seed=3
run wrong_expectation 0 +test=wload_busy +expect_weight=4

[ "$failures" -eq 0 ]
