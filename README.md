# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_top of release 1.0, routed clean after its ECO (run rel-6, commit 0d8155a)](runs/aoe_top_rel6_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule, doc/integration.rst what the chip must provide).

## Status

Release 1.0 is declared on run rel-6: `make release` from a clean clone of commit 0d8155a (the candidate) ran in
one piece in 2 h 45 min on 2026-12-23 and built both levels from the committed files.

* **aoe_slice**: SIGNOFF PASS under `--release` in rel-6 (29 passed; setup +6.035 ps, hold +4.826 ps, 61.74 mW),
  its databases byte for byte those of slice-7.
* **aoe_top**: rel-6's sign-off under `--release` met every timing item (setup +14.248 ps, hold +5.011 ps) and failed
  only on a pending row that nothing failed under; with the row removed (commit 3023795) the same command on rel-6's
  databases, in its build folder, ended in SIGNOFF PASS (30 passed; setup +14.248 ps, hold +5.011 ps, 361.86 mW).
* Every own check passed on rel-6's databases, and `make handoff handoff-check` on them ended in `PASS handoff-check: 3 of 3 checks passed` (all 12 views of each level written).
* signoff/pending holds no sign-off row; it holds one row of the project's own floorplan check (its pin item fails at
  the top), added after the sign-off of record, which ran with the list empty. That row and everything else that 1.0
  does not cover are listed under [Release 1.0](#release-10).

Release 1.0 is the commit that carries this README.
Its design, flow and constraints are those of 0d8155a, which rel-6 built; the commits after it change records,
documents, comments, signoff/pending and the report sessions of flow/reports (which `make release` does not run).
The run history before the release (rel-0 to rel-5, top-13 to top-16, slice-6 and slice-7) is in runs/history.md,
runs/README.md and runs/closure.rst.

## Targets

Every figure is from rel-6 (make release of 0d8155a) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle) | rel-6, signoff bench at both levels |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | rel-6, signoff bench |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles), RTL and final netlists (gatesim 24 of 24 at both levels) | rel-6 |
| Mutants caught, all / control | 85% / 70% | aoe_slice 90% (27 of 30, 4 more proved equivalent) / 75% (15 of 20); aoe_top 100% (30 of 30) / 95% (19 of 20) | rel-6 |
| Coverage, lines and branches | 90% | aoe_slice 100% and 100%; aoe_top 99.7% and 99.6% | rel-6 |
| aoe_top own cells, synthesis | planned 17,000 | 43,290, over the plan (doc/specification.rst, Size of the top); the size check allows 51,000 and passed | rel-6 |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um (die_area goals passed) | rel-6 |
| Utilization | at most 70% of the core | 68.3% with macros (partition) | rel-6, make check-utilization |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | setup +6.035 ps, hold +4.826 ps (sign-off, extracted, 5% OCV) | rel-6 |
| Setup and hold, aoe_top | met | setup +14.248 ps (slow), hold +5.011 ps (fast), func and shift (sign-off, extracted, 5% OCV) | rel-6 |
| Flat timing through the hierarchy | met | setup +5 ps (slow), hold +2 ps (fast), func and shift | rel-6, make check-flat-timing |
| Clock insertion and skew | 595 ps, 100 ps | flat: 570 ps and 91 ps slow, 367 ps and 70 ps fast; sign-off's clocks check passed at both levels | rel-6, make check-clock-flat |
| Routing | no overflow, no violation | no global-route overflow; 0 router violations at both levels | rel-6 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | aoe_slice VDD 0.37%, VSS 0.41%; aoe_top VDD 2.44% (17.1 mV), VSS 1.85%, from the 108 bump feed points | rel-6, signoff ir |
| DRC, LVS, equivalence, gate-level simulation, power | clean | passed at both levels (drc on sampled windows; LVS traced to the cells' pins, the kit having no deck); power 61.74 mW (aoe_slice), 361.86 mW (aoe_top) on the workload | rel-6 |
| Four-state reset run | no control output unknown after reset | 0 of 1,801 samples of 9 control outputs unknown | rel-6, make check-x-reset |
| SLVT share | at most 28% of cells | 10.4% flat on the final netlists | rel-6, make check-slvt |
| Scan shift on the routed top | all 32 chains | passed, 32 chains of 1,071 to 1,072 flops | rel-6, make check-scan-shift |
| make signoff from a clean checkout | about 5 h | 2 h 45 min in one piece (make release, which is make signoff under --release) | rel-6 |

## Deliverables

* The macro set: `make macros` builds the project's fakeregfile views from the installed kit without
  fakeregfile_64x64, and a netlist that instantiates fakeregfile_64x64 fails to link (`make test-macros`, a CI step:
  `PASS fakeregfile_64x64 does not link: [ERROR ORD-2013] instance u_table LEF master fakeregfile_64x64 not found.`).
  CI ran it at 0d8155a, and rel-6 built and signed off both levels on that macro set.
* Latency: 7 cycles from header arrival to mem_req, uncontended, on the RTL and on the final netlists
  (signoff bench and gatesim at both levels in rel-6, 24 of 24 gate-level runs; bench_latency_cycles = 7 in
  runs/signoff.csv).

## Release 1.0

* Commit: the one that carries this README; design and flow of 0d8155a.
* Run: rel-6, `make release` from a clean clone of 0d8155a with build/ linked to an empty folder, started 00:55:09 UTC
  and ended 03:40:58 UTC on 2026-12-23, 2 h 45 min in one piece, on a machine of 15 cores (AMD EPYC, family 25,
  model 1) and 47 GiB. Steps: slice-flow 2,313 s, slice-views 85 s, top-cts 799 s, slice-signoff 902 s, top-grt
  925 s, top-route 3,462 s, top-eco 1,103 s, checks 510 s, top-signoff 1,262 s.
* Databases (SHA-1, first 12 digits): aoe_slice 5_1_grt b13cc9584699 and 6_final c8241d6f0250 (slice-7's);
  aoe_top 4_cts df23f880b1c2 (rel-4's), 5_1_grt 2c1748c22a23, 6_final before its ECO 8bdf70da53f8, 6_final
  b8a262cb464f.
* The top's sign-off in rel-6 failed only on the stale pending row; the sign-off of record is the second one, on the
  same databases at commit 3023795 (SIGNOFF PASS (30 passed; setup +14.248 ps, hold +5.011 ps, 361.86 mW)).
* What changed from rel-4 and rel-5: every path from the link_, mem_, scan_in and ring_in_ ports leaves the top's
  global route at 25 ps of hold as sign-off counts it (flow/hooks/port_hold.tcl, 1,248 delay cells in rel-6), and
  the ECO gives a hold miss that no swap mends a delay cell (not needed in rel-6). runs/closure.rst, rel-6, gives
  the trace: the step that left rel-5's input unrepaired is the global-route stage's legalization and incremental
  route after the tool's repair, which cut link_wr_data[430]'s estimate from +24.9 to +3.1 ps with no later check.

Known limitations of 1.0, each with its figure:

* The top's global route gave different databases from one tree database on two machines of one kind (rel-2 and
  rel-3); the cause was not found. On one machine it repeats byte for byte (rel-4 twice at 11 threads; rel-6's
  partition and the top's tree came out byte for byte rel-4's).
* The threshold-voltage ECO's own session reads setup far below the layout's after its swaps: rel-2 -1,022.3 ps,
  rel-6 -1,151.2 ps (slow) where the finished layout read -19.8 ps after extraction, and -779.9 ps on rel-5's final
  database where a single swap with the same queries in a session of its own read -19.6 ps. The cause was not
  found; the ECO's hold decisions and its delay cells read the extracted figures (rel-5's demonstration: +4.7 ps in
  session and after extraction).
* The flow and its ECO time scan_en at the clk period, which sign-off's modes do not (scan_en is held by case
  analysis in func and is static in shift): rel-4's ECO read -21.8 ps there and rel-6's -19.8 ps, and both made setup
  swaps for those paths.
* The input paths' 25 ps margin rests on two runs' losses from the global route to the routed layout (worst 17.0
  ps, link_cpl_ready) and on the slow and fast corners of the flow's session; typical is read only by the report
  (rel-6: 28.13 ps worst at the global route, 17.51 ps on the routed top). In rel-6 the worst input path on the
  routed top stood at 13.74 ps at the fast corner.
* The floorplan check's pin item fails on the top's global placement: 254 M5 pins on the north edge stand within
  its 0.5 um reach of the end of an M5 supply strap that stops at the core's edge (rel-4 and rel-6); CI runs only
  the top's settings check, and both tops routed with no router violation (sign-off's drc and lvs passed on rel-4
  and rel-6). It stands in signoff/pending as the project's own row check-floorplan:pins; no `--release` run has
  been made with that row in the list.
* The top's own logic is 43,290 cells at synthesis against the 17,000 first planned (doc/specification.rst, Size of
  the top), within the size check.
* The partition's mutation draw left survivors 25, 30, 31, 91, 96, 102, 103 and 108 (27 of 30 caught, 15 of 20 in
  control logic); each falls under a row of the survivor table in doc/verification.rst. The top's left survivor 102.
* The fakeregfile macros have one typical view, derated 10% at every corner, so every path through a macro and all
  power and drop figures are estimates; LVS is traced to the cells' pins (ASAP7 has no deck), and drc ran on 119 of
  the top's 594 windows.
* The ECO's repair mode (buffers and an incremental route), which `make release` does not use, has unexplained
  router markers (up to 5 more M4 end-of-line and corner-spacing markers per 20 um window than slice-5), no
  bad-input case for its held-wire comparison, and stopped on top-13 in its incremental global route (GRT-0116).
  The threshold-voltage ECO's hold pass and its delay cells test setup against its 5 ps margin only, not the 50 ps
  kept at the partitions' pins.
* Sign-off was not run on rel-5's database that showed the ECO's delay-cell move; the move was not needed in rel-6,
  so the release's own run did not exercise it.
* The Murphi models (make model) were not run at the release's commit.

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
| make signoff, make release | both levels from the committed files to GDS, the partition's views, the top's threshold-voltage ECO, `signoff run` at both levels (under `--release` for make release) and the own checks; hours, outside CI |
| AOE_ROUTE_SCHEDULE=stock | on any flow or sign-off target: the detailed router's own schedule at both levels; the default, `short`, leaves out its third pass over every window (flow/hooks/detail_route.tcl) |
| make handoff, make handoff-check, make test-handoff | the integrator's views of both levels from their final databases in build/handoff (copies, abstract, Liberty and SPEF at three corners, SDC by mode, a manifest), their read-back checks, and the checks' bad inputs; HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders |

### RTL freeze

The RTL is frozen at commit f1b728f, with the outlines that 54% partition utilization gives:
aoe_slice 102.654 x 78.030 um and aoe_top 326.430 x 176.850 um.
Later commits changed the flow, constraints, bench and records.
