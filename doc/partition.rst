Partition interface
===================

Every port of aoe_slice is on clk, and every input and output is registered inside the partition.
The top drives rst_n from the last stage of its reset pipeline, so it is synchronous to clk at the slice.
The top reaches the four slices through the same ports, u_slice0 to u_slice3.

Run rel-7 (commit cf28953) built the partition with these ports, and its sign-off ended in SIGNOFF PASS under
``--release`` after its slew ECO (29 passed); the top's sign-off ran the bench and gate-level simulation through all four copies and passed them, and ``signoff run --release`` passed on rel-8's top, rel-7's routed top after its later ECO steps; the design is not signed off until one run of ``make signoff`` passes (README, Status).

Header input
------------

================ ==== ===== ================================================================
Port             Dir  Width Description
================ ==== ===== ================================================================
hdr_valid        in   1     A header is sent this cycle; it takes one header credit
hdr_opcode       in   4     WRITE, WRITE_RELEASE or an atomic (0 to 8); FENCE never reaches a slice
hdr_stream       in   4     Stream
hdr_tag          in   6     Requester's tag
hdr_addr         in   49    Word address; line = hdr_addr[48:3], word = hdr_addr[2:0]
hdr_operand      in   64    Atomic operand
hdr_set          in   6     Set, h[5:0] of the steering hash; hdr_set[5] is the bank select
hdr_slot         in   7     Merge slot of the data beat (WRITE, WRITE_RELEASE)
hdr_cpl          in   7     Completion entry (WRITE_RELEASE, atomics)
hdr_epoch        in   2     The stream's epoch stamped by the ingress
hdr_drained      in   1     The header's stream had no operation outstanding when it was sent
hdr_cmp_valid    in   1     The compare word of the CAS sent in the previous cycle
hdr_cmp_data     in   64    Compare word
hdr_credit       out  1     One header credit returned
================ ==== ===== ================================================================

The slice's input buffer holds four headers.
The top's credit counter for each slice resets to zero, and a slice returns its four credits,
one a cycle, only after its own reset ends.
A credit is returned when a header leaves the input buffer for the table read.
Compare words are kept in the slice in arrival order and are taken by the CAS headers in their order.

Command output
--------------

The slice sends one in-order command stream.
The top executes each slice's commands in order, at most one command a cycle over all slices.

================ ==== ===== ================================================================
Port             Dir  Width Description
================ ==== ===== ================================================================
cmd_valid        out  1     A command is sent; it takes one command credit
cmd_kind         out  3     Command, below
cmd_line         out  46    Line address
cmd_slot         out  7     Merge slot: written line (WRITE), destination (MERGE)
cmd_src_slot     out  7     Source slot of a MERGE, freed after the copy
cmd_word         out  3     Word of the line (READ, WB)
cmd_data         out  64    New word value (WB)
cmd_atag         out  3     Atomic entry; the read tag is {slice, cmd_atag}
cmd_stream       out  4     Stream of the operations reported
cmd_epoch        out  2     Epoch of the operations reported
cmd_count        out  5     Operations performed by this command, reported to the epoch counters
cmd_release      out  1     The command performs a WRITE_RELEASE
cmd_complete     out  1     The command takes the next record of the completion stream
cmd_credit       in   1     One command credit returned
================ ==== ===== ================================================================

==== ====== =====================================================================================
Code Kind   Top's action
==== ====== =====================================================================================
0    WRITE  Read the slot's line and mask, send a write request and its beat, free the slot
1    MERGE  Copy cmd_src_slot into cmd_slot under the source's mask, OR the masks, free the source
2    READ   Send a read request with tag {slice, cmd_atag} and keep cmd_word for the return
3    WB     Send a write request whose beat holds cmd_data in word cmd_word, with that word's 8 bytes masked
4    DONE   No request; used for a CAS that compared unequal
==== ====== =====================================================================================

When the top executes a command with a non-zero cmd_count, it reports cmd_count operations of
(cmd_stream, cmd_epoch) performed, and a performed release when cmd_release is set.
WRITE, WB and DONE report; READ and MERGE report zero.
A command with cmd_complete set is executed only when the slice's next completion record is present,
and the top writes that record into the completion buffer in the same cycle.
The top's command queue for each slice holds six commands and is bypassed when empty; a slice's
command credit counter resets to six.
A credit spent at the slice's decision edge passes cmd_valid, the top's grant and cmd_credit, and the slice's
credit input register, and is counted again five edges later, so six credits let a slice send one command
every cycle.

Completion output
-----------------

================ ==== ===== ================================================================
Port             Dir  Width Description
================ ==== ===== ================================================================
cpl_valid        out  1     A record is sent; it takes one completion credit
cpl_index        out  7     Completion entry
cpl_record       out  79    Bits 78:0 of the record in the link_cpl format; the top adds the rest
cpl_credit       in   1     One completion credit returned
================ ==== ===== ================================================================

Records are sent in the order of the commands with cmd_complete set, and no later than their command.
The top's completion queue for each slice holds six records; a slice's counter resets to six.
Completion credits go round the same five-edge loop as command credits.

Read return, ordering and registers
-----------------------------------

==================== ==== ===== ================================================================
Port                 Dir  Width Description
==================== ==== ===== ================================================================
rd_valid             in   1     The word of an atomic's read returns; always accepted
rd_atag              in   3     Atomic entry
rd_data              in   64    Old value of the word
ord_drained          in   64    Bit 4s+e: epoch e is the oldest live epoch of stream s
cfg_hold_threshold   in   2     Hold threshold, CTRL bits 3:0 capped at 2
sts_merges           out  16    Writes merged, modulo 2^16
sts_blocks           out  16    Cycles with a blocked header, modulo 2^16
sts_parity_error     out  1     A table entry read with bad parity was seen; held until reset
scan_en              in   1     Shift enable
scan_in              in   8     Segment inputs
scan_out             out  8     Segment outputs
==================== ==== ===== ================================================================

A WRITE_RELEASE in epoch e of stream s may be sent once ord_drained[4s+e] is set.
One that arrives with hdr_drained set may be sent at once, because every older operation of its stream was
performed before the ingress sent it.
The top sets hdr_drained when the stream's counters were zero in the cycle before, with nothing of the stream
in the counters' stage or dispatched in that cycle, and no lane ahead of the header in its beat holds the same stream.
