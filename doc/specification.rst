Specification
=============

Sanukite-AOE sits in front of the memory interface of a scale-up link port, and the accelerator carries one for each of its 18 ports.
Headers and write data arrive from the link, and each header is compared with the lines whose updates are still in progress.
Such a header waits, except for a plain write that can be folded into a write still held open.
The block performs 64-bit atomics on the data read from memory, keeps release, acquire and fence order for each stream,
and sends completions back to the link in stream order.

The clock is 1.0625 GHz (clk, 0.941 ns) on ASAP7, which is the flit rate of the link's 106.25 Gb/s lanes.
The Interface chapter gives the block's ports, formats and ordering rules,
and the Partition interface chapter gives the ports of the partition and its command stream.

Run rel-7 (commit cf28953) measured the targets of this chapter on its final databases; the README's targets table
gives each figure with its run, and the size figures below, from slice-5 and top-10b, were not measured again beyond
the synthesis cell counts that rel-7's sign-off records (19,830 and 47,295).

Levels and units
----------------

One hardened partition, aoe_slice, is placed four times inside the top, aoe_top, which holds all the remaining logic.

========= ========= ==================== ================= ================= ==========================
Module    Level     Placed as            Cells, plan       Cells, synthesis  Macros
========= ========= ==================== ================= ================= ==========================
aoe_slice partition u_slice0 to u_slice3 21,000 each       20,980 each       8 fakeregfile_32x46 each
aoe_top   top       one                  17,000 of its own 43,290 of its own 11 fakeregfile_128x64
========= ========= ==================== ================= ================= ==========================

The plan came to 101,000 cells and 43 macros over the whole block, and synthesis of the frozen RTL gives 127,210
standard cells (slice-5 and top-10b).
The top's own logic is two and a half times its planned size (Size of the top, in the Floorplan section).
Every macro is instantiated through a wrapper, aoe_rf_32x46 or aoe_rf_128x64.
The pending-address table was first drawn for fakeregfile_64x64, which the current SRAM release no longer offers.
A script builds the project's macro set from the installed platform without that macro, so a netlist that still uses it fails to link.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Unit
     - Level
     - Function
   * - aoe_ingress
     - top
     - Port registers of link_req and link_wr, the steering hash, and one header a cycle to each slice.
       It allocates a merge slot for each data beat and a completion entry for each header that returns one.
       It keeps the epoch counters of the streams, holds headers behind acquires and fences,
       and takes the compare word of a CAS from its data beat.
   * - aoe_lookup
     - slice
     - Pending-address table of 256 entries in 64 sets of four ways.
       It checks each header against the table and the updates in flight, and blocks, merges or allocates.
   * - aoe_atomic
     - slice
     - Eight atomics in flight.
       FADD, SWAP, CAS, SMIN, SMAX, UMIN and UMAX on the returned word, and the write-back of that word.
   * - aoe_release
     - slice
     - Release queue of RQ_DEPTH entries in flops.
       A full queue blocks the lookup of its slice.
   * - aoe_merge
     - top
     - Merge buffer of 128 lines of 64 bytes in eight macros, with the byte masks in a ninth.
       Merge copy and the free list of slots.
   * - aoe_issue
     - top
     - Command queue for each slice, arbitration onto mem_req and mem_wr, the credit counters,
       and the word select and routing of read returns.
   * - aoe_completion
     - top
     - Two macros hold 128 records of 128 bits, which leave on link_cpl in stream order.
   * - aoe_ring
     - top
     - Ring node on ring_clk and its request and acknowledge handshake with the register file.
   * - aoe_regs
     - top
     - Register file on clk.

Pending-address table
~~~~~~~~~~~~~~~~~~~~~

A slice owns every line that the steering hash maps to it.
Each entry is the line's tag (line bits 45:8, 38 bits), its merge slot (7 bits) and parity, which fill the 46-bit word of a 32x46 macro.
Macro 2w holds the lower 32 sets of way w and macro 2w+1 the upper 32, so set bit 5 (hdr_set[5]) picks the bank.
Flops hold each entry's state (valid, and whether it is an open write, a release or an atomic) and its merge count.
A reset empties the table in a single cycle, and allocation picks a free way from the flops without a macro read.

Each header is compared with the four ways of its set and with both updates that are still ahead of it in the pipeline.
On a miss it takes a way, and if the set is full the slice stalls.
Ways that either of those two updates has taken in the same set and bank count as used, both for the choice of a free way and for the full-set test.
A WRITE that finds an open write of its own stream and epoch is merged.
The top copies the new slot's bytes into the entry's slot wherever the new mask is set and frees the new slot,
and the entry's merge count is incremented.
Every other hit stalls the slice until that entry has retired.
While a header is stalled it reads the table again each cycle, so that no table write made meanwhile is missed.

All requests to a line pass through the same slice, and each slice gives the top one command stream that is executed in order.
Since the fabric completes a port's requests in the order they leave on mem_req, an entry may retire as soon as
the command that closes it has entered the stream.
A new write entry is normally closed at once by a WRITE command.
It stays open for merges only while the slice has fewer free command credits than the hold threshold in CTRL,
which happens when the command queue backs up, and enough credits are then reserved for its later merges and its close.
A slice has six command credits, and each is out for five cycles from the decision that spends it, so two stay
free while the slice sends a command every cycle.
The threshold is capped at two, so that a slice never holds lines while the memory side keeps up with it.
The decision stage also decides when a held entry closes, in the same order as the headers it handles,
so a merge and the close of its entry cannot overtake each other.
A close takes the command slot whenever no header is present or the header present is stalled.
A stalled header has not merged, so the close overtakes nothing, and the header is looked up again afterwards.
Otherwise a header stalled behind a release that waits for the held entry's epoch would wait for its own close.
Between a merge copy into a slot and the issue read of that slot, the top either waits a cycle or forwards the line.

Atomics
~~~~~~~

An atomic takes an entry as a write does and sends a READ command, whose read tag is {slice, cmd_atag}.
The addressed word comes back on the rd ports, and the slice sends the new value in a WB command.
For a CAS whose compare word differs from the old value, a DONE command is sent in place of the WB.
The compare word follows its CAS on hdr_cmp_data one cycle after the header.
The ingress frees the merge slot of the CAS's data beat immediately.

Ordering
~~~~~~~~

Each header gets the current 2-bit epoch of its stream at the ingress,
and the top counts the outstanding operations of every stream and epoch pair.
A WRITE_RELEASE starts a new epoch and belongs to it.
In the slice it is looked up as a write.
If its stream had nothing outstanding when the ingress sent it (hdr_drained), it leaves with its own command at
the decision edge like a WRITE and takes no table entry.
Otherwise it sits in the release queue until ord_drained shows its epoch to be the oldest live one of its stream.
Each WRITE, WB or DONE command that the top executes reports cmd_count operations as performed,
and for the close of a held write this is the merge count plus one.

Because an epoch number has four values, a stream can have at most three releases outstanding while its oldest epoch
still holds operations, and a fourth release waits at the ingress.
When an atomic carries the acquire flag, the ingress stops the later headers of its stream until the atomic's completion has been written.
A FENCE stays at the ingress and is not counted.
The headers behind it wait until every counter has reached zero, at which point the fence completes.

Pipeline
--------

When a WRITE's data beat is already in or comes with the header, and no credit or pending line stands in the way,
the fabric takes the request seven cycles after the header.
Edge 0 is the one at which the header is taken.

==== ======== ==========================================================================================
Edge Level    Register loaded at the edge
==== ======== ==========================================================================================
0    top      link_req port register takes the header (its beat is written to the merge slot at edge 1)
1    slice    Slice input buffer, after the top's hash and steering
2    slice    Read of the set in the eight macros and the state flops
3    slice    Decision register, after comparing the four ways and both updates in flight
4    slice    Table write and the command output register
5    top      Request header register after arbitration, and the read address of the merge macros
6    top      Port registers of mem_req and mem_wr
7    fabric   The fabric samples the request
==== ======== ==========================================================================================

An atomic's READ goes through the same edges.

Edges 0 and 6 are the block's own port registers and edge 7 belongs to the fabric, all fixed by the interface.
Because the partition registers each of its inputs and outputs, the slice input (edge 1) and the command output (edge 4)
cost one cycle each.
That leaves edges 2, 3 and 5 for the table read, the compare and decision, and the issue.
There is no spare cycle, and splitting one stage would require removing another.

The slice input is a four-header buffer that a header passes straight through when it is empty, which keeps edge 1.
A single input register would let a slice take a header only every second or third cycle,
because a credit takes that long to return to the top.
A command or completion credit spent at edge 3 is counted again at edge 8, after the slice's output register, the
top's grant and credit register and the slice's credit input register, so a slice needs five credits to send a
command every cycle.
It has six of each, and the top's command and completion queues are six deep, which leaves two credits free at
full rate for the hold threshold to compare against.

Hardest path
~~~~~~~~~~~~

The cycle that ends in the decision at edge 3 must also hold the headers at edges 1 and 2,
because the next header is already reading the table.
The path begins at the clock pin of a 32x46 macro.
Its clock-to-output is 218 ps in the macro's model, which has only a typical view, and 240 ps with the 10% macro derate.

================================================================= ==========
Item                                                              ps
================================================================= ==========
Clock period                                                      941
Macro clock to output, derated                                    -240
Setup uncertainty                                                 -28
Buffer at the macro output (0.5 fF limit) and setup of the flop   about -50
Left for the compare, the decision and the stall                  about 620
================================================================= ==========

No other path in the block is as tight.
The bank bit is part of the compare against the updates in flight.
The path uses LVT and SLVT cells, within the block's limit of 28% SLVT cells.

Clocks and resets
-----------------

======== ========================= ============== =============== ============================
Clock    Enters at                 Period in func Period in shift Logic clocked
======== ========================= ============== =============== ============================
clk      Southwest corner          0.941 ns       10 ns           All logic but the ring node
ring_clk West edge                 5.0 ns         10 ns           Ring node
======== ========================= ============== =============== ============================

In func the two clocks have no phase relation.
In shift the tester's 100 MHz scan clock drives both in phase, and they are analysed as one.
Setup uncertainty is 28 ps and hold uncertainty 8 ps in either mode.
On-chip variation is covered by a 5% derate on cells and nets and 10% on the fakeregfile macros,
whose model has only a typical view.

rst_n resets the clk domain and ring_rst_n the ring domain.
Both are active low and may assert asynchronously at the pin.
The top synchronizes each through two stages and then uses it synchronously, since the ASAP7 scan flops have no asynchronous reset.
During a reset the clock gates of that domain are held enabled, so that gated registers receive clock edges while they are reset.
The clk reset is pipelined on its way to the partitions, and their rst_n port is synchronous to clk.

After reset the top holds no header credits.
A slice hands back its four credits once its own reset is over, so link_req_ready rises only when all four slices can accept a header.
No request crosses between the ring node and the register file while either side is in reset.
Each side watches the other's reset through a synchronizer, and the clk side accepts a request only if it rises after the clk reset has finished.

Floorplan
---------

The die is a rectangle close to twice as wide as it is high.
The link ports are placed along the north edge and the memory ports along the south edge.
The ring and scan ports are on the west edge.
A spine 100 um wide runs through the middle of the die from the south edge to the north edge and holds the top's logic and its 11 macros.
Under the link pins, at the north end, are the ingress and the two completion macros.
At the south end the nine merge macros form a row of mirrored pairs, and the issue unit stands between them and the memory pins.
The ring node is placed between the two ends.
Every 512-bit bus stays inside the spine on its way between the two long edges.

Each side of the spine has two partitions.
u_slice0 and u_slice2 are on the west side in R0, and u_slice1 and u_slice3 on the east side in MY, which turns the pins of all four toward the spine.
No plain channel is wider than 10 um.
This holds for the channel between the two partitions of a side, for those between the partitions and the spine,
and for the south channel, which runs from the southwest corner to the spine.
The channels hold only wires and repeaters.

Signal routing uses M1 to M6 in a partition and M1 to M7 in the top.
M8 and M9 are reserved for power.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization here is standard-cell area divided by the partition area outside the macros.
The planned cell area is taken with the scan flops as SDFHx1 (1.35 x 0.27 um, 0.3645 um²)
and the other cells at a mean of 0.10 um², which lies between a NAND2x1 (0.087 um²) and an AOI21x1 (0.117 um²).
With N cells, of which F are scan flops, and the eight 6.08 x 16.8 um macros, the partition area in um² is

.. math::

   A = \frac{0.3645\,F + 0.10\,(N - F)}{0.54} + 8 \times 6.08 \times 16.8

======================================= ==================
Term                                    um²
======================================= ==================
Scan flops, 3,600 x 0.3645              1,312
Other cells, 17,400 x 0.10              1,740
Cell area at 54%, 3,052 / 0.54          5,652
Eight macros, 8 x 102.1                 817
Needed                                  6,469
Outline 95 x 72 um                      6,840
Margin                                  371 (5%)
======================================= ==================

The margin pays for a halo of about 2 um around the macro group.
The eight macros form four columns of two along the partition's edge farthest from the spine,
a group 24.3 um wide and 33.6 um high, with their pins toward the logic.
Stacking them in two columns of four would make a group 67.2 um high, leaving 2.4 um at each end of the 72 um edge.
The height of 72 um lets two partitions and two channels make a die about half as high as it is wide,
and the width of 95 um follows from the area.
After the first synthesis the same sum is taken over the measured cells, with every flop at its scan-flop size
(flow/size.py), and the resulting outline is added to the limits at RTL freeze.
The first synthesis at RQ_DEPTH 24 has 21,005 cells, 6,038 of them flops, and 3,329 um² of standard cells,
to which the scan swap adds 440 um².
At 54% with the macros this gives a partition of 102.7 x 78.0 um and a die of 326.4 x 176.9 um,
which the flow uses from then on (runs/synthesis.rst).
The flops are far more than the planned 3,600, since the table's state, the open lines, the atomic entries
and the release queue are all kept in flops.

Size and release queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the plan a partition has 21,000 cells and the top 17,000 of its own.
The release queue is planned at 32 entries, and each step of eight entries adds or removes about 1,500 cells.
At the plan's mean cell area (3,052 / 21,000 = 0.145 um²) a step costs about 218 um² of cells, or 404 um² at 54%.

======== ============= ========================= ===================
RQ_DEPTH Cells         Partition area, um²       Margin in 95 x 72
======== ============= ========================= ===================
16       18,000        5,661                     1,179
24       19,500        6,065                     775
32       21,000        6,469                     371
40       22,500        6,873                     -33
======== ============= ========================= ===================

RQ_DEPTH can be 16, 24, 32 or 40, and is set in rtl/aoe_pkg.sv.
The first synthesis sets it to the step whose partition comes nearest the planned 21,000 cells:

======== ============= ======
RQ_DEPTH Cells         Flops
======== ============= ======
16       19,933        5,388
24       21,005        6,038
32       22,491        6,687
======== ============= ======

RQ_DEPTH is therefore 24.
A full queue stalls its slice's lookup without losing anything, so the depth affects throughput under heavy release traffic and never the result.

Size of the top
~~~~~~~~~~~~~~~

The top was planned at 17,000 cells of its own.
The flow synthesizes it flat, and on the frozen RTL (top-10b) it has 43,290 standard cells, 10,150 of them flops,
with 6,304 um² of cell area.
The flow's statistics give 43,305 cells, because they also count the four partitions and the eleven macros.

The split by unit below comes from a second synthesis that keeps each unit of aoe_top as a module,
with aoe_slice as a black box and the flow's libraries, mapping steps and ABC script.
It was made by scripts/unit_cells.py, which also prints the largest registers of each unit by name.

================================= ======= ====== ========= ===========================================================
Unit                              Cells   Flops  Area, um² Largest registers (flops)
================================= ======= ====== ========= ===========================================================
u_ingress                         21,495  3,890  2,970     link_req port register, two beats of four lanes with their
                                                           steering fields (1,144); slots of the beats not yet taken,
                                                           128 x 7 bits (896); link_wr port register (576); epoch
                                                           counters, 16 streams x 4 epochs x 8 bits (512)
u_issue                           15,023  5,440  2,540     command queues, 4 slices x 4 entries (2,336); record queues
                                                           (1,376); mem_wr port register (576); mem_rd port register
                                                           (512)
u_merge                           2,838   162    299       free map of the 128 merge slots (128)
u_completion                      1,942   241    220       done flags of the 128 records (128), record on link_cpl (80)
u_regs                            1,810   226    220       six 32-bit registers and counters, and the read data (224)
u_ring                            832     187    113       request and reply words on both clocks (128)
u_reset_sync, u_ring_reset_sync   8       4      1
aoe_top, slice reset stages       5       2      1
Sum, units kept                   43,953  10,152 6,365
Flow, flat                        43,290  10,150 6,304
================================= ======= ====== ========= ===========================================================

Most of the top is the two units that face the 512-bit channels.
The port registers of link_req, link_wr, mem_wr and mem_rd, the slots of the beats that wait for their headers,
the eight command and record queues of the issue unit and the 64 epoch counters hold 7,928 of the 10,150 flops.
Around them, u_ingress steers four lanes from two beats to four slices, reads the slot banks and selects the
compare words, and u_issue arbitrates, routes the read returns and merges write-back words into a 512-bit line.

The sum is 663 cells (1.5%) above the flow's figure, and the split is therefore an approximation of the flat netlist.
Kept apart, each unit is mapped and buffered on its own, with ABC's port driver and load at every unit boundary,
so the sum holds 378 more buffers (4,502 against 4,124), and no logic is merged or simplified across a boundary.
Flat synthesis also merges two registers with identical ones in another unit (slice_reset_stage with
u_ring.settle[0], and u_ingress.beat_push with u_merge.taken_valid), so it has two flops fewer.
Apart from these two, the flops of every unit match the flow's netlist.

Size of the block
~~~~~~~~~~~~~~~~~

The block's standard cells are the partition four times and the top's own.
They include flops, latches, clock gates, tie cells, and the buffers and inverters of the clock trees and of the
timing repair, and they leave out fill and tap cells, the 43 macros and the partition instances.
The figures come from slice-5 and top-10b: the flow's statistics at synthesis, the 3_place databases,
and the final reports (6_report).

=================== =============== ============= =========
Stage               aoe_slice, each aoe_top, own  Block
=================== =============== ============= =========
Plan                21,000          17,000        101,000
Synthesis           20,980          43,290        127,210
Placement           21,445          47,383        133,163
Final layout        28,702          58,609        173,417
=================== =============== ============= =========

The final report of slice-5 lists 57,224 instances: 28,702 standard cells, 26,701 fill cells, 1,813 tap cells
and 8 macros.
That of top-10b lists 140,740: 58,609 standard cells, 78,021 fill cells, 4,095 tap cells and 15 macros
(the partitions and the fakeregfile_128x64).
The final sum is the 173,417 cells that make check-slvt counts flat.
Placement adds the tie cells, one a load (2 become 1,074 in the top and 368 in a partition), the top's 34 lockup
latches and the placement repair.
The clock trees and the hold repair account for most of the rest: top-10b holds 1,557 clock buffers, 874 clock
inverters and 15,843 repair buffers (8,099 of them HB4xp67), and slice-5 holds 811, 503 and 7,547.

Die outline
~~~~~~~~~~~

The macros and the pins of the long edges set the width of the spine.
The nine 128x64 macros are 8.36 um wide each, 75.2 um side by side,
and the other 25 um of the spine form the pin-access gaps between the pairs.
The link and memory pins use the vertical layers M5 (48 nm pitch) and M7 (64 nm pitch), one pin on every second track,
which gives 1 / 0.096 + 1 / 0.128 = 18.2 pins per um of edge.
The 1,615 pins of the south edge therefore need 1,615 / 18.2 = 89 um, more than a 65 um spine could offer.
They are spread over the spine and its two channels, 120 um.

====================================== ===============================
Dimension                              um
====================================== ===============================
Width, 95 + 10 + 100 + 10 + 95         310
Height, 10 + 72 + 10 + 72              164, taken as 165
====================================== ===============================

The height counts the south channel, a partition, the channel between the two partitions of a side, and the second partition.
The synthesized top has 6,304 um² of cells, and 7,044 um² once its 10,150 flops are scan flops (0.3645 um² for
0.2916 um²).
At 54% that needs 13,045 um², and with 3,090 um² of macros 16,135 um², 92% of the spine's 100.04 x 175.77 um
(17,584 um²) at the RTL-freeze outline.
The plan's 17,000 cells left the width of the spine as its binding size, and the synthesized top makes its area
nearly binding too.
In the final layout of top-10b the top's standard cells take 8,749 um², which with the macros is 67% of the spine.

Pins
~~~~

============================================ ======= ======= ==========
Ports                                        Edge    Pins    Layers
============================================ ======= ======= ==========
link_req                                     north   518     M5, M7
link_wr                                      north   578     M5, M7
link_cpl                                     north   518     M5, M7
mem_req                                      south   518     M5, M7
mem_wr                                       south   578     M5, M7
mem_rd                                       south   519     M5, M7
Ring, with ring_clk and ring_rst_n           west    20      M4, M6
Scan                                         west    65      M4, M6
clk, rst_n                                   west    2       M4, M6
============================================ ======= ======= ==========

Each count is the sum of the port widths in the Interface chapter (link_req has 1 + 1 + 512 + 4).
The north edge has 1,614 pins and the south edge 1,615.
The ring and scan pins share the 10 um of the middle channel on the west side, where M4 and M6 offer 10 x 18.2 = 182 places,
and follow that channel to the spine.
clk and rst_n are placed at the southwest corner, where the south channel starts.

The partition has 687 signal pins (362 inputs and 325 outputs) plus clk and rst_n, 689 pins in all,
and all of them are on its edge facing the spine.
That edge is 72 um long, and M4 and M6 on every second track offer 72 x 18.2 = 1,312 places, 53% of which are used.
The clock pin is placed at the middle of the edge.

========================= ======
Group                     Pins
========================= ======
Header input              216
Command output            148
Completion output         137
Read return               68
ord_drained               64
cfg and sts               37
Scan                      17
clk, rst_n                2
Total                     689
========================= ======

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Because the partition registers its ports, the logic on the top's side of a boundary can take most of the cycle.
The hash and steering come before the header inputs, and the arbitration and the read address of the merge macros
come after the command outputs.
The cycle of 941 ps is split 60% outside and 40% inside.

=============================== =================================================== =====================================
Path                            Top, 565 ps                                         Partition, 376 ps
=============================== =================================================== =====================================
Inputs (header, read, ordering) Launch in the top, hash and steering, channel wire   Pin to input register, setup
Outputs (command, completion)   Channel wire, arbitration, macro address (50 ps)     Clock to output and wire to the pin
=============================== =================================================== =====================================

In func the partition is constrained with an input delay and an output delay of 565 ps on every port but clk,
and the 28 ps uncertainty is taken from the inside share.

A partition port reaches the top across a channel no wider than 10 um.
Inputs are timed with a BUFx4 as their driver, the class of repeater that drives such a channel.
Outputs are loaded with the channel wire and one flop input.
At the flow's signal wire capacitance for ASAP7 (0.173 fF/um), 10 um is 1.73 fF,
and the D input of an SDFHx1 adds 0.51 fF, so the load is 2.24 fF, rounded up to 2.3 fF.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

In a partition the M1 and M2 rails are strapped on M5 and M6, and the supply pins are on M6.
At the top level the spine gets its own M5 and M6 straps, each macro gets a grid over it,
and an M8 and M9 mesh covers the die and connects down through M7 to the partitions' M6 pins.
Supply enters the top at feed points that model the chip's bumps, which the Integration chapter lists.

Static IR drop may not exceed 3% on either rail for the block as a whole.
The drop inside a partition adds to the drop in the top, so the limit is divided between the levels.

========= ====== ============== ================= ==========================================
Level     Share  At 0.63 V (SS) At 0.7 V (typ.)   Macro power
========= ====== ============== ================= ==========================================
Partition 0.5%   3.2 mV         3.5 mV            9.6 mW (8 x 1.2 mW, 32x46)
Top       2.5%   15.8 mV        17.5 mV           33 mW (11 x 3 mW, 128x64)
In all    3%     18.9 mV        21 mV             71.4 mW (four partitions and the top)
========= ====== ============== ================= ==========================================

A partition takes its supply over its whole area through the M6 pins, so its current only has to go down from the straps to the rails.
The top brings every partition's current from the feed points, and its own 33 mW of macros, about 52 mA at 0.63 V,
sit close together in the spine, so the top gets the larger share.

Clock tree
----------

clk and rst_n arrive at the southwest corner, where the chip's clock comes down,
and repeaters carry them along the south channel to the clock root at the southwest corner of the spine.
This route is about 105 um long and is part of the insertion.
From the root a trunk on M6 and M7 climbs the spine, feeding the clock pin of each partition and the taps of the top's tree.
The farthest partition pin is about 230 um from the root, and the shorter branches are balanced to it.
Each partition's tree is built first, and the top's tree is then balanced to the partitions' latency.
The clock pins of the fakeregfile macros are sinks of the register tree and not of a separate macro tree,
so that the macros and the flops that they talk to see the same latency.

The limits are 595 ps of insertion and 100 ps of skew over every flop and macro clock pin.
A project script measures both from the clk pin across the hierarchy as if it were flat.

========================================================== ============= ==========
Part                                                       Insertion, ps Skew, ps
========================================================== ============= ==========
South channel route, corner to root                        150
Trunk, root to partition pins and top taps                 150           20
Partition tree, or the top's tree balanced to it           250           40
Latency match between the partition and top trees                        20
Margin                                                     45            20
Total                                                      595           100
========================================================== ============= ==========

These are budgets, which the clock tree run will confirm or change.

Test
----

The block has 32 scan chains.
The encryption logic of the chip's test access lies outside the block and drives all 32 chains from a single keystream.
A single TRIVIUM stream cipher can serve at most 32 scan chains ("Security Techniques for Test Infrastructures", résumé, section 4).
That limit fixes the block at 32 chains, all of equal length.

Each partition holds eight chain segments of about 3,600 / 8 = 450 flops.
Chain i starts in segment i mod 8 of partition i div 8, which scan_in[i] feeds directly, and ends in a share of the top's flops.
Chains 0 to 7 therefore run through u_slice0 and chains 24 to 31 through u_slice3.
With F_top flops in the top, a chain is F_top / 32 + 450 flops long, and no two chains differ by more than two flops.

A lockup latch is inserted wherever a chain passes from one clock to another (clk and ring_clk)
or from a partition into the top, because the trees differ in latency even when the clocks are driven in phase.
The project's own odb scripts replace the flops by scan flops and connect each chain in placement order.
Every clock gate is an explicit aoe_icg instance whose test enable is scan_en.
scan_en is low in func.
