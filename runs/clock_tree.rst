Clock trees
===========

aoe_slice, first tree (slice-2)
-------------------------------

Commit 6ac289c without the header-buffer change (RTL of 151ee0c), flow of c13d5c3 before its macro buffers.
The tree builder used BUFx12 on M5 wires, with the eight fakeregfile_32x46 clock pins held off the clock net while the
tree was built and then hung on the nearest leaf net.
Timing repair after the tree stopped the run:

::

  [INFO RSZ-0046] Found 7047 endpoints with hold violations.
  final |  4918 |  +7.9% | -74.256 | -6801.967 | u_lookup.g_open[0].entry[17]$_DFF_P_/SI
  [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the expanded clock paths.
The macros' 16 clock pins had landed on two leaves, one of them 47 um away, and that leaf then drove 214 fF at a
249 ps slew.
The clock gates of the four open-line entries hung on the same leaf, so their 268 flops were clocked at 376 ps
against about 270 ps for the rest, and every scan hop from an open-line flop to a neighbour failed hold.
Setup failed at the header buffer's clock gates (-118 ps): their enable came from hdr_valid, which arrives with
the port's 60% budget, and a clock gate is clocked about 110 ps ahead of its flops.

Each macro now gets a BUFx12 of its own beside its clock pins, driven from the net that feeds the nearest leaf buffer
of the register tree, and the header buffer's gates are enabled from the tail pointer alone (be37c9f),
since the free entry at the tail may take its input every cycle.

aoe_slice, second tree (slice-3)
--------------------------------

Commit c13d5c3.
The flops' arrivals at the slow corner now lie between 250.4 and 289.4 ps (mean 272.5 ps over 6,038 flops,
flow/hooks/clock_insertion.tcl), and the setup repair after the tree had five endpoints to mend, all clock-gate enables.
With a hold margin of 20 ps the repair again ran out of buffers at 4,927, nearly all of them on scan inputs
(QN of one flop straight to SI of the next), so the margin was set to 10 ps, which still covers the 4 to 6 ps by which
flat timing reads a partition's hold worse than the partition alone.

============================ ============== ==============
aoe_slice after the tree     slice-2        slice-3
============================ ============== ==============
Flop arrival, slow (ps)      up to 376      250.4 to 289.4
Setup WNS after repair (ps)  -14.1          +1.2
Hold endpoints before repair 7,047 (20 ps)  5,525 (10 ps)
Hold buffers                 4,918, stopped 3,526
Area added by repair         7.9%           8.9%
============================ ============== ==============

Global routing of slice-3 had no overflow (M2 50%, M3 55% and M4 35% of the derated tracks used), and
after its repair the flow reported a setup slack of +0.2 ps at the slow corner, with 230 more hold buffers.

aoe_top, trunk
--------------

The top's tree is a trunk of five BUFx16f from the clk pin at the southwest corner along the south channel to the gap
between merge macros nearest the spine's centre, and up to a hub in the middle channel.
The hub drives a BUFx24 in each side channel, which feeds the clk pins of the two partitions on that side,
and two nodes that feed one tap for each quadrant and kind of sink (flops, and clock gates by fanout).
Each tap is delayed so that its latency meets the partitions' clk pin arrival plus the partition's own insertion,
and the tree builder is given only the tap nets, ring_clk and the gates' outputs (flow/aoe_top/pre_cts.tcl).

On the placed top of 8ebccf4 with the partition views of slice-3's tree, at the slow corner with placement
parasitics, the arrivals were:

================================= ============ ============
Arrival of clk (ps)               Slow         Fast
================================= ============ ============
Top flops and macro clock pins    495 to 590   305 to 362
Partition clk pins                248 to 251   165 to 168
Partition flops                   499 to 541   306 to 340
Insertion, through the hierarchy  589.7        362.0
Skew, through the hierarchy       94.8         57.5
================================= ============ ============

Both bounds (595 ps and 100 ps) are met by about 5 ps, which leaves little for routing.
The latencies below each kind of tap are constants measured on this floorplan, so the balance drifts when the
netlist changes.
The repair after the tree left setup at -20.5 ps (16 endpoints, in the ingress) and added 8,019 hold buffers.
A view written before the partition's tree shows about 1 pF on its clk pin, which delayed the partitions' pins to
1.8 ns and the whole top with them, so the top is built only from views of a partition with its tree.

aoe_top, trimmed after the trees (top-7)
----------------------------------------

Commit 8ae5f7f with the completion pair still at the north edge, frozen RTL, partition views of slice-5's tree
(mean flop arrival 267.2 ps at the slow corner), six threads.
On the frozen netlist the trees under the clock gates came out up to 50 ps later than the constant tap latencies
assumed, and within a tap the gates' trees differed by up to 190 ps, which a delay of the whole tap cannot mend.
flow/aoe_top/trim.tcl now measures every tap and every gate below it once the trees are built, brings each tap up
until its latest branch meets the partitions' flops, and puts trim stages (BUFx2) ahead of each gate that is still
early; the tap constants carry a margin so that taps come out early.
It added 144 stages:

::

  tap trim: 144 stages; partition flops at 518.9 ps (267.2 inside)
    clk_tap_1_0_registers            964 sinks, 477.2 to 521.2 ps, mean 517.2 (-1.7)
    clk_tap_0_1_huge_gates          1164 sinks, 475.1 to 520.3 ps, mean 513.7 (-5.2)
    clk_tap_1_0_huge_gates          1899 sinks, 348.4 to 540.9 ps, mean 522.3 (+3.4)

Read again at the slow corner with M5 clock wires, every clock pin of clk at the top was within 500 to 560 ps
(10,089 flops), the 22 macro clock pins within 543 to 556 ps and the 33 lockup latches on clk within 510 to 531 ps,
against 494 to 537 ps at the partitions' flops.
The tap figures above count every sink below a tap, some of which are not clock pins of flops.

================================== ============== ==============
aoe_top after the tree             top-6          top-7
================================== ============== ==============
Setup WNS, slow (ps)               -94.0          +0.2
Hold buffers                       15,917         307
Hold WNS after repair (ps)         -40.5          +0.8
Area added by the repair           +2.7%          +2.4%
================================== ============== ==============

Hold is met but within the 10 ps margin at some endpoints (RSZ-0064).
The setup figure no longer counts the scan data paths at the functional period, which the flow now leaves to
sign-off's shift mode.

aoe_top with the macro buffers raised (top-10a, top-10b)
--------------------------------------------------------

On top-9 (7d8352e) at global route, read at the slow corner with global-route parasitics, the 22 macro clock
pins came last, at 577.0 to 604.5 ps, over the 595 ps insertion bound.
Their buffers hung beside the nearest leaf of the register tree, fed from the leaf's own input net:

::

  clkbuf_macro_6_clk_tap_0_1_registers drv=clkbuf_3_4__f_clk_tap_0_1_registers (535.5) A=542.4 Y=597.1
    sinks: u_merge.g_data[4].u_macro.u_macro/rclk=604.5 .../wclk=604.4 fanout(A)=11
    leaf buffers on the same net reach their flops at 572.8 to 578.8 ps

A BUFx12 that drives two 25 fF clock pins took 55 to 63 ps from A to Y, a leaf about 40, so each macro sat one
stage behind the flops beside it.
From dcbf96e the top's macro buffers are fed one level higher in the register tree (AOE_MACRO_CLOCK_LEVELS_UP = 1
in flow/aoe_top/config.mk; the signed-off partition keeps its buffers beside the leaves).

Both runs below are the top of 34324e1 rebuilt from synthesis with that change, eight threads for placement, tree
and global route.
The trim added 30 stages (166 on top-9).

top-10a left the hold repair as it was.
It took 8,968 BUFx2 for 7,796 endpoints (+2.3% of area), beginning at -83.5 ps on u_ingress.beat_data[96]/D from
link_wr_data[96]:
the beat registers' gated tree (below clk_tap_1_0_huge_gates) reached them at about 552 ps against the ports'
reference flop near the mean, and the 5% derate on both clock paths of a port has no common path to give back.
Most endpoints needed one stage, so the count follows the number of endpoints, not their depth.

top-10b lets the hold repair use the kit's delay cells after the setup repair (AOE_HOLD_DELAY_CELLS, HB1xp67 to
HB4xp67, barred again for every later repair): 8,102 HB4xp67 and 77 BUFx2 (+1.9% of area), hold met with the 10 ps
margin, the same 7,796 endpoints.
About 26 endpoints (u_ingress.entry_lane) stayed at -47.7 ps through the delay-cell passes and were closed by the
last BUFx2 pass.

Clock arrival at top-10b's global route, slow corner, global-route parasitics (``get_property arrival_max_rise``
on every register clock pin, by a session script that is not committed):

================================== ==================== ====================
Arrival of clk (ps)                top-9 (7d8352e)      top-10b (dcbf96e)
================================== ==================== ====================
Top flops                          529.2 to 564.5       514.5 to 578.4
Macro clock pins                   577.0 to 604.5       498.2 to 528.5
Partition clk pins                 271.6 to 274.6       254.8 to 256.5
Partition flops (pin + 238.1..280) about 510 to 555     about 493 to 537
Insertion, through the hierarchy   604.5                578.4
Skew, through the hierarchy        94.5                 85.4
================================== ==================== ====================

Both bounds hold at global route on top-10b, by 16.6 and 14.6 ps, with estimated parasitics; sign-off reads
them on the extracted layout.

aoe_top, late clock gates (top-14 and top-15)
---------------------------------------------

top-13 missed sign-off's port register skew by 2 ps (49.0 ps against 47.05 ps, u_ingress.beat_data[105] at
548 ps against a mean of 499 ps), and top-14 (the same flow on slice-6's views) showed why at its tree step:

::

  clk_tap_1_0_huge_gates          1902 sinks, 398.9 to 600.2 ps, mean 573.4 (+28.5)
  [WARNING FLW-0965] clk_tap_1_0_huge_gates is 28.5 ps late against the partitions

Below that tap sit three clock gates of the link ingress with 629 to 637 registers each.
On top-14's global-route database (slow corner, global-route parasitics, a session script that is not
committed) the write-data gate u_ingress.u_beat_icg clocked its registers at 555.7 to 618.1 ps (mean 603.5 ps),
196 ps behind its own clock pin, while the entry gates took 159 and 167 ps; its 591 registers spread over
75 by 68 um, the entry gates' over narrower bands.
pre_cts.tcl gives every tap one constant for the tree below it by kind of sink (260 ps for gates of more
than 300 registers), so this tap came out late, and trim.tcl can only delay.
The port registers of clk then spread from 536 to 618 ps at global route, 44 of them (all beat_data) more than
47 ps from the mean.

trim.tcl now takes a gate whose registers come out more than 10 ps late off its tap.
A BUFx12f of its own is placed beside the driver of the first trunk net above the tap (past the tap's BUFx2
delay stages) and feeds the gate's clock pin; the clock buffers that fed only that gate are removed, and the
gate is then trimmed up like the others.
The first form hung the gates straight on the tap's input net, which a BUFx2 delay stage drives: the beat gate
gained only 15 ps and the rest of the tap came 75 ps later.
The second hung them on the trunk node itself (clk_top_north, a BUFx16f), and the long wire made every tap on
that node about 25 ps later.
Both were stopped at the tree step.

================================ ========================== ==========================
Tree step, slow corner           top-14 (65d3c08)           top-15 (2c18d29)
================================ ========================== ==========================
Gates moved ahead of their taps  none                       3 (beat, entry 0 and 1)
Trim stages                      36                         42
Latest tap or gate (mean)        +28.5 ps                   +16.5 ps
Write-data gate (mean)           about +45 ps               +6.9 ps
================================ ========================== ==========================

At global route (5_1_grt, same parasitics and script), the registers at the ports of clk:

================================ ========================== ==========================
Port registers of clk            top-14                     top-15
================================ ========================== ==========================
Arrival                          536.0 to 618.1 ps          534.2 to 574.7 ps
Mean                             568.4 ps                   559.3 ps
Farthest from the mean           49.7 ps (44 over 47 ps)    25.1 ps (none over 47 ps)
================================ ========================== ==========================

The 3,355 registers counted are those that an input port reaches, or that reach an output port, through
combinational cells only (scan, clock and reset ports left out); sign-off's own selection may differ.
