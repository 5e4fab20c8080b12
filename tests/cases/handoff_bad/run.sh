#!/usr/bin/env bash
# Builds a hand-off of the toy design of scan_shift_bad (four partition copies) with the project's own
# scripts: the partition's abstract and timing models by scripts/handoff_views.tcl, and each level's SDC by
# scripts/handoff_sdc.tcl from the mode SDCs here, with the SPEF of flat_timing_bad. Each case runs
# scripts/handoff_check.py on that hand-off, or on a copy with one view changed, and names the text that the
# FAIL line must hold, or "pass". The last case gives scripts/handoff_views.py a build folder whose
# database is no database.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
toy=$root/tests/cases/scan_shift_bad
parasitics=$root/tests/cases/flat_timing_bad
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/asap7
macros=${AOE_MACROS:-$root/build/macros}
work=$(mktemp -d "${TMPDIR:-/tmp}/handoff_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

libraries() {
  local tag=$1 vt name
  for vt in L R SL; do
    for name in AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz; do
      printf '%s ' "$platform/lib/NLDM/asap7sc7p5t_$name"
    done
  done
  printf '%s ' "$macros/lib/fakeregfile_32x46.lib" "$macros/lib/fakeregfile_128x64.lib"
}
declare -A tags=([slow]=SS [typical]=TT [fast]=FF)

session() {
  local log=$1
  shift
  if ! env "$@" > "$log" 2>&1 || ! grep -q '^handoff: done' "$log"; then
    echo "FAIL toy hand-off: $(grep -m1 -E '^(Error|\[ERROR)' "$log" || tail -1 "$log")"
    exit 1
  fi
}

# toy databases: the partition with an outline and pins for its abstract, the top on its LEF
handoff=$work/handoff
mkdir -p "$handoff/aoe_slice" "$handoff/aoe_top"
cat > "$work/slice_db.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_verilog $toy/toy_slice.v
link_design aoe_slice
initialize_floorplan -die_area {0 0 20.52 15.12} -core_area {1.08 1.08 19.44 14.04} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
write_db $work/slice.odb
puts "handoff: done"
TCL
session "$work/slice_db.log" openroad -no_init -no_splash -exit "$work/slice_db.tcl"

slice_sdc=$here/toy_func.sdc
for corner in slow typical fast; do
  cp "$parasitics/toy_slice.spef" "$handoff/aoe_slice/aoe_slice_$corner.spef"
  lef=""
  if [ $corner = slow ]; then lef=$handoff/aoe_slice/aoe_slice.lef; fi
  session "$work/slice_$corner.log" SDC_FOR_VIEWS=1 HANDOFF_LIBS="$(libraries "${tags[$corner]}")" \
    HANDOFF_ODB="$work/slice.odb" HANDOFF_SPEF="$parasitics/toy_slice.spef" HANDOFF_SDC="$slice_sdc" \
    HANDOFF_LIBRARY=aoe_slice_$corner HANDOFF_LIBERTY="$handoff/aoe_slice/aoe_slice_$corner.lib" HANDOFF_LEF="$lef" \
    openroad -no_init -no_splash -exit "$root/scripts/handoff_views.tcl"
done
cp "$toy/toy_slice.v" "$handoff/aoe_slice/aoe_slice.v"
cp "$toy/toy_top.v" "$handoff/aoe_top/aoe_top.v"

cat > "$work/top_db.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_lef $handoff/aoe_slice/aoe_slice.lef
read_verilog $toy/toy_top.v
link_design aoe_top
initialize_floorplan -die_area {0 0 60.48 45.36} -core_area {1.08 1.08 59.4 44.28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
write_db $work/top.odb
puts "handoff: done"
TCL
session "$work/top_db.log" openroad -no_init -no_splash -exit "$work/top_db.tcl"

for corner in slow typical fast; do
  lef=""
  if [ $corner = slow ]; then lef=$handoff/aoe_top/aoe_top.lef; fi
  session "$work/top_$corner.log" SDC_FOR_VIEWS=1 SIGNOFF_MODE=1 \
    HANDOFF_LIBS="$(libraries "${tags[$corner]}") $handoff/aoe_slice/aoe_slice_$corner.lib" \
    HANDOFF_ODB="$work/top.odb" HANDOFF_SPEF="$parasitics/toy_top.spef" HANDOFF_SDC="$here/toy_func.sdc" \
    HANDOFF_LIBRARY=aoe_top_$corner HANDOFF_LIBERTY="$handoff/aoe_top/aoe_top_$corner.lib" HANDOFF_LEF="$lef" \
    openroad -no_init -no_splash -exit "$root/scripts/handoff_views.tcl"
done

for level in aoe_slice aoe_top; do
  database=$work/slice.odb spef=$parasitics/toy_slice.spef extra=""
  if [ $level = aoe_top ]; then
    database=$work/top.odb spef=$parasitics/toy_top.spef
  fi
  for mode in func shift; do
    [ $level = aoe_top ] && extra=$handoff/aoe_slice/aoe_slice_slow.lib
    [ $level = aoe_top ] && fast_extra=$handoff/aoe_slice/aoe_slice_fast.lib || fast_extra=""
    session "$work/${level}_$mode.log" HANDOFF_CORNERS="slow fast" \
      HANDOFF_LIBS_SLOW="$(libraries SS) $extra" HANDOFF_LIBS_FAST="$(libraries FF) $fast_extra" \
      HANDOFF_ODB="$database" HANDOFF_SPEF="$spef" HANDOFF_SDC="$here/toy_$mode.sdc" \
      HANDOFF_SDC_OUT="$handoff/$level/${level}_$mode.sdc" \
      openroad -no_init -no_splash -exit "$root/scripts/handoff_sdc.tcl"
  done
done

# bad copies, each with one view changed
variant() {
  rm -rf "$work/$1"
  cp -r "$handoff" "$work/$1"
  echo "$work/$1"
}
rm "$(variant no_lef)/aoe_slice/aoe_slice.lef"
cp "$root/tests/cases/floorplan_bad/toy_slice.lef" "$(variant other_lef)/aoe_slice/aoe_slice.lef"
sed -i 's/^  cell ("aoe_slice")/  cell ("aoe_slice_old")/' "$(variant renamed_liberty)/aoe_slice/aoe_slice_slow.lib"
sed 's/aoe_slice/aoe_top/' "$root/tests/cases/floorplan_bad/toy_slice.lef" > "$(variant other_top_lef)/aoe_top/aoe_top.lef"
printf 'set_load -pin_load 2.3000 [get_ports {no_such_port}]\n' >> "$(variant unknown_port)/aoe_top/aoe_top_func.sdc"
cp "$here/toy_shift.sdc" "$(variant unresolved)/aoe_slice/aoe_slice_shift.sdc"
sed -i 's/ -reference_pin \[get_pins {[^}]*}\]//' "$(variant before_tree)/aoe_top/aoe_top_shift.sdc"
cp "$handoff/aoe_slice/aoe_slice_fast.lib" "$(variant fast_as_slow)/aoe_slice/aoe_slice_slow.lib"
sed -i -e 's/\.D(data_in)/.D(data_late)/' \
  -e 's/^ wire clk_root;$/ wire clk_root;\n wire data_late;\n BUFx2_ASAP7_75t_R data_buffer (.A(data_in),\n    .Y(data_late));/' \
  "$(variant changed_netlist)/aoe_slice/aoe_slice.v"

cases=(
  "toy hand-off|pass|handoff|link sdc liberty"
  "partition LEF missing|aoe_slice.lef missing|no_lef|link"
  "partition LEF of another design|link warnings, such as|other_lef|link"
  "partition Liberty of another cell name|instances without a Liberty cell|renamed_liberty|link"
  "top abstract of another design|aoe_top views: aoe_top_slow.lib: [0-9]* pins only in aoe_top.lef|other_top_lef|link"
  "SDC naming a port that does not exist|aoe_top func: 1 warnings, such as|unknown_port|sdc"
  "SDC still calling at_mean_arrival|aoe_slice shift: names at_mean_arrival|unresolved|sdc"
  "SDC written before the tree|aoe_top shift: [0-9]* of [0-9]* port delays without a reference pin|before_tree|sdc"
  "fast model in place of the slow one|slow: .* ps apart|fast_as_slow|liberty"
  "netlist changed after the model|ps apart|changed_netlist|liberty"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected folder checks <<<"$entry"
  output=$(python3 "$root/scripts/handoff_check.py" --handoff "$work/$folder" --macros "$macros" \
    --slice-sdc "$slice_sdc" --work "$work/check_$folder" --checks $checks --timeout 600 2>&1)
  code=$?
  if [ "$expected" = pass ] && [ $code -eq 0 ] && grep -q '^PASS handoff-check' <<<"$output"; then
    echo "PASS $name: the checks pass"
  elif [ "$expected" != pass ] && [ $code -ne 0 ] && grep -q "^FAIL handoff-.*$expected" <<<"$output"; then
    echo "PASS $name: $(grep -m1 "^FAIL handoff-.*$expected" <<<"$output")"
  else
    echo "FAIL $name: expected '$expected', got exit $code"
    sed 's/^/    /' <<<"$output"
    failures=$((failures + 1))
  fi
done

# a view that cannot be made is listed as failed: build folders whose database is text
for level in aoe_slice aoe_top; do
  mkdir -p "$work/build/$level/logs"
  echo "not a database" > "$work/build/$level/6_final.odb"
  cp "$parasitics/toy_${level#aoe_}.spef" "$work/build/$level/6_final.spef"
  echo "[INFO RCX-0435] Reading extraction model file $platform/rcx_patterns.rules ..." > "$work/build/$level/logs/6_report.log"
done
cp "$toy/toy_slice.v" "$work/build/aoe_slice/6_final.v"
output=$(python3 "$root/scripts/handoff_views.py" --out "$work/views" --slice-dir "$work/build/aoe_slice" \
  --top-dir "$work/build/aoe_top" --macros "$macros" --sessions 2 --timeout 600 2>&1)
code=$?
listed=$(grep -c '  FAILED  ' "$work/views/aoe_slice/MANIFEST.txt" 2>/dev/null)
if [ $code -ne 0 ] && [ "${listed:-0}" -gt 0 ] && grep -q 'aoe_slice_func.sdc .* FAILED' "$work/views/aoe_slice/MANIFEST.txt"; then
  echo "PASS unreadable database: $listed views listed as FAILED in the partition's manifest, such as"
  grep -m1 'aoe_slice_slow.lib' "$work/views/aoe_slice/MANIFEST.txt" | sed 's/^/    /'
else
  echo "FAIL unreadable database: expected failed views in the manifest, got exit $code"
  sed 's/^/    /' <<<"$output"
  cat "$work/views/aoe_slice/MANIFEST.txt" 2>/dev/null | sed 's/^/    /'
  failures=$((failures + 1))
fi

echo "$failures of $((${#cases[@]} + 1)) cases wrong"
[ $failures -eq 0 ]
