Floorplan
=========

The block is built in two levels with OpenROAD-flow-scripts on ASAP7.
The partition aoe_slice is hardened once and placed four times in the top, aoe_top.
Both levels share one flow setup, and each has its own outline, macro placement, pin placement and power grid,
all of which are derived below from the sizes in the Specification chapter (Floorplan and Power grid and IR drop).
Coordinates are in um from the lower left corner of the die.

Run rel-7 (commit cf28953) built both levels from these settings.
The floorplan check last ran on the global placements of rel-6: every item of the partition passed, and at the top
every item but pins passed (254 M5 pins at the north edge within the check's 0.5 um of a supply strap's end; Design
review, row 8).
CI runs the partition's check and the top's settings check.
The figures of the derivations below come from the runs that they name and were not measured again.

Partition
---------

Outline
~~~~~~~

Utilization is the standard-cell area over the core area that the eight macros leave, 54% at the start.
The core is the die less a margin of 0.54 um (ten sites, two rows) on every side.
Its height is fixed by the top, where two partitions and two channels of 10 um stand in about 165 um,
and the core aspect ratio of 71.01 / 93.96 = 0.756 is kept when the outline is recomputed.

=========================================== =================
Term                                        Value
=========================================== =================
Planned cell area, scan flops included      3,052 um²
Eight macros, 8 x 6.08 x 16.8               817 um²
Core needed at 54%, 3,052 / 0.54 + 817      6,469 um²
Core, 93.96 x 71.01 um                      6,672 um²
Die, 95.04 x 72.09 um                       6,851 um²
Planned utilization, 3,052 / (6,672 - 817)  52.1%
=========================================== =================

The planned utilization lies within the 3 points that the floorplan check allows.
After the first synthesis ``make aoe_slice-size`` prints the outline of both levels from the measured area,
with every plain flop counted as the SDFH flop that replaces it, and the two config.mk files take those lines.

Macros
~~~~~~

The eight fakeregfile_32x46 of the pending table stand at the west edge, the edge away from the spine.
They form four columns of two, one column a way, bank 0 below bank 1.
The flow finds them by master and takes way and bank from their names (``g_way[2].g_bank[1]`` or ``u_table_w2_b1``),
or, where the names carry no such numbers, from the order of the names.

Every macro is mirrored (MY), so its pins, all on M4 along one long edge, face east toward the logic.
The columns are not abutted, since the pins of three columns would then face the back of the next one.
Each column instead has a channel of 6.88 um in front of its pins for the hold buffers of its two macros.
With about five BUFx2 (0.087 um²) an input and 104 inputs a macro, a column needs 91 um².
Its channel, 4.88 um of rows between the two 1 um halos and 33.6 um high, holds 164 um², so the buffers fill 55% of it.
A column pitch of 12.96 um is a whole number of M5 strap pitches, so every column sees the same straps.

=========================== ======================================
Item                        Value
=========================== ======================================
Group                       44.96 x 33.6 um, x 0.54 to 45.5
Height                      y 19.248 to 52.848, centered on the core
Column pitch                12.96 um (6.08 macro, 6.88 channel)
Halo (rows cut)             1 um on every side
Orientation                 MY, pins east
=========================== ======================================

The first column is flush with the core's west edge, so no row is left in a sliver beside it.
The macros' origins lie on the 48 nm grid, which puts their M4 pins on the M4 tracks.

Pins
~~~~

Every signal pin is on the east edge, which faces the spine in the R0 copies and, mirrored, in the MY copies.
clk is at the middle of the edge on M6, with rst_n beside it on M4.
The other pins run from north to south in data-flow order and alternate between M4 and M6.

========= ===================================================== =====
Order     Pins                                                  Count
========= ===================================================== =====
1         hdr_*, from the ingress                               216
2         cmd_*, to the issue unit                              148
3         cpl_*, to the issue unit                              137
4         rd_*, read return                                     68
5         ord_drained                                           64
6         cfg_hold_threshold, sts_*                             37
7         scan_en, scan_in, scan_out, at the south end          17
middle    clk and rst_n                                         2
========= ===================================================== =====

The 687 pins of the list share 71.1 um, 0.103 um a pin.
On each layer that is 0.206 um, 4.3 M4 tracks (48 nm) or 3.2 M6 tracks (64 nm).
The pin script stops the flow if two pins of one layer would come closer than two tracks.

Power grid
~~~~~~~~~~

=============== ========= ========= ========== ============================================
Layer           Width, um Pitch, um Direction  Use
=============== ========= ========= ========== ============================================
M1, M2          0.018     0.54      along rows rails
M5              0.12      1.08      vertical   straps
M5 over macros  0.12      0.48      vertical   macro grid, from the macros' M4 rails
M6              0.288     4.32      horizontal straps and supply pins, to the die edge
=============== ========= ========= ========== ============================================

The partition is fed over its M6 pins, and its drop limit is 0.5%, 3.15 mV at 0.63 V.
An early estimate on a placed partition with assumed loads (macros at 1.2 mW each, 16 mW of cells spread evenly)
gave 3.0 mV at the macros and 4.0 mV (0.63%) at one 70 uW buffer beside a macro column.
It rests on assumed power, not on the workload, and is an estimate until signoff's ir check runs on the routed partition.
The core's M5 straps at 2.16 um gave 9 mV there, and the macro straps at the core pitch gave 7 mV at the macros.
The pitch was set again on the placed partition of the frozen RTL (slice-5), with ``make aoe_slice-grid-estimate``,
which rebuilds the grid at other core M5 pitches and runs the flow's drop analysis at the typical corner, vectorless
with 0.2 activity at the inputs and the macros at their Liberty power (84 mW in all, 47 mW of it in the macros):

============= ========== ==========
M5 pitch, um  VDD drop   VSS drop
============= ========== ==========
1.08          0.37%      0.34%
2.16          0.97%      0.69%
4.32          1.04%      0.74%
============= ========== ==========

Only the 1.08 um pitch stays within the 0.5% share, so it stands, with its cost in routing (the routing record of slice-5).

Taps come from the platform's tapcell script (a tap every 25 um in a checkerboard, and tap cells as end caps),
so the short rows in the macro channels are tapped at both ends.

Top
---

Outline
~~~~~~~

The top holds two partitions on each side of a spine.
Its width is two partitions, two channels of 10 um and a spine of 100 um, rounded up to the site grid.
Its height is two partitions and two channels, rounded down to whole rows, so that no channel exceeds 10 um.
The core margin is 0.54 um, as in the partition.

================================= =========================================
Term                              Value
================================= =========================================
Core width, 2 x 95.04 + 20 + 100  310.08, 310.122 on the site grid
Core height, 2 x 72.09 + 20       164.18, 163.89 in whole rows
Die                               311.202 x 164.97 um
Spine                             x 105.58 to 205.622 (100.04 um)
================================= =========================================

Partitions
~~~~~~~~~~

The partitions' origins lie on the 192 nm grid, the common grid of the M4 and M6 tracks, so that their pins meet the top's tracks.

========= =============== ========= ========================
Instance  Origin          Placement Pins face
========= =============== ========= ========================
u_slice0  0.54, 10.368    R0        east, to the spine
u_slice1  215.622, 10.368 MY        west, to the spine
u_slice2  0.54, 92.16     R0        east
u_slice3  215.622, 92.16  MY        west
========= =============== ========= ========================

The south channel is 9.83 um, the middle channel 9.70 um, and the channels beside the spine 10 um.
The flow stops if a channel would exceed 10 um.

Macros
~~~~~~

The flow finds the eleven fakeregfile_128x64 by master.
The two whose names contain ``compl`` or ``cpl`` are the completion buffer and the other nine the merge buffer.

The completion macros stand back to back at the middle of the spine, 4.32 um below the core's north edge,
the first in R0 with its pins west and the second in MY with its pins east.
The link pins above them cannot drop through the macros and turn east and west in that gap, which a soft placement
blockage keeps free of logic (a hard one would stop the tap cells in its rows). About 230 pins stand over the pair, half of them on each side, against about
150 free M4 and M6 tracks in the gap.
With the pair flush with the edge, global routing of the placed top overflowed on 51 edges, all over the pair.

The merge macros form one row at y 24.528, which leaves 24 um below the row for the issue unit over the memory pins.
In name order they are placed in pairs back to back, R0 then MY, so that each pair turns its pins outward.
The ninth stands alone in R0 at the east end of the spine.
The first macro's pins face the west channel, and the four gaps between the pairs each take the pins of two macros.
Nine macros of 8.36 um take 75.24 um of the spine, which leaves four gaps of 6.156 um.

Pins
~~~~

===================================== ====== ==================== ======= ======
Pins                                  Edge   Span, um             Layers  Count
===================================== ====== ==================== ======= ======
link_req_*, link_wr_*, link_cpl_*     north  x 103.19 to 223.24   M5, M7  1,614
mem_req_*, mem_wr_*, mem_rd_*         south  x 108.19 to 218.24   M5, M7  1,615
ring_*, scan_*                        west   y 83.13 to 91.84     M4, M6  85
clk, rst_n                            south  x 1.54 to 3.54       M7, M5  2
===================================== ====== ==================== ======= ======

clk and rst_n stand at the south end of the south channel, which carries them to the clock root at the spine's southwest corner.

The link pins run over the spine and its two channels, 120.04 um, so 0.149 um a pin on each layer:
3.1 M5 tracks (48 nm) or 2.3 M7 tracks (64 nm).
The memory pins stop 5 um short of the partitions, 110.04 um, so 0.136 um a pin on each layer (2.8 M5 or 2.1 M7 tracks).
With them over the whole span, global routing overflowed in the southeast corner of the spine, where the pins
beside u_slice1 can leave only westward, through the end of the south channel.
At the minimum of two tracks a pin, 807 pins on M7 need 103.3 um, which sets the least span, and so a spine of at least 83.3 um.
The merge row sets the spine's other bound, 75.24 um of macros and their pin gaps.

Power grid
~~~~~~~~~~

============== =========== ========= ========== ===============================================
Layer          Width, um   Pitch, um Direction  Where
============== =========== ========= ========== ===============================================
M1, M2         0.018       0.54      along rows spine and channels
M5             0.12        2.16      vertical   spine and channels
M6             0.288       4.32      horizontal spine and channels
M7             0.544       12        vertical   die, joins M6 to M8
M7             0.544       6         vertical   over the partitions, from their M6 pins
M5             0.12        0.48      vertical   over each fakeregfile
M7             0.544       2.4       vertical   over each fakeregfile
M8             2.0         8         horizontal die, VDD first at y 2.54
M9             2.0         8         vertical   die, VDD first at x 2.54, supply pins
============== =========== ========= ========== ===============================================

M8 and M9 run at their widest (2 um).
Vias between M6 and M7 are laid at a cut pitch of 78 nm and those between M8 and M9 at 114 nm,
because pdngen's default arrays break the V6 and V8 spacing rules.
The platform gives M8 and M9 no resistance, so the final report sets them (8.4 and 8.9 mohm/um) before its drop analysis.

Feed points
~~~~~~~~~~~

The top is fed at points that stand for the chip's bumps, one 16 um pad a bump, each rail's bumps 48 um apart in x and 50 um in y.
Each pad is centered between two M9 straps of its rail, 8 um apart, and takes three points on each, 6 um apart,
so a bump gives six feed points on M9: (x - 4, y - 6), (x - 4, y), (x - 4, y + 6), (x + 4, y - 6), (x + 4, y), (x + 4, y + 6).

==== =============================================== ================
Rail Bump centres, x                                 Bump centres, y
==== =============================================== ================
VDD  30.54, 78.54, 126.54, 174.54, 222.54, 270.54    20, 70, 120
VSS  50.54, 98.54, 146.54, 194.54, 242.54, 290.54    45, 95, 145
==== =============================================== ================

An early estimate with assumed loads (each partition at 25 mW, the eleven macros at 3 mW and the top's own cells,
144 mW in all) dropped 2.25% on VDD and 1.76% on VSS from these points, within the top's 2.5%.
It rests on assumed power and is an estimate until signoff's ir check runs on the routed top.
The worst points were the completion and merge macros.
With the mesh at 1.6 um and 12 um and one pad point a bump the same load dropped 5.4%.

Clock tree
~~~~~~~~~~

The partitions build their own trees, BUFx12 on M5 wires, with the fakeregfile clock pins held off the net while the
tree is built and then fed by a buffer of their own beside a leaf of the register tree.
At the top that buffer is fed one level higher in the register tree (AOE_MACRO_CLOCK_LEVELS_UP = 1): a BUFx12 that
drives two 25 fF clock pins takes about 60 ps against a leaf's 40, and beside a leaf the top's macros came last
(604.5 ps on top-9, over the 595 ps bound; 498 to 528.5 ps on top-10b, runs/clock_tree.rst).
The top builds a trunk that feeds the partitions and the top's own trees (flow/aoe_top/pre_cts.tcl).
It starts at the clk pin at the southwest corner and runs east along the south channel to the gap between merge
macros nearest the spine's centre, climbs that gap to the middle channel and ends in a hub at the spine's centre,
with a BUFx16f at least every 80 um.
The hub drives a BUFx24 in each side channel, level with it, and each of these drives the clk pins of the two
partitions on its side, so the four pins see the same path.
The hub also drives a node for each half of the core, which feeds one tap for each quadrant and kind of sink.

============= ================================================ ===================
Kind          Sinks                                            Latency below tap
============= ================================================ ===================
registers     flops and latches on clk, macro clock pins       210 ps
small gates   clock gates with up to 32 flops                  245 ps
gates         clock gates with 33 to 120 flops                 235 ps
large gates   clock gates with 121 to 300 flops                255 ps
huge gates    clock gates with more than 300 flops             260 ps
============= ================================================ ===================

The trunk is balanced before the trees are built.
A partition's flops are taken at its clk pin's arrival plus the partition's own insertion, which
flow/hooks/clock_insertion.tcl measures on the partition's tree (the mean late arrival at the slow corner).
Each tap is delayed until its arrival plus the latency of its kind meets that time, by common BUFx4 stages ahead of
the later side and BUFx2 stages ahead of each tap.
The latencies were measured below the taps of this floorplan, with a margin so that taps come out early.
Once the trees are built, flow/aoe_top/trim.tcl measures every tap and every clock gate below it and puts BUFx2
stages ahead of each early one until it meets the partitions' flops; a tap that comes out late is reported and left
as it is (on top-10b the trim added 30 stages, and five of the 13 taps came out 13 to 26 ps late at placement parasitics).
The tree builder is given only the tap nets, ring_clk and the clock gates' outputs, so it leaves the trunk alone.
A partition view written before the partition's tree shows about 1 pF on clk, so the top is built only from views of a
partition with its tree.

Flow
----

Settings
~~~~~~~~

======================= ===================================================================
Stage                   Setting
======================= ===================================================================
Macros                  fakeregfile_32x46 and fakeregfile_128x64 from build/macros only
Synthesis               CORNER = WC, read_slang, flat, SYNTH_ARGS = -noabc, no adder map
Synthesis               LVT, RVT and SLVT, LVT first; DFFHQx4 barred on make's command line
Synthesis               rtl/aoe_icg.sv replaced by flow/cells/aoe_icg.v (ICGx1_ASAP7_75t_R)
Floorplan               outline, pins, macros and grid by the level's scripts; scan swap
Placement               PLACE_DENSITY 0.64 (partition), 0.60 (top); scan stitch after
                        global placement
Clock tree              SKIP_CTS_REPAIR_TIMING = 1; repair in the hook with the SDC read again;
                        at the top, setup first and then hold with HB1xp67 to HB4xp67
                        allowed (AOE_HOLD_DELAY_CELLS), barred again for later repairs
Timing                  CORNERS = slow fast, with the macros' typical view in both;
                        HOLD_SLACK_MARGIN = 10 ps
Global route            at the top, after every other step of the stage, each path from a
                        link_, mem_, scan_in or ring_in_ port to 25 ps of hold as sign-off
                        counts it, by HB1xp67 to HB4xp67 (R) before the endpoint or on the
                        port's branch, every other cell locked (flow/hooks/port_hold.tcl);
                        the stage stops below 15 ps
ECO                     threshold-voltage swaps for setup and hold on the routed top with
                        its own extraction, then a delay cell for each hold miss left and
                        an incremental route of its nets (flow/eco/eco_vt.tcl)
Routing                 M2 to M6 (partition), M2 to M7 (top)
Views                   one OpenROAD session a corner, from the SDC without driving cells
======================= ===================================================================

The RTL file lists come from design.json and designs/aoe_slice.json, with rtl/aoe_pkg.sv first.
Every stage leaves its database in build/LEVEL (2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb),
with logs, reports and objects below it.

Make targets
~~~~~~~~~~~~

=============================== ===================================================================
Target                          Action
=============================== ===================================================================
macros                          build/macros from the platform, without fakeregfile_64x64
LEVEL-STAGE                     LEVEL is aoe_slice or aoe_top; runs up to synth, floorplan,
                                global-place, place, cts, route or finish
LEVEL-from-STAGE                clears that stage and the later ones, then runs to AOE_UNTIL
                                (finish unless given)
aoe_slice-views                 aoe_slice.lef and the slow, typical and fast Liberty views for the
                                top (AOE_VIEW_SOURCE=3_place gives early ones)
aoe_slice-size                  outlines of both levels from the partition's synthesis
LEVEL-check-floorplan           scripts/check_floorplan.py on build/LEVEL/3_3_place_gp.odb
                                (AOE_CHECK_STAGE names another database)
aoe_top-check-settings          the top's settings and outline, with no layout
check-floorplan                 aoe_slice-check-floorplan and aoe_top-check-settings, as in CI
LEVEL-images                    a picture of each stage's database beside it
test-macros                     a netlist with fakeregfile_64x64 fails to link, one with
                                fakeregfile_32x46 links
test-floorplan-check            the floorplan check fails on each bad input and passes the good ones
=============================== ===================================================================

Floorplan check
~~~~~~~~~~~~~~~

scripts/check_floorplan.py reads a DEF or database from global placement on, the level's config.mk and the chain list
that the scan stitch writes (build/LEVEL/scan_chains.json).
A missing or unreadable input fails its checks.

============ ========================================================================================
Check        Rule
============ ========================================================================================
layers       MAX_ROUTING_LAYER is M6 in the partition and M7 in the top, and no pin lies above it
utilization  partition only: cell area over the core outside the macros, 54% within 3 points
keepouts     halos set in the config, and no row inside a macro's halo, so that no legalized
             cell can stand there
pins         partition: every pin on the east edge, clk within 1 um of its middle, scan pins south
             of all others; top: ``link_*`` north, ``mem_*`` south, ``ring_*`` and ``scan_*`` west, clk and rst_n within
             10 um of the southwest corner
orientation  every macro's pin edge faces east in the partition; each partition's pin edge faces
             the spine; 2 um in front of every macro's pins is free of other macros and inside the die
chains       8 chains in the partition and 32 in the top, lengths within two flops, every scan flop in
             exactly one chain; at the top chain i passes segment i mod 8 of partition i div 8
outline      top settings only: spine of at least 95 um and channels of at most 10 um
============ ========================================================================================
