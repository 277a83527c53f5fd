#!/bin/bash
# The clock tree check must fail on a DEF after clock tree synthesis in which
# the tree's buffers have been cut down to BUFx2, on one in which a tap
# bank's clk pin has been taken off its net, and on one in which a tap bank's
# clock gate has lost its enable.
# Usage: clock_tree_faults.sh CTS_DEF WORK_DIR (the views come from the Makefile's environment)
set -u
tree=$1
work=$2
mkdir -p "$work"

awk '/^COMPONENTS/ { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && $1 == "-" && $2 ~ /^clkbuf/ && $3 ~ /^BUF/ { sub(/ BUF[A-Za-z0-9]*_ASAP7_75t_/, " BUFx2_ASAP7_75t_"); weakened++ }
     { print }
     END { if (!weakened) exit 1 }' "$tree" > "$work/weak_tree.def" \
  || { echo "clock_tree_faults: no tree buffers in $tree"; exit 1; }
sed 's/ ( u_tap_weights\.gen_bank\\\[4\\\]\.u_bank\.u_macro clk )//' "$tree" > "$work/sram_cut.def"
if cmp -s "$tree" "$work/sram_cut.def"; then
    echo "clock_tree_faults: the clk pin of tap bank 4 was not found in $tree"
    exit 1
fi

sed 's/ ( u_tap_weights\.gen_bank\\\[5\\\]\.u_bank\.u_clock_gate\.u_cell ENA )//' "$tree" > "$work/gate_open.def"
if cmp -s "$tree" "$work/gate_open.def"; then
    echo "clock_tree_faults: the clock gate enable of tap bank 5 was not found in $tree"
    exit 1
fi

passed=0
failed=0
expect_failure() {
    local name=$1 pattern=$2
    CHECK_DEF=$work/$name.def openroad -no_splash -exit checks/clock_tree.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log" && grep -q '^clock_tree: FAIL' "$work/$name.log"; then
        echo "clock_tree_faults: $name rejected as expected"
        grep '^clock_tree: clk\|^FAULT' "$work/$name.log" | head -8
        passed=$((passed + 1))
    else
        echo "clock_tree_faults: $name was not rejected (exit $status)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}
expect_failure weak_tree 'insertion delay .*: FAIL'
expect_failure sram_cut 'FAULT u_tap_weights.gen_bank\[4\].u_bank.u_macro/clk'
expect_failure gate_open 'FAULT u_tap_weights.gen_bank\[5\].u_bank.u_macro: the enable'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
