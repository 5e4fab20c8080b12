Integration
===========

One Sanukite-AOE stands in front of the memory interface of each of the accelerator's 18 link ports.
The link layer connects on the north edge and the memory fabric on the south edge.
The register ring and the scan ports are on the west edge, and clk and rst_n enter at the southwest corner.
The rules below are the chip's share of the block's guarantees.
Figures name their runs.
The current RTL, with the throughput and latency mend, was laid out in run rel-7 (``make release`` of commit
cf28953, with the partition's slew ECO), and run rel-8 took rel-7's routed top through the ECO steps that make
signoff now runs after its first ECO (a clock ECO, a second threshold-voltage swap, a path ECO and a reroute).
``signoff run --release`` passed at both levels on these databases, but the current RTL is not signed off: no
run of ``make signoff`` from a clean checkout has passed.
Run rel-9, ``make release`` of commit c1bec3f, failed the partition's drc and lvs on a GDS from before its ECO (the
promotion that caused it is mended) and was stopped in the top's first global route, which still had 1,210 edges over at
the south edge (README, Status; runs/closure.rst, rel-9).
Release 1.0 rests on rel-6, ``make release`` from a clean clone of commit 0d8155a, on the RTL before the mend.
The figures below name their runs; those of rel-6 describe release 1.0's layout, and a figure that no later run has
measured again keeps the name of its older run (top-15 and slice-6 before rel-6).
rel-8's IR drop at the top is 2.46% on VDD and 1.85% on VSS and its power 367.4 mW, and rel-7's partition's IR drop
0.37% and 0.41%; the hand-off views of both levels were written from these databases (``make handoff``).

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

Pins and budgets
----------------

The die is 326.430 x 176.850 um, the outline at RTL freeze.
Signals use M1 to M7 and the power mesh covers the whole die on M8 and M9, so chip signals cannot cross the block.
Positions are in um from the lower left corner of the die (flow/aoe_top/pins.tcl, read back from top-15's
abstract).

======================================= ====== ===== ======= ============================================
Ports                                   Edge   Pins  Layers  Position
======================================= ====== ===== ======= ============================================
link_req\_\*, link_wr\_\*, link_cpl\_\* north  1,614 M5, M7  x 103.2 to 223.2, the three channels side by
                                                             side from west to east
mem_req\_\*, mem_wr\_\*, mem_rd\_\*     south  1,615 M5, M7  x 108.2 to 218.2, every port spread evenly
                                                             over the whole span, so that the ports' pins
                                                             interleave
clk, rst_n                              south  2     M7, M5  x 2.06 and 3.04, at the southwest corner
ring_clk, ring_rst_n, ring\_\*          west   20    M4, M6  y 89.1 to 91.1
scan_en, scan_in, scan_out              west   65    M4, M6  y 91.2 to 97.7
======================================= ====== ===== ======= ============================================

A pin's layer alternates between the two layers of its edge.
The memory ports have been spread over their span since top-13; on top-10b they still stood side by side within
the same span.

Each budget is the time that the chip's side of a path may take outside the block (flow/sdc/aoe_top.sdc for func,
flow/sdc/aoe_top_shift.sdc for shift).

=============================== ======== ============ ============ ================
Ports                           Clock    Input, func  Output, func Shift, both ways
=============================== ======== ============ ============ ================
link\_\*                        clk      375 ps       420 ps       4.0 ns
mem\_\*                         clk      470 ps       470 ps       4.0 ns
ring_in\_\*, ring_out\_\*       ring_clk 2.0 ns       2.0 ns       4.0 ns
scan_in, scan_out               clk      377 ps       377 ps       4.0 ns
scan_en                         clk      static                    static
rst_n, ring_rst_n                        asynchronous              asynchronous
=============================== ======== ============ ============ ================

A budget counts from the clock edge at the block's reference register, the register whose clock arrival lies
nearest the mean arrival of its clock at every corner (at_mean_arrival in both SDC files).
An input must arrive at its pin no later than its budget after that edge, and an output is valid at its pin at
least its budget before the next edge.
The minimum delay is 0 at every port: an input must not change before the edge at the reference register, and an
output does not change before it either.
Inputs are timed with a BUFx4_ASAP7_75t_R as their driver and outputs with a load of 2.3 fF (10 um of wire and
one SDFHx1 input), so a weaker driver or a heavier load on the chip's side must be timed again.
rst_n and ring_rst_n are bound only to reach the first stage of their reset synchronizers within 941 ps, in both
modes.

Clocks
------

clk is brought to the southwest corner, where the chip's clock comes down, and a trunk along the south channel
carries it to the spine (Floorplan chapter, Clock tree).
The insertion limit of 595 ps and the skew limit of 100 ps count from the clk pin, over every flop and macro
clock pin of the top and the partitions.
ring_clk enters on the west edge beside the ring pins.
In func the two clocks are asynchronous (1.0625 GHz and 200 MHz).
In shift the chip drives both in phase from the 100 MHz scan clock of the tester.

The chip's clock spine sees these insertions at the block's clock pins, measured on rel-6's extracted layout
with its partition in place, from each clock pin to the register and macro clock pins below it (make
check-clock-flat):

======== ======= ========= ============================ ======
Clock    Corner  Sinks     Insertion, least to most     Skew
======== ======= ========= ============================ ======
clk      slow    34,283    479 to 570 ps, mean 522 ps   91 ps
clk      fast    34,283    297 to 367 ps, mean 329 ps   70 ps
======== ======= ========= ============================ ======

The latest clk sinks are the write clocks of the lookup macros in u_slice0, and the earliest are the write clocks of
the merge macros in the spine (top-15: 467 to 545 ps and 78 ps slow).
The whole ring_clk tree (106 sinks) was last measured on top-10b, at 112 to 149 ps (mean 116 ps) at the slow
corner, with OpenSTA on the top's netlist and SPEF.

Sign-off's clocks check on top-15 gives each clock's mean arrival, from which the port budgets count, and the
spread of the registers at the block's ports:

======== ======= ================ ============ ================ =====================
Clock    Corner  Port registers   Mean         Latest register  Farthest from mean
======== ======= ================ ============ ================ =====================
clk      slow    3,399            481.4 ps     506.3 ps         24.9 ps
clk      typical 3,399            360.9 ps     387.3 ps         26.4 ps
clk      fast    3,399            293.0 ps     320.0 ps         26.9 ps
ring_clk slow    95               107.5 ps     109.5 ps         2.0 ps
ring_clk typical 95               79.1 ps      81.0 ps          1.9 ps
ring_clk fast    95               64.0 ps      66.0 ps          2.0 ps
======== ======= ================ ============ ================ =====================

On rel-6 sign-off put clk's mean at 487.1, 368.0 and 300.7 ps and ring_clk's at 114.1, 84.4 and 68.7 ps (slow,
typical, fast), with the port registers at most 14.9 ps from the mean; the table is top-15's.
The port budgets count from the mean, so a chip register at the other end of a channel that is clocked at
another insertion moves the budget by the difference.
The clk port registers stay within the 47.05 ps that sign-off allows them from the mean in func, and the worst
clock slew is 25.3 ps at the typical corner against 60 ps.

Inside each partition the tree reaches its 6,038 flops 237.1 to 282.8 ps after the partition's clk pin at the
slow corner (mean 267.1 ps) and 134.0 to 168.0 ps after it at the fast corner (mean 154.3 ps), on slice-6.
The top's tree reads these figures from the partition's build and balances its trunk to them.

Resets
------

rst_n resets the clk domain and ring_rst_n the ring domain.
Both are active low and may be asserted asynchronously.
Each is synchronized inside the block by two stages, so the clk domain is in reset from the third rising clk edge
after rst_n falls, and the ring domain from the second rising ring_clk edge after ring_rst_n falls.
A transfer taken at an earlier edge is discarded with the rest of the domain's state.

* Each reset must be held low for at least 16 cycles of the slower clock, which is 16 ring_clk cycles (80 ns) in func.
* Either reset may be asserted alone while the other domain runs.
* A reset of the clk domain discards every header, data beat, pending line, completion and register request that
  the domain holds, so the link layer must not wait for the completion of a request sent before that reset.
* Before rst_n rises, the link layer must drop the unsent data beats of headers sent before the reset, since each
  WRITE, WRITE_RELEASE and CAS after the reset takes the next beat of link_wr.
* Before rst_n rises, the fabric must drop every request, write-data beat and read return from before the reset,
  and its side of the credit channels must be reset with rst_n (Memory fabric).

Note that the width is counted in clock cycles.
The synchronizers sample the reset pins on their clock, so a reset held while its clock is stopped does not
reach its domain.

While the clk domain is in reset and until the block is ready after it, link_req_ready, link_wr_ready,
link_cpl_valid, mem_req_valid, mem_wr_valid and mem_rd_credit are low.
When rst_n ends, the block holds 16 mem_req and 16 mem_wr credits, and the fabric starts with 8 mem_rd credits.
link_req_ready rises only after every slice has returned its header credits, a few cycles after the synchronized
reset ends, and the first header accepted after that is handled like any other.

While the ring domain is in reset, the ring node drives ring_out_valid low and drops every byte that arrives.
After ring_rst_n rises, it ignores ring_in_valid until it has seen it low for one ring_clk cycle.
A request that reaches the node while the clk domain is in reset is answered at once with status 1, and nothing is
accessed.

The Interface and Specification chapters give no figure or rule for the following:
the number of cycles from the end of a reset to link_req_ready or link_wr_ready, so the link must wait for ready,
an order between the two resets or between their releases, and resets in shift mode.
flow/sdc/aoe_top_shift.sdc times both reset pins as asynchronous in shift, as in func.

Scan
----

The block has 32 scan chains, scan_in[i] to scan_out[i], and every chain starts and ends on clk.
scan_en is static in both modes: low for the whole of func and high for the whole of shift.
Sign-off holds it at those values, so a change of scan_en is not timed, and the flow gives its buffer tree inside
the block the whole cycle.
In shift, clk and ring_clk come in phase from the tester's 100 MHz scan clock.

Chain i runs from scan_in[i] through segment i mod 8 of partition i div 8 (u_slice0 takes chains 0 to 7), then a
lockup latch on that partition's clock at its clk pin, then a share of the top's flops, to scan_out[i]
(flow/scan/scan_stitch.tcl).
Where a share holds ring_clk flops, they follow its first clk flop, with a lockup latch at each change of clock,
and the rest of the share is on clk again.
The lockup latches are named scan_lockup\_\* and are open while their clock is low.

=========================== ===========================================
Part of a chain             Flops
=========================== ===========================================
Partition segment           754 or 755 (6,038 flops in eight segments)
Top's share                 317 or 318 (10,150 flops in 32 shares)
Chain, latches not counted  1,071 or 1,072
=========================== ===========================================

Every scan flop is an SDFHx1, whose only output is QN, so the data inverts at each flop of a chain.
make check-scan-shift passed on top-15's and slice-6's final netlists, with the chains in the order above: 32 of
32 chains shift after exactly their length (1,071 or 1,072 flops) with the expected inversion.

The chip's encrypted test access lies outside the block and feeds all 32 chains from one TRIVIUM stream cipher.
One such cipher can serve at most 32 scan chains ("Security Techniques for Test Infrastructures", Résumé,
section 4, Chaînes de Scan Multiple), which is why the block has exactly 32 chains of equal length.

Power
-----

Supply reaches the block at feed points that represent the chip's bumps, on the M9 straps.
The IR limit of 3% per rail is counted from these points, so the chip's own drop up to the bumps is outside it.
The limit is divided as 0.5% inside each partition, which is fed over its M6 pins, and 2.5% in the top.
The top's analysis draws every partition's power at its M6 pins, as the partition's own sign-off run measures it.

================= ================ ==================================== ====== ==================================
Level             Power, workload  Macros                               IR     Drop at sign-off
================= ================ ==================================== ====== ==================================
aoe_slice, each   61.7 mW          8 fakeregfile_32x46 at 7.0 mW        0.5%   VDD 0.37% (2.6 mV), VSS 0.41%
                                                                               (2.9 mV), both at a lookup macro,
                                                                               slice-6 and rel-6
aoe_top, in all   361.9 mW         11 fakeregfile_128x64 at 8.9 mW,     2.5%   VDD 2.44% (17.1 mV, at u_slice2),
                                   besides the partitions' 32                  VSS 1.85% (13.0 mV, at u_slice0),
                                                                               top-15; rel-6 the same to 0.1 mV
================= ================ ==================================== ====== ==================================

The workload is the bench's test=workload.
Of the partition's 61.7 mW, its macros draw 56.4 mW and its cells 5.4 mW.
Of the top's 361.9 mW, the four partitions draw 246.9 mW, the top's macros 97.6 mW and its own cells 17.4 mW.
A macro's power is the power that its Liberty view gives on the workload, 5.8 to 5.9 mW for either macro, plus
the fixed figure of the sign-off limits (1.2 mW for fakeregfile_32x46, 3.0 mW for fakeregfile_128x64).
Neither part is measured on a real macro, so every power and drop figure is an estimate.

The top's analysis assumed 18 VDD and 18 VSS bumps, each a 16 um pad on six points of its rail's M9 straps, so
108 feed points a rail (power.sources in signoff/aoe_top.toml).
Each rail's bumps stand 48 um apart in x and 50 um in y, and the Floorplan chapter (Feed points) gives their centres.
Bumps placed elsewhere by the chip require the top's drop to be analysed again.

Basis of the figures
--------------------

* The fakeregfile macros have a single typical timing view, which every corner uses with a 10% derate, so every
  figure through a macro is an estimate, such as the setup of the merge read data into the partitions.
* The top's figures rest on rel-6's views of the partition (slice-7's database), written one corner a session
  from its final database.
* LVS is traced to the cells' pins, because ASAP7 has no LVS deck, and drc ran on 36 of 88 windows of the
  partition and 119 of 594 of the top.
* Power and drop rest on the bench's workload and on the fixed macro powers, not on a chip workload.

Open items
----------

The current RTL is not signed off: no run of ``make signoff`` from a clean checkout has passed; rel-9 missed at
the partition's GDS and the top's global route (README, Status).
The best databases, the partition of rel-7 and the top of rel-8, pass ``signoff run --release`` at both levels (29
passed, setup +10.483 ps and hold +6.874 ps; 30 passed, setup +3.914 ps, hold +2.706 ps, port skew 28.9 ps, clock
slew 52.7 ps), with flat timing met (setup +3 ps, hold +3 ps) and the flat clock at 592 ps of insertion and 77 ps of
skew at the slow corner.
The margins are thin, and the README lists them with everything else that is open.
Release 1.0 rests on rel-6, on the RTL before the mend.

============= ==================================================================================================
Item          State
============= ==================================================================================================
input hold    the top's input paths leave its global route at 25 ps of hold as sign-off counts it, a margin
              taken from two runs' losses to the routed layout (worst 17.0 ps); on rel-6 the worst stood at
              13.74 ps at the fast corner on the routed top (runs/closure.rst, rel-6)
ECO           the ECO stage's repair mode (buffers and an incremental route), which make release does not use,
              has no sign-off run; its router check shows up to 5 more M4 end-of-line and corner-spacing markers
              per 20 um window than slice-5, its held-wire comparison has no committed bad-input case, and on
              top-13 it stopped in its incremental global route (GRT-0116); the threshold-voltage mode's hold pass
              and its delay cells test setup against its 5 ps margin only, not against the 50 ps kept at the
              partitions' pins, and its own session reads setup far below the extracted layout (rel-6: -1,151.2
              ps against -19.8 ps), for a cause not found
============= ==================================================================================================

Sign-off times each partition by its Liberty view, which holds none of the partition's own derates (Timing
models), so the top's ECO keeps 50 ps more setup margin on paths into and out of the partitions; flat timing, which
times them through the partition's netlist with those derates, missed by 35.4 ps on top-15 before that margin,
and met by 5 ps on rel-6 after it.

The items that failed on top-10b pass on top-15: routing (302 router violations then, none now), drc and lvs,
the slew limit, the clock slew at u_ring_reset_sync.stage1 (96.8 ps then) and the comparison of the partitions'
scan_in pins in equiv and rtl.
The flow changes behind them (slew and load margins in the repair, 1.2 times the platform's wire capacitance in
the estimates, spread memory ports, chains stitched from the partition's segment first, reset pins timed as
asynchronous in shift, each synchronizer's first stage placed at its second) were first routed on top-13 and are
kept on top-15.

Hand-off views
--------------

``make handoff`` writes the views that the chip integrates into build/handoff/aoe_top and build/handoff/aoe_slice.
They come from the final databases in each level's build folder (6_final.odb, 6_final.gds, 6_final.v and
6_final.spef), and the flow is not run again.
These files are copied first, and every derived view is made from the copies, never from a build folder that a
run may be rewriting.
HANDOFF_TOP_DIR and HANDOFF_SLICE_DIR name other build folders, HANDOFF_TOP_RUN and HANDOFF_SLICE_RUN name their
runs for the manifest, and HANDOFF_OUT names another output folder.
At most two OpenROAD or OpenSTA sessions run at a time (HANDOFF_SESSIONS).

============= ================= ======================================================================
View          File              Made from
============= ================= ======================================================================
Database      LEVEL.odb         Copy of 6_final.odb
GDS           LEVEL.gds         Copy of 6_final.gds
Netlist       LEVEL.v           Copy of 6_final.v
Abstract      LEVEL.lef         write_abstract_lef -bloat_occupied_layers on LEVEL.odb
Timing model  LEVEL_CORNER.lib  write_timing_model on LEVEL.odb and its SPEF, one session a corner
Parasitics    LEVEL_CORNER.spef Copy of 6_final.spef
Constraints   LEVEL_MODE.sdc    write_sdc after flow/sdc/LEVEL.sdc (func) or flow/sdc/LEVEL_shift.sdc
                                (shift) is read on LEVEL.odb
Manifest      MANIFEST.txt      scripts/handoff_views.py
============= ================= ======================================================================

CORNER is slow, typical or fast, and MODE is func or shift.
The GDS of the top has the partitions and the cells merged in.
Both levels' GDS hold the fakeregfile macros as empty cells, since the macro set has no layout.

The views of release 1.0 are those of rel-6, written by ``make handoff`` in rel-6's build folder from its final
databases (the top after its ECO, the database that sign-off passed), in rel-6's checkout at commit 3023795, whose
flow files are the candidate 0d8155a's; the manifests name the run as "rel-6 (make release of 0d8155a)".
All 12 views of each level were written and none failed.
The partition's abstract and models are copies of rel-6's views step, and the top's models rest on them.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own with that corner's cell libraries and the macros' Liberty.
The func SDC is read with SDC_FOR_VIEWS set, so no driving cell is counted into the arcs (Port drivers and loads,
in the Constraints chapter).

The partition's models and abstract are those of the flow's views step (``make aoe_slice-views``).
They are copied when they come from the same database: clock_insertion.txt, which the same step writes, names
6_final.odb as its source, and every view is newer than 6_final.odb and 6_final.spef.
Otherwise they are written again in the same way, and the manifest says why.

The top's models are written on the partition's hand-off models, with SIGNOFF_MODE set, as sign-off reads the func
SDC.
In the flow's reading the top's SI pins have no setup check, which would leave scan_in without a setup arc.
In sign-off's reading scan_en is held at 0 and gets no arc, so the chip must hold scan_en static, as it does in both
modes.
The constant outputs listed under Sign-off configurations in the Constraints chapter have no arc either.
Nothing checks that HANDOFF_SLICE_DIR holds the partition that the top's run was built on, beyond its pins, and the
manifest names both sources.

The models are estimates in three ways:

* write_timing_model sets the SDC's derates aside while it measures, so a model holds no on-chip variation.
  At the top, the derate reaches a path up to a partition pin but not the part inside the partition.
  On slice-6 the partition's own derates take up to 26.1 ps of setup slack and 19.5 ps of hold slack at its inputs
  at the slow corner (20.5 and 13.9 ps at typical, 17.4 and 11.0 ps at fast), which its models do not show.
  A figure through a model is that much optimistic, and the chip's sign-off must keep that margin.
* The fakeregfile macros have a single typical view, which every corner uses, so slow and fast figures through a
  macro are estimates. Their 10% derate in the SDC is set aside with the others.
* A Liberty model holds no timing exception, so the set_max_delay bounds of the func SDC reach the chip only
  through the top's SDC.

write_timing_model also lists VDD and VSS as input pins without arcs.

Parasitics
~~~~~~~~~~

ASAP7 has one rules file with one model, so the flow extracts each level once (OpenRCX with rcx_patterns.rules,
model 0).
The three corner files of a level are copies of that one extraction and have the same sha256, and the slow and
fast timing models rest on the same RC.
A SPEF is copied only when the level's logs/6_report.log shows the extraction with these rules.

Constraints
~~~~~~~~~~~

Each mode's SDC is read as sign-off reads it: on LEVEL.odb with the clocks propagated and SIGNOFF_MODE set, which
holds scan_en at 0 in func.
The SPEF is read first, because at_mean_arrival picks its reference pin from the clock arrivals.
write_sdc then writes every port delay with its clock and reference pin, and the file reads without /opt/signoff.
The slow and fast corners are loaded together, so the reference pin is the register nearest the mean arrival at
both.
Sign-off reads each corner in a session of its own and can pick another register.
The manifest gives the chosen pin's distance from each corner's mean, at most 0.1 ps at the top and 0.3 ps at the
partition on rel-6 (top-15: 0.3 ps, slice-6: 0.4 ps).
write_sdc keeps four decimals, so 941 ps reads as 940.9999.

The SDC follows flow/sdc in the checkout.
Where the run started from another SDC (its 1_2_yosys.sdc differs), the manifest notes it.

Manifest
~~~~~~~~

MANIFEST.txt lists every file of its level with its size, sha256 and origin (run, stage and method), the commit of
the checkout with a mark for uncommitted changes, the files that the derived views rest on with their sha256,
the reference pins and any note.
A view that could not be made is listed as FAILED with the reason, and ``make handoff`` then fails.
``make handoff`` prints both manifests and the checks' summary, build/handoff/CHECKS.txt.
Nothing under build/handoff is committed.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff`` ends with the read-back checks of scripts/handoff_check.py, which ``make handoff-check`` runs
alone.
Each check prints one PASS or FAIL line, and a check that can't run (a missing file or tool, a crash or a time-out)
fails.

=============== ============================================================ ====================================
Check           Session                                                      Fails on
=============== ============================================================ ====================================
handoff-link    The top's netlist linked in OpenSTA and in OpenROAD on the   A link warning, an instance without
                slow cell libraries, the partition's slow model and          a Liberty cell, other than four
                abstract, and the macro set; each level's abstract read      copies of aoe_slice, or a signal pin
                with its three models                                        in only one of an abstract and a
                                                                             model
handoff-sdc     Each hand-off SDC read in OpenSTA on its level's netlist     A warning or error while reading, a
                                                                             port delay without -reference_pin,
                                                                             or a mention of at_mean_arrival or
                                                                             /opt/signoff
handoff-liberty At each corner, the slack at every input of the partition    A difference over 1 ps in setup or
                from its netlist and SPEF, and from its model in a wrapper   hold slack, or an arc on one side
                                                                             only
=============== ============================================================ ====================================

Both sides of handoff-liberty read flow/sdc/aoe_slice.sdc as the views step does, without a driving cell and
without ::clock_tree_built, so a port's budget counts from the clock edge rather than from a reference pin.
Both then set the derates aside, as write_timing_model does.
The model's setup and hold values are the same delay calculation on the same netlist and SPEF, and on slice-6 the
two agree within 0.001 ps at every corner on all 726 port-to-register slacks.
The bound of 1 ps leaves room for the Liberty's rounding and lies far below what a stale view shows: on the toy
design a fast model in place of the slow one is 24.8 ps off, and one buffer added ahead of a register after the
model was written moves a slack by 11.8 to 27.1 ps.
The check also prints the comparison with the partition's derates, which gives the figures of the first estimate
above.

On rel-6's databases the three checks passed (``make handoff handoff-check``, about 7 min beside the top's sign-off):

=============== ==================================================================================================
Check           Result
=============== ==================================================================================================
handoff-link    59,768 instances (4 aoe_slice, 11 fakeregfile_128x64) linked with no warning in OpenSTA and in
                OpenROAD; 640 signal pins in aoe_slice.lef and 3,316 in aoe_top.lef, the same in each level's
                three models
handoff-sdc     aoe_slice 1,277 port delays in func and 1,278 in shift, aoe_top 6,623 and 6,624, no warning
handoff-liberty 726 port-to-register slacks at each corner, largest difference 0.000 ps; the partition's own derates
                would take up to 26.2 ps of setup and 19.4 ps of hold more at the slow corner
=============== ==================================================================================================

On top-15 with slice-6, and on rel-1's databases, the same checks had passed with 58,647 instances at the top.
``make test-handoff`` ran at commit 3023795 (11 cases, none wrong); it runs tests/cases/handoff_bad/run.sh.
It builds a hand-off of the toy design of the scan check with the scripts above and feeds the checks one changed
view at a time: the partition's abstract missing or from another design, the partition's model under another cell
name, the top's abstract from another design, an SDC that names a missing port, one that still calls
at_mean_arrival, one written before the tree, a fast model in place of the slow one, and a netlist changed after
its model.
A last case gives scripts/handoff_views.py a database that is not one, and every view made from it must be listed
as FAILED.
The set passes only if the toy hand-off passes and every other case fails as listed.
