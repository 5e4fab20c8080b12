Closure after the first full pass
=================================

The first whole sign-off runs (slice-5 and top-10b, runs/signoff.rst) left the top with misses in nine checks.
This record takes them by class, in the order in which they block each other.
Each entry gives what was read, the cause, the fix and the figures before and after.

Wire estimates against extraction
---------------------------------

The top's global-route estimate had met the 106 endpoints that sign-off missed by up to 48.8 ps on the merge
macros' read data into the partitions.
On top-10b's global-route database, the flow's estimate was compared with sign-off's extracted slack on 40 of
sign-off's 200 worst setup endpoints (every fifth), with the platform's layer figures scaled:

=================================== ============ ============ ============
Scale (resistance, capacitance)     Best          Median       Worst
=================================== ============ ============ ============
1.0, 1.0 (the platform's)           +0.8 ps      +35.7 ps     +65.7 ps
1.0, 1.2                            -50.8 ps     -17.4 ps     +3.1 ps
1.3, 1.2                            -82.9 ps     -38.1 ps     -14.7 ps
=================================== ============ ============ ============

A positive figure is an optimistic estimate (flow slack minus sign-off slack).
On the worst path every net carried 11 to 21% more load extracted than estimated (the last, a BUFx2 into
u_slice3/hdr_cmp_data[60], 38.0 fF against 31.3 fF), and the flow had left an INVx1 driving 13.9 fF at 213 ps of
slew behind the macro's rdata_out.
The top now scales the capacitance of signal wires by 1.2 in its estimates (flow/aoe_top/set_rc.tcl, read
through LAYER_PARASITICS_FILE), and keeps the platform's resistance.
The estimate is then at most 3.1 ps optimistic on those endpoints.

The south edge band
-------------------

Of the 302 violations that top-10b's capped route left, 118 stood at x 170 to 225 um, y 0 to 25 um.
Cell area per 20 x 12 um box along the south edge on the global-route databases:

============== ========== ========== ========== ========== ========== ==========
x (um)         105-125    125-145    145-165    165-185    185-205    205-225
============== ========== ========== ========== ========== ========== ==========
top-10b        4%         19%        42%        51%        86%        69%
top-13         38%        61%        50%        39%        41%        19%
============== ========== ========== ========== ========== ========== ==========

The memory pins stood bus by bus, so mem_rd_data's 512 inputs filled the east third of the span, and behind
them the return-data registers with 506 hold cells in the one box (496 of them on u_issue.return_data D pins).
The minimum input delay of the memory inputs is the specification's (0 ps), so the hold cells stay.
Each memory bus is now spread over the whole span (aoe_spread_buses in flow/hooks/pins.tcl), which brought the
densest box from 86% to 61%.

Partition port budgets
----------------------

scripts/port_budgets.py reads the top's share of every path into and out of each partition copy from the flat
design (top-10b with slice-5, both netlists and SPEF) and gives each port group the input and output delays
that make the partition's own timing as strict as flat timing (doc/constraints.rst, Port budgets from flat
timing).
Its figures, before margin:

::

  group                  dir   pins      max      min  worst pin (max)
  hdr_addr               in     196    751.9     45.9  u_slice1/hdr_addr[43]
  hdr_cmp_data           in     256    810.5    102.5  u_slice3/hdr_cmp_data[60]
  hdr_operand            in     256    778.0     38.5  u_slice1/hdr_operand[8]
  hdr_valid              in       4    752.8    122.2  u_slice0/hdr_valid
  rd_data                in     256    770.9     89.8  u_slice2/rd_data[29]
  cmd_valid              out      4    757.9   -132.5  u_slice2/cmd_valid
  cpl_valid              out      4    823.7    -97.4  u_slice0/cpl_valid

Several groups need more than the 60% (565 ps) that the plan gave the top, and more than the partition can
leave above 740 ps.
The partition took the budgets in run slice-6a, whose global route missed setup by 48 ps on one path only:

::

  Startpoint: hdr_valid (input port clocked by clk)
  Endpoint: u_lookup.buffer_count[1]$_SDFF_PN0_
                      740.0 1028.0 v input external delay
       6    5.9   14.0   26.9 1085.7 v input597/Y (BUFx12f_ASAP7_75t_SL)
       1    1.4   23.8   34.2 1138.2 v _31698_/Y (OR4x1_ASAP7_75t_SL)
                               -48.0   slack (VIOLATED)

Every other input group kept 20 ps or more (hdr_cmp_data +40.3 ps, rd_data +84.4 ps), and the four control
outputs at 740 ps kept 42 ps or more.
hdr_valid now takes 680 ps, and slice-6a was stopped in its detailed route to start slice-6 with that budget.
The minimum input delays removed 340 of the partition's hold buffers after the tree (5,380 against 5,720),
since most of them sit on its own scan paths.

Scan chain order
----------------

Sign-off's equiv and rtl compared the 32 partition scan_in pins as macro inputs, since the stitch had rewired
them to the top's lockup latches.
Each chain now runs from the top's scan_in port into the partition's segment, as the RTL wires it, then through
a lockup latch on the partition's clock pin and the top's share to the scan_out port, so only the nets into the
scan_out ports differ from the RTL, and [[inserted]] lists those.
On top-13's placement the stitch gave 32 chains of 1,071 to 1,072 flops.
The top's scan_in ports then reach no top flop, which also removes the two func hold misses at top SI pins.

Reset pins in shift mode
------------------------

The shift SDC timed rst_n and ring_rst_n as ordinary inputs, and sign-off found a hold miss of 50.9 ps from
ring_rst_n into u_ring_reset_sync.stage1.
They are asynchronous in every mode, so they take the func exception there too (a 941 ps bound and no hold
requirement), which needs no delay cell.

Synchronizer placement and clock slew
-------------------------------------

u_ring_reset_sync.stage1 stood at x 3.3 um beside the ring_rst_n pin, 100 um from the rest of ring_clk's
leaves, and its clock pin had 96.8 ps of slew at sign-off.
The global placement hook now puts each synchronizer's first stage at its second stage before the stitch.

Slew after timing repair
------------------------

On top-13's global route, repair_design left no violation, but timing repair and the legalization after it left
244 pins over the 320 ps slew limit, the SE pins of the scan_en tree at up to 453 ps (a BUFx5 driving 82 SE
pins over 30 x 11 um).
repair_design now runs once more at the end of the stage (flow/hooks/global_route.tcl): 74 nets within the 30%
margin, 23 buffers, none over the limit after it.

Sign-off of top-13
------------------

``signoff run signoff/aoe_top.toml -j 8 --record`` on top-13 (flow of 6eae637, with slice-5's views) took 43
minutes and ended:

::

  SIGNOFF FAIL aoe_top (not signed off): 22 passed; failed: rtl, routing, drc, lvs, electrical; open: slack,
  clocks; not applicable: frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row aoe_top:routing: remove the row

The five failures were the pending rows of top-10b with nothing left under them: routing, drc (119 of 594 windows),
lvs, electrical and rtl passed every item, and equiv passed, so those rows are gone.
What is left:

::

  fail setup/func/SS: -0.017232 ns (at least 0), u_issue.return_tag[4]$_DFF_P_/QN to u_slice3/rd_data[14];
       7 of 23356 endpoints miss, by 0.03835 ns in all
  fail hold/func/FF: -0.002809 ns (at least 0), link_req_hdr[192] to u_ingress.entry_lane[842]$_DFF_P_/D;
       4 of 23352 endpoints miss, by 0.006672 ns in all
  fail port_skew/func/SS/clk: 0.048983 ns (at most 0.04705), u_ingress.beat_data[105]$_DFF_P_/CLK at 0.5481,
       mean 0.4991; 45 of 3400 port registers over

=========================== =================== ===================
Figure                      top-10b             top-13
=========================== =================== ===================
Setup, worst                -48.8 ps (106)      -17.2 ps (7)
Hold, worst                 -50.9 ps (shift)    -2.8 ps (4)
Pins over the slew limit    209 (slow)          0
Clock slew, worst           96.8 ps             within 60 ps
Port register skew          38.4 ps             49.0 ps (limit 47.05)
Router violations           302                 0
drc, lvs                    21 markers, 18      clean
equiv, rtl                  32 scan_in pins     pass
Power on the workload       361.4 mW            361.6 mW
=========================== =================== ===================

The port register skew is new: with the memory pins spread, the link ingress registers at the north end came
later on their branches than before, and 45 of them stand more than 47 ps from the mean.
The mutants check passed with one control survivor, 102, which doc/verification.rst shows to be equivalent.

The ECO stage (flow/eco, not yet part of make signoff) was tried on top-13 with 5 ps of setup and 4 ps of hold
margin: its repair read 38 setup and 15 hold endpoints under the margins on the extracted layout, swapped 26
cells' threshold voltage and added 15 hold buffers, but repair_design stopped (RSZ-0074, a global route that
reached 7 of 8 pins) and the incremental global route ended with GRT-0116 (congestion), so no ECO database was
made.

Own checks on top-13
--------------------

``make -k checks`` on top-13 with slice-5 (final netlists and SPEF):

::

  PASS scan-shift: 32 of 32 chains shift after exactly their length (1071 to 1072 flops) with the expected inversion
  PASS x-reset: 0 of 1801 samples of 9 control outputs unknown, in reset from 80 ns and for 200 clk cycles after release
  FAIL flat-timing: setup WNS -0.076 ns (slow), hold WNS -0.009 ns (fast), func and shift
  PASS slvt: 17818 of 173826 cells SLVT flat (4 copies of aoe_slice), 10.3%, bound 28%
  PASS utilization: 68.5% of the core in standard cells and macros, bound 70%
  FAIL clock-flat: slow skew 118 ps over 100; bounds 595 ps and 100 ps

The flat clock reads 469.6 to 587.1 ps at the slow corner (mean 516.3 ps) and 296.5 to 368.6 ps at the fast
corner (skew 72.1 ps); top-10b read 563 and 99 ps.
The latest sinks are the link write-data registers u_ingress.beat_data behind their clock gate, the same
registers that break the port register skew at sign-off, and the earliest are in u_slice3.
The trunk's taps are trimmed on estimated wires (flow/aoe_top/trim.tcl), which now carry 1.2 times the
platform's capacitance, while the tree below them is built on the platform's clock wire figure; that branch is
the place to look first.

The worst flat path is still the return path into the partitions' rd_data registers, now 75.6 ps short (top-10b:
121.7 ps), of which 115 ps are slice-5's four input hold buffers that slice-6's minimum input delay removes.

The same check on top-13's netlist with slice-6's (``make check-flat-timing CHECK_SLICE_NETLIST=... CHECK_SLICE_SPEF=...``
pointed at slice-6; the ports are the same, but the top was not built on slice-6's views) judges the new budgets:

::

  FAIL flat-timing: setup WNS -0.009 ns (slow), hold WNS -0.005 ns (fast), func and shift
  setup func slow: WNS -0.009 ns, TNS -0.046 ns
    u_issue.performed_valid$_SDFF_PN0_/D slack -9.410 ps
    u_merge.u_mask.u_macro/raddr_in[2] slack -8.749 ps
  hold func fast: WNS -0.005 ns, TNS -0.022 ns
    u_ingress.entry_lane[842]$_DFF_P_/D slack -5.388 ps
    u_ingress.beat_data[506]$_DFF_P_/D slack -5.199 ps

=================== ====================== ======================= =======================
Flat timing         top-10b with slice-5   top-13 with slice-5     top-13 with slice-6
=================== ====================== ======================= =======================
Setup WNS, TNS      -121.7 ps, -21.25 ns   -75.6 ps, -5.62 ns      -9.4 ps, -0.05 ns
Hold WNS            -47 ps (shift)         -9 ps                   -5.4 ps
=================== ====================== ======================= =======================

Every path into a partition now meets flat; what is left are the top's own misses that sign-off also shows
(u_slice0/cmd_kind[1] into the merge macros' read addresses and performed_valid, and the hold of three link input
registers).

A top on slice-6's views (top-14)
---------------------------------

top-14 is the top rebuilt from synthesis on slice-6's views with the flow of top-13 (three threads, beside
top-13's sign-off), taken to global route only.
Its trunk was balanced to slice-6's insertion (267.1 ps).
The global route had no overflow after 6 extra passes (37.6% of the tracks) and, read as sign-off reads it (scan_en
at 0, the estimate with 1.2 times the wire capacitance), setup +0.7 ps and hold +2.4 ps after 374 hold buffers,
with no pin over the slew limit.
Its detailed route, sign-off and own checks are the next run; the hold repair after its tree stopped at -55.5 ps
(u_ingress.entry_lane[147]), which the repair at global route then closed.

The top on slice-6's views (top-15)
-----------------------------------

top-15 is top-14 again from the tree step, with the late clock gates moved ahead of their taps (commit 2c18d29,
runs/clock_tree.rst), on slice-6's views.
The tree step took 7 min 47 s and the global route 18 min 25 s at eight threads; the global route had no
overflow, and the port registers of clk stood 534.2 to 574.7 ps at the slow corner (none more than 47 ps from
the mean).
The detailed route ran uncapped at ten threads in 2 h 05 min (top-13: 2 h 52 min) to no violation:

::

  Number of violations = 31894.   (first pass; top-13: 35140)
  Number of violations = 6811.
  Number of violations = 5345.
  Number of violations = 223.
  Number of violations = 8.
  Number of violations = 1.
  Number of violations = 1.
  Number of violations = 0.

The routed database read on its own SPEF (the ECO stage's first lines) missed setup by 8.8 ps and hold by
3.3 ps at the slow corner (+0.2 ps at the fast corner), with no slew or load violation.

Threshold-voltage ECO
~~~~~~~~~~~~~~~~~~~~~

``make aoe_top-eco AOE_ECO_MODE=vt`` (runs/eco.rst) then made 44 cells faster for setup and 9 slower for hold,
every wire kept, in 10 min 39 s with the finish and GDS:

::

  eco vt: 44 endpoints below 5 ps (max), 285.8 ps below in all
  eco vt: 9 endpoints below 4 ps (min), 28.1 ps below in all
  eco check: 53 instances swapped, every place, footprint, pin and wire as before
  eco after, slow: worst setup 3.8 ps, worst hold 5.0 ps
  eco after, fast: worst setup 222.2 ps, worst hold 4.4 ps

``signoff run signoff/aoe_top.toml`` on that result passed 27 checks, drc, lvs, equiv, rtl, gatesim, mutants,
electrical and routing among them.
Slack (setup +3.8 ps, hold +4.3 ps) and clocks (port register skew within its bound) failed only on their pending
rows of top-13, and record on the figures of top-13 in runs/signoff.csv.
The own checks on it passed but for flat timing:

::

  PASS scan-shift: 32 of 32 chains shift after exactly their length (1071 to 1072 flops) with the expected inversion
  PASS x-reset: 0 of 1801 samples of 9 control outputs unknown, in reset from 80 ns and for 200 clk cycles after release
  FAIL flat-timing: setup WNS -0.035 ns (slow), hold WNS 0.004 ns (fast), func and shift
  PASS slvt: 17659 of 172396 cells SLVT flat (4 copies of aoe_slice), 10.2%, bound 28%
  PASS utilization: 68.3% of the core in standard cells and macros, bound 70%
  PASS clock-flat: slow insertion 545 ps skew 78 ps, fast insertion 346 ps skew 56 ps; bounds 595 ps insertion, 100 ps skew

Flat timing and the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat misses were the return path into the partitions' rd_data registers, up to 35.4 ps
(u_issue.return_tag[3] into u_slice3/rd_data_q[10]).
The top read the same paths at the partitions' pins with slack to spare:

=============================== ================== ==================
Endpoint                        Top (Liberty view)  Flat
=============================== ================== ==================
u_slice3/rd_data[10]            +6.3 ps             -35.4 ps
u_slice2/rd_data[37]            +15.4 ps            -27.9 ps
u_slice3/rd_data[12]            +20.5 ps            -25.9 ps
u_slice3/rd_data[14]            +19.3 ps            -23.7 ps
u_slice3/rd_data[1]             +15.4 ps            -21.2 ps
=============================== ================== ==================

The view carries none of the SDC's 5% derate on the partition's clock and data (write_timing_model sets the
derates aside, doc/integration.rst), and flat timing also derates the clock path inside the partition against the
top's launch clock; the two readings differ by 41.7 to 46.4 ps on these paths.
The ECO stage therefore takes a second setup margin on paths that end at a partition's input or start at its
output (AOE_ECO_BLOCK_MARGIN, 50 ps in make signoff, over the 5 ps of every endpoint).
With the margin on the partitions' inputs alone, flat setup came to -11.2 ps, now on the top's own registers
behind the partitions' outputs (u_issue.request_line[8]); the margin on both sides is the stage that make
signoff runs.

With the margin on both sides (make signoff's ECO, from the routed database again: 443 swaps for setup, 9 for hold,
343 cells changed, 30 min) sign-off and every own check passed:

::

  SIGNOFF PASS aoe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=361.92 period_ns=0.941 setup_slack_ns=0.005264 hold_slack_ns=0.004255 ...
  PASS flat-timing: setup WNS 0.006 ns (slow), hold WNS 0.004 ns (fast), func and shift
  PASS clock-flat: slow insertion 545 ps skew 78 ps, fast insertion 346 ps skew 56 ps; bounds 595 ps insertion, 100 ps skew
  PASS slvt: 17848 of 172396 cells SLVT flat (4 copies of aoe_slice), 10.4%, bound 28%

=========================== ================== ====================== ======================
Figure                      top-13             top-15, first ECO      top-15, final ECO
=========================== ================== ====================== ======================
Setup, sign-off             -17.2 ps           +3.8 ps                +5.3 ps
Hold, sign-off              -2.8 ps            +4.3 ps                +4.3 ps
Port register skew          49.0 ps (fail)     within 47.05 ps        within 47.05 ps
Flat setup, hold            -75.6 ps, -9 ps    -35.4 ps, +4.3 ps      +6.3 ps, +4.3 ps
Flat clock skew, slow       117.6 ps           78 ps                  78 ps
Router violations           0                  0                      0
Power on the workload       361.6 mW           361.9 mW               361.9 mW
=========================== ================== ====================== ======================

Sign-off ran with ``--record``, so runs/signoff.csv holds top-15's figures; the run was made on the database in
build/ and not from a clean checkout.

Run time
--------

Stage times of this pass's runs, from the flow's logs (``Elapsed time``) and the sign-off lines:

=============================================== ============ ============ =================================
Step                                            Threads      Time         Run
=============================================== ============ ============ =================================
aoe_slice, synthesis to global route            4            15 min       slice-6
aoe_slice, detailed route                       4            2 h 29 min   slice-6
aoe_slice, fill, report, GDS, views             4            about 15 min slice-6
signoff run signoff/aoe_slice.toml              4            22 min       slice-6
aoe_top, synthesis to global route              10           40 min       top-13
aoe_top, detailed route                         10           2 h 52 min   top-13
aoe_top, fill, report, GDS                      10           about 7 min  top-13
signoff run signoff/aoe_top.toml                8            43 min       top-13
make -k checks                                  2            about 16 min top-13 with slice-5
aoe_top, tree step                              8            7 min 47 s   top-15
aoe_top, global route                           8            18 min 25 s  top-15
aoe_top, detailed route                         10           2 h 05 min   top-15
aoe_top, fill, report, GDS                      10           about 7 min  top-15
aoe_top, threshold-voltage ECO, finish, GDS     8            10 min 39 s  top-15, 5 ps margins only
aoe_top, the same with the partitions' margin   4            30 min       top-15, make signoff's ECO
signoff run signoff/aoe_top.toml                8            39 min       top-15, first ECO
make -k checks                                  3            14 min       top-15 with slice-6
make handoff (views and read-back, both levels) 2 sessions   7 min        top-15 with slice-6
make handoff (views and read-back, both levels) 2 sessions   12 min 55 s  rel-1, in its checkout, beside CI
=============================================== ============ ============ =================================

Run one after the other as ``make signoff`` does, the steps of slice-6 and top-15 (with the top's ECO) add up to
about 7 h 40 min with the partition's route at four threads, and about 6 h 25 min with it at ten (slice-5's took
1 h 16 min there); both are over the five hours that a clean-checkout ``make signoff`` should take, and the two
detailed routes are most of it.
The ECO with its margin at the partitions' pins took 30 min end to end on top-15 (the swap session 25 min).
The partition's route ran at four threads beside the top's; at ten threads slice-5's took 1 h 16 min.
Every run here pinned its thread count (AOE_THREADS, -j).

Clean-checkout runs
-------------------

``make release`` (``make signoff`` with both sign-offs under ``--release``) was run twice from a fresh clone, with
build/ linked to an empty folder, at the thread counts that scripts/signoff.sh pins (partition flow 15, partition
sign-off 4 beside the top's flow to global route at 11, the top's detailed route and ECO at 14, the top's sign-off
at 12 beside the own checks).
Times are those of the run's summary (build/signoff_run/summary.txt) and of the flow's logs (``Elapsed time``).

rel-0 ran at commit d1f01d3 on the machine of the runs above.
Its routed partition (5_1_grt.odb and 6_final.odb) was byte for byte slice-6's, although slice-6 was routed at
four threads and rel-0 at fifteen, and the top's 4_cts.odb and 5_1_grt.odb were byte for byte top-15's.
The partition's sign-off under ``--release`` ended in SIGNOFF PASS (29 passed; setup +6.318 ps, hold +5.115 ps,
power 61.74 mW).
A restart of the machine stopped it in the top's detailed route, 1 h 49 min after its start.

rel-1 ran at commit 2d9dbd9 (the same flow and design as d1f01d3; the later commits changed records only) on a
new machine of the same kind (15 cores, 48 GiB), on which every step took about twice as long:

=============================================== ======== ================== ================== =======
Step                                            Threads  rel-0 (earlier)    rel-1 (this)       Ratio
=============================================== ======== ================== ================== =======
aoe_slice, synthesis to GDS (slice-flow)        15       59 min (3,536 s)   1 h 54 min         1.94
aoe_slice, its detailed route                   15       43 min             1 h 26 min         2.0
aoe_slice, views at three corners (slice-views) 15       2 min 7 s          4 min 51 s         2.29
signoff run signoff/aoe_slice.toml --release    4        21 min (1,255 s)   42 min (2,528 s)   2.01
aoe_top, synthesis to the tree (top-cts)        11       20 min (1,199 s)   45 min (2,714 s)   2.26
aoe_top, global route (top-grt)                 11       23 min (1,382 s)   44 min (2,645 s)   1.91
aoe_top, its router's first pass                14       not recorded       44 min 49 s
=============================================== ======== ================== ================== =======

The partition's sign-off in rel-1 ended as rel-0's:

::

  slice-signoff: passed in 2528 s
  slice-signoff: SIGNOFF PASS aoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +6.318 ps, hold +5.115 ps, power 61.74 mW, 168,864 um of wire, 0 router violations and 68.3%
utilization, the figures of slice-6 and rel-0.
The detailed route left 12,848, 2,604, 2,092, 110, 9 and 0 violations, slice-6's counts pass for pass.
The top's global route had no overflow (809,598 um), and its detailed route's first pass left 31,894
violations, top-15's count.
rel-1 was stopped there, 4 h 21 min after its start, since the rest would have run past the eight hours that a run
can count on; up to that point it had followed top-15 count for count.
The first 12 characters of the SHA-1 of its databases, for a later run to compare: aoe_slice 5_1_grt.odb
b13cc9584699 and 6_final.odb ed6fb3ec5343, aoe_top 4_cts.odb 2b76215bfae6 and 5_1_grt.odb 1f9ef4d4978f.

rel-1 continued from its global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-1's build folder was kept, and the steps after its global route were run later in it, with the commands and
thread counts of scripts/signoff.sh at the same commit: the top's detailed route and finish (14 threads), the ECO
(14), and ``signoff run signoff/aoe_top.toml -j 12 --release`` beside ``make -k -j 3 checks``.
This is the rest of one clean-checkout run, in two pieces: nothing before the detailed route was run again, and
the first try of the route, stopped after its first pass, left nothing that the second read.

The route took eight passes, as top-15's did, from top-15's first-pass count, and ended with no violation:

========= =========== ===============
Pass      Violations  Elapsed
========= =========== ===============
0         31,894      39 min 56 s
1         6,811       55 min 32 s
2         5,345       44 min 30 s
3         223         25 min 16 s
4         8           7 min 53 s
5 to 7    1, 1, 0     under a minute each
========= =========== ===============

The router took 2 h 54 min (33.0 CPU hours, peak 30.3 GB), and the step with fill, report and GDS 3 h 09 min.
The ECO (the threshold-voltage swap with 50 ps more setup margin at the partitions' pins, then finish, timing and
GDS) took 47 min 45 s and repeated top-15's: 443 swaps for setup and 9 for hold on 343 cells, setup +5.8 ps and
hold +4.4 ps on its own extraction, every place, footprint, pin and wire as before.
The top's sign-off under ``--release`` took 48 min 33 s and ended (the last lines of its log):

::

  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=43290 die_area_um2=57729 core_area_um2=57187 cell_area_um2=8748.9
  wire_length_um=7.0189e+05 power_mw=361.92 period_ns=0.941 setup_slack_ns=0.005264 hold_slack_ns=0.004255
  timed_endpoints=48226 exceptions=10 excepted_endpoints=244 max_delays_ns=0.941
  SIGNOFF PASS aoe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are top-15's figures, and the record check compared them with top-15's row of runs/signoff.csv.
The own checks beside it (``make -k -j 3 checks``, 26 min 22 s) passed with top-15's figures: 32 of 32 chains
shift, 0 of 1,801 samples unknown after reset, flat setup +6 ps and hold +4 ps in both modes, the flat clock at
545 ps and 78 ps of skew slow and 346 ps and 56 ps fast, SLVT 10.4% and utilization 68.3%.
The first 12 characters of the SHA-1 of the top's databases: 5_route.odb 7c90e52872a0, 6_final.odb after the ECO
4394440651c7, 6_final.gds 7d2ef39357bd.
The steps of rel-1 add up to 8 h 13 min: 3 h 28 min to the top's global route, then 4 h 45 min.

What limits the run time on this machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-1's steps, from its summary and the flow's logs (CPU time is user and system time of the OpenROAD and Yosys
runs):

=============================================== ======== ============ ============ ========================
Step                                            Threads  Elapsed      CPU          Waits for
=============================================== ======== ============ ============ ========================
aoe_slice, synthesis to GDS                     15       1 h 54 min   18.7 h       the checkout
aoe_slice, of which the detailed route          15       1 h 26 min   17.2 h
aoe_slice, views at three corners               15       4 min 51 s                the partition's GDS
aoe_top, synthesis to the tree                  11       45 min       1.7 h        the partition's views
aoe_top, global route                           11       44 min       2.9 h        the tree
aoe_top, detailed route, fill, report, GDS      14       3 h 09 min   34.3 h       the global route
aoe_top, threshold-voltage ECO, finish, GDS     14       47 min 45 s               the top's GDS
signoff run signoff/aoe_top.toml --release      12       48 min 33 s               the ECO
signoff run signoff/aoe_slice.toml --release    4        42 min                    the partition's views
=============================================== ======== ============ ============ ========================

Each step waits for the one named beside it, so the chain from the checkout to the top's sign-off is the run's
length: 8 h 13 min.
Without the top's route step (3 h 09 min) the chain is still 5 h 05 min, over the five hours aimed at.
The two detailed routes already use the whole machine (11 to 13 cores busy on average), and together they need
50 CPU hours, 3 h 20 min of the machine even with every core busy, so no schedule of these steps fits in five
hours here.
The top's steps up to global route keep two to four cores busy: 27 min of the 44 min of global route are the
setup and hold repair (566 endpoints, 1,018 hold buffers), the tree step's own script takes 15 min, and global
placement 13 min, mostly in timing analysis and repair, which run on one core.
A shorter run needs less work, not another order: fewer router passes at the top, whose first three passes
reroute the whole die whatever their counts (2 h 20 min of the 2 h 54 min here), and a lighter repair at the top's
global route; each is a new closure of the top and, for the partition's route, of both levels.
On the earlier machine each measured step took about half as long (rel-0).

The router's pass schedule (top-16, slice-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's stock schedule starts with three passes that reroute every window holding a marker (passes 0 to 2),
and only from the fourth pass on rips up just the nets in a marker.
In rel-1 every window of the top held a marker after pass 1, so pass 2 cost about as much as pass 0 (44 min 30 s,
8.7 CPU hours) and removed 1,466 of 6,811 violations, while pass 3, rerouting only the nets in a marker, removed
5,122 of 5,345 in 25 min 16 s.
The partition showed the same: its pass 2 went from 2,604 to 2,092 in 22 min 01 s, its pass 3 from 2,092 to 110 in
14 min 50 s.
flow/hooks/detail_route.tcl (PRE_DETAIL_ROUTE_TCL at both levels) gives the router its stock schedule without
pass 2, one pass at a time (``detailed_route -single_step_dr``, ``drt::step_dr``, ``drt::step_end``), and stops at
the first pass that leaves no violation, as the stock loop does.

top-16 is rel-1's top routed on that schedule from rel-1's saved global route (5_1_grt.odb, SHA-1 prefix
1f9ef4d4978f, the same as top-15's), at 14 threads, in a build folder of its own (commit 6f860c5); the ECO, the
top's sign-off and the own checks followed with scripts/signoff.sh's commands.
Its router log against rel-1's (elapsed time, and CPU time in hours):

====== ======================= ============================== ==============================
Pass   Rip-up in top-16        rel-1                          top-16
====== ======================= ============================== ==============================
0      every window            31,894; 39 min 56 s; 7.97 h    31,894; 27 min 48 s; 5.52 h
1      every window            6,811; 55 min 32 s; 10.88 h    6,811; 39 min 08 s; 7.78 h
2      nets in a marker        5,345; 44 min 30 s; 8.67 h     320; 23 min 22 s; 4.39 h
       (rel-1: every window)
3      nets in a marker        223; 25 min 16 s; 4.68 h       5; 6 min 20 s; 0.76 h
4 on   nets in a marker        8, 1, 1, 0; 8 min 35 s; 0.78 h 3, 3, 0; 4 min 52 s; 1.00 h
Router                         10,739 s; 33.8 h (step)        6,359 s; 20.2 h (step)
Step   route, fill, report,    3 h 08 min 46 s                1 h 54 min 56 s
       GDS
====== ======================= ============================== ==============================

Passes 0 and 1 are the stock ones in both runs and left the same counts, so the schedule's rows are the router's
own.
They took 0.70 of rel-1's time, elapsed and CPU alike: the machine ran the same work 1.4 times as fast as during
rel-1's second piece.
At rel-1's speed the passes after pass 1 would have taken 49 min instead of 1 h 18 min (8.7 CPU hours instead of
14.1), so the schedule shortens the top's route by about 29 min there, and by 20 min at the speed of this run.

The route changed the wiring, not the cells: 702,596 um of wire against rel-1's 701,887.
The routed database read setup -7.5 ps and hold -2.2 ps on its own extraction (rel-1: -8.8 and -3.3), and the ECO
of ``make signoff`` (50 ps more setup margin at the partitions' pins) made 371 swaps for setup and 7 for hold
(rel-1: 443 and 9), for setup +7.6 ps and hold +4.3 ps on its own extraction, in 42 min 55 s.
``signoff run signoff/aoe_top.toml -j 12 --record`` then ended (47 min 26 s):

::

  figures: ... synth_cells=43290 die_area_um2=57729 core_area_um2=57187 cell_area_um2=8748.9
  wire_length_um=7.026e+05 power_mw=361.92 period_ns=0.941 setup_slack_ns=0.008173 hold_slack_ns=0.004316
  timed_endpoints=48226 exceptions=10 excepted_endpoints=244 max_delays_ns=0.941
  SIGNOFF PASS aoe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``make -k -j 3 checks`` beside it passed (23 min 52 s): 32 of 32 chains shift, 0 of 1,801 samples unknown
after reset, flat setup +6 ps and hold +4 ps in func and shift, the flat clock at 544 ps and 77 ps of skew slow
and 345 ps and 55 ps fast, SLVT 10.3% and utilization 68.3%.
Its --record run wrote top-16's figures to a copy of runs/signoff.csv that was not committed, since the
committed flow keeps the stock schedule (below); the partition's rows of runs/signoff.csv come from a
``signoff run signoff/aoe_slice.toml -j 4 --record`` on rel-1's partition (slice-6's databases) in the same
build folder, which ended in SIGNOFF PASS (28 passed) with setup +6.318 ps, hold +5.115 ps and 61.74 mW.

slice-7 is rel-1's partition routed on the same schedule from rel-1's saved global route (5_1_grt.odb, SHA-1
prefix b13cc9584699, slice-6's), at ten threads beside top-16's ECO and a sign-off run (commit 060351c):

====== ======================= ============================== ==============================
Pass   Rip-up in slice-7       rel-1 (15 threads)             slice-7 (10 threads)
====== ======================= ============================== ==============================
0      every window            12,848; 13 min 42 s; 2.98 h    12,848; 18 min 52 s; 2.43 h
1      every window            2,604; 24 min 21 s; 5.30 h     2,604; 25 min 24 s; 3.62 h
2      nets in a marker        2,092; 22 min 01 s; 4.75 h     167; 13 min 25 s; 2.05 h
       (rel-1: every window)
3      nets in a marker        110; 14 min 50 s; 3.09 h       21; 4 min 59 s; 0.51 h
4 on   nets in a marker        9, 0; 8 min 02 s; 0.54 h       0; 1 min 00 s; 0.03 h
Step   route, fill, report,    1 h 26 min (router 1 h 23 min, 1 h 10 min 17 s (router 1 h 06 min,
       GDS                     16.7 h)                        9.0 h)
====== ======================= ============================== ==============================

Passes 0 and 1 again left rel-1's counts, in 0.73 of rel-1's CPU time.
The passes after pass 1 took 2.6 CPU hours against 8.4, or 3.5 at rel-1's speed: at fifteen threads on rel-1's
machine the partition's route would be about 25 min shorter.
Its views were written from the routed partition as ``make aoe_slice-views`` writes them, one corner a session
(clock insertion 266.8 ps slow and 154.3 ps fast; slice-6: 267.1 and 154.3), and ``signoff run
signoff/aoe_slice.toml -j 3`` ended in SIGNOFF PASS (29 passed, 39 min 30 s) with setup +6.035 ps, hold +4.826 ps,
61.74 mW and 169,070 um of wire (slice-6: +6.318 ps, +5.115 ps, 168,864 um).
The first ``make aoe_slice-views`` in slice-7's folder found the checkout newer than the copied build and rebuilt
the partition from synthesis; it was stopped in its route, and its placed, clock-tree and global-route databases
were byte for byte rel-1's (5_1_grt.odb b13cc9584699), 18 min after synthesis began at ten threads.
The views were then written from the first route.
The top has not been rebuilt on slice-7's views, and flat timing (make check-flat-timing) has not been run with
slice-7.

Run time with the short schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule is committed behind ``AOE_ROUTE_SCHEDULE=short`` (flow/common.mk), and the flow without it is the
one that rel-1 rebuilt and signed off from a clean checkout: top-16 and slice-7 each stand on the other level's
rel-1 databases, and no closure of both levels on the short schedule (the top rebuilt on slice-7's views) has been
run.

From rel-1's chain of steps with both routes shortened as measured, ``make signoff`` would take about 7 h 19 min
at rel-1's speed (8 h 13 min less 29 and 25 min).
At the speed of these runs, from the steps measured here and rel-1's for the rest: the partition from synthesis to
global route 18 min (its rebuild in slice-7's folder; rel-1 22 min), its route about 45 min at fifteen threads
alone (9.0 CPU hours; slice-7 took 1 h 10 min at ten beside other runs), finish and views 8 min, the top up to
global route about 1 h 20 min (rel-1's 1 h 29 min; single-core steps ran at 0.9 of rel-1's time in that rebuild),
the top's route step 1 h 55 min, the ECO 43 min and the top's sign-off 47 min: about 5 h 56 min, still over the
five hours.
The partition's sign-off and the own checks run beside these steps and do not lengthen the chain.

What limits it is the top: its route step (1 h 55 min, of which the two passes over every window take 1 h 07 min)
and its steps up to global route, bound by timing repair on one core.
The machine's speed moved by a factor of 1.4 for the router between rel-1 and these runs, and by 0.9 for the
single-core steps, so the same work takes between about 6 and 7 h 20 min here.
Three attempts at the run time have now been made, each on a different cause: the south band spread on top-13 to
cut the router's first passes (they left more violations, and the route was not shorter), the steps run side by
side at pinned thread counts (rel-0, rel-1: 8 h 13 min here), and this schedule (29 and 25 min off the two
routes).
None reaches five hours on this machine, and aoe_run_time stays in signoff/pending with these figures.

rel-2: the short schedule from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-2 is ``make release`` from a clean clone of e471d27, whose flow made ``AOE_ROUTE_SCHEDULE=short`` the
default at both levels, with the build folder under /var/cache.
It ran in one piece: started 03:24:38 and ended 08:57:24 UTC, 5 h 32 min.
Its summary's steps (elapsed seconds; the partition's sign-off runs beside the top's tree and global route, the
own checks beside the top's sign-off):

=============================================== ======== ==========
Step                                            Threads  Elapsed
=============================================== ======== ==========
slice-flow (synthesis to GDS)                   15       4,336 s
slice-views                                     15       170 s
top-cts                                         11       1,826 s
top-grt                                         11       1,417 s
slice-signoff (--release)                       4        1,892 s
top-route                                       14       8,075 s
top-eco                                         14       1,593 s
top-signoff (--release)                         12       2,549 s
checks                                          3 jobs   1,065 s
=============================================== ======== ==========

The partition's route took 51 min 05 s (12,848, 2,604, 167, 21, 0 violations), and its 5_1_grt.odb
(b13cc9584699), 5_route.odb and 6_final.odb (c8241d6f0250) were byte for byte slice-7's.
Its sign-off ended in SIGNOFF PASS under ``--release`` (29 passed) with slice-7's figures: setup +6.035 ps,
hold +4.826 ps, 61.74 mW, 169,071 um of wire, IR drop 0.37% on VDD and 0.41% on VSS; 26 of 30 and 15 of 20
mutants killed with rel-1's nine survivors, coverage 100 of 100, gate-level simulation 24 of 24.
Its clock insertion was 236.8 to 285.9 ps (mean 266.8) slow and 134.2 to 170.5 ps (mean 154.3) fast.

The top was rebuilt on these views, so it is not top-16's top: its tree (4_cts.odb 2b0587a283a5) and global
route (5_1_grt.odb 131159588e0f) are new, and the global route's worst setup was -1.4 ps at u_slice1/scan_en
(rel-1: -29.2 ps).
Its router left 31,464, 6,989, 357, 17, 7, 3, 3 and 0 violations (passes of 30:10, 41:34, 26:43, 11:47, 1:19,
0:58, 0:52 and 6:31), in 2 h 06 min at 14 threads and a peak of 32 GB, with 727,477 vias.
Before its ECO the routed database read setup +12.0 ps and hold -0.2 ps at the slow corner, hold -2.1 ps at the
fast one, and 38 slew violations; the ECO swapped 278 instances (92 and 312 swaps proposed for setup against the
50 ps margin, 7 for hold).
The ECO's own reading after its swaps, in the same session, was setup -1022.3 ps slow and -659.0 ps fast; the
final reading after extraction gave +12.0 ps and +3.2 ps, and sign-off agrees with the latter.
The in-session reading is not explained, and stands as a weakness of the ECO's report.

``signoff run signoff/aoe_top.toml -j 12 --release`` ended in SIGNOFF FAIL: 28 passed, clocks and electrical
failed.
Its figures were setup +11.956 ps, hold +3.167 ps, 361.82 mW and 702,290 um of wire, and the record check passed.

- clocks: slew/func/TT and slew/shift/TT 79.051 ps against 60 ps, at u_ring_reset_sync.reset_n's clock pin, 2 of
  10,184 clock pins over.
- electrical: slew/func/FF and slew/shift/FF, 38 pins over the 0.32 ns limit, the worst 0.3396 ns at _49014_/A.

The own checks passed beside it: 32 of 32 chains of 1,071 to 1,072 flops shift, 0 of 1,801 samples unknown after
reset, flat setup +5 ps and hold +2 ps, the flat clock at 551 ps and 87 ps of skew slow and 351 ps and 63 ps
fast, SLVT 17,840 of 172,332 cells (10.4%) and utilization 68.3%.
Both misses were in the top's database before its ECO, which counts slew violations but does not repair them.
The build folder was lost with the machine before either was traced, so the default went back to the stock
schedule, which rel-1 signed off at both levels from a clean checkout, and release 1.0 was not declared.

rel-3: rel-2 repeated, and the two misses traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-3 is ``make release`` with ``AOE_ROUTE_SCHEDULE=short`` from a clean clone of 2e3ef33 (rel-2's flow; the
commits between change only tests and documents), on a new machine of the same kind, started 11:32:23 UTC.
Its steps: slice-flow 3,877 s, slice-views 183 s, top-cts 1,780 s, slice-signoff 1,829 s (SIGNOFF PASS under
``--release``, 29 passed), top-grt 1,049 s, top-route 7,659 s, top-eco 2,135 s, checks 1,214 s (passed).
The top's sign-off was stopped before it ended, to free the machine; rel-3 gives no sign-off verdict for the top.
Its top tree database (4_cts.odb, 2b0587a283a5) was byte for byte rel-2's, and the router's first pass left
rel-2's 31,464 violations.
Its global-route database differed (837e1206f98e against rel-2's 131159588e0f); the cause was not looked for.

The synchronizer: on rel-3's tree database, u_ring_reset_sync.stage1 and .reset_n stand at x 7.7 and 8.3 um,
y 90 um, while every leaf buffer of ring_clk's tree is at x 107 to 113 um; each stage's leaf net runs about 100 um
from its buffer.
The global placement hook had put the first stage at the second, but the placer had pulled the second to the
ring_rst_n side as well.
The hook (flow/hooks/global_place.tcl) now puts both stages at the nearest register of their clock that is not a
synchronizer stage.
Run alone on rel-3's placed database, it moved u_ring_reset_sync 97.8 um into the ring_clk registers and the other
five synchronizers 0.5 to 7.2 um.
No whole flow has been run with it.

The slew misses: a timing session at the fast corner on rel-3's routed top before its ECO (6_final_pre_eco.odb
with its SPEF) counted 38 slew violations, rel-2's number.
The worst pin in rel-2's sign-off, _49014_/A, is one of 103 loads of net15183, driven by a BUFx24 placed by the
placement repair 25 um north of a column of NAND2 and OA21 cells 2 um wide and 25 um tall.
The estimates read 143.3 ps on that net with placement parasitics and 40.3 ps with the global route's guides read
back, where sign-off extracted 339.6 ps.
The fast Liberty files give input pins the library's default limit of 320 ps, where the slow and typical files
give 4,000 ps, so such pins are over only at the fast corner; the flow's repair, with its 30% margin, saw no pin
near the limit.
The list of the other 37 pins was not written out (the session's script stopped on a net without a driver) and no
fix for them has been made: the ECO swaps threshold voltages and cannot cut a wire's resistance, and a bound on
fanout or a wider margin at global route would change every top run after it.
