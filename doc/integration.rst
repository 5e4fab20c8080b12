Integration
===========

One Sanukite-AOE stands in front of the memory interface of each of the accelerator's 18 link ports.
The link layer connects on the north edge, the memory fabric on the south edge, and the register ring,
the scan ports and the clocks on the west edge and at the southwest corner.
The rules below are the chip's share of the block's guarantees.

Memory fabric
-------------

The fabric must carry out a port's requests in exactly the order in which they leave the block on mem_req.
The block's release, acquire and fence ordering rests on this rule, because an operation counts as performed
once its request is sent.
Read data may return in any order with its tag.

The credit counters of mem_req and mem_wr in the block, and the fabric's counter for mem_rd,
start at their reset values when rst_n ends.
The fabric's side of the three credit channels must therefore be reset with rst_n, so that no credit is owed across a reset.
A reset also clears the block's read tags, so the fabric must drop every request, write-data beat and read return
that it holds from before the reset, before rst_n rises.
A read of an atomic that returned after the reset would otherwise be taken by a new atomic with the same tag.

Clocks and resets
-----------------

clk and rst_n are brought to the southwest corner, where the chip's clock comes down.
The block's insertion limit of 595 ps is counted from the clk pin there.
ring_clk and ring_rst_n enter on the west edge.
In func the two clocks are asynchronous (1.0625 GHz and 200 MHz).
In shift the chip drives both in phase from the 100 MHz scan clock of the tester.

Each reset pulse must last 16 cycles of the slower clock or more, which is 80 ns in func.
Either reset may be asserted alone while the other domain runs.
A reset of the clk domain discards the headers, data beats and completions that the block holds,
so the link layer must not wait for the completion of a request sent before that reset.
The link layer must also drop the unsent data beats of headers sent before the reset, since each WRITE,
WRITE_RELEASE and CAS after the reset takes the next beat of link_wr.

Floorplan and power
-------------------

The block is about 310 x 165 um, and its exact outline, pins and feed points are given in the Floorplan chapter.
Signals use M1 to M7 and the block's power mesh uses M8 and M9 over the whole die,
so chip signals cannot cross over the block.
Link and memory pins are on M5 and M7 over the middle 120 um of the north and south edges.

Supply reaches the block at feed points that represent the chip's bumps.
Its IR limit of 3% per rail is counted from these points, so the chip's own drop up to the bumps is outside it.
The top's drop analysis draws every partition's power at its M6 pins: the power that the partition's own
sign-off run measures on the bench workload, macros included.
The spine's fakeregfile_128x64 macros are counted at 3.0 mW each.

===== ======= ======================================================
Net   Layer   Feed points
===== ======= ======================================================
VDD   M9      Coordinates as listed in the Floorplan chapter
VSS   M9      Coordinates as listed in the Floorplan chapter
===== ======= ======================================================

Scan
----

The block has 32 scan chains, scan_in[i] to scan_out[i].
They are fed by the chip's encrypted test access, which sits outside the block and uses one keystream for all of them.
A single TRIVIUM stream cipher serves at most 32 chains ("Security Techniques for Test Infrastructures", résumé, section 4).
The chains are balanced to within two flops, and their lengths are given in the Specification chapter.
scan_en must be low in func.

Register ring
-------------

The ring connects the 18 engines and the ring master in a loop on ring_clk.
A request is addressed by its hop count, so the engines need no identity strap, and every engine is built alike.
The master must keep at most one request outstanding and recover a lost frame by time-out.

The time-out must cover the request's way to its node, the reply bound of 64 ring_clk cycles,
the reply's way back and its seven bytes.
Each node adds one cycle, so a ring of 18 engines needs at least 64 + 18 + 7 = 89 ring_clk cycles,
plus any register stages that the chip adds between nodes.
A time-out of 128 cycles (640 ns) covers the ring with margin.
A request repeated after a time-out is harmless, because every writable register takes the value written.

Hand-off views
--------------

The Makefile builds these views from the routed databases of the top and of the partition.

======== ================================================================= ==================
View     Content                                                           Level
======== ================================================================= ==================
GDS      Layout, with the partitions, cells and macros merged in           aoe_top
LEF      Abstract with the outline, pins, and routing and power blockages  aoe_top
Liberty  Timing model of the ports                                         aoe_top
Netlist  Verilog gate-level netlist                                        aoe_top, aoe_slice
SPEF     Extracted parasitics                                              aoe_top, aoe_slice
SDC      Constraints by mode, func and shift                               aoe_top, aoe_slice
======== ================================================================= ==================
