#!/usr/bin/env bash
# Each case runs scripts/check_flat.py --check timing on the toy design of scan_shift_bad (four partition
# copies, a clock buffer at each level) with the parasitics and constraints here, or with copies changed
# by sed, and names the text that the FAIL line must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
toy=$root/tests/cases/scan_shift_bad
work=$(mktemp -d "${TMPDIR:-/tmp}/flat_timing_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# a 60 ps clk in func
sed 's/-period 1000 /-period 60 /' "$here/toy_func.sdc" > "$work/fast_clock.sdc"
# 200 ps of hold uncertainty in shift
sed 's/^set_clock_uncertainty 20 \[all_clocks\]$/set_clock_uncertainty -setup 20 [all_clocks]\nset_clock_uncertainty -hold 200 [all_clocks]/' \
  "$here/toy_shift.sdc" > "$work/hold_margin.sdc"
# a command that OpenSTA does not know
printf 'set_flat_timing_nonsense 1\n' | cat "$here/toy_func.sdc" - > "$work/broken.sdc"
# the partition without its clock buffer
sed 's/clkbuf_0_clk/clock_driver/' "$toy/toy_slice.v" > "$work/slice_ideal.v"

spefs="--top-spef $here/toy_top.spef --slice-spef $here/toy_slice.spef"
cases=(
  "toy design|pass|$toy/toy_slice.v|$spefs|$here/toy_func.sdc|$here/toy_shift.sdc"
  "clk too fast in func|setup func slow WNS -|$toy/toy_slice.v|$spefs|$work/fast_clock.sdc|$here/toy_shift.sdc"
  "hold margin in shift|hold shift fast WNS -|$toy/toy_slice.v|$spefs|$here/toy_func.sdc|$work/hold_margin.sdc"
  "no parasitics|not judged, no parasitics given|$toy/toy_slice.v||$here/toy_func.sdc|$here/toy_shift.sdc"
  "no clock tree in the partition|not judged, no clock tree in aoe_slice|$work/slice_ideal.v|$spefs|$here/toy_func.sdc|$here/toy_shift.sdc"
  "unknown SDC command|sta stopped|$toy/toy_slice.v|$spefs|$work/broken.sdc|$here/toy_shift.sdc"
  "missing SPEF|$work/absent.spef missing|$toy/toy_slice.v|--top-spef $here/toy_top.spef --slice-spef $work/absent.spef|$here/toy_func.sdc|$here/toy_shift.sdc"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected slice parasitics func shift <<<"$entry"
  output=$(python3 "$root/scripts/check_flat.py" --check timing --top-netlist "$toy/toy_top.v" --slice-netlist "$slice" \
    $parasitics --sdc-func "$func" --sdc-shift "$shift" --work "$work/run" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS flat-timing' <<<"$output"; then
    echo "PASS $name: the check passes"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q "^FAIL flat-timing: .*$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
