#!/bin/bash
# every level from the committed files to GDS, the partition's views, the top's ECO, the whole
# sign-off at both levels and the project's own checks. Steps that do not need each other run side
# by side: the partition's sign-off beside the top's flow up to global route, and the top's sign-off
# beside the own checks. Each step's thread count is pinned, since a detailed route repeats exactly
# only at the same count, and no two steps together ask for more than the machine's 15 cores.
# Each step runs whatever the one before it gave, and the summary names every step that failed.
# AOE_RELEASE=1 (make release) runs both sign-offs with --release, which wants signoff/pending empty.
cd "$(dirname "$0")/.." || exit 2
slice_threads=${AOE_SLICE_THREADS:-15}      # the partition's flow and views, alone on the machine
slice_eco_threads=${AOE_SLICE_ECO_THREADS:-5}
top_threads=${AOE_TOP_THREADS:-11}          # the top up to global route, beside the partition's sign-off
signoff_slice_threads=${AOE_SIGNOFF_SLICE_THREADS:-4}
route_threads=${AOE_ROUTE_THREADS:-14}      # the top's detailed route and its ECO, alone
signoff_top_threads=${AOE_SIGNOFF_TOP_THREADS:-12}
check_jobs=${AOE_CHECK_JOBS:-3}             # own checks beside the top's sign-off
release=()
if [ -n "${AOE_RELEASE:-}" ]; then
  release=(--release)
fi

mkdir -p build/signoff_run
summary=build/signoff_run/summary.txt
: >"$summary"
begin=$SECONDS
echo "make signoff at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%F %T') UTC" >>"$summary"
# the machine, since the top's global route has given different databases on two machines of one kind
echo "machine: $(nproc) cores, $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')\
 (family $(awk -F': ' '/^cpu family/ {print $2; exit}' /proc/cpuinfo),\
 model $(awk -F': ' '/^model[[:space:]]*:/ {print $2; exit}' /proc/cpuinfo),\
 flags $(grep -m1 '^flags' /proc/cpuinfo | cut -d: -f2- | tr ' ' '\n' | sort | sha1sum | cut -c1-8)),\
 $(awk '/MemTotal/ {printf "%.0f GiB", $2 / 1048576}' /proc/meminfo)" >>"$summary"

step() {
  local name=$1
  shift
  local log=build/signoff_run/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "$name: passed in $((SECONDS - start)) s" >>"$summary"
  else
    echo "$name: failed in $((SECONDS - start)) s" >>"$summary"
  fi
  grep -h "^SIGNOFF" "$log" | tail -n 1 | sed "s/^/$name: /" >>"$summary"
}

step slice-flow make aoe_slice-finish AOE_THREADS="$slice_threads"
# the flow's slew estimate can pass a net that extraction puts over the Liberty limit (rel-7: two
# select nets of 111 pins at 374 ps against 320), so the routed partition gets a slew-only repair,
# routed with no net held so that the router checks every wire
step slice-eco make aoe_slice-eco aoe_slice-eco-promote AOE_ECO_MODE=repair AOE_ECO_TIMING=0 AOE_ECO_HOLD=0 \
  SLEW_MARGIN=10 AOE_THREADS="$slice_eco_threads"
step slice-views make aoe_slice-views AOE_THREADS="$slice_threads"

step slice-signoff signoff run signoff/aoe_slice.toml -j "$signoff_slice_threads" "${release[@]}" &
slice_signoff=$!
step top-cts make aoe_top-cts AOE_THREADS="$top_threads"
step top-grt make aoe_top-do-5_1_grt AOE_THREADS="$top_threads"
wait "$slice_signoff"

step top-route make aoe_top-do-route AOE_THREADS="$route_threads"
step top-eco make aoe_top-eco aoe_top-eco-promote AOE_ECO_MODE=vt AOE_ECO_BLOCK_MARGIN=50 \
  AOE_THREADS="$route_threads"
# the tree's late branches and slow clock edges mended on the extraction (flow/eco/eco_clock.tcl),
# then the Vt swap and hold cells once more for the paths that the clock moved
step top-clock make aoe_top-eco aoe_top-eco-promote AOE_ECO_MODE=clock AOE_ECO_DIR=eco_clock \
  AOE_THREADS="$route_threads"
step top-eco2 make aoe_top-eco aoe_top-eco-promote AOE_ECO_MODE=vt AOE_ECO_BLOCK_MARGIN=50 AOE_ECO_DIR=eco_vt2 \
  AOE_THREADS="$route_threads"
# flat timing reads the paths where the partitions' views meet the top; its slow setup paths below 3 ps
# get their top-level cells made SLVT (flow/eco/eco_path.tcl), whatever the flat check's verdict
paths=build/checks/flat_timing/slow_func.path_cells
step flat-paths sh -c "rm -f $paths; make check-flat-timing >/dev/null 2>&1; test -f $paths"
step top-path make aoe_top-eco aoe_top-eco-promote AOE_ECO_MODE=path AOE_ECO_DIR=eco_path AOE_ECO_PATH_CELLS="$paths" \
  AOE_THREADS="$route_threads"
# The ECOs route with the untouched nets held, and sign-off's routing check has found spacing markers
# against held nets that the router never reported (rel-8: 30). Both nets of each marker are routed
# again with no net held (flow/eco/eco_reroute.tcl).
markers=build/signoff_route_check/routing/violations.txt
step route-check sh -c "signoff run signoff/aoe_top.toml --only routing -j $route_threads --out build/signoff_route_check; \
  test -d build/signoff_route_check/routing"
if [ -s "$markers" ]; then
  step top-reroute make aoe_top-eco aoe_top-eco-promote AOE_ECO_MODE=reroute AOE_ECO_DIR=eco_reroute \
    AOE_ECO_MARKERS="$markers" AOE_THREADS="$route_threads"
fi

step top-signoff signoff run signoff/aoe_top.toml -j "$signoff_top_threads" "${release[@]}" &
top_signoff=$!
step checks make -k -j "$check_jobs" checks
wait "$top_signoff"

echo "make signoff ended $(date -u '+%F %T') UTC after $(((SECONDS - begin) / 60)) min" >>"$summary"
cat "$summary"
! grep -q ": failed" "$summary"
