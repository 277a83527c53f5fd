#!/bin/bash
# The bus table must fail on a global-routed DEF in which the residual bus's
# middle station has been renamed, so that one hop matches no register, and
# the tap-weight stations near the array have been moved to the die's
# north-west corner, which leaves their paths with negative slack.
# Usage: bus_table_faults.sh ROUTED_DEF GUIDES WORK_DIR (the views come from the Makefile's environment)
set -u
routed=$1
guides=$2
work=$3
mkdir -p "$work"

awk '/^COMPONENTS/ { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && $2 ~ /^u_tap_weights\.near_station\\\[/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 3000 160000 )"); moved++ }
     { gsub(/u_residual\.middle_data\\\[/, "u_residual.middle_word\\[") }
     { print }
     END { if (!moved) exit 1 }' "$routed" > "$work/broken_buses.def" \
  || { echo "bus_table_faults: no tap-weight stations in $routed"; exit 1; }

CHECK_DEF=$work/broken_buses.def CHECK_GUIDES=$guides openroad -no_splash -exit checks/bus_table.tcl > "$work/broken_buses.log" 2>&1
status=$?
grep '^FAULT\|^bus_table' "$work/broken_buses.log"
if [ $status -ne 0 ] && grep -q '^FAULT residual: no net is driven by u_residual.middle_data' "$work/broken_buses.log" &&
   grep -q '^FAULT tap weights: worst slack -' "$work/broken_buses.log"; then
    echo "bus_table_faults: both faults found, 1 passed, 0 failed"
    exit 0
fi
echo "bus_table_faults: the faults were not both found (exit $status), 0 passed, 1 failed"
exit 1
