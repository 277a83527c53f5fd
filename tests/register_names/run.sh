#!/bin/sh
# The register renaming of the synthesis step on small made-up inputs: a good
# pair of records renames the netlist and the ladder, and each bad input
# (a bit missing from one record, a bit of another fate, a new name already
# taken, a register missing from the netlist) stops the script with exit
# status 1 and leaves the files as they were. A register that is not a bit
# of an array of two or more unpacked dimensions keeps its name.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../tools/register_names.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

head='# source	fate	instance	pin	polarity	detail'
make_inputs() {
    printf '%s\n' "$head" \
        'u.p[0][0][1]	kept	u.p[0][0][1]$_DFF_P_	QN	inverted	-' \
        'u.p[0][1][0]	kept	u.p[0][1][0]$_DFF_P_	QN	inverted	-' \
        'u.q	kept	u.q$_DFF_P_	QN	inverted	-' \
        'u.z	removed	-	-	-	unused' > "$work/built.tsv"
    printf '%s\n' "$head" \
        'u.p[0][0][1]	kept	u.p[0][3]$_DFF_P_	QN	inverted	-' \
        'u.p[0][1][0]	kept	u.p[0][0]$_DFF_P_	QN	inverted	-' \
        'u.q	kept	u.q$_DFF_P_	QN	inverted	-' \
        'u.z	removed	-	-	-	unused' > "$work/names.tsv"
    printf '%s\n' 'module t;' \
        '  DFFHQNx1 \u.p[0][0][1]$_DFF_P_  (.QN(a), .CLK(c), .D(d));' \
        '  DFFHQNx1 \u.p[0][1][0]$_DFF_P_  (.QN(b), .CLK(c), .D(e));' \
        '  DFFHQNx1 \u.q$_DFF_P_  (.QN(f), .CLK(c), .D(g));' 'endmodule' > "$work/net.v"
    printf '%s\n' 'u.p[0][0][1]	kept	u.p[0][0][1]$_DFF_P_	QN	inverted	-' > "$work/ladder.txt"
}

expect_fail() {
    name=$1
    cp "$work/net.v" "$work/net.before"
    if python3 "$script" "$work/built.tsv" "$work/names.tsv" "$work/net.v" "$work/ladder.txt" > "$work/out" 2>&1; then
        echo "FAIL $name: the script passed"; failures=$((failures + 1))
    elif ! cmp -s "$work/net.v" "$work/net.before"; then
        echo "FAIL $name: the netlist was changed"; failures=$((failures + 1))
    else
        echo "ok   $name: stopped ($(tail -1 "$work/out"))"
    fi
}

make_inputs
if python3 "$script" "$work/built.tsv" "$work/names.tsv" "$work/net.v" "$work/ladder.txt" > "$work/out" 2>&1 &&
   grep -q '\\u.p\[0\]\[3\]\$_DFF_P_ ' "$work/net.v" && grep -q '\\u.p\[0\]\[0\]\$_DFF_P_ ' "$work/net.v" &&
   ! grep -q 'p\[0\]\[1\]\[0\]' "$work/net.v" && grep -q 'u.p\[0\]\[3\]' "$work/ladder.txt"; then
    echo "ok   good: $(cat "$work/out")"
else
    echo "FAIL good: $(cat "$work/out")"; failures=$((failures + 1))
fi

# A register outside an array of two or more unpacked dimensions keeps its name.
make_inputs; sed -i 's/^u.q	kept	u.q\$_DFF_P_/u.q	kept	u.q_other$_DFF_P_/' "$work/names.tsv"
if python3 "$script" "$work/built.tsv" "$work/names.tsv" "$work/net.v" "$work/ladder.txt" > "$work/out" 2>&1 &&
   grep -q '\\u.q\$_DFF_P_ ' "$work/net.v" && ! grep -q 'q_other' "$work/net.v"; then
    echo "ok   kept: u.q keeps its name"
else
    echo "FAIL kept: $(cat "$work/out")"; failures=$((failures + 1))
fi

make_inputs; sed -i '/^u.q/d' "$work/names.tsv"; expect_fail missing_bit
make_inputs; sed -i 's/^u.z	removed	-	-	-	unused/u.z	kept	u.z$_DFF_P_	QN	inverted	-/' "$work/names.tsv"; expect_fail other_fate
make_inputs; sed -i 's/u.p\[0\]\[3\]\$_DFF_P_/u.q$_DFF_P_/' "$work/names.tsv"; expect_fail two_registers_one_name
make_inputs; sed -i 's/^u.p\[0\]\[1\]\[0\]	kept	u.p\[0\]\[1\]\[0\]\$_DFF_P_/u.p[0][1][0]	kept	u.gone$_DFF_P_/' "$work/built.tsv"; expect_fail register_not_in_netlist
make_inputs; printf '%s\n' '  DFFHQNx1 \u.p[0][3]$_DFF_P_  (.QN(h), .CLK(c), .D(i));' >> "$work/net.v"; expect_fail name_taken
make_inputs; printf 'broken line\n' >> "$work/built.tsv"; expect_fail unparsed_line

if [ "$failures" -ne 0 ]; then
    echo "register names test: $failures failures"; exit 1
fi
echo "register names test: passed"
