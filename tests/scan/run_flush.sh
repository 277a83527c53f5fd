#!/bin/bash
# Scan flush of a netlist through every chain in the stitching report
# Usage: run_flush.sh NETLIST CHAIN_REPORT WORK_DIR
# SCAN_SIMULATOR is the simulator command (tools/checks.mk); it takes a file list with -f.
set -u
netlist=$1
report=$2
work=$3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Netlist for simulation
# The kit models only its RVT cells, which behave as the LVT and SLVT ones do,
# so every cell is renamed to its RVT twin. Clock gates of any size take the
# project's own model, and cells without logic are left out.
sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' \
       -e 's/^( *)ICG[A-Za-z0-9]*_ASAP7_75t_(L|SL|R) /\1ICGx1_ASAP7_75t_L /' \
       -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(SL|L) /\1\2_ASAP7_75t_R /' \
       -e 's/^( *)ICGx1_ASAP7_75t_R /\1ICGx1_ASAP7_75t_L /' \
       "$netlist" > "$work/netlist.v" || exit 1

# Chains from the report: index, clock, length, last flop
chains=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^r?clk$/ && $3 ~ /^[0-9]+$/ { printf "+length_%d=%d\n+clock_%d=%s\n", $1, $3, $1, $2 }' "$report")
if [ "$(printf '%s\n' "$chains" | grep -c '^+length_')" -ne 16 ]; then
    echo "run_flush: $report does not list 16 chains"
    exit 1
fi

{
    for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
        echo "-v $models/asap7sc7p5t_$library.v"
    done
    for model in sim/models/*.v; do
        echo "-v $model"
    done
    echo "$work/netlist.v"
    echo "tests/scan/scan_flush_tb.sv"
    printf '%s\n' "$chains"
} > "$work/files.f"

$SCAN_SIMULATOR -f "$work/files.f" > "$work/scan_flush.log" 2>&1
status=$?
grep '^scan_flush' "$work/scan_flush.log"
if [ $status -ne 0 ] || ! grep -q '^scan_flush: PASS' "$work/scan_flush.log"; then
    echo "run_flush: FAIL (exit $status, log $work/scan_flush.log)"
    tail -5 "$work/scan_flush.log"
    exit 1
fi
