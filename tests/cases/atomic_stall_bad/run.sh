#!/usr/bin/env bash
# Each case builds the bench with Verilator on a copy of rtl/, unchanged or changed by sed, runs
# +test=atomics and names the text that an ERROR line must hold, or "pass". The fault is the one
# that the full atomic set checks of that run are meant to catch.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
threads=${AOE_THREADS:-2}
work=$(mktemp -d "${TMPDIR:-/tmp}/atomic_stall_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" \
  "$root/design.json") || exit 1

# an atomic stalled on a full set or a full atomic unit still takes the command slot after a background command
mkdir -p "$work/stalled_atomic/rtl"
sed "s/(!set_full \&\& atomic_free)/1'b1/" "$root/rtl/aoe_lookup.sv" > "$work/stalled_atomic/rtl/aoe_lookup.sv"
if cmp -s "$root/rtl/aoe_lookup.sv" "$work/stalled_atomic/rtl/aoe_lookup.sv"; then
  echo "FAIL the fault was not planted: rtl/aoe_lookup.sv has no (!set_full && atomic_free)"
  exit 1
fi

cases=(
  "design as it stands|pass|unchanged"
  "slot held for a stalled atomic|with an atomic stalled on a full set|stalled_atomic"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected variant <<<"$entry"
  copy=$work/$variant
  mkdir -p "$copy/rtl"
  for file in "$root"/rtl/*.sv; do
    [ -e "$copy/rtl/$(basename "$file")" ] || cp "$file" "$copy/rtl/"
  done
  for dir in tb sim tests; do ln -sfn "$root/$dir" "$copy/$dir"; done

  if ! (cd "$copy" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir obj --binary -j "$threads" \
        --top-module aoe_tb -o bench -Itb -Irtl sim/fakeregfile_32x46.v sim/fakeregfile_128x64.v $files \
        >build.log 2>&1); then
    echo "FAIL $name: the bench did not build"
    tail -20 "$copy/build.log" | sed 's/^/    /'
    failures=$((failures + 1))
    continue
  fi
  output=$(cd "$copy" && timeout 120 obj/bench +test=atomics +period_ns=0.941 2>&1)
  last=$(grep -E '^BENCH (PASS|FAIL)' <<<"$output" | tail -1)
  if [ "$expected" = pass ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name: the run passes"
  elif [ "$expected" != pass ] && [ "$last" = "BENCH FAIL" ] && grep -q "^ERROR.*$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 "^ERROR.*$expected" <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got '${last:-no verdict}'"
    grep '^ERROR' <<<"$output" | head -10 | sed 's/^/    /'
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#cases[@]} cases wrong"
[ $failures -eq 0 ]
