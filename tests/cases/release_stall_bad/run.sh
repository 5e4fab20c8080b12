#!/usr/bin/env bash
# Each case builds the bench with Verilator on a copy of rtl/, unchanged or changed by sed, runs
# +test=backpressure and names the text that an ERROR line must hold, or "pass". The faults are those
# that the full release queue checks of that run are meant to catch.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
threads=${AOE_THREADS:-2}
work=$(mktemp -d "${TMPDIR:-/tmp}/release_stall_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" \
  "$root/design.json") || exit 1

# a release stalled on a full queue still takes the command slot after a background command
mkdir -p "$work/stalled_release/rtl"
sed '/^ *\&\& (!is_release || (release_direct \&\& completion_ok))$/d' \
  "$root/rtl/aoe_lookup.sv" > "$work/stalled_release/rtl/aoe_lookup.sv"
# the release queue never reports itself full
mkdir -p "$work/queue_never_full/rtl"
sed "s/^  assign space = count + COUNT_BITS'(push) < DEPTH;/  assign space = 1'b1;/" \
  "$root/rtl/aoe_release.sv" > "$work/queue_never_full/rtl/aoe_release.sv"

cases=(
  "design as it stands|pass|unchanged"
  "slot held for a stalled release|with a release stalled on the full queue|stalled_release"
  "queue never full|write behind a full release queue sent in cycle|queue_never_full"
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
  output=$(cd "$copy" && timeout 120 obj/bench +test=backpressure +period_ns=0.941 2>&1)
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
