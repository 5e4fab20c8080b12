Design review
=============

Before design work began, independent readers who were given only the requirements and the plan
tried to break the plan by taking concrete cases through it step by step.
Each fault they could demonstrate is listed here with the case that shows it, the change made to the plan,
and where it is checked.
Every +test= entry below runs in sign-off's bench at both levels and in its gate-level simulation of the
synthesized and final netlists, and both passed on slice-5 and on top-10b and again at both levels in rel-7
(``make release`` of commit cf28953, on the RTL with the throughput and latency mend).
Where a row needs a placed or routed database, its last column gives what the last run that shows it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first WRITE_RELEASE of a stream was counted in the epoch it ends, then waited for that epoch to drain,
       and only its own write could drain it.
       Not counting releases at all instead allowed a younger release to be sent before an older one in another slice.
     - serious
     - Each release belongs to the epoch it starts and is held until all earlier epochs of its stream are empty.
       Fences are left out of the counts.
     - model/ordering.m (make model), +test=ordering with a single release and with two releases of one stream
       sent to different slices back to back
   * - 2
     - If the fabric kept order only per address, a release's flag write could pass an older write to a different bank,
       and a fence could complete while its writes were not yet visible.
     - serious
     - The fabric is required to perform one port's requests in mem_req order, as the Interface and Integration chapters state.
       The bench's fabric model keeps that order and nothing stricter.
     - model/ordering.m, +test=ordering, +test=random
   * - 3
     - A write merged into a line of another stream or epoch was either never reported as performed or reported before its bytes left.
       Without a free command credit the merge command could not be sent at all, so merging never happened.
     - serious
     - A WRITE merges only into an open entry with its own stream and epoch, and blocks otherwise.
       Flops count the merges of an entry, and its close reports that count plus one.
       A line is kept open only when the command queue has backed up, and credits for its merges and its close are reserved.
     - model/lookup.m, +test=conflicts and +test=backpressure with merges under memory back-pressure and a release queued behind them
   * - 4
     - A fence waited for a merge slot that was held by the data beat of a later write,
       accepted before its header, and that slot could only be freed after the fence.
     - serious
     - The fence completes once the counters of all streams read zero, and those counters hold only operations accepted ahead of it.
     - +test=ordering with a data beat before a fence and its header after it
   * - 5
     - The compare word of a CAS was left in a merge slot of the top, and no partition port could bring it to the slice.
     - serious
     - The ingress extracts the compare word from the CAS's data beat and passes it on hdr_cmp_valid and hdr_cmp_data.
       The CAS gives its merge slot back at once.
     - +test=atomics with equal and unequal compares at the value limits
   * - 6
     - Two headers for one set on consecutive cycles chose the same way.
       The second one read the state flops before the first had allocated, and its tags differed, so the in-flight compare did not see the conflict.
       In the same way a full set could accept a fifth entry, a merge decided in the cycle its entry closed went into a freed slot,
       and a stalled header compared against stale tags.
     - serious
     - Ways already taken by the two in-flight updates to the same set and bank are excluded from the free-way choice and the full-set test.
       Held entries are closed by the decision stage in header order.
       A stalled header rereads the table on each stall cycle.
     - model/lookup.m, +test=conflicts with back-to-back headers to one set in both banks
   * - 7
     - The partition was 60 um high, yet two columns of four 32x46 macros measure 67.2 um,
       and 21,000 cells including 3,600 scan flops need about 6,470 um² at 54%.
     - serious
     - Before the first synthesis the partition is about 95 x 72 um, and its macros stand in four columns of two.
     - First synthesis (runs/synthesis.rst: 21,005 cells, outline 102.7 x 78.0 um), floorplan check in CI.
       slice-5 was routed at that outline with its macros in four columns of two and no router violation, and
       make check-utilization reads 68.5% of the core (bound 70%); in rel-6 the partition routed with no router
       violation and read 68.3%
   * - 8
     - A row of nine 8.36 um merge macros is 75 um wide, more than the 65 um spine,
       and the 1,615 pins on a long edge need about 89 um of M5 and M7.
     - serious
     - The spine is widened to 100 um with the merge macros in a single row of mirrored pairs,
       and the edge pins on M5 and M7 spread across the spine and both its channels. The die becomes about 310 x 165 um.
     - Floorplan check in CI, placement and routing runs of aoe_top (runs/placement.rst, runs/routing.rst).
       On rel-4's and rel-6's global placements (make aoe_top-check-floorplan, which CI does not run: it checks only
       the top's settings) the pin item fails: 254 of the north edge's M5 pins stand within its 0.5 um reach of the
       end of an M5 supply strap that stops at the core's edge, 0.42 um inside the die; both tops routed with no
       router violation, and sign-off's drc and lvs passed on rel-4's. The pins did crowd global routing at two places:
       the link pins over the completion macros at the north edge (top-7) and the memory pins beside u_slice1 (top-8);
       with the completion pair 4.32 um below the edge and the memory pins 5 um short of the partitions,
       top-9 routed globally with no overflow.
       top-10b also routed globally with no overflow, and its detailed route, capped at four passes, left 302
       violations, 104 of them in the south edge's band at x 180 to 220 um, where the memory pins and their hold cells
       stand (runs/routing.rst). The memory buses have since been spread evenly along the south edge, which no recorded
       run has routed
   * - 9
     - The clock pin at the southwest corner fell inside a partition.
       Above a partition the top may use only M7, whose tracks run north to south, so the clock could not reach the spine.
     - serious
     - clk and rst_n travel from the corner to the root in a plain channel along the south edge,
       and that route is included in the 595 ps insertion.
     - Clock tree runs top-4 to top-9 (runs/clock_tree.rst, runs/routing.rst): the trunk from the corner along the south
       channel gave 589.7 ps insertion and 94.8 ps skew through the hierarchy with placement parasitics (top-4), and
       604.5 ps and 94.5 ps on top-9 at global route, over the insertion bound by 9.5 ps.
       top-10b, with the macros' clock buffers one level up, gave 578.4 ps and 85.4 ps at global route. On its extracted
       layout sign-off's clocks check passed insertion and skew through the hierarchy, and make check-clock-flat read
       563 ps and 99 ps at the slow corner and 357 ps and 66 ps at the fast corner.
       In rel-6 sign-off's clocks check passed and make check-clock-flat read 570 ps and 91 ps slow and 367 ps and
       70 ps fast
   * - 10
     - The top came out of reset holding full header credits while the partitions were still in reset,
       and the first header was written into a slice input register that was being cleared.
     - serious
     - The top's header credits start at zero, and a slice gives its credits only once its own reset is over.
     - +test=reset with a header in the first cycle after rst_n ends
   * - 11
     - A slice input of one entry waited for each credit to return, so a slice took a header only every second or third cycle.
     - serious
     - The slice input holds four headers and is passed straight through when empty, with four credits.
       The top's command and completion queues also hold four.
     - +test=lookups, +test=latency; sign-off's bench measures 4.0 lookups a cycle (bench_lookups_per_cycle)
   * - 12
     - The ring has no flow control, and a node in reset still took bytes and could come out of reset in the middle of a frame.
     - serious
     - While in reset a node keeps ring_out_valid low and discards what arrives, and once out of reset it waits for an idle cycle before it parses.
       A lost frame is recovered by the ring master's time-out, and a frame that arrives during a clk reset is answered at once with status 1.
     - +test=ring_reset and +test=ring with each reset alone in mid-frame
   * - 13
     - An rst_n pulse of three clk cycles (2.8 ns) contains no ring_clk edge (5 ns period) in 44% of cases.
       The ring side then missed the reset, and a request in flight was carried out twice.
     - serious
     - The chip must keep each reset low for 16 or more cycles of the slower clock,
       and the clk side ignores any request that did not rise after its own reset ended.
     - +test=reset with pulses of the minimum width at each phase of ring_clk
   * - 14
     - When a merge copy into a slot and the issue read of the same slot fell in one cycle, the read returned the old line.
     - minor
     - The top inserts a cycle between the two or forwards the copied line.
     - model/lookup.m, +test=conflicts
   * - 15
     - A clock-gated register bank received no edge during a synchronous reset and kept its old contents.
     - minor
     - A domain's clock gates are held enabled while that domain is in reset.
     - +test=reset with the counters read after the reset; make check-x-reset, a four-state run in which no control
       output is unknown after reset (0 of 1,801 samples of 9 outputs)
   * - 16
     - With the IR limit divided as 1.0% in a partition and 2.0% at the top, the 33 mW of macros in the spine
       would use most of the top's share by themselves.
     - minor
     - The limit is divided as 0.5% in a partition, which takes its supply over its M6 pins, and 2.5% at the top.
     - Signoff ir at both levels, with the activity of +test=workload: aoe_slice passed on slice-5 (within its 0.5%),
       and aoe_top passed on top-10b from the 108 feed points of each rail, VDD 2.44% (17.1 mV, at u_slice2) and
       VSS 1.85% against 2.5%; in rel-6 aoe_slice read VDD 0.37% and VSS 0.41%, and aoe_top VDD 2.44% and VSS 1.85%
   * - 17
     - The fakeregfile Verilog models in the kit have wrong ports and combine writes by OR, so simulations with them prove nothing.
     - minor
     - The project models the two-port masked macros itself, from the pins in the LEF and Liberty files.
     - Every bench run, on RTL and netlists: aoe_slice's gatesim passed all 24 runs on slice-5's netlists, after the bench's
       reads of absent lines were fixed, and aoe_top's passed all 24 on top-10b's netlists (Sign-off runs record);
       both passed 24 of 24 again in rel-6
   * - 18
     - Unless the hash is a bijection of line bits 7:0 for every tag, two lines with equal tags can fall into one set.
     - minor
     - The steering hash is such a bijection.
     - Python model tests (make test-model)
   * - 19
     - As many as 48 releases (three for each of 16 streams) can be aimed at one slice, more than its release queue can hold.
     - minor
     - When the release queue is full, its slice's lookup stalls.
     - +test=ordering with releases of every stream to one slice
   * - 20
     - After the macro output, the compare at edge 3 has only about 620 ps, and giving it a second cycle would break the seven-cycle bound.
     - minor
     - The path is built from LVT and SLVT cells.
     - Placed timing run (runs/placement.rst: the compare path ends 66 ps early in aoe_slice), +test=latency.
       aoe_slice met setup at sign-off on slice-5 (+15.8 ps, extracted, 5% OCV) and in rel-6 (+6.035 ps), and
       sign-off's bench measures 7 cycles from header to memory request (bench_latency_cycles)
   * - 21
     - The rule that a plain write merges into a pending line does not say what happens when the line is held by an atomic,
       a release, or an open write of a different stream or epoch.
     - minor
     - No change. The specification reads the rule so that such a write blocks.
     - +test=conflicts

Second review
-------------

A second reading of the plan against the requirements raised five more cases, again without running anything.
Each was taken to a directed test, an assertion or a run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Closes of held entries were decided in header order in the decision stage, so a FADD stalled there on a release's
       entry could block the close of an older held write that the release waited for, and the slice would hang.
     - serious
     - A close takes the command slot whenever no header is present or the present one is stalled.
       The stalled header has not merged, so nothing is overtaken. The design already worked this way; the Specification chapter now says so.
     - +test=conflicts: a write held open, a release of its stream behind it and an FADD blocked on the release's entry,
       at thresholds 2, 3 and 15; all three must finish once memory credits return
   * - 23
     - A CAS whose data beat came well ahead of its header found the beat already written to the merge macros,
       out of reach of the ingress, and would compare with a later beat.
     - serious
     - The ingress takes the compare word from the port register while the beat is there, and otherwise reads it from the
       merge macro in a cycle reserved ahead, when the issue unit stays off that port. The design already did this.
     - +test=atomics: CAS beats 2, 4 and 20 beats ahead of their headers, equal and unequal, with the other lanes set
       to flip the outcome
   * - 24
     - After a clk reset in mid-traffic, the link could send the data beats of headers sent before the reset, and the fabric
       could return an atomic's read whose tag a new atomic had taken, so new requests would take old data.
     - serious
     - The Interface and Integration chapters require the link to drop the unsent beats of earlier headers, and the fabric to drop
       every request, write beat and read return from before the reset, before rst_n rises.
     - +test=reset: a reset between a header beat of four WRITEs and three of their data beats, with an FADD's read
       left in the fabric; the environment then follows the rule, and later writes, FADD and CAS must be exact
   * - 25
     - An atomic's or a release's completion could reach the link before its write left on mem_req, so a later write of another
       stream, sent after the completion was seen, could reach memory first.
     - serious
     - A command that completes an operation carries cmd_complete, and the top takes the slice's record into the completion
       buffer only when it executes that command, and the record reaches link_cpl no earlier than the request reaches mem_req.
       The design already did this.
     - Bench-wide assertion in every run (a release's or an atomic's record appears on link_cpl only after its request
       was on mem_req), and +test=backpressure with a SWAP completed behind a backed-up queue and a write to another slice after it
   * - 26
     - The top's IR analysis counted only the spine macros, while the partitions' 38.4 mW of macros and their logic
       draw their current through the same mesh.
     - minor
     - The top's drop analysis draws each partition's power, as its own sign-off run measures it on the workload, at its M6 pins
       (Integration chapter).
     - Signoff ir at aoe_top, which takes a hardened block's power from the block's own run.
       On top-10b it drew each aoe_slice at its own 61.63 mW, within 361.38 mW on the workload, and passed with
       VDD 2.44% and VSS 1.85%; in rel-6 at 61.74 mW within 361.86 mW, with the same drops
