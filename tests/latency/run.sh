#!/bin/bash
# Latency bench: builds the RTL with the bound probes and the row-gate check,
# runs the bench, then checks that a wrong expectation is caught by each probe
# and by each of the bench's own rules that have a plusarg for it.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${LATENCY_BUILD:-build/latency}
threads=${THREADS:-2}
mkdir -p "$build"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
probe_files="tests/latency/fmb_latency_pkg.sv tests/latency/fmb_weight_probe.sv tests/latency/fmb_drain_probe.sv
             tests/latency/fmb_operand_probe.sv tests/latency/fmb_row_gate_check.sv tests/latency/fmb_latency_report.sv
             tests/latency/fmb_latency_binds.sv"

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

# run NAME SHOULD_PASS EXPECTED_FAILURE PLUSARGS...
# A run that should fail must fail with the expected message and no other.
failures=0
summaries='BENCH FAIL: [0-9]* errors\|BENCH FAIL: stopped after\|LATENCY FAIL: [0-9]* failures\|ROW GATE FAIL: [0-9]* cycles'
run() {
  local name=$1 should_pass=$2 expected=$3
  shift 3
  local log="$build/$name.log"
  "$build/obj/Vfmbconv_tb" "$@" +period_ns=0.909 > "$log" 2>&1
  local passed=0
  if [ "$should_pass" -eq 1 ]; then
    sed -n '/^Weight latency/,$p' "$log" | grep -v '^- '
    if grep -q '^BENCH PASS' "$log" && grep -q '^LATENCY PASS' "$log" && grep -q '^ROW GATE PASS' "$log" \
       && ! grep -q 'FAIL' "$log"; then
      passed=1
    fi
  else
    grep -m 3 -- "$expected" "$log"
    passed=1
    if grep -q -- "$expected" "$log" && ! grep 'FAIL' "$log" | grep -v -e "$summaries" | grep -q -v -- "$expected"; then
      passed=0
    fi
  fi
  if [ "$passed" -eq "$should_pass" ]; then
    echo "latency bench, $name: as expected"
  else
    echo "latency bench, $name: NOT as expected (see $log)"
    failures=$((failures + 1))
  fi
}

run shapes 1 "" +test=shapes
run stalls 1 "" +test=stalls +seed=3
run wrong_weight_latency 0 "LATENCY FAIL: weight latency of tap" +test=wload_busy +expect_weight=4
run wrong_row_gate 0 "ROW GATE FAIL" +test=shapes +row_busy_offset=-1
run wrong_row_slots 0 "feat_in_ready low before beat" +test=stalls +seed=3 +row_slots=5
run wrong_done_rule 0 "irq_done stayed high, expected CLEAR_WON" +test=done_clear +clear_wins
run wrong_stall_edge 0 "the model gives" +test=status +stall_set_offset=1
run wrong_release 0 "CAPABILITY reads" +test=workload +release=base

[ "$failures" -eq 0 ]
