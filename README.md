# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_top of run rel-7, routed clean after its ECO (commit cf28953); its sign-off misses one setup endpoint](runs/aoe_top_rel7_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule, doc/integration.rst what the chip must provide).

## Status

**Not signed off.** The RTL of this commit mends write throughput and latency: six command and completion credits a
slice, the hold threshold capped at 2 with one held line a slice, and a WRITE_RELEASE whose stream has nothing
outstanding sent at once (runs/closure.rst, rel-7). Both levels were laid out again from it in run rel-7, `make
release` from a clean clone of commit cf28953, with the partition's slew ECO run by hand on the routed partition
while the top routed; make signoff and make release now run that ECO as a step of their own (commit 6a604da and
after). The figures below are rel-7's.

* **aoe_slice**: SIGNOFF PASS under `--release` on rel-7's databases after its ECO (29 passed; setup +10.483 ps,
  hold +6.874 ps, 61.74 mW), at commit 6d3d284, which records its figures.
* **aoe_top**: SIGNOFF FAIL in `signoff run signoff/aoe_top.toml --record` on rel-7's databases: setup -12.878 ps at the slow corner in func on one endpoint (mem_rd_tag[1] to u_issue.return_group[21]), and the clocks class (port skew at clk up to 60.3 ps from the mean against 47.05 ps, clock slew 79.5 ps at the typical corner against 60 ps).
  Every other class passed. No `--release` run was made at the top.
* Own checks on rel-7's databases: scan shift, four-state reset, SLVT share and utilization passed; flat timing
  failed (setup -16 ps at the slow corner, u_ingress.record_pointer[2] to the output scan_out[8]) and the flat clock
  check failed (clk insertion 629 ps and skew 114 ps at the slow corner, against 595 ps and 100 ps).
* The throughput and latency targets are met on the RTL and the final netlists: the bench now measures them over
  the cases that the requirements leave open (doc/verification.rst), bench_write_bytes_per_cycle 64.0 as the lowest
  of nine write cases and bench_latency_cycles 7 as the largest of 154 uncontended requests.
* signoff/pending lists the top's setup and clock misses, the three failing own checks (flat timing, flat clock,
  floorplan pins), each with its figure, and the hand-off check, which was not run on rel-7.

Release 1.0 (tag release-1.0, run rel-6) is the last signed-off state; it carries the RTL before the mend, whose
throughput and latency miss the requirements' figures (runs/closure.rst, rel-7).

## Targets

Every figure is from rel-7 (make release of cf28953, the partition's ECO by hand) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle), the lowest of nine cases: consecutive lines of one slice, random lines of one slice and of four, at CTRL 0, 2 and 15 | rel-7, signoff bench at both levels |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | rel-7, signoff bench |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles), the largest of 154 uncontended WRITE, WRITE_RELEASE and atomic requests at every CTRL value; RTL and final netlists (gatesim 24 of 24 at both levels) | rel-7 |
| Mutants caught, all / control | 85% / 70% | aoe_slice 90% (27 of 30, 2 more proved equivalent) / 80% (16 of 20); aoe_top 100% (30 of 30) / 95% (19 of 20) | rel-7 |
| Coverage, lines and branches | 90% | aoe_slice 100% and 100%; aoe_top 99.7% and 99.6% | rel-7 |
| aoe_top own cells, synthesis | planned 17,000 | 47,310, over the plan (doc/specification.rst, Size of the top); the size check allows 51,000 and passed | rel-7 |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um (die_area goals passed) | rel-7 |
| Utilization | at most 70% of the core | 65.6% with macros (partition) | rel-7, make check-utilization |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | setup +10.483 ps, hold +6.874 ps (sign-off, extracted, 5% OCV) | rel-7 |
| Setup and hold, aoe_top | met | **missed**: setup -12.878 ps at the slow corner in func on one endpoint; hold +1.613 ps (fast), met; port skew and clock slew missed (Status) | rel-7 |
| Flat timing through the hierarchy | met | **missed**: setup -16 ps (slow, func), hold +4 ps (fast) | rel-7, make check-flat-timing |
| Clock insertion and skew | 595 ps, 100 ps | **missed** at the slow corner: flat 629 ps and 114 ps slow, 413 ps and 85 ps fast | rel-7, make check-clock-flat |
| Routing | no overflow, no violation | no global-route overflow; 0 router violations at both levels; sign-off's routing passed at both | rel-7 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | aoe_slice VDD 0.37%, VSS 0.41%; aoe_top VDD 2.46% (17.2 mV), VSS 1.85%, from the 108 bump feed points | rel-7, signoff ir |
| DRC, LVS, equivalence, gate-level simulation, power | clean | drc, lvs, equiv and gatesim passed at both levels (drc on sampled windows; LVS traced to the cells' pins, the kit having no deck); power 61.74 mW (aoe_slice), 367.4 mW (aoe_top) on the workload | rel-7 |
| Four-state reset run | no control output unknown after reset | 0 of 1,801 samples of 9 control outputs unknown | rel-7, make check-x-reset |
| SLVT share | at most 28% of cells | 7.9% flat on the final netlists | rel-7, make check-slvt |
| Scan shift on the routed top | all 32 chains | passed, 32 chains of 1,104 to 1,105 flops | rel-7, make check-scan-shift |
| make signoff from a clean checkout | about 5 h | rel-7's steps took 3 h 31 min to the end of the own checks, the partition's ECO and both sign-offs by hand beside and after them | rel-7 |

## Deliverables

* The macro set: `make macros` builds the project's fakeregfile views from the installed kit without
  fakeregfile_64x64, and a netlist that instantiates fakeregfile_64x64 fails to link (`make test-macros`, a CI step:
  `PASS fakeregfile_64x64 does not link: [ERROR ORD-2013] instance u_table LEF master fakeregfile_64x64 not found.`).
  rel-7 built both levels on that macro set.
* Latency: 7 cycles from header arrival to mem_req, uncontended, for WRITE, for a WRITE_RELEASE whose stream has
  nothing outstanding and for every atomic, at every CTRL value, on the RTL and on the final netlists (signoff bench
  and gatesim at both levels in rel-7; bench_latency_cycles = 7 in runs/signoff.csv).
* The hand-off views (`make handoff`) were not written from rel-7's databases; those of release 1.0 are rel-6's.

## Run rel-7 and what is open

* Commit cf28953, `make release` from a clean clone with build/ linked to an empty folder, started 23:50:44 UTC on
  2026-12-23 on a machine of 15 cores (AMD EPYC, family 25, model 1) and 47 GiB. Steps: slice-flow 2,435 s,
  slice-views 88 s, top-cts 995 s, slice-signoff 981 s (SIGNOFF FAIL: electrical, record), top-grt 1,862 s,
  top-route 5,353 s, top-eco 1,467 s, checks 519 s; the run's own top sign-off was stopped, since the changed RTL
  moves the figures that runs/signoff.csv records.
* The partition's ECO (4 buffers in 3 nets for two select nets of 111 pins at 374 ps of slew) ran by hand after its
  views, which were written again from its database; the top routed on the first views, which differ from the second
  by under 0.05 ps, and its ECO and sign-off read the second.
* Databases (SHA-1, first 12 digits): aoe_slice 5_1_grt 633088ea2e17, 6_final before its ECO b7c4ec7ee08e, 6_final
  e61873d83d64; aoe_top 4_cts 99b12d2b04cc, 5_1_grt bfd5caae38d2, 6_final before its ECO afb29d709507, 6_final b188b1ee7f54.

Known limitations, each with its figure:

* The top misses setup by 12.878 ps on one endpoint, mem_rd_tag[1] to u_issue.return_group[21]: the path carries
  two delay cells that the flow and its input step put in for the fast corner's hold, and one from the ECO's hold
  move, whose setup test reads the ECO's own session (below). A trial on a copy (make aoe_top-eco AOE_ECO_MODE=path) made
  the path's two AO21 cells SLVT, leaving the delay cells as they are: in the flow's extraction the endpoint then read
  setup +8.14 ps and hold +2.73 ps, with worst hold +1.6 ps as before (making the delay cells SLVT too missed hold by
  0.7 ps). It leaves the clock misses, so it was not promoted, and sign-off did not run on it.
* The flat clock check reads 629 ps of insertion and 114 ps of skew at the slow corner (limits 595 ps and 100 ps),
  the latest sinks being u_ingress.beat_data's flops, in a top that grew from 43,290 to 47,310 cells with the
  six-deep queues; rel-6 read 570 ps and 91 ps. The tree was not reworked.
* Flat timing reads setup -15.668 ps at the slow corner in func from u_ingress.record_pointer[2] to the output
  scan_out[8].
* The threshold-voltage ECO's own session reads setup far below the layout's after its swaps (rel-7: -1,299.1 ps
  slow where the finished layout read -19.1 ps after extraction, rel-6 -1,151.2 ps); the cause was not found, and
  its hold move's setup test rests on that session.
* The flow and its ECO time scan_en at the clk period, which sign-off's modes do not (scan_en is held by case
  analysis in func and is static in shift): the finished top read -19.1 ps there.
* The top's global route took 1,862 s, its repair starting from -170.5 ps at the partitions' rd_data inputs, and the
  detailed route 5,353 s with 2 violations left for nine passes (rel-6: 925 s and 3,462 s).
* The ECO's repair mode with held nets (the default) left end-of-line and corner-spacing markers that its router had
  not reported, in two tries on rel-7's partition; with no net held (AOE_ECO_HOLD=0, the partition's step) the route
  came out clean but took 23.4 min. The top's threshold-voltage ECO routes its delay cells with held nets, and its
  routing passed sign-off in rel-7.
* The floorplan check's pin item fails on the top's global placement (rel-4 and rel-6: 254 north-edge M5 pins within
  its 0.5 um of the end of an M5 supply strap); it was not run on rel-7.
* With the threshold capped at 2, a slice holds one line at most, and only while exactly one command credit is
  free, so merging happens only when a slice's commands back up behind the memory side; threshold 1 holds none.
* The partition's mutation draw left survivors 22, 26, 27, 94, 100, 101 and 107; the top's in CI left 103. Each falls
  under a row of the survivor table in doc/verification.rst.
* The fakeregfile macros have one typical view, derated 10% at every corner, so every path through a macro and all
  power and drop figures are estimates; LVS is traced to the cells' pins (ASAP7 has no deck), and drc ran on sampled
  windows.
* The first edges at which a data beat, a header and a ring frame are taken after a reset (doc/interface.rst) were
  read off simulations outside the bench; the bench does not check them.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it.
It runs the macro-set link test, the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the aoe_slice flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, the floorplan and scan check with its bad inputs, and the ECO's layout check with its bad inputs.
It ends on one line, `N passed, M failed`.
The release itself is `make release` (hours, outside CI): both levels from the committed files to GDS, the partition's views, the top's ECO, `signoff run --release` at both levels and the own checks, with a summary in build/signoff_run/summary.txt.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (sta) and Yosys (read_slang), Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| sim/ | two-port masked models of the fakeregfile macros, written from their LEF and Liberty pins |
| tb/ | self-checking top-level testbench, twelve runs |
| model/ | Python reference model and its tests, case generator, two Murphi models |
| tests/cases/ | directed bench cases (generated by model/gen_cases.py), floorplan-check, macro-link, hand-off, ECO and own-check test inputs |
| flow/ | ORFS configuration by level, floorplan, pin, macro, power-grid and scan scripts, hooks, ECO, reports, SDC by mode |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | macro-set builder, floorplan and scan check, the own checks beside sign-off, hand-off views, CI and sign-off steps |
| runs/ | run table, run records, the history of the runs before release 1.0, layout pictures and report excerpts |
| doc/ | specification, interface, partition, models, constraints, floorplan, verification, own checks, review table, integration notes |

## Make targets

| Target | Result |
|---|---|
| make macros | the project's macro set in build/macros, without fakeregfile_64x64 |
| make aoe_slice-place, make aoe_top-place | flow up to placement (synth, floorplan, place, cts, route and finish likewise) |
| make aoe_slice-views | the partition's Liberty views, one corner a session, and abstract |
| make model, make model-findings | the Murphi models, and their broken variants that must fail |
| make test-model | the reference model's tests |
| make bench, make ci | function checks, and the CI steps |
| make LEVEL-do-route | detailed route to GDS from the saved global route, redoing nothing before it (AOE_ROUTE_ITERATIONS caps the router's passes) |
| make LEVEL-do-STAGE | one ORFS stage by its do- target, without date checks (aoe_top-do-5_1_grt) |
| make aoe_slice-grid-estimate | the flow's drop analysis of the placed partition at other core M5 pitches |
| make LEVEL-report-sync, make LEVEL-report-slew, make LEVEL-report-ports | one stage's database (AOE_REPORT_STAGE: 3_place, 4_cts, 5_1_grt, 6_final or 6_final_pre_eco), one session a corner with the SDC read afresh, as sign-off reads it (AOE_REPORT_CORNERS): every synchronizer stage's clock pin with its leaf buffer, their distance and the pin's slew; every pin over 256 ps (AOE_SLEW_NEAR_PS) or over its Liberty limit, with net, fanout and driver; the ten worst hold slacks of each input-port group (flow/reports) |
| make checks, make test-checks | the own checks beside sign-off (scan shift, four-state reset, flat timing and clock arrival, SLVT share, utilization), and their bad inputs |
| make LEVEL-eco | an ECO round on a routed level into build/LEVEL/eco (runs/eco.rst): by default repair on its SPEF with only the changed nets routed again; AOE_ECO_MODE=vt swaps threshold-voltage flavours and keeps every wire (AOE_ECO_BLOCK_MARGIN adds setup margin at the partitions' pins), then gives a hold miss that no swap mends a delay cell and routes its nets; then finish and GDS |
| make LEVEL-eco-promote | the ECO's database set in the level's place (the one it replaced kept as 6_final_pre_eco.*) |
| make test-eco | the ECO's layout check on a toy block, one good and five bad edits |
| make signoff, make release | both levels from the committed files to GDS, the partition's slew ECO and views, the top's threshold-voltage ECO, `signoff run` at both levels (under `--release` for make release) and the own checks; hours, outside CI |
| AOE_ROUTE_SCHEDULE=stock | on any flow or sign-off target: the detailed router's own schedule at both levels; the default, `short`, leaves out its third pass over every window (flow/hooks/detail_route.tcl) |
| make handoff, make handoff-check, make test-handoff | the integrator's views of both levels from their final databases in build/handoff (copies, abstract, Liberty and SPEF at three corners, SDC by mode, a manifest), their read-back checks, and the checks' bad inputs; HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders |

### RTL freeze

The RTL was frozen at commit f1b728f, with the outlines that 54% partition utilization gives:
aoe_slice 102.654 x 78.030 um and aoe_top 326.430 x 176.850 um.
The throughput and latency mend (commits ffa01de to 4ef6909) changed the RTL of both levels after the freeze, and
both levels were laid out again from it in a new run, rel-7, not by an ECO; the outlines did not change.
No ECO script or patch of an earlier layout is left outside make signoff: the top's threshold-voltage ECO and the
partition's slew ECO (the repair mode with AOE_ECO_TIMING=0) run in every make signoff, and the path mode is run by
hand.
