# Runs

One row for each run that decided something. Timing at placement is with ideal clocks, read by `make LEVEL-report-place` (slow corner for setup, fast corner for hold); after the tree and at global route it is the flow's own report with placement or global-route parasitics. DRC is the router's own count unless a sign-off run is named.

| Run | Level | Commit | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | DRC | Area | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| rq16, rq24, rq32 | aoe_slice | 76a3b48 | synthesis | | | | | | 19,933 / 21,005 / 22,491 cells | synthesis.rst |
| slice-planned | aoe_slice | 9185c2e | detailed placement | +83.5 | 0 | -3.6 | not run | not run | 95.0 x 72.1 um, 65.8% | placement.rst |
| slice-1 | aoe_slice | 151ee0c | detailed placement | +66.4 | 0 | -0.4 | not run | not run | 102.7 x 78.0 um, 55.2% | placement.rst |
| top-1 | aoe_top | 151ee0c | detailed placement | -52.0 | -1,143.4 | -1.4 | not run | not run | 326.4 x 176.9 um | placement.rst |
| top-2 | aoe_top | fd2f3ae | detailed placement | -88.7 | -3,606.0 | -7.9 | not run | not run | 326.4 x 176.9 um, 33.1% of the core in cells | placement.rst |
| top-3 | aoe_top | 8ebccf4 | detailed placement | -77.3 | -3,542.9 | -0.4 | not run | not run | 326.4 x 176.9 um, 33.1% | placement.rst |
| rt-1 to rt-5 | aoe_top | f1b728f (rt-5) | detailed placement | -31.7 to +2.8; -4.1 at rt-5 | -4.5 at rt-5 | -9.0 | not run | not run | 43,305 cells at synthesis | placement.rst |
| slice-2 | aoe_slice | 151ee0c RTL, flow before the macro buffers | clock tree, repair stopped (RSZ-0060) | -14.1 | | -74.3 after 4,918 buffers | not run | not run | | clock_tree.rst |
| slice-3 | aoe_slice | c13d5c3 (RTL be37c9f) | detailed route, stopped in pass 7 | +0.2 at global route | 0 | met with 10 ps margin | none | 85 router violations, M6 pins on straps | 3,526 + 230 hold buffers | clock_tree.rst, routing.rst |
| top-4 | aoe_top | 68c2885 trunk on the 8ebccf4 netlist | clock tree | -20.5 | -144.7 | -11.0 (slow), -6.6 (fast) after 8,019 buffers | not run | not run | 589.7 ps insertion, 94.8 ps skew | clock_tree.rst |
| top-5 | aoe_top | 68c2885 (RTL 8ebccf4) | clock tree, repair stopped (RSZ-0060) | -73.3 | -114.9 | -84.2 after 10,277 buffers | not run | not run | | clock_tree.rst |
| slice-4 | aoe_slice | 6e3f735 (pins clear of the straps) | global route; detailed route running when recorded | +4.5 at global route | | met with 10 ps margin, 5,720 hold buffers | none | not run | floorplan check passed | routing.rst |
| top-6 | aoe_top | 21e43e2 (frozen RTL f1b728f) | global route, not converged | -94.0 after the tree (scan_in of u_slice0, a scan path timed at the functional period) | -119.2 | -40.5 after 15,917 buffers | 2,854 edges after 25 extra passes | not run | | routing.rst |
| slice-5 | aoe_slice | 7c20d3c (frozen RTL) | GDS | -0.4 at global route; +15.8 at sign-off | | +4.8 at sign-off | none | 0 router violations; signoff drc passed | 57,224 instances with fill; check-utilization 68.5% (bound 70%) | routing.rst, signoff.rst |
| top-7 | aoe_top | 8ae5f7f, completion pair at the north edge | clock tree; global route tried on its placed database | +0.2 after the tree | | +0.8 after 307 buffers | 67 tracks on 51 edges over the completion pair (placed database, 30 passes) | not run | flops 500 to 560 ps, macros 543 to 556 ps | clock_tree.rst |
| top-8 | aoe_top | 8ae5f7f with the soft gap blockage (completion pair lowered), partition views after the tree | global route, stopped in the incremental route after repair (GRT-0232) | +0.7 after the tree | | met with 10 ps margin, 8,280 hold buffers | 14 tracks in the spine's southeast corner | not run | | routing.rst |
| b2 | aoe_top | top-8 with the south channel's rows cut under u_slice1, final partition views | global route | | | | 590 tracks, over u_slice1's southwest corner | not run | | routing.rst |
| top-9 | aoe_top | 7d8352e (memory pins 5 um short of the partitions), final partition views | detailed route, stopped in its third pass (8,960 violations after the second) | -34.8 at global route, at u_slice1/scan_en (a flow-only path); func with scan_en at 0: -19.2 at u_slice1/scan_in[0] | | met with 10 ps margin after 3,259 + 725 buffers | none | | flops to 564.5 ps after the tree | routing.rst |
| top-10a | aoe_top | 34324e1 with dcbf96e's macro buffers, before the delay cells | global route with the partition's layer adjustments, not converged (stopped at pass 27) | | | met with 10 ps margin after 8,968 BUFx2 | 220 to 278 edges after 5 to 25 extra passes, south edge x 180 to 240 um | not run | | clock_tree.rst, routing.rst |
| top-11 | aoe_top | top-9's tree (7d8352e) with the partition's layer adjustments at global route (no repair) | detailed route, stopped at 60% of its first pass | | | | none after 18 extra passes | 13,403 at 60% of the first pass | | routing.rst |
| top-10b | aoe_top | dcbf96e | GDS (detailed route capped at four passes); first whole sign-off run: SIGNOFF FAIL, 21 passed, 8 failed; setup -48.8, hold -50.9 at sign-off | -3.4 at global route, at u_slice2/scan_en (a flow-only path) | | met with 10 ps margin after 8,102 HB4xp67 and 77 BUFx2 after the tree, 331 more at global route | none after 5 extra passes | 302 router violations; signoff drc 21 markers, lvs 18 shorts | insertion 578.4 ps, skew 85.4 ps at global route; flat after routing 563 ps, 99 ps | clock_tree.rst, routing.rst, signoff.rst |
| top-12 | aoe_top | top-10b with SLEW_MARGIN 30 and CAP_MARGIN 20 | global route | -5.9 at global route, at u_slice1/scan_en (a flow-only path) | | met with 10 ps margin, 391 buffers at global route | none after 5 extra passes | not run | 158 slew repairs at global route (top-10b: 28) | routing.rst |
| slice-6a | aoe_slice | 26c6c14 (flat port budgets, hdr_valid at 740 ps) | detailed route, stopped in its first pass | -48.0 at global route, hdr_valid into u_lookup.buffer_count (every other input group +20 or more) | | met with 10 ps margin, 5,380 buffers after the tree | none | not run | | closure.rst |
| slice-6 | aoe_slice | e8fbec2 (hdr_valid at 680 ps) | GDS; SIGNOFF PASS (29 passed) | +0.04 at global route; +6.3 at sign-off | | +5.1 at sign-off | none | 0 router violations (6 passes, 2 h 23 min at four threads) | insertion 267.1 ps slow, 154.3 ps fast | routing.rst, closure.rst |
| top-13 | aoe_top | 6eae637 (slice-5's views) | GDS, routed clean; signoff run: 22 passed, slack and clocks open, the rest of its misses stale pending rows | -11.7 at global route (pessimistic estimate, scan_en at 0); -17.2 at sign-off (7 endpoints) | | +5.9 at global route; -2.8 at sign-off (4 endpoints, fast) | none after 9 extra passes | 0 router violations (10 passes, 2 h 45 min at ten threads) | south band densest box 61% (top-10b: 86%) | routing.rst, closure.rst |
| top-14 | aoe_top | 46ab97c flow on slice-6's views (build folder of its own) | global route; stopped there, its tree step redone as top-15 | +0.7 at global route (pessimistic estimate, scan_en at 0) | | +2.4 at global route after 374 buffers | none after 6 extra passes | not run | no pin over the slew limit at global route | closure.rst |
| top-15 | aoe_top | 2c18d29 (late clock gates on buffers of their own; slice-6's views), ECO of d8c79cb | GDS, routed clean; threshold-voltage ECO with 50 ps more setup margin at the partitions' pins; SIGNOFF PASS (29 passed) | -8.8 on the routed database's own SPEF; +5.3 at sign-off after the ECO (443 swaps) | | -3.3 (slow) on the routed SPEF; +4.3 at sign-off after the ECO (9 swaps) | none | 0 router violations (8 passes, 2 h 05 min at ten threads) | flat timing +6.3 / +4.3 ps; flat clock 467 to 545 ps slow (skew 78 ps); all own checks pass | clock_tree.rst, closure.rst, eco.rst |
| rel-0 | both | d1f01d3, `make release` from a clean clone | partition GDS and sign-off; the top's detailed route, stopped by a machine restart 1 h 49 min after the start | partition +6.318 at sign-off (--release, SIGNOFF PASS, 29 passed) | | partition +5.115 at sign-off | none | partition 0 router violations (43 min at 15 threads) | partition's 5_1_grt.odb and 6_final.odb byte for byte slice-6's; the top's 4_cts.odb and 5_1_grt.odb byte for byte top-15's | closure.rst (Clean-checkout runs) |
| rel-1 | both | 2d9dbd9 (flow and design of d1f01d3), `make release` from a clean clone on a new machine of the same kind | both levels to GDS, the top's ECO, sign-off of both under --release and the own checks, in two pieces: stopped after the top's first routing pass (4 h 21 min), then continued from the top's global route in the same build folder | partition +6.318, top +5.264 at sign-off (--release, SIGNOFF PASS, 29 and 30 passed) | | partition +5.115, top +4.255 at sign-off | none | partition 0 router violations (12,848, 2,604, 2,092, 110, 9, 0: slice-6's counts; 1 h 26 min at 15 threads); top 0 (31,894, 6,811, 5,345, 223, 8, 1, 1, 0; 2 h 54 min at 14 threads) | top-15's figures at both levels (power 61.74 and 361.92 mW); every own check passes; steps add up to 8 h 13 min | closure.rst (Clean-checkout runs), signoff.rst |
| top-16 | aoe_top | 6f860c5 (the schedule on at the top; AOE_ROUTE_SCHEDULE=short in later commits), from rel-1's global route | GDS, routed clean on the router's schedule without its third pass over every window; the ECO of `make signoff`; SIGNOFF PASS (29 passed, --record to an uncommitted copy) | -7.5 on the routed database's own SPEF; +8.173 at sign-off after the ECO (371 swaps) | | -2.2 on the routed SPEF; +4.316 at sign-off (7 swaps) | none | 0 router violations (31,894, 6,811, 320, 5, 3, 3, 0; 1 h 46 min at 14 threads, 20.2 CPU h; rel-1: 2 h 54 min, 33.8 CPU h) | every own check passes (flat +6 / +4 ps, flat clock 544 ps and 77 ps slow); 702,596 um of wire | closure.rst (The router's pass schedule), signoff.rst |
| slice-7 | aoe_slice | 060351c (the schedule on at the partition too; AOE_ROUTE_SCHEDULE=short in later commits), from rel-1's global route | GDS, routed clean; views; SIGNOFF PASS (29 passed) | +6.035 at sign-off | | +4.826 at sign-off | none | 0 router violations (12,848, 2,604, 167, 21, 0; 1 h 06 min at ten threads beside other runs, 9.0 CPU h; rel-1: 1 h 23 min at 15, 16.7 CPU h) | insertion 266.8 ps slow, 154.3 ps fast; 169,070 um of wire; the top not rebuilt on its views | closure.rst (The router's pass schedule) |
| rel-2 | both | e471d27 (AOE_ROUTE_SCHEDULE=short the default), `make release` from a clean clone | both levels to GDS, the top's ECO, sign-off of both under --release and the own checks, in one piece (5 h 32 min); partition SIGNOFF PASS (29 passed), top SIGNOFF FAIL (28 passed; clocks and electrical failed) | partition +6.035, top +11.956 at sign-off | | partition +4.826, top +3.167 at sign-off | none | partition 0 router violations (12,848, 2,604, 167, 21, 0; 51 min at 15 threads); top 0 (31,464, 6,989, 357, 17, 7, 3, 3, 0; 2 h 06 min at 14 threads) | partition databases byte for byte slice-7's; top clock slew 79.1 ps at u_ring_reset_sync.reset_n's clock pin (typical, bound 60 ps), 38 pins over the 0.32 ns slew limit at the fast corner (worst 0.3396 ns), both already before the ECO; every own check passes | closure.rst (rel-2) |
| rel-3 | both | 2e3ef33 with AOE_ROUTE_SCHEDULE=short (rel-2's flow), `make release` from a clean clone on a new machine | partition SIGNOFF PASS under --release (29 passed); the top to its ECO and the own checks (passed); the top's sign-off stopped before its verdict | | | | none | top's first pass 31,464 (rel-2's) | 4_cts.odb byte for byte rel-2's; 38 slew violations at the fast corner before the ECO, as rel-2; u_ring_reset_sync at x 8 um, 98 um from ring_clk's registers | closure.rst (rel-3) |
| rel-4 | both | a566f9c (fanout bound 32 at the top, short schedule, synchronizer hook), `make release` from a clean clone on a new machine | both levels to GDS, the top's ECO, sign-off of both under --release and the own checks, in one piece (2 h 41 min); partition SIGNOFF PASS (29 passed), top SIGNOFF FAIL (29 passed; slack failed) | partition +6.035, top +17.222 at sign-off | | partition +4.826, top -1.891 at sign-off (fast, 2 endpoints: link_wr_data[418] and [392]) | none | partition 0 router violations (slice-7's databases byte for byte); top 0 (23,191, 6,512, 293, 18, 1, 1, 0) | top clocks and electrical passed (synchronizer clock pins 12.8 to 21.0 ps typical after routing; no standard-cell pin over 213.3 ps at the fast corner); global route repeated byte for byte from the same tree database; every own check passes | closure.rst (rel-4) |
| rel-5 | both | c44ce6b (rel-4's flow, hold margin 20 ps at the top's global route), `make release` from a clean clone on rel-4's machine | both levels to GDS, the top's ECO, sign-off of both under --release and the own checks, in one piece (3 h 06 min); partition SIGNOFF PASS (29 passed); top SIGNOFF FAIL (28 passed; slack and record failed: cell area 8,960.4 against 8,748.9 um2 recorded) | top +11.982 at sign-off | | top -6.485 at sign-off (fast, slow and typical too: link_wr_data[430]) | none | top 0 (24,648, 7,000, 358, 44, 4, 4, 0) | partition databases and the top's tree byte for byte rel-4's; 4,188 hold buffers at global route, none on the failing input | closure.rst (rel-5) |
| rel-6 | both | 0d8155a (the input paths' hold step at the top's global route, the ECO's hold move), `make release` from a clean clone on rel-4's machine; the top's sign-off run again at 3023795 on the same databases | both levels to GDS, the top's ECO, sign-off of both under --release and the own checks, in one piece (2 h 45 min); partition SIGNOFF PASS (29 passed); top: every timing item met, slack failed only on the stale pending row aoe_top:slack, then SIGNOFF PASS (30 passed; setup +14.248 ps, hold +5.011 ps, 361.86 mW) with the row removed | partition +6.035, top +14.248 at sign-off | | partition +4.826, top +5.011 at sign-off (fast) | none | partition 0 router violations (slice-7's databases byte for byte); top 0 (24,278, 6,660, 250, 6, 2, 2, 0) | the top's tree byte for byte rel-4's; 1,248 delay cells at global route, every input path at 25 ps or more there and 13.74 ps or more routed (fast); ECO: no delay cell needed; every own check passes; release 1.0 | closure.rst (rel-6) |
| rel-7 | both | cf28953 (throughput and latency mend: six credits, threshold cap, one held line, direct release), `make release` from a clean clone; the partition's slew ECO by hand after its views (step of make signoff from 6a604da), its views written again; sign-off runs by hand | both levels to GDS, the top's ECO and the own checks (3 h 31 min); partition SIGNOFF PASS under --release at 6d3d284 (29 passed); top SIGNOFF FAIL in a --record run (27 passed; slack and clocks failed) | partition +10.483, top -12.878 at sign-off (one endpoint, mem_rd_tag[1]) | | partition +6.874, top +1.613 at sign-off (fast) | none (top: extra passes at global route) | partition 0 (ECO route 0 in 23.4 min); top 0 (43,469, 10,776, 771, 95, 17, 16, 2 for nine passes, 0; 5,353 s) | synthesis 19,830 and 47,295 cells; top port skew 60.3 ps and clock slew 79.5 ps over their limits; flat clock 629 ps and 114 ps, flat setup -16 ps; SLVT 7.9%, utilization 65.6% | closure.rst (rel-7) |
| rel-8 | aoe_top | rel-7's routed top (cf28953) with the ECO steps of 4d4a928 by hand: clock ECO, second threshold-voltage swap, path ECO on the flat check's paths, reroute of sign-off's routing markers | GDS; SIGNOFF FAIL in a --record run only on the pending rows it left empty (27 passed), then SIGNOFF PASS under --release at 1c6fae4 (30 passed; partition 29 passed at the same commit) | +3.914 at sign-off | | +2.706 at sign-off (fast) | | clock ECO 0 (18.6 min), swap 0 (7.2 min), reroute 1,295 then 0 (43.3 min); sign-off routing 30 markers before the reroute, none after | port skew 28.9 ps, clock slew 52.7 ps; flat clock 592 ps and 77 ps, flat timing +3 ps and +3 ps; hand-off 3 of 3 | closure.rst (rel-8) |
| rel-9 | both | c1bec3f, `make release` from a clean clone (the whole of scripts/signoff.sh, rel-8's ECO steps included) | stopped at 2 h 59 min in the top's first global route; partition SIGNOFF FAIL under --release (27 passed; drc and lvs failed on a GDS merged again from the DEF of before its ECO) | | | | top: 1,210 edges (2,138 tracks) over at pass 20 of the third round of extra passes (80 in all), at the south edge, x 100 to 200 um | partition 0 router violations (rel-7's databases byte for byte) | top synthesis 47,310 cells as rel-7, but built on the partition's views after its ECO: every top database differs from rel-7's, 2,141 more cells in the south channel at the tree; the promotion mended at 19fc338 (lvs and drc passed on a copy) | closure.rst (rel-9) |

rel9_excerpt.txt: rel-9's summary, the partition's drc and lvs failures, the top's first global route when the run was stopped, a congestion entry and the sign-off items on the copy after the mended promotion; rel-9 has no layout picture, since its top was not routed. Pictures: aoe_top_rel8_final.png and rel8_excerpt.txt: rel-8's top, signed off (flow/hooks/images.tcl on its 6_final.odb, reduced to 35% and 256 colours with convert), and excerpts of its ECO logs, sign-off runs, own checks and hand-off check. aoe_top_rel7_final.png and rel7_excerpt.txt: rel-7's top after its ECO (flow/hooks/images.tcl on its 6_final.odb, reduced to 35% and 256 colours with convert; not signed off) and excerpts of that run's summary, sign-off verdicts, ECO readings and own checks. aoe_top_rel6_final.png and rel6_excerpt.txt: rel-6's top after its ECO, the released top (flow/hooks/images.tcl on its 6_final.odb, reduced to 35% and 256 colours with convert), and excerpts of that run's summary, sign-off verdicts, input-hold step, port reports, ECO readings and own checks. aoe_slice_place.png (slice-1), aoe_top_place.png (top-3), aoe_slice_cts.png (slice-4 after the tree), aoe_top_cts.png (top-9 after the tree, which replaced the picture of top-6), aoe_slice_final.png (slice-5, routed) and aoe_top_final.png (top-15, routed clean, after its ECO), aoe_slice6_final.png (slice-6, routed clean, signed off) aoe_slice_rel1_final.png (the partition of the clean-checkout run rel-1, routed clean and signed off under --release; `make aoe_slice-images` on its 6_final.odb, reduced to 256 colours with ImageMagick's convert) and aoe_top_rel1_final.png (the top of rel-1 after its ECO, signed off under --release; flow/hooks/images.tcl on its 6_final.odb, halved and reduced to 256 colours with convert); aoe_top_top16_final.png and aoe_slice7_final.png (top-16 after its ECO and slice-7, both routed on the short schedule and signed off; flow/hooks/images.tcl on their 6_final.odb, the top's halved, both reduced to 256 colours with convert). aoe_top_rel5_final.png and rel5_excerpt.txt: rel-5's top after its ECO (not signed off: hold -6.485 ps) and excerpts of its summary, sign-off failures, hold repair, ECO readings and the failing input's path at global route, made the same way. aoe_top_rel4_final.png and rel4_excerpt.txt: rel-4's top after its ECO (not signed off: hold -1.9 ps at the fast corner) and excerpts of that run's summary, ECO readings and reports, made the same way. aoe_top_rel3_final.png: rel-3's top after its ECO, not signed off (its sign-off stopped before a verdict; rel-2's top, the same run, failed clocks and electrical), flow/hooks/images.tcl on its 6_final.odb, halved and reduced to 256 colours with convert; rel3_excerpt.txt holds that run's summary.
