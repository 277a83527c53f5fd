#!/bin/sh
# The equivalence job's register names on small made-up inputs: a good record
# names the netlist's copy and the ladder's copy by element again, and the
# change's list names a spare flop by the register it holds; each bad input
# (a register missing from the netlist, a new name already taken, two
# instances given one name, an unparsed line in the record or the list, an
# empty list) stops the script with exit status 1 and writes no copy. A
# register that is not a bit of an array of two or more unpacked dimensions
# keeps its name.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../tools/equivalence_names.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

head='# source	fate	instance	pin	polarity	detail'
make_inputs() {
    rm -f "$work/net.out" "$work/ladder.out"
    printf '%s\n' "$head" \
        'u.p[0][0][1]	kept	u.p[0][3]$_DFF_P_	QN	inverted	-' \
        'u.p[0][1][0]	kept	u.p[0][0]$_DFF_P_	QN	inverted	-' \
        'u.q[2]	kept	u.q[2]$_DFF_P_	QN	inverted	-' \
        'u.z	removed	-	-	-	unused' > "$work/record.tsv"
    printf '%s\n' 'module t (c);' \
        '  DFFHQNx1 \u.p[0][3]$_DFF_P_  (.QN(a), .CLK(c), .D(d));' \
        '  DFFHQNx1 \u.p[0][0]$_DFF_P_ (.QN(b), .CLK(c), .D(e));' \
        '  DFFHQNx1 \u.q[2]$_DFF_P_  (.QN(f), .CLK(c), .D(g));' \
        '  SDFHx1 spare_c00_sdfhx1_0 (.QN(h), .CLK(c), .D(k), .SE(s), .SI(f));' \
        '  SDFHx1 spare_c00_sdfhx1_1 (.QN(m), .CLK(c), .D(n), .SE(s), .SI(h));' 'endmodule' > "$work/net.v"
    printf '%s\n' '# ladder' 'u.p[0][0][1]	kept	u.p[0][3]$_DFF_P_	QN	inverted	-' > "$work/ladder.txt"
    printf '%s\n' 'spare_c00_sdfhx1_0 u.r$_DFF_P_' > "$work/eco.txt"
}

run() {
    python3 "$script" "$work/record.tsv" "$work/ladder.txt" "$work/net.v" "$work/net.out" "$work/ladder.out" "$work/eco.txt" > "$work/out" 2>&1
}

expect_fail() {
    name=$1
    if run; then
        echo "FAIL $name: the script passed"; failures=$((failures + 1))
    elif [ -e "$work/net.out" ] || [ -e "$work/ladder.out" ]; then
        echo "FAIL $name: a copy was written"; failures=$((failures + 1))
    else
        echo "ok   $name: stopped ($(tail -1 "$work/out"))"
    fi
}

make_inputs
if run && grep -q '\\u.p\[0\]\[0\]\[1\]\$_DFF_P_  (' "$work/net.out" &&
   grep -q '\\u.p\[0\]\[1\]\[0\]\$_DFF_P_ (' "$work/net.out" && ! grep -q 'p\[0\]\[3\]' "$work/net.out" &&
   grep -q '\\u.r\$_DFF_P_ (' "$work/net.out" && grep -q ' spare_c00_sdfhx1_1 (' "$work/net.out" &&
   grep -q '\\u.q\[2\]\$_DFF_P_  (' "$work/net.out" &&
   grep -q 'kept	u.p\[0\]\[0\]\[1\]\$_DFF_P_' "$work/ladder.out" &&
   [ "$(wc -l < "$work/net.out")" -eq "$(wc -l < "$work/net.v")" ]; then
    echo "ok   good: $(cat "$work/out")"
else
    echo "FAIL good: $(cat "$work/out")"; failures=$((failures + 1))
fi

make_inputs; sed -i 's/u.p\[0\]\[0\]\$_DFF_P_ (/u.gone (/' "$work/net.v"; expect_fail register_not_in_netlist
make_inputs; printf '%s\n' '  DFFHQNx1 \u.p[0][0][1]$_DFF_P_ (.QN(x), .CLK(c), .D(y));' >> "$work/net.v"; expect_fail name_taken
make_inputs; printf '%s\n' 'spare_c00_sdfhx1_1 u.r$_DFF_P_' >> "$work/eco.txt"; expect_fail two_instances_one_name
make_inputs; printf 'broken line\n' >> "$work/record.tsv"; expect_fail unparsed_record_line
make_inputs; printf 'one two three\n' >> "$work/eco.txt"; expect_fail unparsed_list_line
make_inputs; : > "$work/eco.txt"; expect_fail empty_list
make_inputs; sed -i 's/spare_c00_sdfhx1_0 u.r/spare_c09_sdfhx1_0 u.r/' "$work/eco.txt"; expect_fail spare_not_in_netlist

if [ "$failures" -ne 0 ]; then
    echo "equivalence names test: $failures failures"; exit 1
fi
echo "equivalence names test: passed"
