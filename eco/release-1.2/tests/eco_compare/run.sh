#!/bin/bash
# The ECO comparison must pass a layout against itself, and fail on a moved cell,
# an added cell and a DEF that is cut short.
# Usage: run.sh DEF GDS WORK_DIR [KLAYOUT_TECHNOLOGY]
set -u
def=$1
gds=$2
work=$3
technology=${4:-$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt}
python=${PYTHON_EXE:-python3}
here=$(dirname "$0")
mkdir -p "$work"

"$python" "$here/make_inputs.py" "$def" "$gds" "$work" || exit 1
: > "$work/no_nets.txt"

passed=0
failed=0
expect() {
    local name=$1 eco_def=$2 eco_gds=$3 status=$4
    shift 4
    "$python" "$here/../../checks/eco_compare.py" --base-def "$def" --base-gds "$gds" \
        --eco-def "$eco_def" --eco-gds "$eco_gds" --nets "$work/no_nets.txt" \
        --report "$work/$name.rpt" --technology "$technology" > "$work/$name.log" 2>&1
    local actual=$? missing=
    for pattern in "$@"; do
        grep -q "$pattern" "$work/$name.rpt" || missing="$missing '$pattern'"
    done
    if [ $actual -eq "$status" ] && [ -z "$missing" ]; then
        echo "eco_compare test: $name gave exit $actual as expected"
        passed=$((passed + 1))
    else
        echo "eco_compare test: $name gave exit $actual, expected $status${missing:+, report lacks$missing}"
        tail -20 "$work/$name.log"
        failed=$((failed + 1))
    fi
    grep -A2 '^DEF components [a-z]*$\|^GDS placed instances [a-z]*$\|^Failures$' "$work/$name.rpt" | grep -v '^--$'
    tail -2 "$work/$name.rpt"
}

expect same "$def" "$gds" 0 'eco_compare: PASS'
expect moved "$work/moved.def" "$work/moved.gds" 1 '^DEF components moved' '^GDS placed instances moved' \
    'eco_compare: FAIL'
expect added "$work/added.def" "$work/added.gds" 1 '^DEF components added' '^GDS placed instances added' \
    'eco_compare: FAIL'
expect cut_short "$work/cut_short.def" "$gds" 2 'cut short' 'eco_compare: FAIL'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
