#!/usr/bin/env bash
# Each case runs scripts/check_scan_shift.py on the toy design (four partitions of two segments, eight
# chains) or on a copy changed by sed, and names the text that the FAIL line must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

python3 "$root/scripts/check_cells.py" --out "$work/cells.v" || exit 1

# chain 5's lockup latch taken from scan_in, so the chain skips the partition's segment
sed 's/\.D(chain5)/.D(scan_in[5])/' "$here/toy_top.v" > "$work/skip_flop.v"
# an inverter between the partition and chain 3's lockup latch
sed -e 's/\.D(chain3)/.D(chain3_inverted)/' \
    -e 's/^ wire chain3;/ wire chain3;\n wire chain3_inverted;\n INVx1_ASAP7_75t_R scan_inverter (.A(chain3),\n    .Y(chain3_inverted));/' \
    "$here/toy_top.v" > "$work/inverted.v"
# a chain list that puts t2 in chain 4
sed -e 's/, "t2"\]/]/' -e 's/"t4"\]/"t4", "t2"]/' "$here/toy_top_chains.json" > "$work/moved_chains.json"
# a chain list with chain 0's top share ahead of the partition's segment
sed 's/\["u_slice0\/s0", "u_slice0\/s1", "u_slice0\/s2", "t0"\]/["t0", "u_slice0\/s0", "u_slice0\/s1", "u_slice0\/s2"]/' \
  "$here/toy_top_chains.json" > "$work/top_first_chains.json"
# a chain list that leaves r1 out
sed 's/"r1", //' "$here/toy_top_chains.json" > "$work/short_chains.json"

cases=(
  "toy design|pass|$here/toy_top.v|$here/toy_top_chains.json"
  "lockup latch fed from scan_in|chain 5: 3 flops, expected inverted; scan_out shows scan_in after 1 cycles|$work/skip_flop.v|$here/toy_top_chains.json"
  "inverter in a chain|chain 3: 3 flops, expected inverted; scan_out shows scan_in after 3 cycles\$|$work/inverted.v|$here/toy_top_chains.json"
  "flop listed in the wrong chain|chain 2: 3 flops, expected inverted; scan_out shows scan_in after 4 cycles|$here/toy_top.v|$work/moved_chains.json"
  "top's share ahead of the segment|chain 0 does not begin with segment 0 of u_slice0|$here/toy_top.v|$work/top_first_chains.json"
  "flop left off the chain list|scan flops of aoe_top are on no chain|$here/toy_top.v|$work/short_chains.json"
  "missing netlist|is missing|$work/absent.v|$here/toy_top_chains.json"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected netlist chains <<<"$entry"
  output=$(python3 "$root/scripts/check_scan_shift.py" --top-netlist "$netlist" --slice-netlist "$here/toy_slice.v" \
    --top-chains "$chains" --slice-chains "$here/toy_slice_chains.json" \
    --macro-models "$root/sim/fakeregfile_32x46.v" "$root/sim/fakeregfile_128x64.v" \
    --cells "$work/cells.v" --work "$work/run" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS scan-shift' <<<"$output"; then
    echo "PASS $name: the check passes"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q '^FAIL scan-shift' <<<"$output" && grep -Eq "$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
