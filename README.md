# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_slice routed (run slice-5, commit 7c20d3c)](runs/aoe_slice_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule).

## Status

The partition **aoe_slice is signed off**: `signoff run signoff/aoe_slice.toml` ended in SIGNOFF PASS on run slice-5
(layout of 7c20d3c, sign-off at d55f30d), with GDS, every check in func and shift at both corners, and no open item.
The top **aoe_top is not signed off** and has no GDS yet: its global route is clean (top-9, commit 7d8352e, with the partition's final views), and its detailed route was still running at the end of this pass, so no `signoff run` of the top has been made. Flat timing and flat clock arrival need the top's final netlist and SPEF and have not run.
The RTL is frozen at commit **f1b728f** (below); later commits changed the flow, the bench and the records.
The figures below name their runs; the records are in runs/.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle) | signoff bench, both levels | d55f30d |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | signoff bench | d55f30d |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles) | signoff bench | d55f30d |
| Mutants caught, all / control | 85% / 70% | aoe_slice 27 of 30 and 15 of 20; aoe_top 30 of 30 and 18 of 20 | signoff mutants | d55f30d, a355f4e |
| Coverage, lines and branches | 90% | passed at both levels (in CI) | signoff coverage | d55f30d |
| aoe_top own cells, synthesis | planned 17,000 | 43,305, over the plan; the size check allows 51,000 | rt-5, runs/placement.rst | f1b728f |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um | runs/synthesis.rst | 9e2c174 |
| Partition utilization | at most 70% of the core | 68.5% with macros, 64.9% of the core that the macros leave | make check-utilization, slice-5 | 7c20d3c |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | setup +15.8 ps, hold +4.8 ps (sign-off, extracted, 5% OCV) | slice-5 | d55f30d |
| Setup and hold, aoe_top | met | at global route with estimated parasitics, func with scan_en at 0: -19.2 ps at u_slice1/scan_in[0] and -2.5 ps at u_slice0/scan_in[0], every other endpoint met; hold met with the flow's 10 ps margin; not signed off | top-9 | 7d8352e |
| Clock insertion and skew, through the hierarchy | 595 ps, 100 ps | 604.5 ps and 94.5 ps at the slow corner at global route, estimated parasitics (top 529 to 604 ps, macros last; partition flops about 510 to 555 ps); insertion over the bound | top-9 | 7d8352e |
| Routing | no overflow, no violation | aoe_slice: no global overflow, 0 router violations (slice-5); aoe_top: no global overflow (top-9), detailed route stopped in its third pass (8,960 violations after the second) | runs/routing.rst | 7c20d3c, 7d8352e |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | aoe_slice passed signoff ir on the workload (flow's estimate 0.41% VDD, 0.42% VSS); aoe_top not run | slice-5 | d55f30d |
| DRC, LVS, gate-level simulation, equivalence, power, aoe_slice | clean | passed (drc on 36 of 88 windows; LVS traced to the cells' pins, the kit having no deck); power 61.6 mW on the workload | slice-5 | d55f30d |
| Four-state reset run | no control output unknown after reset | passed: 0 of 1,801 samples of 9 control outputs unknown | make check-x-reset | 8ae5f7f |
| SLVT share | at most 28% of cells | 10.0% flat at global route (aoe_slice 11.1%), not the final netlists | make check-slvt CHECK_STAGE=5_1_grt on slice-5 and top-9 | 7c20d3c, 7d8352e |
| Flat timing, flat clock arrival, scan shift on the routed top | met | scan shift passed on the global-route netlists (32 chains of 1071 to 1072 flops, make check-scan-shift CHECK_STAGE=5_1_grt, top-9 with slice-5); flat timing and flat clock arrival not run (no top SPEF) | scan shift: top-9 with slice-5; flat checks: none | 7d8352e, 7c20d3c |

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
| make signoff | both levels from the committed files to GDS, the partition's views, `signoff run` at both levels and the own checks; hours, outside CI |
