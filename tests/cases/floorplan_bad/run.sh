#!/usr/bin/env bash
# Each case runs scripts/check_floorplan.py and names the checks that must fail, or "none" for an
# input that must pass every check. A case passes only if exactly those checks fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
macros=${AOE_MACROS:-$root/build/macros}
lefs="$flow/platforms/asap7/lef $macros/lef $here/toy_slice.lef"

slice="--level aoe_slice --config $root/flow/aoe_slice/config.mk --lef $lefs"
top="--level aoe_top --config $root/flow/aoe_top/config.mk --lef $lefs --partition-chains $here/toy_slice_chains.json"
settings="--level aoe_top --settings-only --partition-config $root/flow/aoe_slice/config.mk"

cases=(
  "slice|none|$slice --def $here/slice.def --chains $here/slice_chains.json"
  "pin on the north edge|pins|$slice --def $here/pin_north.def --chains $here/slice_chains.json"
  "pin on a supply stripe|pins|$slice --def $here/pin_on_stripe.def --chains $here/slice_chains.json"
  "macro not flipped|orientation|$slice --def $here/macro_unflipped.def --chains $here/slice_chains.json"
  "row in a macro halo|keepouts|$slice --def $here/row_in_halo.def --chains $here/slice_chains.json"
  "half the logic|utilization|$slice --def $here/utilization_low.def --chains $here/slice_chains.json"
  "uneven chains|chains|$slice --def $here/slice.def --chains $here/chains_uneven.json"
  "missing chain list|chains|$slice --def $here/slice.def --chains $here/absent.json"
  "missing layout|chains keepouts layers orientation pins utilization|$slice --def $here/absent.def --chains $here/slice_chains.json"
  "slice routed to M7|layers|--level aoe_slice --config $here/slice_m7/config.mk --lef $lefs --def $here/slice.def --chains $here/slice_chains.json"
  "top|none|$top --def $here/top.def --chains $here/top_chains.json"
  "link pin on the south edge|pins|$top --def $here/top_link_south.def --chains $here/top_chains.json"
  "partition facing the die edge|orientation|$top --def $here/top_partition_unflipped.def --chains $here/top_chains.json"
  "chain through the wrong segment|chains|$top --def $here/top.def --chains $here/top_chains_crossed.json"
  "top settings|none|$settings --config $root/flow/aoe_top/config.mk"
  "top channels too wide|outline|$settings --config $here/top_wide_channel/config.mk"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected arguments <<<"$entry"
  output=$(python3 "$root/scripts/check_floorplan.py" $arguments 2>&1)
  code=$?
  failed=$(awk '$1 == "FAIL" { sub(":", "", $3); print $3 }' <<<"$output" | sort | tr '\n' ' ' | sed 's/ $//')
  if [ "$expected" = none ] && [ $code -eq 0 ] && [ -z "$failed" ] && grep -q '^PASS' <<<"$output"; then
    echo "PASS $name: every check passes"
  elif [ "$expected" != none ] && [ $code -ne 0 ] && [ "$failed" = "$expected" ]; then
    echo "PASS $name: $(grep -c "^FAIL" <<<"$output") failing, $(grep -m1 "^FAIL" <<<"$output")"
  else
    echo "FAIL $name: expected ${expected} to fail, got exit $code and failures '${failed}'"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
