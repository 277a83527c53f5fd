#!/bin/bash
# The hold buffer check must pass on the finish stage's report, and fail on a
# copy with more buffers than the goal and on one cut short.
# Usage: hold_buffers_faults.sh REPORT WORK_DIR
set -u
report=$1
work=$2
mkdir -p "$work"

awk '$1 == "scan_si" || $1 == "total" { $2 += 3000 } { print }' "$report" > "$work/too_many.txt"
head -n 3 "$report" > "$work/cut_short.txt"

failed=0
if ! python3 checks/hold_buffers.py "$report" 2500 > "$work/report.log" 2>&1; then
    echo "hold_buffers_faults: the report itself was rejected"
    cat "$work/report.log"
    failed=1
fi
for name in too_many cut_short; do
    if python3 checks/hold_buffers.py "$work/$name.txt" 2500 > "$work/$name.log" 2>&1; then
        echo "hold_buffers_faults: $name was not rejected"
        failed=1
    else
        echo "hold_buffers_faults: $name rejected as expected: $(tail -1 "$work/$name.log")"
    fi
done
[ $failed -eq 0 ]
