#!/bin/bash
# The table generator of the integration guide on three broken copies of a
# build: the LEF cut in half, the SPEF taken away and the shift-mode
# constraints holding scan_en at 0. Each must end in FAIL.
set -uo pipefail
build=$(realpath "$1")
signoff=$(realpath "$2")
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)

rm -rf "$work"
mkdir -p "$work"
status=0

# A copy of the build whose views are links, but for the one file changed
copy_build() {
  local target=$1
  mkdir -p "$target/views"
  ln -s "$build/final" "$target/final"
  ln -s "$build/reports" "$target/reports"
  for file in "$build"/views/*; do
    ln -s "$file" "$target/views/$(basename "$file")"
  done
}

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  python3 "$root/doc/integration/tables.py" --run test --commit test --out "$work/$name/out" \
    --work "$work/$name/work" --signoff "$signoff" --build "$work/$name/build" \
    --limits "$root/signoff/fmbconv.limits.toml" --rtl "$root/rtl/fmbconv.sv" --committed "$root/views" \
    > "$work/$name.log" 2>&1
  local code=$?
  cat "$work/$name.log"
  if [ $code -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
    echo "$name: PASS (the generator failed as expected)"
  else
    echo "$name: FAIL (exit $code, '$pattern' expected)"
    status=1
  fi
}

copy_build "$work/truncated_lef/build"
lef="$work/truncated_lef/build/views/fmbconv.lef"
rm "$lef"
lines=$(wc -l < "$build/views/fmbconv.lef")
head -n $((lines / 2)) "$build/views/fmbconv.lef" > "$lef"
expect_fail truncated_lef "ends before END LIBRARY"

copy_build "$work/missing_spef/build"
rm "$work/missing_spef/build/views/fmbconv.spef"
expect_fail missing_spef "missing input .*fmbconv.spef"

copy_build "$work/functional_shift/build"
sdc="$work/functional_shift/build/views/fmbconv_shift.sdc"
rm "$sdc"
sed 's/^set_case_analysis 1 \[get_ports {scan_en}\]$/set_case_analysis 0 [get_ports {scan_en}]/' \
  "$build/views/fmbconv_shift.sdc" > "$sdc"
if ! grep -q '^set_case_analysis 0 \[get_ports {scan_en}\]$' "$sdc"; then
  echo "functional_shift: FAIL (the copy still holds scan_en at 1)"
  status=1
fi
expect_fail functional_shift "fmbconv_shift.sdc: scan_en held at 0"

exit $status
