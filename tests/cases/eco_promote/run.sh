#!/bin/bash
# make LEVEL-eco-promote on stand-in files: every file that sign-off, the hand-off or a later GDS merge
# reads (6_final.odb, gds, v, spef, sdc and def, and 6_1_merged.gds) must hold the ECO's text afterwards,
# and the files it replaced must be kept as 6_final_pre_eco.*. The project's promotion must pass, and the
# one of left_def.mk, which leaves the DEF and the merged GDS behind, must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

promote() {
  local makefile=$1
  local work
  work=$(mktemp -d)
  local level=aoe_slice
  mkdir -p "$work/$level/eco_test"
  local files="6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def 6_1_merged.gds"
  for file in $files; do
    echo "routed $file" >"$work/$level/$file"
    echo "eco $file" >"$work/$level/eco_test/$file"
  done
  if ! make --no-print-directory -C "$root" -f "$makefile" "$level-eco-promote" AOE_BUILD="$work" AOE_ECO_DIR=eco_test \
    >"$work/make.log" 2>&1; then
    echo "eco-promote: make stopped: $(tail -1 "$work/make.log")"
    rm -rf "$work"
    return 1
  fi
  local wrong=0
  for file in $files; do
    if [ "$(cat "$work/$level/$file")" != "eco $file" ]; then
      echo "eco-promote: $file holds '$(cat "$work/$level/$file")', not the ECO's"
      wrong=1
    fi
  done
  for suffix in odb gds v spef sdc def; do
    if [ "$(cat "$work/$level/6_final_pre_eco.$suffix" 2>/dev/null)" != "routed 6_final.$suffix" ]; then
      echo "eco-promote: 6_final_pre_eco.$suffix does not hold the replaced 6_final.$suffix"
      wrong=1
    fi
  done
  rm -rf "$work"
  [ $wrong -eq 0 ] && echo "eco-promote: 7 files hold the ECO's text and 6 replaced ones are kept"
  return $wrong
}

status=0
if out=$(promote "$root/Makefile"); then
  echo "PASS project's promotion: $out"
else
  echo "FAIL project's promotion:"; echo "$out"; status=1
fi
if out=$(promote "$here/left_def.mk"); then
  echo "FAIL left_def.mk passed, expected a failure: $out"; status=1
else
  echo "PASS left_def.mk fails as expected: $(echo "$out" | head -1)"
fi
exit $status
