#!/usr/bin/env bash
# Each case runs scripts/check_slvt.py on the toy design of scan_shift_bad, or on a copy changed by sed,
# and names the text that the FAIL line must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
toy=$root/tests/cases/scan_shift_bad
work=$(mktemp -d "${TMPDIR:-/tmp}/slvt_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# every cell of the partition SLVT
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$toy/toy_slice.v" > "$work/slice_slvt.v"
# the top's latches SLVT, 9 of 21 top cells, and then its flops too
sed 's/^ DLLx1_ASAP7_75t_R / DLLx1_ASAP7_75t_SL /' "$toy/toy_top.v" > "$work/top_latches_slvt.v"
sed 's/^ SDFHx1_ASAP7_75t_R / SDFHx1_ASAP7_75t_SL /' "$work/top_latches_slvt.v" > "$work/top_sequential_slvt.v"
# taps and fill cells, all SLVT, that must not count
{ sed '/^endmodule/d' "$toy/toy_slice.v"
  for n in $(seq 1 40); do echo " TAPCELL_ASAP7_75t_SL tap_$n ();"; echo " FILLERxp5_ASAP7_75t_SL fill_$n ();"; done
  echo "endmodule"; } > "$work/slice_fill.v"
# three copies of the partition
sed '/^ aoe_slice u_slice3 /,/));$/d' "$toy/toy_top.v" > "$work/top_three.v"

cases=(
  "toy design|pass|$toy/toy_top.v|$toy/toy_slice.v"
  "SLVT partition|FAIL slvt: 36 of 57 cells SLVT flat|$toy/toy_top.v|$work/slice_slvt.v"
  "SLVT latches at the top, 22.8% flat|pass|$work/top_latches_slvt.v|$toy/toy_slice.v"
  "SLVT flops and latches at the top|FAIL slvt: 22 of 57 cells SLVT flat|$work/top_sequential_slvt.v|$toy/toy_slice.v"
  "SLVT taps and fill left out|pass|$toy/toy_top.v|$work/slice_fill.v"
  "three partitions|holds 3 copies of aoe_slice|$work/top_three.v|$toy/toy_slice.v"
  "missing netlist|is missing|$toy/toy_top.v|$work/absent.v"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected top slice <<<"$entry"
  output=$(python3 "$root/scripts/check_slvt.py" --top-netlist "$top" --slice-netlist "$slice" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS slvt' <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^PASS' <<<"$output")"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q '^FAIL slvt' <<<"$output" && grep -q "$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
