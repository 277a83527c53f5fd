#!/bin/bash
# The floorplan check must reject a placed DEF in which one west port has
# been moved into the die, and must accept the DEF as the flow wrote it. The
# port may be placed or, once frozen, fixed.
# Usage: moved_port.sh PLACED_DEF (the views come from the Makefile's environment)
set -u
placed=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '/^    - feat_in_data\[0\] / { moving = 1 }
     moving && /\+ (PLACED|FIXED)/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 150000 70000 )"); moving = 0 }
     { print }' "$placed" > "$work/moved_port.def"
if cmp -s "$placed" "$work/moved_port.def"; then
    echo "moved_port: feat_in_data[0] was not found in $placed"
    exit 1
fi

passed=0
failed=0
CHECK_STAGE=placed CHECK_DEF=$placed openroad -no_splash -exit flow/check_floorplan.tcl > "$work/good.log" 2>&1
if [ $? -eq 0 ]; then
    passed=$((passed + 1))
else
    echo "moved_port: the flow's own DEF was rejected"
    grep '^FAULT\|^Error' "$work/good.log"
    failed=$((failed + 1))
fi

CHECK_STAGE=placed CHECK_DEF=$work/moved_port.def openroad -no_splash -exit flow/check_floorplan.tcl > "$work/moved.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'FAULT ports: feat_in_data\[0\] is not on the west edge' "$work/moved.log"; then
    passed=$((passed + 1))
else
    echo "moved_port: the moved port was not caught (exit $status)"
    tail -5 "$work/moved.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
