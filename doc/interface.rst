Interface
=========

Sanukite-AOE is seen at six channels on clk, a register ring on ring_clk and the scan ports.
This chapter gives every port, field, register and ordering rule that a user or a testbench needs.
Bit 0 is the least significant bit of every field.

Sign-off's bench ran the testbench against this chapter on the RTL and on the final netlists of run rel-7 at both
levels (commit cf28953); the ring and reset rules are run by the bench's ring, ring_reset and reset runs and the scan
ports by the own scan-shift check on rel-7's netlists; nothing in this chapter was run on silicon.
The first edges at which link_wr, link_req and a ring frame are taken after a reset were read off simulations of
this RTL outside the bench.

Clocks and resets
-----------------

========== ====== ===================================================================
Port       Dir    Description
========== ====== ===================================================================
clk        in     Main clock, 1.0625 GHz (0.941 ns) in func, 100 MHz in shift
rst_n      in     Reset of the clk domain, active low, asynchronous assertion
ring_clk   in     Ring clock, 200 MHz in func, 100 MHz in shift, asynchronous to clk
ring_rst_n in     Reset of the ring domain, active low, asynchronous assertion
========== ====== ===================================================================

Each reset must be held low for at least 16 cycles of the slower clock (16 ring_clk cycles, 80 ns).
Each is synchronized inside the block by two stages, so the clk domain is in reset from the third rising
clk edge after rst_n falls, and the ring domain from the second rising ring_clk edge after ring_rst_n falls.
A transfer taken at an earlier edge is discarded with the rest of the domain's state.
A reset of one domain leaves the other domain running.

While the clk domain is in reset and until the block is ready after it:

* link_req_ready and link_wr_ready are low,
* link_cpl_valid, mem_req_valid and mem_wr_valid are low,
* mem_rd_credit is low.

A reset of the clk domain discards every header, data beat, pending line, completion and
register request that the clk domain holds.
The memory fabric's side of the credit channels must be reset with rst_n.
Before rst_n rises, the link layer must drop the data beats that belong to headers sent before the reset,
and the fabric must drop every request, write-data beat and read return that it holds from before the reset.
A data beat or read return that crossed a reset would otherwise be taken by a new header or a new read tag.
link_req_ready rises only after every slice has returned its header credits.
A data beat can first be taken at the fourth rising clk edge after rst_n rises, and a header at the thirteenth.
The first header accepted after that is handled like any other.

While the ring domain is in reset, the ring node drives ring_out_valid low and drops every byte that arrives.
After ring_rst_n rises, the node ignores ring_in_valid until it has seen it low for one ring_clk cycle,
so that it never starts in the middle of a frame.
A frame whose first byte arrives at the fourth rising ring_clk edge after ring_rst_n rises, or later, is taken.

A reset may start again in any cycle after the previous one ends.
Either clock may stop and start again, and the other domain keeps running.

Link channels (north edge)
--------------------------

All three channels use valid and ready.
A beat is transferred on a rising clk edge where valid and ready are both high.
A sender holds valid and the payload until the transfer.
The block drives its ready outputs from registers, independent of valid in the same cycle.

================== ==== ===== ================================================
Port               Dir  Width Description
================== ==== ===== ================================================
link_req_valid     in   1     Header beat valid
link_req_ready     out  1     Header beat accepted
link_req_hdr       in   512   Four header lanes; lane i is bits 128i+127:128i
link_req_hdr_valid in   4     Lane i holds a header
link_wr_valid      in   1     Write-data beat valid
link_wr_ready      out  1     Write-data beat accepted
link_wr_data       in   512   One 64-byte line; byte j is bits 8j+7:8j
link_wr_mask       in   64    Byte j is written when bit j is set
link_cpl_valid     out  1     Completion beat valid
link_cpl_ready     in   1     Completion beat accepted
link_cpl_data      out  512   Four record lanes; lane i is bits 128i+127:128i
link_cpl_rec_valid out  4     Lane i holds a record
================== ==== ===== ================================================

A header beat with link_req_hdr_valid equal to zero is accepted and ignored.
The headers of one beat are taken in lane order, lane 0 first.

Header format
~~~~~~~~~~~~~

========= ======= ========================================================
Bits      Field   Description
========= ======= ========================================================
63:0      operand Operand of an atomic; ignored by the other opcodes
112:64    addr    Word address, byte address bits 51:3
118:113   tag     Requester's tag, returned in the completion
122:119   stream  Ordering stream, 0 to 15
123       acquire Acquire flag, used by atomics only
127:124   opcode  Operation, below
========= ======= ========================================================

The line address is addr[48:3] (byte address bits 51:6, 46 bits), and the word of the line is addr[2:0].

====== ============= ========== ===================================================
Code   Opcode        Data beat  Function
====== ============= ========== ===================================================
0      WRITE         yes        Posted write of the beat's masked bytes to the line
1      WRITE_RELEASE yes        Write, performed after every older write of its stream
2      FADD          no         mem[word] = mem[word] + operand, modulo 2^64
3      SWAP          no         mem[word] = operand
4      CAS           yes        mem[word] = operand if mem[word] equals the compare word
5      SMIN          no         mem[word] = signed minimum of mem[word] and operand
6      SMAX          no         mem[word] = signed maximum
7      UMIN          no         mem[word] = unsigned minimum
8      UMAX          no         mem[word] = unsigned maximum
9      FENCE         no         Completes when every older operation of every stream is performed
10-15  reserved      no         Completes at once with the error status; no memory access
====== ============= ========== ===================================================

A WRITE with an all-zero mask is handled like any other.
Every WRITE, WRITE_RELEASE and CAS takes the next beat of link_wr, in header order.
A beat may arrive before its header, up to 128 beats ahead, or after it.
The compare word of a CAS is the 64-bit lane of its beat that addr[2:0] selects; the beat's mask is ignored for a CAS.
A header that needs a beat waits at the ingress until the beat has arrived.

Atomics (opcodes 2 to 8) return the old value of the word.
WRITE_RELEASE, atomics, FENCE and reserved opcodes return one completion record each.
WRITE returns none.

Completion record
~~~~~~~~~~~~~~~~~

========= ========== ======================================================
Bits      Field      Description
========= ========== ======================================================
63:0      result     Old value of the word for an atomic, else zero
69:64     tag        The header's tag
73:70     stream     The header's stream
77:74     opcode     The header's opcode
78        cas_fail   A CAS whose compare word differed from the old value
79        error      Reserved opcode
127:80    zero
========= ========== ======================================================

Records of one stream are returned in the order of their headers.
The block returns records of different streams in header order too, but a user must not rely on it.
This implementation sends one record a beat, in lane 0; a receiver must accept any pattern of rec_valid.

Memory channels (south edge)
----------------------------

mem_req and mem_wr are sent by the block and flow-controlled by credits.
The block holds a counter for each, which starts at its reset value when rst_n ends.
Each beat sent takes a credit, and each cycle with the credit input high returns one.
mem_rd is sent by the fabric, which holds the credit counter for it.

================== ==== ===== =======================================================
Port               Dir  Width Description
================== ==== ===== =======================================================
mem_req_valid      out  1     Request beat valid
mem_req_hdr        out  512   Four request lanes; lane i is bits 128i+127:128i
mem_req_hdr_valid  out  4     Lane i holds a request
mem_req_credit     in   1     One mem_req credit returned; 16 credits at reset
mem_wr_valid       out  1     Write-data beat valid
mem_wr_data        out  512   Line data, byte j in bits 8j+7:8j
mem_wr_mask        out  64    Byte j is written when bit j is set
mem_wr_credit      in   1     One mem_wr credit returned; 16 credits at reset
mem_rd_valid       in   1     Read-return beat valid
mem_rd_data        in   512   The line that a read request named
mem_rd_tag         in   5     The read request's tag
mem_rd_credit      out  1     One mem_rd credit returned; the fabric starts with 8
================== ==== ===== =======================================================

The block sends one request a beat, in lane 0.
A write request and its data beat are sent in the same cycle, on mem_req and mem_wr, and need a credit of each.
A read request sends no data beat.
The block returns a mem_rd credit one cycle after each mem_rd beat.

Request record:

========= ========== ======================================================
Bits      Field      Description
========= ========== ======================================================
45:0      line       Line address
46        write      1 for a write, 0 for a read
51:47     rtag       Read tag, returned on mem_rd_tag; zero for a write
127:52    zero
========= ========== ======================================================

The fabric must perform the requests of one port in the order in which they appear on mem_req,
and must return read data in any order with its tag.
The block's ordering guarantees rest on this rule.

Register ring (west edge)
-------------------------

================ ==== ===== ================================================
Port             Dir  Width Description
================ ==== ===== ================================================
ring_in_valid    in   1     Byte valid
ring_in_data     in   8     Byte
ring_out_valid   out  1     Byte valid
ring_out_data    out  8     Byte
================ ==== ===== ================================================

The ring has no flow control and runs on ring_clk.
A frame is seven consecutive valid bytes, followed by at least one cycle with valid low.

====== ========== ===========================================================
Byte   Field      Description
====== ========== ===========================================================
0      hop        Nodes still to pass before the addressed node
1      command    Bit 0: write. Bit 7: reply. Bits 5:4: status, in replies.
                  Bits 6 and 3:1 are zero in a reply and ignored in a request
2      address    Register address
3-6    data       32-bit data, byte 3 least significant
====== ========== ===========================================================

A request frame carries a hop of 0 to 254 and bit 7 of byte 1 clear.
A request frame with hop not zero is forwarded with hop decreased by one.
A request frame with hop zero is taken by the node, which sends a reply frame in its place.
A reply frame carries hop 255 and is forwarded unchanged, so a node decides from byte 0 alone.
Every byte that a node forwards leaves it one ring_clk cycle after it arrived, and ring_out
is driven from registers only.
The reply carries hop 255, bit 7 of byte 1 set, the request's write bit and address, the status, and
the register's value after the access (for a write to a read-only register, its unchanged value).
The ring master keeps one request outstanding and recovers a lost frame by time-out.
A reply is sent within 64 ring_clk cycles of the request's last byte.

====== ============================================================================
Status Meaning
====== ============================================================================
0      Done
1      The clk domain was in reset; nothing was accessed. Sent at once
2      No register at this address; nothing was accessed
====== ============================================================================

A reply with status 1 or 2 carries zero data.
Status 1 takes precedence over 2.

Registers
~~~~~~~~~

All registers are 32 bits, on clk, and reset by rst_n.
A write to a read-only register is ignored and replied with status 0.

======= ============== ==== ========== ==============================================================
Address Name           Type Reset      Description
======= ============== ==== ========== ==============================================================
0x00    ID             RO   0x414F4501 Block identity and version
0x01    SCRATCH        RW   0          No function
0x02    CTRL           RW   0x2        Bits 3:0: hold threshold (below).
                                       Bits 31:4 are stored and have no function
0x03    STATUS         RO   --         Bits 7:0 free merge slots, 15:8 completion entries in use,
                                       16 table parity error
0x04    HDR_COUNT      RO   0          Headers accepted, modulo 2^32
0x05    WRITE_COUNT    RO   0          Requests with the write bit sent on mem_req, write-backs
                                       included, modulo 2^32
0x06    ATOMIC_COUNT   RO   0          Atomic write-backs sent, and CAS that compared unequal
0x07    ERROR_COUNT    RO   0          Headers with a reserved opcode
0x10+2s SLICE_MERGES   RO   0          Slice s: writes merged, modulo 2^16, in bits 15:0
0x11+2s SLICE_BLOCKS   RO   0          Slice s: cycles in which a header waited on a pending line
                                       (not on a full set, a full release queue or credits),
                                       modulo 2^16
======= ============== ==== ========== ==============================================================

The hold threshold sets when a new write line is held open to take merges:
a slice holds it open only while it has fewer free command credits than the threshold.
Each slice has six command credits, and a credit is out for five cycles from the slice's decision,
so two stay free while a slice sends a command every cycle.
A threshold above 2 acts as 2, so a slice holds lines only while its commands back up behind the memory side.
A held line keeps a free command credit for its close, and a new line is held only if a free credit beyond
those kept remains, so a slice holds at most one line open, and a threshold of 1 holds none.
A merge needs a free command credit beyond the one that the held line keeps.
A held line is closed once the slice has more free command credits than the threshold (or all six),
when a header is blocked on it, or after 15 merges, so a release or fence behind it waits only
for the memory side to drain.
A threshold of zero turns merging off.
Writing zero also closes a line held open, and no write accepted after the reply merges.

Scan (west edge)
----------------

============ ==== ===== ==========================================
Port         Dir  Width Description
============ ==== ===== ==========================================
scan_en      in   1     Shift enable; low in func
scan_in      in   32    Chain inputs
scan_out     out  32    Chain outputs
============ ==== ===== ==========================================

In func, scan_en must be low.

Ordering and conflicts
----------------------

Steering
~~~~~~~~

Each line belongs to one slice.
With t the tag (line bits 45:8) folded to eight bits,
h = line[7:0] XOR t[7:0] XOR t[15:8] XOR t[23:16] XOR t[31:24] XOR {2'b00, t[37:32]},
the slice is h[7:6] and the set is h[5:0].
For each tag this is a bijection of line bits 7:0, so a line is known by its slice, set and tag.
A beat whose headers name four different slices is taken in one cycle.
Each cycle the ingress passes the beat's remaining headers in lane order, up to the first whose slice
already has one in that cycle, so a beat for slices a, a, b, b takes three cycles.

Pending lines
~~~~~~~~~~~~~

A line is pending in its slice while one of these is open for it:
an atomic from its lookup until its write-back is sent (or, for a CAS that compared unequal, its read returns),
a WRITE_RELEASE until it is sent,
or a write held open for merging until it is closed.

============================================ ================================================
Header meets a pending line                  Outcome
============================================ ================================================
WRITE, open write of the same stream         Merged: its bytes are written over the open line
and epoch                                    under its mask, and it is sent with that line
WRITE, anything else                         Blocks the slice until the line is no longer pending
WRITE_RELEASE, atomic                        Blocks the slice until the line is no longer pending
============================================ ================================================

A blocked header stops the lookups of its slice, not those of the others.
Merged bytes of a later write overwrite those of the earlier one where both masks are set.
Requests to one line reach mem_req in header order, so the memory sees them in that order.
Requests to different lines of one slice also reach mem_req in their slice's command order.
Requests of different slices may reach mem_req in any order, except where the rules below order them.

Streams, releases, acquires and fences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation is performed when its write request, or the atomic's write-back request, is sent on mem_req,
or when a CAS's read data shows that it compared unequal.

* A WRITE_RELEASE is performed after every older WRITE, WRITE_RELEASE and atomic of its stream.
* An atomic with the acquire flag is performed before any later operation of its stream is looked up.
  The ingress holds the stream's later headers until the atomic's completion is written.
* A FENCE completes after every operation accepted before it, of every stream, is performed.
  The ingress holds every later header until then.
* At most three WRITE_RELEASE of one stream are outstanding; a fourth waits at the ingress.
* Operations of different streams are not ordered, apart from fences.
* A WRITE_RELEASE's completion is returned after the write is sent, an atomic's after its write-back is sent
  (or, for an unequal CAS, after its read data returns), and a FENCE's when it completes.

Holds apply in lane order: a header behind a held header in the same beat is held too.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one write-data beat a cycle (64 bytes, 68 GB/s at 1.0625 GHz) and sends one request a cycle,
for writes to any lines and at every hold threshold, while the fabric returns each mem_req and mem_wr credit
one cycle after its beat.
It looks up four headers a cycle when they name four different slices.
The ingress passes one CAS a cycle, and a FENCE or a reserved header every second cycle.
Each slice holds four headers at its input and six commands toward the memory side, so a burst of up to four beats
whose headers all name four different slices, with at most one CAS a beat and no FENCE or reserved header,
with their data beats already taken, is accepted in four consecutive cycles when the block is idle.
A WRITE whose data beat arrives no later than its header, with credits on every channel and no
pending line, is sent on mem_req seven cycles after the edge that takes its header:
counting that edge as 0, the request is on mem_req after edge 6 and is taken by the fabric at edge 7.
An atomic's read request takes the same seven cycles.
So does a WRITE_RELEASE whose stream has nothing outstanding: every older operation of its stream has been performed,
and its request taken by the fabric, by the edge that takes the release's header (for a CAS that compared unequal,
its read data returned eight or more cycles before that edge).
A WRITE_RELEASE with an older operation of its stream outstanding waits in its slice's release queue until
those operations are performed.
These figures hold at every hold threshold.
