#!/usr/bin/env bash
# Each case writes a toy layout (inverters in 70 rows of 17.28 um beside one fakeregfile_32x46) as a DEF,
# reads it into a database with OpenROAD, runs scripts/check_utilization.tcl on it, and names the text
# that the FAIL line must hold, or "pass".
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
macros=${AOE_MACROS:-$root/build/macros}
work=$(mktemp -d "${TMPDIR:-/tmp}/utilization_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

database() {
  python3 "$here/toy_layout.py" --cells "$2" --routed "$3" --out "$work/$1.def" || return 1
  cat > "$work/$1.tcl" <<TCL
read_lef $flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $macros/lef/fakeregfile_32x46.lef
read_def $work/$1.def
write_db $work/$1.odb
TCL
  openroad -no_init -no_splash -exit "$work/$1.tcl" > "$work/$1.log" 2>&1
}

cases=(
  "routed at 40%|pass|routed_low 650 all"
  "not routed|not routed|unrouted 650 none"
  "half the nets routed|nets without a wire|half 650 half"
  "routed at 90%|above the bound|routed_high 4380 all"
  "missing database|is missing|absent"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected layout <<<"$entry"
  read -r base cells routed <<<"$layout"
  if [ -n "${cells:-}" ] && ! database "$base" "$cells" "$routed"; then
    echo "FAIL $name: the toy database was not written"
    failures=$((failures + 1))
    continue
  fi
  output=$(CHECK_ODB="$work/$base.odb" timeout 300 openroad -no_init -no_splash -exit "$root/scripts/check_utilization.tcl" 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS utilization' <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^PASS' <<<"$output")"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q "^FAIL utilization: .*$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 '^FAIL' <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
