#!/bin/bash
# runs every CI step, keeps going after a failure, and ends on one summary line;
# the function checks and the flow run side by side, four threads each
cd "$(dirname "$0")/.." || exit 2
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed" >"build/ci/$name.result"
  else
    echo "failed" >"build/ci/$name.result"
  fi
  echo "$name: $(cat "build/ci/$name.result") in $((SECONDS - start)) s ($*)" >>build/ci/summary.txt
}

# signoff exits 0 on PASS, OPEN (every miss pending) and PARTIAL
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 --out "build/ci/signoff/$name"
}

step macros make macros
step test-macros make test-macros
step test-model make test-model

(
  signoff_step slice-function signoff/aoe_slice.toml --only lock,design,bench,coverage,mutants
  signoff_step top-function signoff/aoe_top.toml --only lock,design,bench,coverage,mutants
) &

step slice-global-place make aoe_slice-global-place AOE_THREADS=4
signoff_step slice-early signoff/aoe_slice.toml --early build/aoe_slice/3_3_place_gp.odb
step top-synth make aoe_top-synth AOE_VIEW_SOURCE=3_place AOE_THREADS=4
signoff_step top-early signoff/aoe_top.toml --early build/aoe_top/1_2_yosys.v
step check-floorplan make check-floorplan
step test-floorplan-check make test-floorplan-check
step test-place-checks make test-place-checks
step test-eco make test-eco
step test-eco-promote make test-eco-promote
wait

cat build/ci/summary.txt
for result in build/ci/*.result; do
  name=$(basename "$result" .result)
  if grep -q failed "$result"; then
    echo "== $name failed; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -h "^SIGNOFF" "build/ci/$name.log" 2>/dev/null | tail -n 1 | sed "s/^/$name: /"
done
passed=$(grep -l passed build/ci/*.result | wc -l)
failed=$(grep -l failed build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
