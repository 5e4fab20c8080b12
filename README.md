# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_top of run rel-8, routed clean after its ECOs (rel-7's route of commit cf28953, the later ECO steps of commit 4d4a928 by hand)](runs/aoe_top_rel8_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule, doc/integration.rst what the chip must provide).

## Status

**Not signed off.** The requirements call the design signed off when one run of `make signoff` from a clean
checkout gives SIGNOFF PASS at both levels and the own checks pass, and no run has. Run rel-9, `make release` of
commit c1bec3f, missed twice (runs/closure.rst, rel-9; rows release-slice-gds and release-top-overflow of signoff/pending):

* The partition's sign-off failed drc and lvs: its views step merged 6_final.gds again from the DEF of before the
  partition's slew ECO, which the ECO promotion had left behind. The promotion now takes the DEF and the merged GDS
  too; on a copy of rel-9's partition the mended steps gave a GDS that passed lvs and drc.
* The top's first global route did not converge: at pass 20 of its third round of extra passes (80 passes in all) 1,210 edges (2,138 tracks) were still over
  along the merge macro row and the channel below it, at x 100 to 200 um, and the run was stopped there. The top's
  placement put 2,141 more cells into that channel than rel-7's had; this is not mended, and a run of this flow
  places the top as rel-9 did.

A whole run takes about 6.5 hours on the machine of 15 cores (rel-9's steps to the top's tree, rel-7's and rel-8's
for the rest).

The best routed databases are rel-8's: `make release` of commit cf28953 (rel-7) for the partition, with its slew ECO,
and for the top up to its first threshold-voltage ECO, then the top's later ECO steps of scripts/signoff.sh run by
hand on them. On these databases:

* **aoe_slice**: SIGNOFF PASS under `--release` at commit 1c6fae4 (29 passed; setup +10.483 ps, hold +6.874 ps,
  61.74 mW).
* **aoe_top**: SIGNOFF PASS under `--release` at commit 1c6fae4 (30 passed; setup +3.914 ps, hold +2.706 ps, port skew
  at clk 28.9 ps against 47.05 ps, clock slew 52.7 ps against 60 ps, 367.4 mW).
* Own checks (`make -k -j 3 checks`): all six passed, among them flat timing (setup +3 ps at the slow corner, hold
  +3 ps at the fast one, func and shift) and the flat clock (clk insertion 592 ps and skew 77 ps at the slow corner,
  392 ps and 65 ps at the fast one, against 595 ps and 100 ps).
* The hand-off views were written from them: `make handoff handoff-check` passed 3 of 3 checks.

## Targets

Every figure is from rel-8's databases for the top and from rel-7's for the partition (Status), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle), the lowest of nine cases: consecutive lines of one slice, random lines of one slice and of four, at CTRL 0, 2 and 15 | rel-7, signoff bench at both levels |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | rel-7, signoff bench |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles), the largest of 154 uncontended WRITE, WRITE_RELEASE and atomic requests at every CTRL value; RTL and final netlists (gatesim 24 of 24 at both levels) | rel-7 |
| Mutants caught, all / control | 85% / 70% | aoe_slice 90% (27 of 30, 2 more proved equivalent) / 80% (16 of 20); aoe_top 100% (30 of 30) / 95% (19 of 20) | rel-7, rel-8 |
| Coverage, lines and branches | 90% | aoe_slice 100% and 100%; aoe_top 99.7% and 99.6% | rel-7, rel-8 |
| aoe_top own cells, synthesis | planned 17,000 | 47,310, over the plan (doc/specification.rst, Size of the top); the size check allows 51,000 and passed | rel-7 |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um (die_area goals passed) | rel-7 |
| Utilization | at most 70% of the core | 65.6% with macros (partition) | rel-8, make check-utilization |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | setup +10.483 ps, hold +6.874 ps (sign-off, extracted, 5% OCV) | rel-7 |
| Setup and hold, aoe_top | met | setup +3.914 ps (slow), hold +2.706 ps (fast), func and shift; port skew 28.9 ps (limit 47.05 ps), clock slew 52.7 ps (limit 60 ps) | rel-8 |
| Flat timing through the hierarchy | met | setup +3 ps (slow, func), hold +3 ps (fast) | rel-8, make check-flat-timing |
| Clock insertion and skew | 595 ps, 100 ps | flat 592 ps and 77 ps slow, 392 ps and 65 ps fast | rel-8, make check-clock-flat |
| Routing | no overflow, no violation | no global-route overflow; 0 router violations at both levels; sign-off's routing passed at both | rel-7, rel-8 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | aoe_slice VDD 0.37%, VSS 0.41%; aoe_top VDD 2.46% (17.2 mV), VSS 1.85%, from the 108 bump feed points | rel-7, rel-8, signoff ir |
| DRC, LVS, equivalence, gate-level simulation, power | clean | drc, lvs, equiv and gatesim passed at both levels (drc on sampled windows; LVS traced to the cells' pins, the kit having no deck); power 61.74 mW (aoe_slice), 367.4 mW (aoe_top) on the workload | rel-7, rel-8 |
| Four-state reset run | no control output unknown after reset | 0 of 1,801 samples of 9 control outputs unknown | rel-8, make check-x-reset |
| SLVT share | at most 28% of cells | 7.9% flat on the final netlists | rel-8, make check-slvt |
| Scan shift on the routed top | all 32 chains | passed, 32 chains of 1,104 to 1,105 flops | rel-8, make check-scan-shift |
| make signoff from a clean checkout | one run with SIGNOFF PASS at both levels and every own check passing | not met: rel-9 failed the partition's drc and lvs (GDS from before its ECO, mended) and was stopped in the top's first global route (1,210 edges over at the third round of extra passes, 80 passes in all); about 6.5 h a run | rel-9 |

## Deliverables

* The macro set: `make macros` builds the project's fakeregfile views from the installed kit without
  fakeregfile_64x64, and a netlist that instantiates fakeregfile_64x64 fails to link (`make test-macros`, a CI step:
  `PASS fakeregfile_64x64 does not link: [ERROR ORD-2013] instance u_table LEF master fakeregfile_64x64 not found.`).
  rel-7 built both levels on that macro set.
* Latency: 7 cycles from header arrival to mem_req, uncontended, for WRITE, for a WRITE_RELEASE whose stream has
  nothing outstanding and for every atomic, at every CTRL value, on the RTL and on the final netlists (signoff bench
  and gatesim at both levels in rel-7; bench_latency_cycles = 7 in runs/signoff.csv).
* The hand-off views (`make handoff`): written from rel-8's top and rel-7's partition, with their read-back checks (3 of 3 passed).

## Known limitations

Each with its figure:

* No run of `make signoff` from a clean checkout has passed at this commit (Status).
* The margins are thin: the flat clock's insertion is 592 ps against 595 ps at the slow corner, sign-off's setup
  +3.914 ps and hold +2.706 ps, and flat timing +3 ps for setup and hold. The clock ECO puts a branch at or under 590 ps on the
  flow's own extraction, and the reroute after it moved the latest sink by under 1 ps.
* The top's tree is still trimmed on placement estimates with every clock wire taken as M5, and the clock ECO mends
  what the routed wires then show. Routing the tree nets above the leaves on M5 to M7 overflowed rel-7's global
  route (261 edges, mostly M6), and was not taken further.
* The ECO routes with held nets (the clock ECO and both threshold-voltage swaps) can leave end-of-line and spacing
  markers that their router does not report (rel-8: 30 in sign-off's routing check and 12 in its drc); make signoff
  runs sign-off's routing check after them and routes both nets of each marker again with no net held, a route of
  43 minutes on the top that gave 979 nets new wires.
* The threshold-voltage ECO's own session reads setup far below the layout's after its swaps (rel-8's second swap:
  -631.4 ps slow where the finished layout read -16.3 ps after extraction; rel-7 -1,299.1 ps, rel-6 -1,151.2 ps);
  the cause was not found, and its hold move's setup test rests on that session.
* The flow and its ECO time scan_en at the clk period, which sign-off's modes do not (scan_en is held by case
  analysis in func and is static in shift): the finished top read -16.7 ps there.
* The top's global route took 1,862 s in rel-7, its repair starting from -170.5 ps at the partitions' rd_data
  inputs, and the detailed route 5,353 s with 2 violations left for nine passes (rel-6: 925 s and 3,462 s).
* The floorplan check's pin item fails on the top's global placement (rel-4, rel-6 and rel-7: 254 north-edge M5 pins
  within its 0.5 um of the end of an M5 supply strap), a row of signoff/pending.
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
It runs the macro-set link test, the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the aoe_slice flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, the floorplan and scan check with its bad inputs, the ECO's layout check with its bad inputs, and the ECO promotion's test with its bad input.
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
| make LEVEL-eco | an ECO round on a routed level into build/LEVEL/$(AOE_ECO_DIR) (runs/eco.rst): by default repair on its SPEF with only the changed nets routed again; AOE_ECO_MODE=vt swaps threshold-voltage flavours and keeps every wire (AOE_ECO_BLOCK_MARGIN adds setup margin at the partitions' pins), then gives a hold miss that no swap mends a delay cell and routes its nets; AOE_ECO_MODE=clock takes trim stages out of late clock branches and splits slow clock nets; AOE_ECO_MODE=path makes the cells of slow paths SLVT, with AOE_ECO_PATH_CELLS those that the flat timing check lists; AOE_ECO_MODE=reroute routes the nets of sign-off's routing markers (AOE_ECO_MARKERS) again with no net held; then finish and GDS |
| make LEVEL-eco-promote | the ECO's database set (6_final.odb, gds, v, spef, sdc and def, and 6_1_merged.gds) in the level's place (the ones it replaced kept as 6_final_pre_eco.*) |
| make test-eco | the ECO's layout check on a toy block, one good and five bad edits |
| make test-eco-promote | LEVEL-eco-promote on stand-in files: every file that sign-off, the hand-off and a later GDS merge read must hold the ECO's, and a promotion that leaves the DEF behind (tests/cases/eco_promote/left_def.mk) must fail |
| make signoff, make release | both levels from the committed files to GDS, the partition's slew ECO and views, the top's ECO steps (threshold-voltage swap, clock ECO, second swap, path ECO on the flat check's paths, sign-off's routing check and the reroute of its markers), `signoff run` at both levels (under `--release` for make release) and the own checks; hours, outside CI |
| AOE_ROUTE_SCHEDULE=stock | on any flow or sign-off target: the detailed router's own schedule at both levels; the default, `short`, leaves out its third pass over every window (flow/hooks/detail_route.tcl) |
| make handoff, make handoff-check, make test-handoff | the integrator's views of both levels from their final databases in build/handoff (copies, abstract, Liberty and SPEF at three corners, SDC by mode, a manifest), their read-back checks, and the checks' bad inputs; HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders |

### RTL freeze

The RTL was frozen at commit f1b728f, with the outlines that 54% partition utilization gives:
aoe_slice 102.654 x 78.030 um and aoe_top 326.430 x 176.850 um.
The throughput and latency mend (commits ffa01de to 4ef6909) changed the RTL of both levels after the freeze, and
both levels were laid out again from it in a new run, rel-7, not by an ECO; the outlines did not change.
No ECO script or patch of an earlier layout is left outside make signoff: the partition's slew ECO (the repair mode
with AOE_ECO_TIMING=0) and the top's threshold-voltage swaps, clock ECO, path ECO and reroute run in every make
signoff, at commit 4d4a928 and after.
