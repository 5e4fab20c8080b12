Verification
============

The block is verified at the top level by one self-checking testbench (tb/, top module aoe_tb), written from the
Interface chapter apart from the RTL.
The partitions are tested where they stand, as dut.u_slice0 to dut.u_slice3.
The Python reference model (model/aoe_model.py) and the two Murphi models are described in the Models chapter.

Sign-off's bench, coverage, mutants and gatesim checks ran at both levels in run rel-7 (commit cf28953) and passed
(at the top in a ``--record`` run whose slack and clocks classes failed), as did the bench, coverage and mutants in CI at commit 866319f; the mutation draws and survivors
below are those of the runs that they name.

Testbench
---------

The testbench drives link_req and link_wr, receives link_cpl with back-pressure, models the memory fabric and
masters the register ring.
The fabric performs requests in mem_req order, returns read data out of order after a random delay, and holds the
credits that the Interface chapter gives.
A scoreboard predicts every completion record and the final memory from the operations in header order, and checks
the ordering rules on mem_req as they happen: requests to one line in header order, a release only after every older
operation of its stream, a fence only after every older operation, acquire holds, at most three releases outstanding,
nothing taken while a domain is in reset, and no unknown control output after reset.
A run passes only if it made checks and none failed; a watchdog ends a run that hangs.

========================= ===============================================================================
Run                       What it covers
========================= ===============================================================================
+test=workload            Sustained writes (below); FIGURE write_bytes_per_cycle; a mixed workload for power
+test=lookups             Four beats of four headers to four slices on an idle block; FIGURE lookups_per_cycle
+test=latency             Uncontended requests of every kind at every hold threshold (below); FIGURE latency_cycles
+test=conflicts           Back-to-back headers to one set in both banks, a write behind an atomic, merges under back-pressure, a data beat taken as merge copies start
+test=atomics             Every atomic at its value limits, CAS equal and unequal, acquire
+test=ordering            Releases and fences under random memory latency, a data beat ahead of a fence
+test=backpressure        Every channel and every full structure, the release queue of each slice full with and without a release waiting behind it
+test=reset               rst_n alone in mid-traffic at several widths and ring_clk phases, access in the first ready cycle
+test=ring_reset          ring_rst_n alone in mid-frame while clk traffic goes on
+test=ring                Every register, forwarding, reply frames, status 1 and 2
+test=cases               The directed cases of tests/cases, from the reference model
+test=random +seed=1      Mixed random traffic over every opcode and colliding lines
========================= ===============================================================================

The workload run offers one header beat a cycle, holding a single WRITE in lane 0, with its data beat in the same
cycle, random streams and byte masks, while the fabric returns each mem_req and mem_wr credit one cycle after its
beat and nothing is read.
It measures nine cases: consecutive lines L, L+1, L+2 and so on from a multiple of 256 (64 lines a tag and a value of
line[7:6], so one slice), random lines of one slice, and random lines of all four slices, each at hold threshold 0,
at the reset value 2 and at 15, the largest that CTRL takes.
Each case is measured over 2,000 cycles after 400 of warm-up, and must take one beat a cycle.
FIGURE write_bytes_per_cycle is 64 bytes times the lowest of the nine rates.

The latency run times ten single headers at the reset threshold, with the beat ahead or with the header, and then,
at every threshold from 0 to 15, one WRITE, one WRITE_RELEASE whose stream has nothing outstanding and each of the
seven atomics on an idle block, the data beat taken two cycles before the header.
Over the sweep each opcode meets every lane and every slice.
Each case must reach mem_req in seven cycles, and FIGURE latency_cycles is the largest of the 154.

Mutants and coverage
--------------------

The sign-off command's coverage check passes at both levels (90% of lines and branches).
Its mutation check passes at both levels. At commit 8ebccf4, aoe_slice caught 27 of 30 mutants over all modules and
14 of 20 in control logic, and aoe_top 30 of 30 and 18 of 20.
With the checks of the second review added (commit 6ac289c), aoe_slice caught 26 of 30 and 14 of 20, and aoe_top
30 of 30 and 17 of 20 (the draw differs from run to run).
The first draw at aoe_slice caught only 19 of 30, and the conflicts, atomics and reset runs then gained stimulus
that fills every set and way of every slice under slow memory, takes lines of 16 merges, keeps all eight atomic
entries busy, walks the signed and unsigned limits bit by bit, and resets with a line held open.
A slice holds a line only while its command queue is backed up, so the merge checks first back it up: with merging
off, the fabric holds its credits, writes to the other slices use up the 16 mem_req credits, and six writes fill the
slice's queue, before the threshold under test is written and the writes to the held line follow.
The conflicts run does this at every threshold from 0 to 15 on two slices, and requires exactly 15 merges into the
held line at 2 to 15, none at 0 and 1, and an idle slice to merge nothing at any threshold.
The conflicts run also merges in two slices at once, which exposed a defect: a MERGE could read a slot whose data
beat still waited in the link_wr port register; merges now never run back to back.

The survivors left at aoe_slice change nothing that the Interface chapter defines.
Each was planted by hand in a copy of the RTL, and the twelve runs were compared cycle by cycle with those of the
design on mem_req, mem_wr, link_cpl, the ready outputs and the ring.
The same comparison finds a difference in 10 of the 12 runs when the close select of the first open line is
inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor at aoe_slice
     - Why no run fails
   * - Issue index of the atomic unit held
     - It gives cmd_atag of WB and DONE commands.
       The top copies cmd_atag only into the read tag of mem_req_hdr, which a write request clears,
       so the change shows only while mem_req_valid is low, where the interface defines no payload.
   * - Clock of release queue entry 10 taken from its gate's latch alone
     - The entry loads at the falling edge of the cycle in which it is pushed, with the same data, and no command
       reads an entry in that cycle. The outputs are those of the design in every run.
   * - Turn among the atomic entries, and the header's priority held at zero
     - The order of write-backs to different lines and the latency of a header under load change.
       The Interface chapter leaves both free and the lookup model treats the choice as free, so no check is written
       against them.

rel-7's draw at the partition (27 of 30 caught, 2 more proved equivalent, and 16 of 20 in control logic) left
survivors 22, 27 and 107 (the turn among the atomic entries), 100 and 101 (the header's priority held at zero), 94
(the issue index) and 26 (the clock of release queue entry 10), each under a row of the table above.
In CI at commit 866319f the top's draw caught 30 of 30 and 19 of 20 and left 103, the second priority mutant below.
rel-6's draw at the partition, on the RTL before the throughput and latency mend, left survivors 25, 30, 31, 91,
96, 102, 103 and 108.
The partition's draw on slice-6 and in rel-1 (26 of 30, and 15 of 20 in control logic) left nine survivors, each
under a row of the table: 25 and 31 (the turn among the atomic entries), 30 (the clock of release queue entry 10),
96 (the issue index), 102 and 103 (the header's priority), 91 and 108 (close select and merge count of line 3, the
fourth open line) and 6 (the reset of line 2's merge count).
In none of the twelve runs is line 3 taken in any slice, and line 2's count is zero at every reset, so survivor 6
was compared with the count forced as the table says.

At aoe_top the mutant that lets the merge copies of one slice run back to back survived these runs.
With one slice unguarded, copies can fill at most four cycles in a row (a copy of another slice, then three of that
slice, which is all that its command credits allow), so the defect needs a data beat that is taken as the first copy
starts and a write that reads its slot as early as the pipeline allows.
The conflicts run now builds this case with each slice in turn taking the three copies and the beat at five offsets
around the first copy, and compares the lines written; it catches the mutant, and aoe_top then catches 30 of 30 and
18 of 20.

Two mutants of the header's priority over background commands then survived at aoe_top.
In the first, in u_slice1, a WRITE_RELEASE that waits for room in a full release queue takes the command slot in the
cycle after a background command, although it cannot use the slot, so the next write-back, close or release of the
slice waits a cycle.
No run had filled a release queue.
The backpressure run now fills the queue of each slice in turn.
Atomics of streams 0 to 7 in the other slices have reads that take 400 cycles, three releases of each of these
streams wait behind them in the slice, 24 in all, and seven FADDs in the slice have their reads returned one a cycle
meanwhile.
The case runs once with nothing behind the releases and once with a release of stream 8 and a write behind it,
which wait at the lookup for room in the queue.
A header that waits there makes no decision and leaves the slot to the others (Specification chapter, Pending-address
table, and Models chapter, Lookup model), so the seven write-backs must reach mem_req at the same cycles, counted from
the first read, in both.
The write behind the waiting release must reach mem_req after the queue's first release, which shows that the queue
was full.
tests/cases/release_stall_bad/run.sh builds the bench on copies of the RTL with this mutant planted and with a
release queue that never reports itself full; each fails the matching check, and the design as it stands passes.
aoe_top then catches 30 of 30 and 19 of 20, and aoe_slice, whose draw holds neither mutant, 27 of 30 and 15 of 20.

The same rule holds for an atomic that waits on a full set or a full atomic unit, whose header_ready term (a miss
with a free way and a free atomic entry) was a survivor at aoe_slice once the direct release had changed the
expression around it.
The atomics run now fills set 40 of each slice with four FADDs whose reads take 400 cycles, sends four FADDs to
sets 0 to 3 whose reads return one a cycle 150 cycles later, and runs the case once alone and once with a fifth
FADD to set 40 right behind them, which waits at the lookup until after the compared write-backs.
The four write-backs must reach mem_req at the same cycles, counted from the first quick read, in both (159, 160,
161 and 162 in every slice), and the waiting FADD must have been taken before the first quick read and read only
after the last compared write-back.
tests/cases/atomic_stall_bad/run.sh plants the mutant by sed, and the run then fails (write-back 1 at 161 against
160); the design as it stands passes.

The second mutant, in u_slice0, sets the priority flag also in a cycle with no background grant.
A header that is ready and does not advance has lost the slot to a background command, unless it is a release that
waits for room in the queue.
A release bound for the queue ignores the flag (a release sent at once is ready only when it can take the slot, and
then advances), and since it has not advanced it is still the header present in the next cycle, when the flag is
read, so the mutant is equivalent.
A SAT check of the lookup with every register free confirms the first step.
With the full release queues the flag is set this way some 360 times in each slice of the backpressure run, and
mem_req, mem_wr, link_cpl and the ready outputs stay the same cycle by cycle.

Second review
-------------

The cases of the second review (Design review chapter, rows 22 to 25) are checked inside the existing runs.
The conflicts run holds a write open, queues a release of its stream behind it and blocks an FADD on the release's
entry, at several hold thresholds, and requires all three to finish once memory credits return.
The atomics run sends CAS beats 2, 4 and 20 beats ahead of their headers, with the unselected lanes set so that a
wrong lane flips the outcome.
The reset run resets the block between a header beat of four WRITEs and three of their data beats, with an FADD's
read left in the fabric, and then checks later traffic exactly.
A bench-wide assertion in the scoreboard requires that a release's or an atomic's record appears on link_cpl only
after its request was on mem_req (for an unequal CAS, after its read data returned),
and the backpressure run completes a SWAP behind a backed-up command queue before writing to another slice.
Each new check was seen to fail on a copy of the RTL with the matching fault planted
(closes stopped while a header is blocked, write-backs dropped from mem_req).
All pass on the design as it stands.

Checks beside sign-off
----------------------

The scan shift simulation, the four-state reset run, flat timing and flat clock arrival, the SLVT share and the
partition's utilization are described in the Checks chapter, with the bad inputs that each was seen to fail on.
Gate-level simulation of the synthesized and final netlists is part of the sign-off command's gatesim check.
It starts memories, uninitialized variables and associative arrays' defaults from random values and from all ones,
so the bench reads an absent memory line only after testing that it exists (a conditional expression would insert
the line with its random default), and the ring master ignores ring_out until the power-on reset has reached the
ring node.
The check passed on the synthesized and final netlists of the partition (slice-5, slice-6, rel-1 and rel-6 under
``--release``) and of the top (top-10b, top-15 and rel-6), where the runs record shows it with 24 of 24 items on
slice-5, rel-1 and top-10b and top-15's run passed every check (Sign-off runs record).
