# Run history before release 1.0

The README's status and targets table as they stood at commit 62a94b2, after rel-5, moved here when release 1.0
was prepared; the README now gives the release's figures.
Each figure names the run and commit that made it; runs/README.md has one row for each run, and runs/closure.rst
the traces.

## The status as it stood before release 1.0

Both levels are signed off on the runs of the committed flow (SIGNOFF PASS at aoe_slice on slice-6 and at aoe_top on
top-15), and every own check passes on them.
The clean-checkout run rel-1 (`make release` at commit 2d9dbd9, on this machine) rebuilt both from the committed
files and ended in SIGNOFF PASS at both levels under `--release`, with every own check passing and the figures of
slice-6 and top-15, but in two pieces: it was stopped after the top's first routing pass and continued later from
the top's global route in the same build folder.
Its steps add up to 8 h 13 min, against the five hours that one `make signoff` should take, so no run has yet
signed the design off in one piece and release 1.0 is not declared (signoff/pending, aoe_top:slack).

* **aoe_slice** (run slice-6, layout of e8fbec2, port budgets taken from the flat paths): `signoff run
  signoff/aoe_slice.toml` ended in SIGNOFF PASS (29 passed; setup +6.3 ps, hold +5.1 ps).
  rel-1 rebuilt it and ended in SIGNOFF PASS under `--release` with the same figures (29 passed; setup +6.318 ps,
  hold +5.115 ps, power 61.74 mW, 168,864 um of wire, 0 router violations, utilization 68.3%).
  The earlier clean run rel-0 (commit d1f01d3, earlier machine) had given these figures too, and its routed
  partition was byte for byte slice-6's.
* **aoe_top** (run top-15, flow of 2c18d29 on slice-6's views, routed to no violation in 2 h 05 min, then the
  threshold-voltage ECO of d8c79cb that `make signoff` runs with 50 ps more setup margin at the partitions' pins, 343 cells swapped and
  no wire touched): `signoff run signoff/aoe_top.toml --record` ended in SIGNOFF PASS (29 passed; setup +5.3 ps at the slow corner,
  hold +4.3 ps at the fast corner, extracted, 5% OCV; power 361.9 mW on the workload).
  rel-1 rebuilt it (its route went from top-15's first-pass count of 31,894 to 0 in eight passes, as top-15's
  did, and its ECO made the same 343 swaps)
  and ended in SIGNOFF PASS under `--release` (30 passed; setup +5.264 ps, hold +4.255 ps, 361.92 mW), its record
  check comparing the figures with top-15's.
* The own checks on top-15 with slice-6 (`make -k checks`) all pass, and passed again on rel-1's databases with the
  same figures: scan shift through 32 chains, the four-state reset run, flat timing (setup +6 ps, hold +4 ps), the
  flat clock (slow insertion 545 ps, skew 78 ps), the SLVT share (10.4%) and utilization (68.3%).
* `make handoff` built and read back every view of both levels from top-15 and slice-6 (checkout d8c79cb), and again
  from rel-1's databases in rel-1's checkout (2d9dbd9), with the same counts: `make handoff handoff-check` ended in
  `PASS handoff-check: 3 of 3 checks passed` after 12 min 55 s.

Still open, in signoff/pending: hold at the top on the link_wr_data inputs (aoe_top:slack).
`make release` now runs in one piece on this machine: rel-4 (commit a566f9c, started 17:57:09 UTC on
2026-12-22) took 2 h 41 min and rel-5 (c44ce6b) 3 h 06 min, against 5 h 32 min for rel-2 on an earlier machine of
the same kind and 8 h 13 min for rel-1 in two pieces, so the run-time item (aoe_run_time) is closed on this
machine's figures.
rel-4 is the flow at this commit, apart from records and reports: the short router schedule, the synchronizer
hook, and a bound of 32 loads for every repair of the top from placement on (AOE_MAX_FANOUT,
flow/hooks/floorplan.tcl).
Its partition ended in SIGNOFF PASS under `--release` with slice-7's databases byte for byte (29 passed; setup
+6.035 ps, hold +4.826 ps).
Its top passed clocks and electrical, rel-2's two misses: every synchronizer stage stands 1.6 to 6.7 um from its
leaf buffer, with 12.8 to 21.0 ps of clock-pin slew at the typical corner after routing (bound 60 ps), no net has
more than 32 loads, and no pin is over its slew limit at the fast corner (worst standard-cell pin 213.3 ps of
320 ps with the flow's extraction).
It ended in SIGNOFF FAIL under `--release` on one class, slack: setup +17.222 ps, but hold -1.891 ps at the fast
corner on two of 23,352 endpoints, link_wr_data[418] and [392] into u_ingress.beat_data; every own check passed
(32 of 32 chains, flat setup +5 ps and hold +2 ps, flat clock 569 ps and 90 ps of skew slow, 367 ps and 70 ps
fast, SLVT 10.4%, utilization 68.3%).
rel-5 raised the hold margin of the top's global-route repair to 20 ps: the partition and the top's tree came out
byte for byte rel-4's, the repair added 4,188 hold buffers, and the top's sign-off failed slack on the same
inputs, -6.485 ps on link_wr_data[430], and its record check on the cell area the hold buffers added (8,960.4 um2
against 8,748.9 recorded): SIGNOFF FAIL, 28 passed, setup +11.982 ps; the run took 3 h 06 min in one piece.
On rel-5's global-route database that path has no hold buffer at all and reads -0.2 ps at the fast corner alone,
although the repair's own table ended at +20.0 ps, so the cause lies in the global-route stage, not in the margin;
the margin is unset again (AOE_GRT_HOLD_MARGIN, flow/hooks/pre_global_route.tcl) and release 1.0 is not declared.
The top's global route repeats byte for byte on one machine at pinned threads (rel-4's, run twice); rel-2 and
rel-3 wrote different ones on two machines, for a cause not found, and `make signoff` now records the processor.
rel-2's in-session ECO reading of -1022.3 ps was not reproduced (runs/closure.rst, rel-4).
runs/aoe_top_rel4_final.png and runs/rel4_excerpt.txt are rel-4's top after its ECO and excerpts of its records,
runs/aoe_top_rel5_final.png and runs/rel5_excerpt.txt rel-5's;
runs/closure.rst, rel-4 and rel-5, gives the figures and the traces.
`make LEVEL-report-sync` and `make LEVEL-report-slew` (flow/reports) write the synchronizer and slew tables from
any stage's database.
Earlier, on that schedule, the top's route took 1 h 46 min from rel-1's global route (top-16, 29 min less than rel-1's at
rel-1's speed) and signed off (SIGNOFF PASS, setup +8.173 ps, hold +4.316 ps, every own check passing), and the
partition's took 1 h 06 min at ten threads (slice-7, about 25 min less) and signed off (SIGNOFF PASS, setup
+6.035 ps, hold +4.826 ps).
That puts `make signoff` at about 7 h 19 min at rel-1's speed and about 5 h 56 min at the speed of those runs; the
top's route and its single-core repair up to global route set the rest (runs/closure.rst, Run time with the short
schedule).
Weaknesses that stand without a pending row: the ECO stage's repair mode (buffers and an incremental route), which
`make signoff` does not use, has unexplained router markers (up to 5 more M4 end-of-line and corner-spacing markers
per 20 um window than slice-5), no bad-input case for its held-wire comparison, and stopped on top-13 in its
incremental global route (GRT-0116); the threshold-voltage ECO's hold pass tests setup against its 5 ps margin only,
not against the 50 ps kept at the partitions' pins.
The partition's mutation draw in rel-1 (26 of 30, 15 of 20 in control) named survivors 6, 25, 30, 31, 91, 96, 102, 103
and 108; each falls under a row of the survivor table in doc/verification.rst, survivor 6 under a row of its own,
compared cycle by cycle with the design in all twelve runs.
The top's own logic is 43,290 cells at synthesis against the 17,000 first planned; the specification gives the size
from synthesis with its breakdown by unit (doc/specification.rst, Size of the top), within the size check.
runs/closure.rst records each class of miss, its cause, the fix and the figures before and after.
The RTL is frozen at commit **f1b728f** (below); later commits changed the flow, constraints, bench and records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Write throughput | at least 64 B a cycle | 64.0 (bench_write_bytes_per_cycle) | signoff bench, both levels | d8c79cb (top-15) |
| Lookups | at least 4 a cycle | 4.0 (bench_lookups_per_cycle) | signoff bench | d8c79cb |
| Header to memory request | at most 7 cycles | 7 (bench_latency_cycles), RTL and final netlists (gatesim 24 of 24) | signoff bench, gatesim, top-15 | d8c79cb |
| Mutants caught, all / control | 85% / 70% | aoe_slice 26 of 30 (3 more proved equivalent) and 15 of 20; aoe_top 30 of 30 and 19 of 20 (survivor 102 shown equivalent in doc/verification.rst) | signoff mutants, slice-6 and top-15 | e8fbec2, d8c79cb |
| Coverage, lines and branches | 90% | passed at both levels | signoff coverage, slice-6 and top-15 | e8fbec2, d8c79cb |
| aoe_top own cells, synthesis | planned 17,000 | 43,290, over the plan (doc/specification.rst, Size of the top); the size check allows 51,000 | top-15 | d8c79cb |
| Outline at 54% | partition about 95 x 72 um, die about 310 x 165 um | 102.654 x 78.030 um, 326.430 x 176.850 um (die_area goals passed) | runs/synthesis.rst, signoff goals | 9e2c174 |
| Utilization | at most 70% of the core | 68.3% with macros (partition) | make check-utilization, slice-6 | e8fbec2 |
| Setup and hold, aoe_slice | met at slow and fast, func and shift | +6.3 ps, +5.1 ps (sign-off, extracted, 5% OCV); rel-1 under --release +6.318 ps, +5.115 ps | slice-6, rel-1 | e8fbec2, 2d9dbd9 |
| Setup and hold, aoe_top | met | setup +5.3 ps (slow), hold +4.3 ps (fast), func and shift (sign-off, extracted, 5% OCV); rel-1 under --release +5.264 ps, +4.255 ps | top-15, rel-1 | d8c79cb, 2d9dbd9 |
| Flat timing through the hierarchy | met | setup +6 ps (slow), hold +4 ps (fast), func and shift | make check-flat-timing, top-15 with slice-6 | d8c79cb |
| Clock insertion and skew | 595 ps, 100 ps | sign-off's clocks check passed (port register skew within 47.05 ps); flat: 545 ps and 78 ps slow, 346 ps and 56 ps fast | top-15 | d8c79cb |
| Routing | no overflow, no violation | aoe_slice: 0 router violations (slice-6); aoe_top: no global overflow, 0 router violations (top-15) | runs/routing.rst, runs/closure.rst | e8fbec2, d8c79cb |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | both levels passed signoff ir (aoe_top from the 108 bump feed points) | slice-6, top-15 | e8fbec2, d8c79cb |
| DRC, LVS, equivalence, gate-level simulation, power | clean | passed at both levels (drc on sampled windows; LVS traced to the cells' pins, the kit having no deck); power 61.7 mW (aoe_slice), 361.9 mW (aoe_top) on the workload | slice-6, top-15 | e8fbec2, d8c79cb |
| Four-state reset run | no control output unknown after reset | passed: 0 of 1,801 samples of 9 control outputs unknown | make check-x-reset, top-15 | d8c79cb |
| SLVT share | at most 28% of cells | 10.4% flat on the final netlists | make check-slvt, top-15 with slice-6 | d8c79cb |
| Scan shift on the routed top | all 32 chains | passed, 32 chains of 1,071 to 1,072 flops | make check-scan-shift, top-15 with slice-6 | d8c79cb |
| make signoff from a clean checkout | about 5 h | rel-4 (a566f9c, make release): 2 h 41 min in one piece on this machine, SIGNOFF PASS at aoe_slice and SIGNOFF FAIL at aoe_top on hold (-1.891 ps); rel-5 (c44ce6b) 3 h 06 min; rel-2 5 h 32 min on an earlier machine; rel-1 8 h 13 min in two pieces | rel-4, rel-5, rel-2, rel-1 | a566f9c, c44ce6b, e471d27, 2d9dbd9 |

Open items stand in signoff/pending with their figures.

