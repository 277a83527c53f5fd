#!/bin/bash
# The SLVT share check must fail on a placed DEF in which every third LVT cell
# has become SLVT, and on a DEF that is cut short.
# Usage: slvt_over_limit.sh PLACED_DEF WORK_DIR (the views come from the Makefile's environment)
set -u
placed=$1
work=$2
mkdir -p "$work"

awk '/^COMPONENTS/ { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && / [A-Za-z0-9]+_ASAP7_75t_L / && ++count % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") }
     { print }' "$placed" > "$work/slvt_heavy.def"
head -c $(( $(stat -c %s "$placed") / 2 )) "$placed" > "$work/cut_short.def"

passed=0
failed=0
expect_failure() {
    local name=$1 pattern=$2
    CHECK_DEF=$work/$name.def openroad -no_splash -exit checks/slvt_share.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log" && ! grep -q ': PASS$' "$work/$name.log"; then
        echo "slvt_over_limit: $name rejected as expected"
        grep '^slvt_share\|^Error' "$work/$name.log"
        passed=$((passed + 1))
    else
        echo "slvt_over_limit: $name was not rejected (exit $status)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}
expect_failure slvt_heavy ': FAIL$'
expect_failure cut_short '^Error'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
