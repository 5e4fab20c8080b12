#!/usr/bin/env bash
# Each case runs scripts/check_x_reset.py with the bench tb/xreset on a toy aoe_top (registered
# control outputs behind two-stage reset synchronizers, data outputs left undriven) or on a copy changed
# by sed, and names the text that the FAIL line or the report must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/x_reset_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

python3 "$root/scripts/check_cells.py" --out "$work/cells.v" || exit 1

# the completion valid register loses its reset term
sed 's/\.D(valid_next)/.D(valid_qn)/' "$here/toy_top.v" > "$work/valid_unreset.v"
# the ring's valid register loses its reset term
sed 's/\.D(ring_valid_next)/.D(ring_valid_qn)/' "$here/toy_top.v" > "$work/ring_unreset.v"
# the ring's valid output one bit too wide
sed 's/^ output ring_out_valid;$/ output [1:0] ring_out_valid;/' "$here/toy_top.v" > "$work/ring_wide.v"
# a lane valid left undriven
sed 's/^ assign mem_req_hdr_valid = .*$/ assign mem_req_hdr_valid[3:1] = {tie_low, tie_low, tie_low};/' "$here/toy_top.v" > "$work/lane_floating.v"

cases=(
  "toy design|pass|$here/toy_top.v"
  "valid register without reset|link_cpl_valid unknown in clk_reset|$work/valid_unreset.v"
  "ring valid register without reset|ring_out_valid unknown in ring_run|$work/ring_unreset.v"
  "undriven lane valid|mem_req_hdr_valid unknown in clk_run: .*\\(000z\\)|$work/lane_floating.v"
  "port of the wrong width|iverilog gave [0-9]+ warnings|$work/ring_wide.v"
  "missing netlist|is missing|$work/absent.v"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected netlist <<<"$entry"
  output=$(python3 "$root/scripts/check_x_reset.py" --netlists "$netlist" --bench "$root/tb/xreset/xreset_tb.sv" \
    --macro-models "$root/sim/fakeregfile_32x46.v" "$root/sim/fakeregfile_128x64.v" \
    --cells "$work/cells.v" --work "$work/run" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS x-reset' <<<"$output"; then
    echo "PASS $name: the check passes"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q '^FAIL x-reset' <<<"$output" && grep -Eq "$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
