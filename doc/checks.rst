Own checks
==========

Sanukite-AOE is closed by the sign-off command, which judges what the project has built.
Six checks of the project's own stand beside it and judge what the sign-off command does not: the scan chains in
simulation, unknown control outputs after reset, timing and clock arrival across the hierarchy with every partition
copy in place, the share of SLVT cells and the partition's final utilization.
Each is a script in scripts/ with a make target in flow/checks.mk.
Each prints one PASS or FAIL line with its figure and exits non-zero on FAIL.
A check that can't run (a missing tool, file or report line, an unparsed line, a crash or a time-out) prints FAIL,
never PASS.

In run rel-7 (``make release`` of commit cf28953, with the partition's slew ECO; runs/closure.rst) ``make -k -j 3
checks`` ran all six checks on that run's databases, beside the top's sign-off: scan shift (32 of 32 chains), the four-state reset (0 of 1,801 samples unknown), the SLVT share (7.9%) and utilization (65.6%) passed, and flat timing (setup -16 ps slow, hold +4 ps fast) and the flat clock (629 ps and 114 ps of skew slow, 413 ps and 85 ps fast, against 595 ps and 100 ps) failed. On rel-8, rel-7's top after its ECO steps (runs/closure.rst), all six passed: flat timing at setup +3 ps slow and hold +3 ps fast, the flat clock at 592 ps and 77 ps slow, 392 ps and 65 ps fast. The flat timing check also writes, for each session, the top-level cells on its setup paths below 3 ps (slow_func.path_cells), which the path ECO of make signoff reads; that list plays no part in the verdict.
``make test-checks`` ran at commit cf28953 on the checks' bad inputs (8 groups, 42 cases, none wrong); it is not a
CI step.
The tables further down are those of the older runs that they name, and were not run again.

=================== ================================ ==============================================================
Target              Script                           Judges
=================== ================================ ==============================================================
check-scan-shift    scripts/check_scan_shift.py      Every chain shifts in exactly its length, with its inversion
check-x-reset       scripts/check_x_reset.py         No control output unknown late in reset or after release
check-flat-timing   scripts/check_flat.py, .tcl      Setup at slow and hold at fast, func and shift, flat
check-slvt          scripts/check_slvt.py            At most 28% SLVT cells, flat
check-utilization   scripts/check_utilization.tcl    Partition at most 70% of its core in cells and macros, routed
check-clock-flat    scripts/check_flat.py, .tcl      clk insertion at most 595 ps and skew at most 100 ps, flat
=================== ================================ ==============================================================

``make checks`` runs all six whatever each gives, and writes build/checks/summary.txt, one line a check.
Each check's output is in build/checks/NAME.log and its work files in a folder beside it.
``make test-checks`` feeds every check the bad inputs of tests/cases/NAME_bad/run.sh, with a good input in each set
as well, and passes only if every case ends as listed.

Inputs
------

The checks read the final views by default.
CHECK_STAGE=3_place (or 4_cts, 5_route) makes them read netlists that scripts/check_netlist.tcl writes from that
stage's databases into build/checks/netlists, tap, fill and decap cells left out.
Every input can be set on its own.

==================== ====================================== =========================================
Variable             Default                                Read by
==================== ====================================== =========================================
CHECK_TOP_NETLIST    build/aoe_top/6_final.v                scan-shift, flat-timing, clock-flat, slvt
CHECK_SLICE_NETLIST  build/aoe_slice/6_final.v              scan-shift, flat-timing, clock-flat, slvt
CHECK_TOP_SPEF       build/aoe_top/6_final.spef             flat-timing, clock-flat
CHECK_SLICE_SPEF     build/aoe_slice/6_final.spef           flat-timing, clock-flat
CHECK_SLICE_ODB      build/aoe_slice/6_final.odb            utilization
CHECK_TOP_CHAINS     build/aoe_top/scan_chains.json         scan-shift
CHECK_SLICE_CHAINS   build/aoe_slice/scan_chains.json       scan-shift
CHECK_TOP_SYNTH      build/aoe_top/1_2_yosys.v              x-reset
CHECK_SLICE_SYNTH    build/aoe_slice/1_2_yosys.v            x-reset
CHECK_SDC_FUNC       flow/sdc/aoe_top.sdc                   flat-timing, clock-flat
CHECK_SDC_SHIFT      flow/sdc/aoe_top_shift.sdc             flat-timing
==================== ====================================== =========================================

The simulations use cell models that scripts/check_cells.py writes into build/checks/cells from the typical-corner
Liberty of the L, R and SL flavours through Yosys ``read_liberty``.
Yosys skips the clock gates, whose Liberty is a statetable, so ICG models are written by hand: a latch open while
CLK is low takes ENA or SE, and GCLK is CLK and the latch.
Tap, fill and decap cells get empty modules.
The fakeregfile macros are simulated with sim/fakeregfile_32x46.v and sim/fakeregfile_128x64.v.

Scan shift
----------

The check links the top's netlist with the partition's, one module definition for the four copies, and builds it
with Verilator.
A wrapper holds the shift settings: scan_en high, both resets high, clk and ring_clk from one clock in phase, every
other input at 0.
Initial register values are random.
A random 32-bit word enters scan_in at every cycle, and scan_out is read after every rising edge, for the longest
chain plus 256 cycles.

The chain lengths come from both chain lists.
Before the build, the check holds the lists to the netlists: chain i must begin with segment i mod 8 of partition
u_slice(i div 8) exactly as the partition's list gives it, every listed name must be a flop of its level, every
scan flop must be listed once, and no plain flop may remain.
A stale list therefore fails here rather than in simulation.

A chain of L flops passes when, from cycle L - 1 on, its scan_out shows the bit that entered L - 1 cycles earlier,
inverted when L is odd.
The inversion follows from the stitch, which connects each QN to the next SI with no compensation, since SDFH has
only QN.
Lockup latches are open while their clock is low and add no cycle.
For a chain that fails, the check prints the delay and inversion that scan_out shows instead, if any fits.

The bad inputs are a toy design of four partition copies, two segments each, eight chains (a ring_clk flop and a
clock gate included): a lockup latch fed from scan_in so that the chain skips the partition's segment, an
inverter in a chain, a chain list that moves a flop to another chain, one that puts the top's share ahead of the
segment, and one that leaves a flop out.

Reset
-----

Icarus cannot elaborate the RTL (variable indices into part selects in rtl/aoe_top_order.sv), so the check runs
the synthesized netlists of both levels with the cell models, four-state.
The bench tb/xreset/xreset_tb.sv runs clk at 941 ps and ring_clk at 5 ns, holds rst_n and ring_rst_n low for
100 ns and then raises both, with every input idle and known (link_cpl_ready high, the rest low).

========================= ====================================================================
Control output            Judged
========================= ====================================================================
link_req_ready            on every falling clk edge
link_wr_ready             on every falling clk edge
link_cpl_valid            on every falling clk edge
link_cpl_rec_valid[3:0]   on every falling clk edge
mem_req_valid             on every falling clk edge
mem_req_hdr_valid[3:0]    on every falling clk edge
mem_wr_valid              on every falling clk edge
mem_rd_credit             on every falling clk edge
ring_out_valid            on every falling ring_clk edge
========================= ====================================================================

Every other output is data (link_cpl_data, mem_req_hdr, mem_wr_data, mem_wr_mask, ring_out_data) or test data
(scan_out) and is not judged.
Each domain is judged from 80 ns into its reset, when the Interface chapter requires the valids and readies low,
and again from the first cycle after its synchronizer releases (the second rising edge after the pin rises) for
200 clk cycles.
A bit that is X or Z fails the check.
The first clk cycle is reported but not judged, to show that the registers start unknown.

The bad inputs are a toy aoe_top with two-stage reset synchronizers and registered valids: the completion valid
register without its reset term, the ring's valid register without its reset term, and a lane valid left undriven.

Flat timing
-----------

OpenSTA links the top's netlist with the partition's flat and reads the top's SPEF and, once for each copy, the
partition's (``read_spef -path u_sliceN``).
One session covers one corner and one mode: the slow corner takes WC_NLDM_LIB_FILES and the fast corner
BC_NLDM_LIB_FILES of the platform, for the L, R and SL flavours, with the macros' typical views.
SIGNOFF_MODE is set before the SDC is read, so scan_en is held in both modes.
When both netlists hold a clock tree, ``::clock_tree_built`` is set before the SDC and every clock is propagated.
A level holds a tree when it has instances named clkbuf_*, as clock tree synthesis names its buffers.

The kit's ICG has a falling-only arc whose condition is true whenever SE is 1, and OpenSTA then drops the
unconditional arc, so in shift no rising edge would reach a register behind a gate.
The check therefore reads copies of the sequential libraries with that condition removed (build/checks/flat_*/liberty).
Every register clock pin must see a rising clock edge in every session; one that sees none fails the check.

Setup WNS and TNS at the slow corner and hold WNS and TNS at the fast corner are printed for func and shift, with
the five worst endpoints of each, and the full worst paths are kept beside the logs.
Any negative slack fails.
Without a tree in both netlists, or without both SPEF files, the figures are printed and the check fails as not
judged.

The bad inputs are the toy design with its parasitics and constraints: a 60 ps clk in func, 200 ps of hold
uncertainty in shift, no parasitics, a partition without its clock buffer, and an SDC with a command that OpenSTA
does not know.

SLVT share
----------

The check counts the standard cells of the top's netlist and four times those of the partition's, tap, fill and
decap cells and macros left out.
Cells whose name ends in _ASAP7_75t_SL are SLVT.
Both levels' shares are printed, and the flat share fails above 28%.
The top must hold exactly four copies of aoe_slice, and a master of no known kind fails the check.
The bad inputs are the toy design with an SLVT partition and with SLVT flops and latches at the top; SLVT taps and
fill cells must not count, and SLVT latches alone at the top stay under the bound.

Utilization
-----------

The check reads the partition's final database in OpenROAD.
Standard cells (taps included, fill and decap left out) and macros are summed by master area and divided by the
core area.
The check fails above 70%, if the database is missing, or if any signal net with two or more pins has no wire.
It also prints the standard cells over the core that the macros leave, the measure that the Floorplan chapter plans
at 54%.
The bad inputs are toy layouts written as DEF: unrouted, half routed, and at 90%.

Clock arrival
-------------

In the flat session of the func mode at each corner, the arrival of clk's rising edge is taken at every flop clock
pin and every macro clock pin (rclk, wclk), through the hierarchy, on the latest path.
Insertion is the latest arrival and skew the latest less the earliest.
The check fails when insertion exceeds 595 ps or skew exceeds 100 ps at either corner, and prints the minimum,
maximum and mean and the three latest and earliest sinks.
On ideal clocks, or without a tree in both netlists or without both SPEF files, it prints the figures and fails as
not judged.
The bad inputs are the toy design with one branch of the partition's clock about 200 ps late, one past the insertion
bound, a top without its clock buffer, and no parasitics.

Results on the placed databases
-------------------------------

No routed database exists yet, so the checks were run on the placed ones: netlists written from the top's
placement top-3 (commit 8ebccf4) and the partition's placement slice-1 (151ee0c) that it was built against,
the two chain lists of that build, and the synthesized netlists for the reset check.

============= ====== =====================================================================================
Check         Result Figure
============= ====== =====================================================================================
scan-shift    PASS   32 of 32 chains shift after exactly their length (1068 to 1069 flops), inverted when odd
x-reset       PASS   0 of 1801 samples of 9 control outputs unknown; 7 of 8 unknown at the first clk edge
flat-timing   FAIL   not judged (no tree, no parasitics); setup WNS 0.019 ns slow, hold WNS -0.015 ns fast
slvt          PASS   14011 of 130723 cells SLVT flat, 10.7% (aoe_top 7.4%, aoe_slice 12.4%)
utilization   FAIL   not routed; 59.9% of the core in cells and macros, 55.2% of the core that the macros leave
clock-flat    FAIL   not judged (ideal clocks, no tree, no parasitics)
============= ====== =====================================================================================

The scan build took about 280 s for 131,000 cells, and the shift itself under a second.
The worst placed hold endpoints are fakeregfile write-data pins, without a tree or wires.
With the partition placed again and the top not, ``make checks CHECK_STAGE=3_place`` fails scan-shift before
simulation, because the top's chain list no longer matches the partition's segments.
A chain in the real top netlist whose second flop was given the first flop's SI fails the scan check, one flop
short and with the opposite inversion.

On the frozen RTL (f1b728f), the reset check passed again on the synthesized netlists of both levels
(0 of 1,801 samples unknown), and the SLVT check on the netlists after the tree (slice-4 and top-6,
``make check-slvt CHECK_STAGE=4_cts``) read 9.8% flat, 11.2% in the partition and 7.5% in the top.

On the routed partition slice-5 (7c20d3c) and the top's global route top-9 (7d8352e):

=========== ======= ======================================================================================
Check       Result  Figure
=========== ======= ======================================================================================
scan-shift  PASS    32 of 32 chains shift after exactly their length (1071 to 1072 flops), on both levels'
                    global-route netlists (``CHECK_STAGE=5_1_grt``)
x-reset     PASS    0 of 1801 samples of 9 control outputs unknown, synthesized netlists of the frozen RTL
utilization PASS    68.5% of the partition's core in cells and macros (bound 70%), 64.9% of the core that
                    the macros leave, all 28,931 signal nets routed
flat-timing not run the top has no final netlist or SPEF yet
clock-flat  not run the top has no final netlist or SPEF yet
slvt        PASS    17,929 of 179,108 cells SLVT flat, 10.0% (aoe_slice 11.1%), global-route netlists
=========== ======= ======================================================================================

The scan build took 202 s.
Its first attempt on these netlists stopped in Verilator, because 206 nets of the top's clock buffers had their
instance's name; the netlist writer now renames such nets.

On the routed top top-10b (flow of dcbf96e) with the routed partition slice-5 (7c20d3c), final netlists and SPEF
(``make checks`` targets one by one, commit 9a13659):

============= ====== =====================================================================================
Check         Result Figure
============= ====== =====================================================================================
scan-shift    PASS   32 of 32 chains shift after exactly their length (1071 to 1072 flops), final netlists;
                     built in 188 s
x-reset       PASS   0 of 1801 samples of 9 control outputs unknown, synthesized netlists of top-10b's build
utilization   PASS   68.5% of the partition's core in cells and macros (bound 70%), slice-5
flat-timing   FAIL   setup WNS -0.122 ns (func, slow; u_slice2/rd_data_q[16], inside the partition behind its
                     inputs from the top), hold WNS -0.019 ns (func, fast) and -0.047 ns (shift, fast)
clock-flat    PASS   slow insertion 563 ps, skew 99 ps; fast insertion 357 ps, skew 66 ps
slvt          PASS   17,683 of 173,417 cells SLVT flat, 10.2% (aoe_slice 11.1%)
============= ====== =====================================================================================

The flat setup misses are deeper than sign-off's own (-48.8 ps), which times each partition by its Liberty view:
flat, the top's share of the paths into the partitions is longer than the budgets that the partition was built to.

On the routed top top-13 (flow of 6eae637) with slice-5, final netlists and SPEF (``make -k checks``, two
threads):

============= ====== =====================================================================================
Check         Result Figure
============= ====== =====================================================================================
scan-shift    PASS   32 of 32 chains shift after exactly their length (1071 to 1072 flops), each chain
                     now running from the partition's segment into the top's share
x-reset       PASS   0 of 1801 samples of 9 control outputs unknown, synthesized netlists of top-13's build
utilization   PASS   68.5% of the partition's core in cells and macros (bound 70%), slice-5
flat-timing   FAIL   setup WNS -0.076 ns (func, slow; u_slice3/rd_data_q[14], behind slice-5's input hold
                     buffers), hold WNS -0.009 ns (func and shift, fast)
clock-flat    FAIL   slow insertion 587.1 ps, skew 117.6 ps (the link write-data registers late); fast
                     insertion 368.6 ps, skew 72.1 ps
slvt          PASS   17,818 of 173,826 cells SLVT flat, 10.3%
============= ====== =====================================================================================

With slice-6's netlist and SPEF in place of slice-5's (CHECK_SLICE_NETLIST, CHECK_SLICE_SPEF), flat-timing read
setup -0.009 ns and hold -0.005 ns, both on the top's own paths (runs/closure.rst).

On the routed top top-15 (flow of 2c18d29, after its threshold-voltage ECO) built on the views of the routed
partition slice-6, final netlists and SPEF (``make checks``):

============= ====== =====================================================================================
Check         Result Figure
============= ====== =====================================================================================
scan-shift    PASS   32 of 32 chains shift after exactly their length (1071 to 1072 flops), each chain
                     running from the partition's segment into the top's share; built in 279 s
x-reset       PASS   0 of 1801 samples of 9 control outputs unknown, synthesized netlists of top-15's build
utilization   PASS   68.3% of the partition's core in cells and macros (bound 70%), 64.6% of the core that
                     the macros leave, all 28,660 signal nets routed, slice-6
flat-timing   PASS   setup WNS +0.006 ns (func, slow; u_slice0's lookup macro raddr_in[4]), hold WNS +0.004 ns
                     (func and shift, fast; u_issue.mem_rd_credit)
clock-flat    PASS   slow insertion 545 ps, skew 78 ps; fast insertion 346 ps, skew 56 ps
slvt          PASS   17,848 of 172,396 cells SLVT flat, 10.4%
============= ====== =====================================================================================

The flat clock passes again.
The link write-data registers that came last on top-13 now hang on a clock buffer of their own beside the trunk
(Clock trees, aoe_top, late clock gates), and the latest sinks are the write clocks of u_slice0's lookup macros at
545.0 ps, the earliest registers of u_slice1's atomic unit at 467.2 ps.

Before the top's ECO took its margin at the partitions' pins, flat-timing failed on the same databases with setup
-0.035 ns, on the return path into u_slice3/rd_data_q[10], which sign-off, timing each partition by its Liberty view
without the partition's derates, read as met; with the margin on the partitions' inputs alone it read -0.011 ns
(runs/eco.rst, Margin at the partitions' pins).

The clean-checkout run rel-1 (commit 2d9dbd9, ``make -k -j 3 checks`` beside the top's sign-off, 26 min 22 s) gave
every check above its top-15 result again, figure for figure, on the databases that it had built.
