# Sanukite-AOE

Sanukite-AOE is the remote atomic and ordering engine that stands in front of the memory interface of one scale-up link port.
It steers request headers from the link to four lookup slices, checks each header against the lines that have an update in flight, merges plain writes, performs 64-bit atomics next to memory, keeps release, acquire and fence order for 16 streams, and returns completions in order per stream.
It is built on ASAP7 at 1.0625 GHz (clk, 0.941 ns) as one hardened partition, aoe_slice, placed four times, and a top, aoe_top, with 43 fakeregfile macros.

![aoe_slice routed (run slice-5, commit 7c20d3c)](runs/aoe_slice_final.png)

![aoe_top routed (run top-10b, flow of commit dcbf96e), 302 router violations left](runs/aoe_top_final.png)

The specification is in doc/ (reStructuredText; doc/interface.rst gives every port, format, register and ordering rule).

## Status

The partition **aoe_slice is signed off**: `signoff run signoff/aoe_slice.toml` ended in SIGNOFF PASS on run slice-5
(layout of 7c20d3c, sign-off at d55f30d), with GDS, every check in func and shift at both corners, and no open item.
The top **aoe_top is not signed off**: run top-10b (flow of commit dcbf96e, with slice-5's views) reached GDS, and its first
whole `signoff run signoff/aoe_top.toml` (at commit 7254315) ended in SIGNOFF FAIL with 21 checks passed and 8 failed:
routing, drc and lvs (the detailed route was capped at four passes and left 302 violations), slack (setup -48.8 ps on
macro read data into the partitions, hold -50.9 ps on ring_rst_n in shift mode), electrical and clocks (slew), and
equiv and rtl (the partitions' scan inputs, rewired by the scan stitch, compared as macro inputs). Each stands in
signoff/pending with its figure and cause; runs/signoff.rst has the tool's lines.
The equiv row is marked 'tool:': sign-off compares the 32 partition scan_in pins as macro inputs, and its
[[inserted]] entry takes only the top's ports (it refused u_slice*/scan_in*), so the rewiring that the scan stitch
does after synthesis cannot be declared; the partition's own equiv (scan_in unused with scan_en at 0) and
`make check-scan-shift` on the final netlists stand in.
Since top-10b the top's flow also keeps 30% of slew and 20% of load in hand in its repair (commit 1b0d0d3, for the
extracted slews above); that flow has run to global route only (top-12, runs/routing.rst).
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
| Setup and hold, aoe_top | met | setup -48.8 ps (func, slow; 106 endpoints, macro read data into the partitions), hold -11.7 ps (func) and -50.9 ps (shift, ring_rst_n); sign-off, extracted | top-10b | 7254315 |
| Clock insertion and skew, through the hierarchy | 595 ps, 100 ps | passed in sign-off's clocks check (its only misses: slew at one ring-domain pin); flat: 563 ps and 99 ps slow, 357 ps and 66 ps fast (make check-clock-flat) | top-10b | 7254315 |
| Routing | no overflow, no violation | aoe_slice: no global overflow, 0 router violations (slice-5); aoe_top: no global overflow, 302 router violations after four capped passes (top-10b) | runs/routing.rst | 7c20d3c, dcbf96e |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | aoe_slice passed signoff ir on the workload (flow's estimate 0.41% VDD, 0.42% VSS); aoe_top passed signoff ir from the 108 bump feed points: VDD 2.44% (17.1 mV, at u_slice2), VSS 1.85%, bound 2.5% | slice-5, top-10b | d55f30d, 7254315 |
| DRC, LVS, gate-level simulation, equivalence, power, aoe_slice | clean | passed (drc on 36 of 88 windows; LVS traced to the cells' pins, the kit having no deck); power 61.6 mW on the workload | slice-5 | d55f30d |
| DRC, LVS, gate-level simulation, equivalence, power, aoe_top | clean | gatesim 24 of 24, power 361.4 mW on the workload, mutants, levels passed; drc (21 markers in M4 and V4 on 119 of 594 windows), lvs (18 shorts), equiv and rtl (32 partition scan_in pins) failed | top-10b | 7254315 |
| Four-state reset run | no control output unknown after reset | passed: 0 of 1,801 samples of 9 control outputs unknown | make check-x-reset | 8ae5f7f |
| SLVT share | at most 28% of cells | 10.2% flat on the final netlists (aoe_slice 11.1%) | make check-slvt, top-10b with slice-5 | dcbf96e, 7c20d3c |
| Flat timing, flat clock arrival, scan shift on the routed top | met | scan shift passed on the final netlists (32 chains of 1071 to 1072 flops); flat clock passed (above); flat timing failed: setup -121.7 ps inside u_slice2 behind its inputs from the top, hold -47 ps (shift) and -19 ps (func) | make check-scan-shift, check-clock-flat, check-flat-timing, top-10b with slice-5 | dcbf96e, 7c20d3c |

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
| make handoff, make handoff-check, make test-handoff | the integrator's views of both levels from their final databases in build/handoff (copies, abstract, Liberty and SPEF at three corners, SDC by mode, a manifest), their read-back checks, and the checks' bad inputs; HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders |
