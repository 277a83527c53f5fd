#!/bin/bash
# The SRAM power tables on a sign-off run and on damaged copies of its inputs.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-build/sram_power_test}
signoff=$(realpath -m "${2:-build/signoff/fmbconv}")
netlist=$(realpath -m "${3:-build/fmbconv/final/fmbconv.v}")
limits=$root/signoff/fmbconv.limits.toml
for input in "$signoff/power/power.tcl" "$signoff/power/instances.tsv" "$signoff/report.json" "$netlist"; do
  if [ ! -f "$input" ]; then
    echo "bad_inputs: missing input $input"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
status=0

run() {
  local name=$1
  python3 "$root/doc/power/sram_power.py" --power "$work/$name/power" --report "$signoff/report.json" \
    --netlist "$netlist" --limits "${case_limits:-$limits}" --run test --out "$work/$name/sram_pins.rst" \
    > "$work/$name.log" 2>&1
}

# A copy of the power folder whose power.tcl points at the given activity,
# parasitics and macro Liberty
copy_power() {
  local name=$1 activity=$2 spef=$3 liberty=${4:-}
  mkdir -p "$work/$name/power"
  ln -s "$signoff/power/instances.tsv" "$work/$name/power/instances.tsv"
  sed -e "s|^set ::so::annotate .*|set ::so::annotate \"$activity\"|" \
      -e "s|^set ::so::spef .*|set ::so::spef \"$spef\"|" \
      "$signoff/power/power.tcl" > "$work/$name/power/power.tcl"
  if [ -n "$liberty" ]; then
    sed -i "s|\"$signoff/power/$(basename "$liberty")\"|\"$liberty\"|" "$work/$name/power/power.tcl"
  fi
}

expect_fail() {
  local name=$1 pattern=$2
  run "$name"
  local code=$?
  cat "$work/$name.log"
  if [ $code -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: PASS (failed as expected)"
  else
    echo "$name: FAIL (exit $code, '$pattern' expected)"
    status=1
  fi
}

activity=$signoff/activity/activity.tcl
spef=$signoff/parasitics/TT.spef

# Real inputs
copy_power real "$activity" "$spef"
run real
code=$?
cat "$work/real.log"
if [ $code -eq 0 ] && [ -s "$work/real/sram_pins.rst" ]; then
  echo "real: PASS"
else
  echo "real: FAIL (exit $code)"
  status=1
fi

# One macro's clock pin without activity
grep -v -F 'u_line_buffer.gen_bank\[5\].u_bank.u_macro.clk)' "$activity" > "$work/no_clock_activity.tcl"
copy_power no_clock_activity "$work/no_clock_activity.tcl" "$spef"
expect_fail no_clock_activity "no activity for u_line_buffer.gen_bank\[5\].u_bank.u_macro.clk"

# An activity line cut short
sed 's|^\(set "::so::activity(u_project_params.u_macro.ce_in)" {[^ ]*\) .*|\1|' "$activity" \
  > "$work/cut_activity.tcl"
copy_power cut_activity "$work/cut_activity.tcl" "$spef"
expect_fail cut_activity "activity line not understood"

# Twice the internal power on one macro's row
copy_power doubled_row "$activity" "$spef"
rm "$work/doubled_row/power/instances.tsv"
awk -F'\t' -v OFS='\t' '$1 == "u_tap_weights.gen_bank[3].u_bank.u_macro" { $3 = 2 * $3 } { print }' \
  "$signoff/power/instances.tsv" > "$work/doubled_row/power/instances.tsv"
expect_fail doubled_row "u_tap_weights.gen_bank\[3\].u_bank.u_macro: the pin classes add up to"

# No parasitics
copy_power no_spef "$activity" "$work/no_spef/TT.spef"
expect_fail no_spef "missing input .*no_spef/TT.spef"

# A macro kind without its estimate
copy_power no_estimate "$activity" "$spef"
grep -v '^fakeram_32x46 = ' "$limits" > "$work/no_estimate/limits.toml"
case_limits=$work/no_estimate/limits.toml expect_fail no_estimate "unknown macro kind fakeram_32x46"

# A clock energy that depends on slew
mkdir -p "$work/slew_energy"
liberty=$(grep -l '^library(fakeram_256x64)' "$signoff"/power/macro*.lib)
awk '/pin\(clk\)/ { clock = 1 } clock && /values \("1.345, 1.345"\)/ { sub(/1.345, 1.345/, "1.345, 1.5"); clock = 0 } { print }' \
  "$liberty" > "$work/slew_energy/$(basename "$liberty")"
copy_power slew_energy "$activity" "$spef" "$work/slew_energy/$(basename "$liberty")"
expect_fail slew_energy "energy table depends on slew"

exit $status
