#!/usr/bin/env bash
# Each case runs scripts/check_flat.py --check clock on the toy design of scan_shift_bad with the
# parasitics and constraints of flat_timing_bad, or with copies changed by sed, and names the text that
# the FAIL line must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
toy=$root/tests/cases/scan_shift_bad
timing=$root/tests/cases/flat_timing_bad
work=$(mktemp -d "${TMPDIR:-/tmp}/clock_flat_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# one branch of the partition's clock behind 8 kohm and 25 fF, about 200 ps late
sed -e 's/^5 clk_root:1 clk_root:2 20$/5 clk_root:1 clk_root:2 8000/' -e 's/^2 clk_root:2 1.5$/2 clk_root:2 25/' \
  "$timing/toy_slice.spef" > "$work/late_branch.spef"
# the same branch behind 40 kohm and 40 fF, past the insertion bound
sed -e 's/^5 clk_root:1 clk_root:2 20$/5 clk_root:1 clk_root:2 40000/' -e 's/^2 clk_root:2 1.5$/2 clk_root:2 40/' \
  "$timing/toy_slice.spef" > "$work/long_branch.spef"
# the top without its clock buffer
sed 's/clkbuf_0_clk/clock_driver/' "$toy/toy_top.v" > "$work/top_ideal.v"

cases=(
  "toy design|pass|$toy/toy_top.v|$timing/toy_slice.spef"
  "late branch in the partition|slow skew [0-9]+ ps over 100|$toy/toy_top.v|$work/late_branch.spef"
  "long branch in the partition|slow insertion [0-9]+ ps over 595|$toy/toy_top.v|$work/long_branch.spef"
  "ideal clock at the top|not judged, no clock tree in aoe_top|$work/top_ideal.v|$timing/toy_slice.spef"
  "no parasitics|not judged, no parasitics given|$toy/toy_top.v|"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected top slice_spef <<<"$entry"
  parasitics=""
  [ -n "$slice_spef" ] && parasitics="--top-spef $timing/toy_top.spef --slice-spef $slice_spef"
  output=$(python3 "$root/scripts/check_flat.py" --check clock --top-netlist "$top" --slice-netlist "$toy/toy_slice.v" \
    $parasitics --sdc-func "$timing/toy_func.sdc" --sdc-shift "$timing/toy_shift.sdc" --work "$work/run" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS clock-flat' <<<"$output"; then
    echo "PASS $name: the check passes"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -Eq "^FAIL clock-flat: .*$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
