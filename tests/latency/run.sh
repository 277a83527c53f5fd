#!/bin/bash
# Latency bench: builds the RTL with the bound probes, the row-gate, SRAM-gate
# and interrupt checks, runs the bench, then checks that a wrong expectation is
# caught by each probe and by each of the bench's own rules that have a plusarg
# for it, and that the interrupt and SRAM-gate checks catch their hand mutants.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${LATENCY_BUILD:-build/latency}
threads=${THREADS:-2}
mkdir -p "$build"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
probe_files="tests/latency/fmb_latency_pkg.sv tests/latency/fmb_weight_probe.sv tests/latency/fmb_drain_probe.sv
             tests/latency/fmb_operand_probe.sv tests/latency/fmb_row_gate_check.sv tests/latency/fmb_interrupt_check.sv
             tests/latency/fmb_sram_gate_check.sv tests/latency/fmb_latency_report.sv tests/latency/fmb_latency_binds.sv"

# The runs are short, so each model is compiled without optimization: about a
# minute instead of ten.
# build NAME RTL_FILES
build() {
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module fmbconv_tb \
       -Mdir "$build/$1" -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       $2 sim/models/*.v $probe_files tb/fmbconv_tb.sv > "$build/$1.log" 2>&1; then
    tail -20 "$build/$1.log"
    echo "latency bench: build $1 failed"
    exit 1
  fi
}

build obj "$rtl_files"

# run NAME MODEL SHOULD_PASS EXPECTED_FAILURE PLUSARGS...
# A run that should fail must fail with the expected message and no other.
# +interrupt_events lists what the interrupt check must see in the run.
failures=0
summaries='BENCH FAIL: [0-9]* errors\|BENCH FAIL: stopped after\|LATENCY FAIL: [0-9]* failures\|ROW GATE FAIL: [0-9]* cycles'
summaries+='\|INTERRUPT FAIL: [0-9]* edges\|SRAM GATE FAIL: [0-9]* cycles'
run() {
  local name=$1 model=$2 should_pass=$3 expected=$4
  shift 4
  local log="$build/$name.log"
  "$build/$model/Vfmbconv_tb" "$@" +period_ns=0.909 > "$log" 2>&1
  local passed=0
  if [ "$should_pass" -eq 1 ]; then
    sed -n '/^Weight latency/,$p' "$log" | grep -v -e '^- ' -e '^SRAM access'
    if grep -q '^BENCH PASS' "$log" && grep -q '^LATENCY PASS' "$log" && grep -q '^ROW GATE PASS' "$log" \
       && grep -q '^INTERRUPT PASS' "$log" && grep -q '^SRAM GATE PASS' "$log" && ! grep -q 'FAIL' "$log"; then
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

run shapes obj 1 "" +test=shapes +interrupt_events=stall
run stalls obj 1 "" +test=stalls +seed=3 +interrupt_events=done,stall
run status obj 1 "" +test=status
run bounds obj 1 "" +test=bounds
run core_reset obj 1 "" +test=core_reset +interrupt_events=done,stall

# The workload's SRAM lines give the access rate of each macro.
run workload obj 1 "" +test=workload +interrupt_events=done
grep '^SRAM access' "$build/workload.log"

run wrong_weight_latency obj 0 "LATENCY FAIL: weight latency of tap" +test=wload_busy +expect_weight=4 \
  +interrupt_events=done,stall
run wrong_row_gate obj 0 "ROW GATE FAIL" +test=shapes +row_busy_offset=-1 +interrupt_events=stall
run wrong_row_slots obj 0 "feat_in_ready low before beat" +test=stalls +seed=3 +row_slots=5 +interrupt_events=done,stall
run wrong_done_rule obj 0 "irq_done stayed high, expected CLEAR_WON" +test=done_clear +clear_wins \
  +interrupt_events=done,stall
run wrong_stall_edge obj 0 "the model gives" +test=status +stall_set_offset=1
run wrong_release obj 0 "CAPABILITY reads" +test=workload +release=base +interrupt_events=done
run wrong_irq_edge obj 0 "INTERRUPT FAIL at .*: irq_done is" +test=status +irq_edge_offset=1
run wrong_stalled_edge obj 0 "INTERRUPT FAIL at .*: OUTPUT_STALLED" +test=status +stall_edge_offset=1
run wrong_sram_gate obj 0 "SRAM GATE FAIL at .*: .* macro clock edges in the cycle, expected" +test=shapes \
  +sram_ce_offset=1 +interrupt_events=stall

# Hand mutant: irq_done takes CONFIG_ERROR as a refused START sets it, and
# so rises at the same edge as the bit. A refused START changes nothing else
# at the ports, so the bench cannot place that edge and only the interrupt
# check sees the mutant.
mutant=$build/mutant
rm -rf "$mutant"
mkdir -p "$mutant"
cp -r rtl "$mutant/"
sed -i 's/irq_done <= irq_enable && (done || config_error);/irq_done <= irq_enable \&\& (done || config_error || (start_request \&\& !shape_legal));/' \
  "$mutant/rtl/fmb_regs.sv"
if ! grep -q 'config_error || (start_request && !shape_legal))' "$mutant/rtl/fmb_regs.sv"; then
  echo "latency bench: the irq_done line of fmb_regs.sv was not found for the mutant"
  exit 1
fi
mutant_files=""
for file in $rtl_files; do
  mutant_files+="$mutant/$file "
done
build mutant_obj "$mutant_files"
run mutant_status mutant_obj 0 "INTERRUPT FAIL at .*: irq_done is 1 after the edge, expected 0" +test=status
run mutant_bounds mutant_obj 0 "INTERRUPT FAIL at .*: irq_done is 1 after the edge, expected 0" +test=bounds

# Hand mutant: the clock gate of every SRAM wrapper is held open, so each macro
# is clocked in every cycle. The macros still obey ce_in, so the bench passes
# and only the SRAM-gate check sees the mutant. Each of the 20 macros must be
# caught, in reset as well.
gate_mutant=$build/gate_mutant
rm -rf "$gate_mutant"
mkdir -p "$gate_mutant"
cp -r rtl "$gate_mutant/"
for wrapper in fmb_sram_256x128 fmb_sram_256x64 fmb_sram_128x64 fmb_sram_32x46; do
  sed -i "s/\.enable\( *\)(ce),/.enable\1(1'b1),/" "$gate_mutant/rtl/$wrapper.sv"
  if ! grep -q "\.enable *(1'b1)," "$gate_mutant/rtl/$wrapper.sv"; then
    echo "latency bench: the clock gate enable of $wrapper.sv was not found for the mutant"
    exit 1
  fi
done
gate_mutant_files=""
for file in $rtl_files; do
  gate_mutant_files+="$gate_mutant/$file "
done
build gate_mutant_obj "$gate_mutant_files"
run mutant_sram_gate gate_mutant_obj 0 "SRAM GATE FAIL at .*: .* saw 1 macro clock edges in the cycle, expected 0 (ce 0" \
  +test=workload +interrupt_events=done
log=$build/mutant_sram_gate.log
if grep -q '^BENCH PASS' "$log" && grep -q 'SRAM GATE FAIL: [0-9]* cycles .*([1-9][0-9]* in reset), in 20 of 20 macros' "$log"; then
  echo "latency bench, mutant_sram_gate passes the bench and is caught in all 20 macros: as expected"
else
  echo "latency bench, mutant_sram_gate passes the bench and is caught in all 20 macros: NOT as expected (see $log)"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
