Routing
=======

aoe_slice, first detailed route (slice-3)
-----------------------------------------

Commit c13d5c3 (RTL of be37c9f), eight threads on a machine busy with other runs.
Global routing had no overflow and ended with a setup slack of +0.2 ps at the slow corner.
Detailed routing was stopped by hand in its seventh pass, after 2 h 50 min, because the count of violations had
stopped falling:

========= =========== ===============
Pass      Violations  Elapsed
========= =========== ===============
0         14,827      41 min
1         3,141       43 min
2         2,664       40 min
3         259         about 27 min
4         94          a few minutes
5, 6      85, 85      2 min each
========= =========== ===============

The report of the fifth pass put all 85 on M6 at the east edge, where the pins are:

::

  violation type: Short
    srcs: net:cpl_record[8] net:VSS
    bbox = (102.3730, 31.3600) - (102.3820, 31.3920) on Layer M6
  Viol/Layer     M2   M3   M5   M6
  Metal Spacing   0    1    2   48
  Short           0    0    0   19
  eolKeepOut      0    0    0   14

The partition's M6 straps run to the die edge as its supply pins, a VSS and a VDD strap every 4.32 um from 0.896 um,
and the pin script spread the M6 pins evenly without regard to them, so 71 of them sat on a strap.
No pass of the router can mend that.
The pin script now keeps M6 pins two tracks clear of every strap pair, and the floorplan check fails a pin on a
supply stripe of its own layer (71 pins on the old database, none on the new floorplan, 6e3f735).

The first three passes took about five hours of processor time each.
The likely cause is the power grid: the M5 straps at 1.08 um, which the drop budget asked for, join the M2 rails
through a via stack at every crossing, about 27,000 stacks whose M3 and M4 landings crowd the lower layers
(the first pass's violations were mostly M3 spacing, 2,794 of 14,827).
That pitch is to be set again from the measured power, together with the drop, in the next pass.
The routing was not completed, so the partition has no GDS from this run, and no sign-off run was made on it.

aoe_slice with its pins clear of the straps (slice-4)
-----------------------------------------------------

Commit 6e3f735, from the floorplan on, with the synthesized netlist of slice-3.
The floorplan check passed every item, pins included.
After the tree, hold repair inserted 5,720 buffers (+8.5% area), and global routing again had no overflow:

::

  Layer   Resource   Demand   Usage (%)   Total Overflow
  M2      160922     79722    49.54%      0
  M3      199378     107849   54.09%      0
  M4      171576     60553    35.29%      0
  M5      138236     28485    20.61%      0
  M6      125300     18769    14.98%      0
  [INFO FLW-0009] Clock clk slack 4.520

The database then held 28,688 cells.
Its detailed route was started from the saved global route (make aoe_slice-do-route, ten threads) and had not
finished when these records were written: the first pass took about 32 minutes and left 14,387 violations,
about as many as slice-3's first pass (14,827), so the grid's via stacks, not the pins, set the early passes' time.

aoe_top on the frozen RTL (top-6)
---------------------------------

Commit 21e43e2, RTL f1b728f, six threads.
After the trunk and the trees, the repair left setup at -94.0 ps on five endpoints, all at u_slice0/scan_in[0]:
a scan path, which the flow times at the functional period because its SDC leaves scan_en free
(sign-off holds scan_en low in func, where the path does not exist).
Hold repair inserted 15,917 buffers (+2.7% area) and still left -40.5 ps at the fast corner, on scan inputs of
u_ingress.beat_data, which shows how far the top's own flops spread behind the trunk (495 to 590 ps in top-4).

Global routing did not converge.
Its congestion reports counted 538 overflowing edges (1,148 tracks over) after five extra passes and 2,854 edges
(3,526 tracks) after 25; the run was stopped in its second round of extra passes.
Nearly all of the overflow lies in the south channel east of the spine, under u_slice1 (x 200 to 260 um, y 0 to 40 um),
where the placer had put part of the issue unit's mem_rd return logic, and along the east die edge beside u_slice1:

::

  violation type: Horizontal congestion
    srcs: net:mem_rd_data[442] net:mem_rd_data[438] ... net:clknet_2_2__leaf_u_issue.return_clk ...
    comment: capacity:17 usage:19 overflow:2
    bbox = (220.5900, 3.4200) - (221.1600, 3.9900)

A channel 10 um high under a partition, whose M2, M4 and M6 are blocked, has few horizontal tracks, and logic placed
there must reach the spine through it.
The next run keeps the placer out of the channels with blockages, as the floorplan intends them for the trunk and
the partitions' pins, and leaves the spine's logic in the spine.
No detailed route was started.

aoe_slice to GDS (slice-5)
--------------------------

Commit 7c20d3c (frozen RTL), synthesis to GDS on a fresh machine, eight threads for the tree and the routers.
The grid's pitch was first measured (the Power grid section of the floorplan chapter): only the 1.08 um M5 pitch
stays within the 0.5% drop share, so the dense grid was kept and its cost taken in routing instead.
The global router now leaves more of M2 and M3 to the grid's via stacks (flow/aoe_slice/global_route.tcl):

========================== ============== ==============
Global route               slice-4        slice-5
========================== ============== ==============
M2 demand (usage)          79,722 (50%)   61,849 (54%)
M3 demand (usage)          107,849 (54%)  95,700 (60%)
M4 to M6 demand            107,807        137,995
Overflow                   none           none
clk slack after repair     +4.5 ps        -0.4 ps
========================== ============== ==============

The usage rises on M2 and M3 because the adjustment takes their capacity down as well.
Detailed routing finished with no violation in 1 h 16 min (9 h 14 min of processor time):

========= =========== ===============
Pass      Violations  Elapsed
========= =========== ===============
0         12,930      16 min
1         2,348       21 min
2         2,027       18 min
3         122         13 min
4         29          4 min
5 to 7    3, 3, 0     4 min
========= =========== ===============

The first pass took half the time of slice-4's (32 min) and the run a third of slice-3's seven passes.
The final database holds 57,224 instances, 26,701 of them fill, with 7,547 repair buffers;
the flow's own drop analysis at the slow corner reads 2.60 mV on VDD and 2.65 mV on VSS (0.41% and 0.42%).
Its clock insertion, from the routed database with its SPEF, is 262.3 ps at the slow corner
(238.1 to 280.0 ps over the 6,038 flops) and 151.8 ps at the fast corner, 4.9 ps below the figure after the tree.

aoe_top with clear channels (top-8, b2 and top-9)
-------------------------------------------------

The channel blockages of 8ae5f7f took the top's global route from 2,854 overflowing edges (top-6) to 51 edges and
67 tracks, tried on the placed database of top-7 with 30 extra passes.
All 51 lay over the completion macros at the north edge, on link_wr_data nets whose pins stood over the macros
and could not drop through them:

::

  violation type: Horizontal congestion
    srcs: net:link_wr_data[390] net:link_wr_data[393] ...
    comment: capacity:24 usage:25 overflow:1
    bbox = (170.4300, 176.1300) - (171.0000, 176.8500) on Layer -

The completion pair was moved 4.32 um below the north edge, with a soft blockage over the gap (a hard one stopped
the tap cells in its rows, DPL-0033).
On that floorplan (top-8, six threads, partition views after its tree) the global route overflowed on 14 tracks,
all in the spine's southeast corner (x 219 to 223 um, y 0 to 11 um), on mem_rd_data nets whose pins stood beside
u_slice1 and could leave only westward through the end of the south channel, where the legalizer had also spilled
part of the return registers.
A run with congestion allowed then stopped in the incremental route after the repair (GRT-0232), 55 minutes in.

Cutting the south channel's rows under u_slice1 (b2, with the final partition views) made it worse: 590 tracks,
mostly over u_slice1's southwest corner, where the displaced logic's nets had to cross the partition.
The cut was withdrawn.
Instead the memory pins now stop 5 um short of the partitions (2.1 M7 tracks a pin on a layer), and the placed
top of top-9 (commit 7d8352e) routed globally with no overflow on any layer in a trial route:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              573586        219680           38.30%             0 /  0 /  0
  M3              735650        326223           44.34%             0 /  0 /  0
  M4              584302        229193           39.23%             0 /  0 /  0
  M5              529534        214290           40.47%             0 /  0 /  0
  M6              407991        157394           38.58%             0 /  0 /  0
  M7              415631         87937           21.16%             0 /  0 /  0

With the trees and the repairs (3,259 hold buffers after the tree, 725 more at global route) top-9 again routed
globally with no overflow after seven extra passes, at 40.3% of the tracks.
At the slow corner with global-route parasitics, the top's clock pins lay between 529.2 and 604.5 ps (the 22 macro
clock pins between 577.0 and 604.5 ps) and the partitions' clk pins at 271.6 to 274.6 ps, so their flops at
about 510 to 555 ps: 604.5 ps of insertion, over the 595 ps bound, and 94.5 ps of skew.
The macros come last because their buffers hang on register taps that the trim raised.
The scan shift check on the global-route netlists of top-9 and slice-5 passed
(``make check-scan-shift CHECK_STAGE=5_1_grt``):

::

  PASS scan-shift: 32 of 32 chains shift after exactly their length (1071 to 1072 flops) with the expected inversion

Its first attempt stopped in Verilator on 206 nets that had their buffer's name (clk_trim_111 as both net and
instance), which the netlist writers now rename (3e2c73c).

The detailed route was started from that global route with eight threads.
It was still running in its third pass when this pass of work ended, so the top has no GDS and no sign-off run:

==== ======================== =============
Pass Violations               Elapsed
==== ======================== =============
0    34,354                   34 min
1    8,960                    47 min
2    7,045 at 80% of the pass still running
==== ======================== =============

The partition's first passes left 12,930 and 2,348 in 16 and 21 minutes.

Layer adjustments and the top's hold cells (top-9 trial, top-10a, top-10b, top-11)
----------------------------------------------------------------------------------

Most of top-9's router violations after its second pass were on M2 and M3 (metal spacing on M3 alone 1,982 of
8,960), as in the partition, where global-route adjustments of 0.45 on M2, 0.40 on M3, 0.25 on M4 and 0.20 on M5
and M6 had halved the first pass.
Tried on top-9's tree database with no repair at global route (trial route, six threads), those adjustments
routed globally with no overflow after 18 extra passes (7 with the platform's 0.25 everywhere), at 44.7% of the
tracks and 904,084 um.

top-10a (the top rebuilt from synthesis with dcbf96e's macro buffers, before the delay cells; 8,968 hold buffers
after the tree) did not converge with the same adjustments; its overflow stood at 220, 178, 182, 184 and 278
edges after 5, 10, 15, 20 and 25 extra passes, nearly all in the south edge's band from x 180 to 240 um, y 0 to
20 um, where the memory pins enter beside u_slice1 and their hold cells stand. It was stopped at pass 27.

top-10b (dcbf96e, delay cells for hold) routed globally with the platform's adjustments and no overflow after 5
extra passes, at 37.0% of the tracks.
Its repair at global route left setup at -3.4 ps only at u_slice2/scan_en (scan_en has no functional timing at
sign-off) and added 331 hold buffers; hold met with the 10 ps margin.
The adjustments were therefore not kept for the top.

top-11, top-9's tree with the adjusted global route of the trial, was started in detailed routing (eight threads)
and stopped at 60% of its first pass (13,403 violations at 11 min 25 s, against 16,474 at 13 min 23 s on top-9),
for top-10b, which carries the macro clock change and the repaired partition scan inputs.

aoe_top routed to GDS (top-10b)
-------------------------------

top-10b's global route (dcbf96e) was routed in detail with ten threads and the passes capped
(``make aoe_top-do-route AOE_THREADS=10 AOE_ROUTE_ITERATIONS=3``, which ran four passes, 0 to 3), so that the top
reached GDS and a whole sign-off run within this pass of work:

========= =========== ===============
Pass      Violations  Elapsed
========= =========== ===============
0         31,813      25 min 49 s
1         6,562       36 min 20 s
2         5,170       32 min 17 s
3         302         21 min 00 s
========= =========== ===============

The whole detailed route took 2 h 00 min (peak 29.0 GB); the fourth pass, whose rip-up differs from the first
three, took the count from 5,170 to 302, so the cap stopped it short of a clean route.
Of the 302 (``build/aoe_top/reports/5_route_drc.rpt``, binned by 20 um), 104 lie in the south edge's band from
x 180 to 220 um, y 0 to 20 um, where the memory pins and their hold cells stand, and most others along the spine
between x 140 and 200 um:

::

  ('Metal Spacing', 'M3') 70   ('Lef58EolKeepOut', 'M2') 54   ('Recheck', 'M3') 24   ('Recheck', 'M2') 20
  ('Short', 'M3') 17   ('Short', 'M2') 14   ('Lef58SpacingEndOfLine', 'M2') 13
  (180, 0) 65   (200, 0) 39   (140, 60) 27   (180, 80) 25   (200, 60) 16   (140, 120) 14

The first pass's 31,813 compare with top-9's 34,354 (eight threads, 34 min); from the second pass on, top-10b ran
faster (36 against 47 min) and ended lower.
The next route runs uncapped (the committed default).

A rerun of the detailed router from the routed database, with no edit, was started in a scratch folder and stopped
during its pin access, so that the sign-off run had the cores.
An ECO round written for the routed database (extraction, repair, legalization of new cells, the changed nets'
wires destroyed, incremental global route, detailed route) was tried on a scratch copy of slice-5: its extraction
read setup +17.5 ps and hold +4.8 ps (sign-off: +15.8 and +4.8), and the hold repair added 51 buffers on 384
nets, but the detailed route then counted 373,307 violations at 30% of its first pass, so the script was not
committed and no ECO was made on the top.

Slew margin for the top (top-12, global route only)
---------------------------------------------------

Sign-off read 209 pins over the 0.32 ns slew limit on top-10b's extracted layout at the slow corner, up to 0.43 ns,
on nets that the flow had repaired on global-route estimates (the worst are inverters driving ord_drained bits from
the top to all four partitions, then the scan_en pins of u_issue.return_data).
The top's repair_design now keeps 30% of slew and 20% of load in hand (SLEW_MARGIN, CAP_MARGIN).
top-12 is the top rebuilt from synthesis with that setting, eight threads, taken to global route only in this pass
of work: its repair at global route found 158 slew violations (top-10b: 28), resized 92 cells and added 46 buffers
on 73 nets; the route has no overflow after 5 extra passes (37.0% of the tracks), setup misses only at the
flow-only scan_en path (-5.9 ps at u_slice1/scan_en) and hold is met with the 10 ps margin after 391 more buffers.
Whether the margin clears the extracted slews is for the routed run to show.

aoe_top routed clean (top-13)
-----------------------------

top-13 is the top rebuilt from synthesis on slice-5's views with the changes of runs/closure.rst (flow of commit
6eae637): the chains stitched partition first, signal wire capacitance times 1.2 in the estimates, the memory
buses spread along the south edge, each synchronizer's first stage at its second, and a last repair_design at
the end of global route.
Placement to global route took 40 minutes at ten threads.
Hold repair after the tree ended at +8.4 ps (area +1.9%), and global route had no overflow after 9 extra passes
(37.7% of the tracks), with 624 hold buffers at global route.
With the pessimistic estimate and scan_en held at 0, the global route read setup -11.7 ps (u_issue.request_line,
14 endpoints under -7 ps) and hold +5.9 ps; the flow-only scan_en path stood at -51.6 ps.

The detailed route ran uncapped at ten threads, ``make aoe_top-do-route AOE_THREADS=10``:

========= =========== ===============
Pass      Violations  Elapsed
========= =========== ===============
0         35,140      26 min 57 s
1         8,734       45 min 43 s
2         6,926       41 min 00 s
3         581         29 min 01 s
4         137         5 min 29 s
5 to 9    90, 23, 14, 14, 0   17 min
========= =========== ===============

The route ended with no violation after 2 h 45 min (peak 28.1 GB).
Its first passes left more violations than top-10b's (35,140 and 8,734 against 31,813 and 6,562), so spreading
the south band did not shorten the route; the count fell below top-10b's only from the fourth pass on.

aoe_slice with the flat budgets (slice-6)
-----------------------------------------

slice-6 is the partition rebuilt from synthesis with the port budgets of doc/constraints.rst (commit e8fbec2, with
hdr_valid at 680 ps), four threads beside top-13, in a build folder of its own.
After the tree, hold repair inserted 5,326 buffers (+7.9%; slice-5: 5,720), and global route had no overflow,
setup +0.04 ps and hold met with the 10 ps margin (296 more buffers).
The detailed route ended with no violation in 2 h 23 min at four threads (12,848, 2,604, 2,092, 110, 9, 0).
Its clock insertion is 267.1 ps at the slow corner (slice-5: 262.3 ps) and 154.3 ps at the fast corner.
