ECO on the routed partition
===========================

The ECO stage (flow/eco) takes a routed level, repairs what the sign-off parasitics leave, routes again only the
nets that the repair changed and takes the result through the flow's finish and GDS steps.
``make LEVEL-eco`` (flow/eco/eco.mk, once it is included after flow/flow.mk) reads build/LEVEL/6_final.odb with the
level's 6_final.spef and writes the new database set to build/LEVEL/eco (5_route.odb, 6_final.odb, .v, .spef, .gds);
AOE_ECO_SOURCE=5_route starts from the database before fill.
Margins and delay cells are the flow's own (HOLD_SLACK_MARGIN, SETUP_SLACK_MARGIN, SLEW_MARGIN, CAP_MARGIN,
AOE_HOLD_DELAY_CELLS), and a margin given on make's command line reaches the repair.
``AOE_ECO_MODE=vt`` replaces the repair and the route by swaps between threshold-voltage flavours, which keep every
wire (see Threshold-voltage swap below).

This record was written on copies of slice-5 in a scratch folder, two threads, on a machine whose other runs
held 37 to 39 GB of its 47 GB.

The earlier attempt
-------------------

The first ECO script (extraction, repair, legalization of new cells, the changed nets' wires destroyed, incremental
global route, detailed route) ran on a copy of slice-5's 5_route.odb.
Its hold repair added 51 buffers and it destroyed the wires of 384 nets, and the detailed router then counted
373,307 violations at 30% of its first pass.

The cause is the extraction that the script ran first, in the same session.
``extract_parasitics`` orders every net's wire for its RC network: all 28,931 wires of slice-5 were encoded anew,
and on 4,834 nets a segment was split at a junction into two pieces that overlap by one wire width, for example
net _00000_:

::

  before   W M3 76752 7362 76770 7992
  after    W M3 76752 7362 76770 7794
           W M3 76752 7776 76770 7992

The router reads each piece as a wire of its own.
The router's own check (``drt::check_drc_cmd``) over one window of 20 x 20 um (x and y from 30 to 50 um) of
slice-5's final database, fill removed, counted:

=================================== ==============
Database                            Violations
=================================== ==============
6_final.odb as read                 11
the same after extract_parasitics   31,347
=================================== ==============

The report of the 31,347 lists Rect Only and Short (10,000 of each), Min Area (5,761), end-of-line rules (2,698),
Metal Spacing (1,997), enclosure (596) and corner spacing (295).
The window is 5% of the die, so 373,307 by a third of the first pass is the count that the whole die gives.

The other questions that were open on that attempt were settled as follows.
The fill had been removed (``remove_fillers``) before the edits, and the incremental global route keeps the
guides of the nets it does not touch: on slice-5, ``global_route -start_incremental`` and ``-end_incremental``
around five destroyed wires left the guides of all 28,931 nets as they were.

Why a plain detailed route redoes a pass
----------------------------------------

The detailed router keeps a routed net's wire in its first three passes (its incremental mode, taken whenever any
net has a wire), but it still loads every such net into every worker of the pass, with its shapes, pins and checks.
Its first pass on a routed database therefore costs as much as a first pass from scratch, and it reports what
its checker finds in the routing it read back (the 11 in the window above, a few hundred over the die: 435 at 90%
of the pass that was tried).
Its later passes rip up whichever nets those violations name, untouched ones included.

The router is told nothing else about which nets changed: a net is routed again when it has no wire.

Recipe
------

The stage runs in three OpenROAD sessions.

The repair (flow/eco/eco.tcl, log 5_4_eco):

1. ``read_db`` of the routed database and ``remove_fillers``, before ``estimate_parasitics -global_routing``,
   and the level's SPEF with ``read_spef -corner`` for each corner; the layout is not extracted.
2. The level's SDC, read once with ``::clock_tree_built`` set, since its port budgets follow the extracted
   clock.
3. ``global_route -start_incremental``, ``repair_design``, ``repair_timing -setup`` and then ``-hold`` through the
   flow's own procedures.
4. ``detailed_placement`` with every unchanged cell LOCKED, PLACED again afterwards.
5. The nets to route again: new nets, nets whose pins changed, the nets of new, moved or resized cells, and nets
   left without a wire; their wires are destroyed, then ``global_route -end_incremental``.
   Each net's wire checksum is left on the net as a property for the comparison after the route.

The route (flow/eco/eco_route.tcl, log 5_5_eco_route), in a session without timing data:

1. Every net that kept its wire is handed to the router as special wiring with the same shapes, which it treats
   as a fixed obstacle; its guides are set aside and its wire is detached meanwhile.
   Nets with M1, M2 or a V1 or V2 cut within 50 nm of a pin to be routed are left as routed nets, which the
   router may move.
2. The database's pin-access catalog is cleared.
3. ``detailed_route -single_step_dr``, one pass over the die in the incremental mode (``drt::step_dr``), then the
   router's own repair passes, which visit only the tiles that have violations, until none is left.
   Every pass uses workers of 14 gcells and eight tries a worker, with the repair passes' costs.
4. The held nets back (special wiring removed, wire attached, guides restored), the wire checksums compared,
   ``filler_placement``, ``global_connect``, and 5_route.odb written.

Then the flow's finish (``do-finish``: 6_final.odb, .def, .v and the extracted .spef), the timing of the result
against its own SPEF at each corner (flow/eco/eco_timing.tcl, log 6_eco_timing), and ``do-gds``.

Test edit
---------

slice-5 is clean at sign-off, so the test repairs hold to the flow's own margin of 10 ps on the extracted
parasitics, which the flow had met on its estimates.
At the fast corner 178 endpoints lie below 10 ps and 7,085 below 25 ps; a trial at 25 ps had inserted over
1,500 buffers when it was stopped.
The test ran with slice-5's own constraints (flow/sdc/aoe_slice.sdc at 7c20d3c): the SDC of 26c6c14 and e8fbec2
gives inputs such as rd_data 740 ps of the period, and slice-5 then misses setup by 51.2 ps at rd_data[57].

The stage ran end to end on the copy in 38 min 21 s with a peak of 5.3 GB (``/usr/bin/time`` over make):

::

  make aoe_slice-eco AOE_THREADS=2 AOE_SDC_aoe_slice=<flow/sdc/aoe_slice.sdc of 7c20d3c>

The repair found 178 endpoints with hold violations and inserted 181 hold buffers, with no setup violation and
nothing for repair_design; 365 nets were to be routed again (182 new ones, 182 whose pins or cells changed, and
one that the hold repair had left with its pins as before but without a wire):

::

  [INFO RSZ-0046] Found 178 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 181 hold buffers.
  eco: 365 nets to route again
  eco route: 27780 nets held, 968 left to the router, 365 to route, 0.3 min

Timing, worst slack on the level's SPEF before and on the result's own extraction after, each corner read into
its own SPEF:

=========================== ============ ============ =====================
                            Before       After        Sign-off of slice-5
=========================== ============ ============ =====================
Setup, slow                 +16.3 ps     +16.1 ps     +15.8 ps
Hold, slow                  +21.5 ps     +23.9 ps
Setup, fast                 +175.5 ps    +175.4 ps
Hold, fast                  +4.8 ps      +5.1 ps      +4.8 ps
Hold endpoints below 10 ps  178          4
Slew and load violations    0 and 0      0 and 0
=========================== ============ ============ =====================

The worst hold endpoint after the ECO, u_lookup.g_open[3].entry[17]$_DFF_P_/SI at +5.1 ps, is the one on the net
that the repair left without a wire: the repair did not raise it, so the worst figure moved by 0.3 ps only.

The detailed route ended clean:

========================== =========== ============ =============
Pass                       Violations  Elapsed      Peak memory
========================== =========== ============ =============
pin access                             10 min 10 s  1.1 GB
first pass (whole die)     196         9 min 4 s    5.1 GB
repair, whole die          52          10 min 11 s  5.2 GB
repair, guide tiles        1           48 s
repair, guide tiles        1           2 s
repair, stubborn tiles     0           1 min 41 s   5.2 GB
========================== =========== ============ =============

The first pass starts at no violation and reports 196 at its end; slice-5's own first pass from scratch counted
12,930.
Wires against the source, by checksum of each net's shapes:

===================================================== ========
Nets                                                  Count
===================================================== ========
held as fixed wiring, wire unchanged                  27,780
left to the router near the pins, wire unchanged      906
left to the router near the pins, routed again        62
routed again (pins or cells changed, or wire lost)    183
new                                                   182
===================================================== ========

So 28,686 of slice-5's 28,931 nets kept their wires and 245 changed.
The rest of the stage took under 2 min for the repair, 3 min for the flow's finish (fill copy, final report,
extraction, drop analysis), 1 min for the timing of the result and 10 s for the GDS.
At eight threads slice-5's own detailed route took 1 h 16 min (9 h 14 min of processor time); the ECO's route took
33 min at two threads (about 62 min of processor time), a third of it in pin access.

Traps met on the way
--------------------

Each of these stopped or spoiled a trial run; the scripts now avoid them.

- Fillers removed after ``estimate_parasitics`` leave the estimator with pending changes, and ``repair_design``
  and ``repair_timing`` then stop with EST-0104 (inconsistent parasitics state).
- A special net that keeps its guides stops the router in guide loading (DRT-0218, "Guide is not connected to
  design"); the held nets' guides are set aside and put back after the route.
- With held nets special, the router's write-back crashed (SIGSEGV in dbITerm::setAccessPoint) on the access
  points that the database held; clearing the catalog first cures it.
- The write-back destroys the wire of every net, special or not: in a trial without the detach all 28,876 held
  nets came back without a wire, which the checksum comparison reported.
- With every net held and the router's stock first pass (three tries a worker, no marker cost), the first pass left
  276 violations; 153 of its 212 shorts, spacing and end-of-line markers on M2 and M3 sat at a pin of a rerouted
  net, and nets near those pins now stay routable.
- With the router's stock workers of 7 gcells the first pass held 8 GB after a fifth of the die, which a machine
  with 9 GB free could not give it; workers of 14 gcells keep it at 5.2 GB.
- The repository's SDC (26c6c14 and e8fbec2) is newer than slice-5: the test used the SDC of slice-5's commit, and
  the stage takes another through AOE_SDC_aoe_slice on make's command line.

Open items
----------

- No sign-off run was made on the ECO's GDS and database, so drc, lvs and the sign-off slack of the result are
  unchecked.
- The router's own checker (``drt::check_drc_cmd``), run on the written database with every net routable, counts
  more markers than on slice-5 in two of four 20 x 20 um windows (26 against 21 at x 60 to 80, y 40 to 60 um;
  36 against 32 at x 75 to 95, y 55 to 75 um; the same 13 and 11 in the other two): end-of-line keep-out and
  corner spacing on M4 between nets that the ECO routed again and nets whose wires it kept.
  The router saw the held nets only as fixed wiring, and whether it misses those rules against fixed wiring or the
  markers are read-back findings like the 11 in the clean database was not settled.
- Pin access takes a third of the route; it is the router's own and ran over the whole die.
- The stage was tried on aoe_slice only.
- The times were taken with other flow runs on the machine (load 6 to 15 on 15 cores).

On the top
----------

An earlier state of the stage was tried on top-13 (runs/closure.rst, Sign-off of top-13) with 5 ps of setup and
4 ps of hold margin: repair_design stopped with RSZ-0074 (a global route that reached 7 of 8 pins), the repair
swapped 26 cells' threshold voltage and added 15 hold buffers, and the incremental global route ended with
GRT-0116 (congestion), so the repair made no ECO database on the top (the threshold-voltage swap below did).
The repair mode is not a step of make signoff, which runs the threshold-voltage swap below.

Threshold-voltage swap
----------------------

On ASAP7 the R, L and SL flavours of a cell differ only in their implant layers: outline, pin shapes and metal
obstructions are the same, so a routed database takes a swap between flavours without a change to any wire.
``make LEVEL-eco AOE_ECO_MODE=vt`` uses this in place of the repair and the route (flow/eco/eco_vt.tcl, log
5_4_eco_vt), then runs the finish, the timing of the result and the GDS as the default mode does.

1. The routed database is read as it is, fill and wires included, with the level's 6_final.spef for each corner
   and the level's SDC with ``::clock_tree_built`` set.
2. Setup: for each endpoint below SETUP_SLACK_MARGIN, the cells on its worst path (launch pin to endpoint, the
   clock network left out) are tried one at a time, endpoint first, each one flavour faster (R to L, L to SL) by
   ``replace_cell``.
   A swap is kept if the sum of the setup misses below the margin falls, the sum of the hold misses below
   HOLD_SLACK_MARGIN does not rise, and the hold slack at every data pin of the cell stays at or above the hold
   margin; otherwise the cell goes back.
   The worst path is read again after each kept swap, until the endpoint meets the margin or no cell on its path
   helps.
3. Hold: the same for each endpoint below HOLD_SLACK_MARGIN, one flavour slower (SL to L, L to R), with setup and
   hold exchanged in the test. No buffer is inserted.
4. A flavour on DONT_USE_CELLS is not taken, except the delay cells of AOE_HOLD_DELAY_CELLS in the hold pass, as
   in the repair, and the flavours of a cell whose own master matches the same pattern: the list bars the scan
   flops (SDF*) only from synthesis's choice, and the flow swaps them in itself.
   Cells marked dont-touch are left alone.
5. Every instance's master, location, orientation and placement status and every net's pins and wire checksum
   are recorded after reading and compared before writing. An instance that moved, turned or took a master of
   another outline, pin shapes or routing obstructions, and a net whose pins or wire changed, stop the stage with
   FLW-0967.
6. 5_route.odb and 5_route.sdc are written to build/LEVEL/eco for the finish.

The margins default to 5 ps of setup and 4 ps of hold in this mode, the values of the earlier trial on the top,
and SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN on make's command line replace them.
Each trial swap is timed on extracted wires: ``replace_cell`` between flavours keeps the nets' SPEF
(``report_parasitic_annotation`` counted the same 965 drivers without parasitics before and after a swap).

tests/cases/eco_vt_bad/run.sh runs the layout check on a toy block of three cells and two routed nets in about a
second.
It passes a swap from R to L and from L to SL, and stops with FLW-0967 on each of five bad inputs:

=================== ====================================================================================
Case                Line of the check
=================== ====================================================================================
other_footprint     instance u_first went from INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R, another footprint
moved               instance u_second moved from 2160 1080 R0 PLACED to 2376 1080 R0 PLACED
flipped             instance u_second moved from 2160 1080 R0 PLACED to 2160 810 MX PLACED
wire                net second_out changed its wire
pins                net first_out changed its pins
=================== ====================================================================================

On the top
~~~~~~~~~~

The mode ran on a copy of top-13 (6_final.odb, .spef and .sdc of its last routed run, slice-5's views):

::

  make aoe_top-eco AOE_BUILD=<copy> AOE_THREADS=2 AOE_ECO_MODE=vt

It took 10 min 5 s end to end with a peak of 3.1 GB (``/usr/bin/time`` over make), 3 min 45 s of it in the swap
session.
The level's SPEF read the sign-off figures closely before the swap (setup -17.2 ps against sign-off's -17.2 ps,
hold -2.5 ps against -2.8 ps):

::

  eco vt: 38 endpoints below 5 ps (max), 124.8 ps below in all
  eco vt: 38 swaps for max, 0.0 ps below 5 ps left
  eco vt: 15 endpoints below 4 ps (min), 36.4 ps below in all
  eco vt: 16 swaps for min, 7.6 ps below 4 ps left
  eco check: 53 instances swapped, every place, footprint, pin and wire as before

Worst slack on the level's SPEF before and on the result's own extraction after (6_eco_timing):

=========================== ============ ============
                            Before       After
=========================== ============ ============
Setup, slow                 -17.2 ps     +5.1 ps
Hold, slow                  +4.8 ps      +18.7 ps
Setup, fast                 +214.7 ps    +214.7 ps
Hold, fast                  -2.5 ps      -0.5 ps
Slew and load violations    0 and 0      0 and 0
=========================== ============ ============

The setup swaps were 30 from R to L and 8 from L to SL, mostly AO21, OA21 and OA211 cells on the issue unit's
request and completion paths and buffers ahead of the partitions' rd_data and the merge macros' raddr_in.
The hold swaps were 15 from L to R, the input buffers behind link_req_hdr, link_wr_data and mem_rd_valid, and one
hold buffer from SL to L and then to R, so 53 cells changed.
The SLVT count rises by 7 cells, far inside the bound of the slvt check.

The hold miss left at the fast corner (-0.55 ps) is the scan path from u_issue.completion_record[16]$_DFF_P_
through hold25002 into u_issue.g_slice[0].u_record_queue.g_entry[3].data[82]$_DFF_P_/SI.
The hold buffer was already R, and the launch register is an SDFHx1, which the dont-use list (SDF*) kept from
being swapped in that run.
In a separate session on the result, that register as SDFHx1_ASAP7_75t_R raised the worst hold through it to +11.5 ps,
with +18.5 ps of setup at its own D pin; the mode now takes the flavours of a cell that is already on the list,
which lets it make that swap (not run again on the copy).

No sign-off run was made on the result, so its drc, lvs and sign-off slack are unchecked.
The layout check ran on 5_route.odb before the finish, not on 6_final.odb, and the mode was tried on the top only.

Margin at the partitions' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty view carries none of the SDC's derates on the partition's own clock and data, so the top
reads paths into and out of a partition optimistic against flat timing.
On top-15 after the swap above, ``make check-flat-timing`` missed setup by 35.4 ps on the return path into
u_slice3/rd_data_q[10], where the top's own timing read +6.3 ps at the partition's pin; on the five worst such paths
the two readings differed by 41.7 to 46.4 ps (runs/closure.rst, The top on slice-6's views).
``AOE_ECO_BLOCK_MARGIN`` adds a setup margin, on top of SETUP_SLACK_MARGIN, to paths that end at an input of a
block named in AOE_ECO_BLOCK_MASTERS (aoe_slice) and to paths that pass through one of its outputs; make signoff sets
it to 50 ps.
Each of the two extra passes runs the same swap loop over its own set of endpoints, and its cost counts only the
paths of that set, while the hold test stays global.

On top-15's routed database (the route's own SPEF, a build folder of its own, four threads), one session:

::

  eco vt: 44 endpoints below 5 ps (max), 285.8 ps below in all
  eco vt: 44 swaps for max, 1.2 ps below 5 ps left
  eco vt: 1456 input and 1104 output pins of aoe_slice with 50 ps more setup margin
  eco vt: 86 endpoints below 55 ps (max), 1216.3 ps below in all
  eco vt: 149 swaps for max, 83.7 ps below 55 ps left
  eco vt: 320 endpoints below 55 ps (max), 6704.0 ps below in all
  eco vt: 443 swaps for max, 2.2 ps below 55 ps left
  eco vt: 9 endpoints below 4 ps (min), 28.1 ps below in all
  eco vt: 9 swaps for min, 0.0 ps below 4 ps left
  eco after, slow: worst setup 5.8 ps, worst hold 5.0 ps
  eco after, fast: worst setup 222.2 ps, worst hold 4.4 ps
  eco check: 343 instances swapped, every place, footprint, pin and wire as before

The swap counts are cumulative: 452 swaps changed 343 cells, since some cells went two flavours (R to L to SL).
The session took about 25 minutes, against under 4 without the extra passes.
A first form of the margin covered the partitions' inputs only; flat setup then came to -11.2 ps, on the top's
own registers behind the partitions' outputs (u_issue.request_line[8]).
The hold pass still tests setup against SETUP_SLACK_MARGIN alone, so a hold swap could take back some of the
margin at a partition pin; its nine swaps here were on input-port paths of the link ingress.

Clock, flat-path and reroute modes
----------------------------------

Three more modes take the top from its threshold-voltage swap to sign-off.
make signoff runs each of them once, in this order, after a second threshold-voltage swap where the clock mode
has moved the clock (scripts/signoff.sh).

``AOE_ECO_MODE=clock`` (flow/eco/eco_clock.tcl, log 5_4_eco_clock) reads the routed top at the slow corner alone
on its own SPEF.
The tree's trim stages were placed on placement estimates with the clock wires on M5, while the router takes most
clock wire on M2 to M4 (rel-7: 8.8, 10.7 and 8.9 mm against 4.8 mm on M5), so the wide gated branches come out
later than their estimate.
For each tap whose every branch has its latest sink over AOE_ECO_CLOCK_CEILING (590 ps), and then for each clock
gate still over it, trim stages are taken out nearest first until the extraction's arrival says the branch is
under, and the stage's load goes to the stage's input net.
A leaf net with a clock pin over AOE_ECO_CLOCK_SLEW (58 ps at the slow corner), and the tree net above a leaf whose
registers stay over the ceiling where the leaf buffer's input is over that slew, get a copy of their buffer on the
same input, placed at the middle of the half of the loads away from it, which then drives that half.
Every decision is taken on the extraction before the netlist changes.
The new and changed nets are routed as in the repair mode.

``AOE_ECO_MODE=path`` with AOE_ECO_PATH_CELLS also takes the cells that the flat timing check lists in its
slow_func.path_cells: the top-level drivers on every slow setup path below 3 ps through the partitions' netlists
(scripts/check_flat.tcl).
The top's own timing reads the partitions through their views, which meet the top's wires differently, and on rel-8
two flat endpoints missed while the top's own timing passed them.
Before rel-8 the mode passed its margin in seconds where sta takes picoseconds, so it took only endpoints below
zero.

``AOE_ECO_MODE=reroute`` (flow/eco/eco_reroute.tcl) reads the violations.txt of sign-off's routing check,
destroys the wires of both nets of each marker (a marker against an instance's pin names the instance, which is
left as it is) and routes them with no net held (AOE_ECO_HOLD=0), so that the router checks every wire around
them.
An ECO route that holds the untouched nets as special wiring can leave end-of-line and spacing markers against
them that its router does not report: on rel-8 the clock mode and the second swap, both routed with held nets,
left 30 routing markers and 12 M4 spacing markers in sign-off's drc.
