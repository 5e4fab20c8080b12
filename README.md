# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_top routed clean (run top-13, flow of commit 6eae637)](runs/aoe_top_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule).

## Status

The partition **aoe_slice is signed off**: `signoff run signoff/aoe_slice.toml` ended in SIGNOFF PASS on run slice-5
(layout of 7c20d3c), which the top uses, and again on slice-6 (layout of e8fbec2, sign-off at 4127b1a), the partition rebuilt with port
budgets taken from the flat paths (setup +6.3 ps, hold +5.1 ps, no router violation).
A top on slice-6's views (top-14) has reached global route only, with setup +0.7 ps and hold +2.4 ps on the
flow's estimate and no overflow.
The top **aoe_top is not signed off**: run top-13 (flow of commit 6eae637, on slice-5's views) routed with no
violation, and `signoff run signoff/aoe_top.toml` on it passed 22 checks, drc, lvs, routing, electrical, equiv and rtl
among them; two stay open in signoff/pending:

* slack: setup -17.2 ps on 7 endpoints (the return path into u_slice3/rd_data, and u_slice0/cmd_kind[1] into the
  merge macros' read addresses) and hold -2.8 ps on 4 link input registers at the fast corner;
* clocks: port register skew 49.0 ps against 47.05 ps on 45 link write-data registers (u_ingress.beat_data).

The five checks that the run lists as failed (rtl, routing, drc, lvs, electrical) failed only on pending rows of
top-10b that nothing failed under any more; those rows are gone.
Of the own checks on top-13 with slice-5, scan shift, the four-state reset run, the SLVT share and utilization pass;
flat timing (setup -75.6 ps, hold -9 ps) and the flat clock (slow skew 117.6 ps) fail.
With slice-6's netlist in place of slice-5's, flat timing misses only by the top's own paths (setup -9.4 ps,
hold -5.4 ps), so every path into a partition meets flat with the new budgets.
The ECO stage (flow/eco) repairs a routed partition but stopped on the top in its incremental global route, so no
ECO was made on top-13.
runs/closure.rst records each class of miss, its cause, the fix and the figures before and after.
The RTL is frozen at commit **f1b728f** (below); later commits changed the flow, constraints, bench and records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle) | signoff bench, both levels | 6eae637 (top-13) |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | signoff bench | 6eae637 |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles), RTL and final netlists (gatesim 24 of 24) | signoff bench, gatesim, top-13 | 6eae637 |
| Mutants caught, all / control | 85% / 70% | aoe_slice 26 of 30 (3 more proved equivalent) and 15 of 20; aoe_top 30 of 30 and 19 of 20 | signoff mutants, slice-6 and top-13 | e8fbec2, 6eae637 |
| Coverage, lines and branches | 90% | passed at both levels | signoff coverage, slice-6 and top-13 | e8fbec2, 6eae637 |
| aoe_top own cells, synthesis | planned 17,000 | 43,290, over the plan (doc/specification.rst, Size of the top); the size check allows 51,000 | top-13 | 6eae637 |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um (die_area goals passed) | runs/synthesis.rst, signoff goals | 9e2c174 |
| Partition utilization | at most 70% of the core | 68.5% with macros | make check-utilization, slice-5 | 7c20d3c |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | slice-5: +15.8 ps, +4.8 ps; slice-6: +6.3 ps, +5.1 ps (sign-off, extracted, 5% OCV) | slice-5, slice-6 | d55f30d, e8fbec2 |
| Setup and hold, aoe_top | met | setup -17.2 ps (func, slow, 7 endpoints), hold -2.8 ps (fast, 4 endpoints); sign-off, extracted | top-13 | 6eae637 |
| Clock insertion and skew, through the hierarchy | 595 ps, 100 ps | sign-off's insertion and skew through the hierarchy passed, port register skew 49.0 ps against 47.05 ps failed; flat: 587.1 ps, skew 117.6 ps slow (fails), 72.1 ps fast | top-13 | 6eae637 |
| Routing | no overflow, no violation | aoe_slice: 0 router violations (slice-5, slice-6); aoe_top: no global overflow, 0 router violations (top-13) | runs/routing.rst | 7c20d3c, e8fbec2, 6eae637 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | both levels passed signoff ir (aoe_top from the 108 bump feed points) | slice-6, top-13 | e8fbec2, 6eae637 |
| DRC, LVS, equivalence, gate-level simulation, power | clean | passed at both levels (drc on sampled windows; LVS traced to the cells' pins, the kit having no deck); power 61.7 mW (aoe_slice, slice-6), 361.6 mW (aoe_top, top-13) on the workload | slice-6, top-13 | e8fbec2, 6eae637 |
| Four-state reset run | no control output unknown after reset | passed: 0 of 1,801 samples of 9 control outputs unknown | make check-x-reset, top-13 | 6eae637 |
| SLVT share | at most 28% of cells | 10.3% flat on the final netlists | make check-slvt, top-13 with slice-5 | 6eae637 |
| Scan shift on the routed top | all 32 chains | passed, 32 chains of 1,071 to 1,072 flops | make check-scan-shift, top-13 with slice-5 | 6eae637 |
| Flat timing | met | failed: setup -75.6 ps at u_slice3/rd_data_q[14] (slice-5's input hold buffers on the path), hold -9 ps; with slice-6's netlist (budgets from the flat paths) setup -9.4 ps and hold -5.4 ps, the top's own misses | make check-flat-timing, top-13 with slice-5 and with slice-6 | 6eae637, e8fbec2 |

Open items stand in signoff/pending with their figures.

### RTL freeze

The RTL is frozen at commit f1b728f, with the outlines that 54% partition utilization gives:
aoe_slice 102.654 x 78.030 um and aoe_top 326.430 x 176.850 um.
The last changes before the freeze came from the runs of this pass: the header buffer's clock-gate enable
(be37c9f, from the partition's tree) and the top's timing fixes (f1b728f, from the placement reports of top-3).
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it.
It runs the macro-set link test, the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the aoe_slice flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, and the floorplan and scan check with its bad inputs.
It ends on one line, `N passed, M failed`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (sta) and Yosys (read_slang), Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| sim/ | two-port masked models of the fakeregfile macros, written from their LEF and Liberty pins |
| tb/ | self-checking top-level testbench, twelve runs |
| model/ | Python reference model and its tests, case generator, two Murphi models |
| tests/cases/ | directed bench cases (generated by model/gen_cases.py), floorplan-check and macro-link test inputs |
| flow/ | ORFS configuration by level, floorplan, pin, macro, power-grid and scan scripts, SDC by mode |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | macro-set builder, floorplan and scan check, the own checks beside sign-off, CI and sign-off steps |
| runs/ | run table, run records and layout pictures |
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
| make checks, make test-checks | the own checks beside sign-off (scan shift, four-state reset, flat timing and clock arrival, SLVT share, utilization), and their bad inputs |
| make LEVEL-eco | an ECO round on a routed level: repair on its SPEF, only the changed nets routed again, finish and GDS into build/LEVEL/eco (runs/eco.rst); not yet a step of make signoff |
| make signoff | both levels from the committed files to GDS, the partition's views, `signoff run` at both levels and the own checks; hours, outside CI |
| make handoff, make handoff-check, make test-handoff | the integrator's views of both levels from their final databases in build/handoff (copies, abstract, Liberty and SPEF at three corners, SDC by mode, a manifest), their read-back checks, and the checks' bad inputs; HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders |
