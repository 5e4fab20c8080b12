Constraints
===========

Sanukite-AOE is timed in two modes, func and shift, at each of its two levels: the partition aoe_slice,
placed four times as u_slice0 to u_slice3, and the top aoe_top.
Each mode of each level has one SDC file under flow/sdc.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

In run rel-7 (commit cf28953) these files were read by every stage and by sign-off at both levels in both modes,
whose sdc, constrained and exceptions classes passed at both levels; the flat-timing check read them across the
hierarchy.
hdr_drained, the partition's one new port, takes the other header fields' 740 ps and their lowest minimum (30 ps),
since no flat figure existed for it.
The port budgets from flat timing (below) were derived on top-10b and slice-5 and were not derived again.

================================ ========= ===== ============ ========================== ===========
File                             Level     Mode  clk          ring_clk                   scan_en
================================ ========= ===== ============ ========================== ===========
flow/sdc/aoe_slice.sdc           aoe_slice func  941 ps                                  0 (sign-off)
flow/sdc/aoe_slice_shift.sdc     aoe_slice shift 10 ns                                   1
flow/sdc/aoe_top.sdc             aoe_top   func  941 ps       5.0 ns, asynchronous       0 (sign-off)
flow/sdc/aoe_top_shift.sdc       aoe_top   shift 10 ns        10 ns, in phase with clk   1
================================ ========= ===== ============ ========================== ===========

The flow reads the func files.
The shift files are read by sign-off only.

Clocks
------

In func, clk runs at 1.0625 GHz (941 ps) and ring_clk at 200 MHz (5.0 ns), and the two are asynchronous.
In shift, both are driven from the tester's 100 MHz scan clock in phase, so both are 10 ns clocks that are
timed together.

Every clock in both modes has an uncertainty of 28 ps for setup and 8 ps for hold.
The on-chip variation derate is 5% early and late on every cell and net.
The fakeregfile macros have only a typical timing view, so their cell delays are derated by 10% instead
(set_timing_derate -cell_delay on get_lib_cells \*/fakeregfile\_\*).

Scan enable
-----------

The func files leave scan_en free in the flow, so that the flow times the scan paths and repairs their hold.
Sign-off sets SIGNOFF_MODE, and the func files then hold scan_en at 0 by case analysis.
The shift files always hold it at 1.
Every clock gate takes scan_en on its test enable, so in shift every gate is open.

Note that OpenSTA keeps the unconditional D and SI checks of SDFHx1 whatever SE is.
The scan paths are therefore timed in func as well, and the functional paths in shift.
An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so only sign-off, which mends the view of the
gate, times the registers behind a clock gate in shift.

Port drivers and loads
----------------------

A neighbour reaches every port from a flop, through its port buffer and a plain channel of at most 10 um.
Every input, clocks included, is therefore driven by BUFx4_ASAP7_75t_R, a mid-size buffer that stands for
the neighbour's port buffer.
Every output drives 10 um of wire at the flow's signal wire capacitance of 0.173 fF/um (setRC.tcl), which is
1.73 fF, and the D input of an SDFHx1, 0.51 fF at the slow corner, which is 2.24 fF in all, taken as 2.3 fF.

========== ================== =======
Ports      Driver             Load
========== ================== =======
Inputs     BUFx4_ASAP7_75t_R
Outputs                       2.3 fF
========== ================== =======

A timing view written from an SDC with set_driving_cell counts the driver into every arc, which hides hold
at the top.
The timing views of aoe_slice must therefore be written from flow/sdc/aoe_slice.sdc with the environment
variable SDC_FOR_VIEWS set, which leaves the drivers out.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers.
Each file sources /opt/signoff/sdc.tcl and takes the clock and reference pin from at_mean_arrival, after the
clocks, the case analysis, the drivers and the loads.
A minimum delay of 0 applies to every input and output.

Sign-off reads the SDC after its extraction, in one session a corner, so its reference register is the one
nearest the mean at that corner on the extracted layout.
The flow reads the SDC with the tree built and writes it out with the pin it picked, so every later stage of the
flow times the ports against the register that was nearest the mean on the tree stage's placement estimates, in
both corners at once: on the top's global route that register is clocked 2 to 4 ps after the one that sign-off's
count would pick, which makes the flow's hold on every input path that much easier than sign-off's.
The top's global route therefore counts its input paths with that offset measured and taken off
(flow/hooks/port_hold.tcl, Floorplan chapter), and the report targets read the SDC after the parasitics, one
corner a session, as sign-off does.

Top level
~~~~~~~~~

============================= ====== ============ ============= ====================
Ports                         Clock  func input   func output   shift, both ways
============================= ====== ============ ============= ====================
link\_\*                      clk    375 ps       420 ps        4.0 ns
mem\_\*                       clk    470 ps       470 ps        4.0 ns
ring_in\_\*, ring_out\_\*     ring   2.0 ns       2.0 ns        4.0 ns
scan_in, scan_out             clk    377 ps       377 ps        4.0 ns
scan_en                       clk    0                            4.0 ns
rst_n                         clk    asynchronous               4.0 ns
ring_rst_n                    ring   asynchronous               4.0 ns
============================= ====== ============ ============= ====================

The link, memory and ring budgets are the specification's limits.
The scan ports, and every port in shift, take 40% of their clock's period outside the block, rounded up.
In shift the tester holds both resets high.
They stay asynchronous, with the same 941 ps bound and no hold requirement as in func, since they reach only the
first stage of their synchronizers in every mode.
scan_en is static in both modes, and sign-off holds it.
Only the flow times it, with no delay outside, so that its buffer tree to every scan flop gets the whole cycle.
The partition treats its scan_en the same way.

Partition
~~~~~~~~~

Every input and output of aoe_slice is registered right at the partition's edge (Partition interface).
The top's logic takes most of the cycle on either side: the steering hash before the hdr\_ inputs, and the
arbitration and a macro read address after the cmd\_ outputs.
Each port of the partition therefore gives 60% of the period to the top and keeps 40% (376 ps) for itself.

At the slow corner an SDFHx1 has about 95 ps from clock to QN with a port buffer as its load, a BUFx2 about
40 ps, a two-input gate about 37 ps, and the SDFHx1 setup is about 42 ps.
An input path of port buffer, reset gate and register setup then needs about 119 ps, or 153 ps with the 5%
derate and the 28 ps uncertainty.
An output path of register and port buffer needs about 140 ps, or 175 ps.
The 348 ps that remains after the uncertainty covers either twice, with room for the port registers' spread
of clock arrival and a longer wire.

Port budgets from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 60% split was an estimate.
On the first routed top (top-10b with slice-5) flat timing missed setup by 121.7 ps inside u_slice2 behind
rd_data, while each level met its own constraints, so the budgets are now taken from the flat paths.
scripts/port_budgets.py loads both routed netlists with their SPEF in OpenSTA, one corner a session, reads the
data arrival at the loads of every input port of every copy and the required time at the driver of every
output port, and turns them into the partition's frame:

=============== ===============================================================================================
Budget          Derivation
=============== ===============================================================================================
input, late     arrival (late, slow) - clk at the copy's pin (early) - reference insertion (late, 1.05 x 262 ps)
input, early    arrival (early, fast) - clk at the copy's pin (late) - reference insertion (early, 0.95 x 152 ps)
output, late    941 - 28 + reference insertion (early) - (required, setup - clk at the copy's pin, late)
output, early   reference insertion (late) + 8 - (required, hold - clk at the copy's pin, early)
=============== ===============================================================================================

The reference is the register at the partition's mean clock arrival (at_mean_arrival), whose insertion comes
from the partition's clock_insertion files.
The worst pin of the four copies sets each group.
The common part of the trunk earns no credit here, which leaves the derivation pessimistic by up to 10% of
the trunk's common latency.

The late budgets get 10 ps of margin for the top's next run, and stay within 565 ps (the plan's 60%) and
740 ps.
Above 740 ps the partition keeps less than a port buffer, a gate and the register's setup with the derate and
uncertainty (153 ps at the mean register), so a group whose flat share is longer must be shortened at the top:
hdr_cmp_data (810.5 ps, the merge macros' read data across the spine), hdr_operand (778.0), rd_data (770.9),
hdr_stream (761.1), hdr_valid (752.8) and hdr_addr (751.9) on top-10b, and cpl_valid (823.7) on the way out.
hdr_valid takes 680 ps, since it reaches buffer_count through a port buffer and four gates: at 740 ps that path
missed by 48 ps at the partition's global route (slice-6a), while every other group kept 20 ps or more.
The early budgets are the top's shortest share less 6 ps, the amount by which hold inside a block read worse
flat than alone on this machine, rounded down to 5 ps.
They replace the zero minimum that put hold buffers into every input path that flat timing does not need.
The shift SDC takes the same minimums, since the top drives those inputs from the same registers and tree.
The early output figures were all negative (the top's capture registers clock up to 259 ps after the
partition's), so the minimum output delay stays 0 and the top repairs the hold of those paths itself.

========================= ======== ======== ============================ ======== ========
Input group               Late     Early    Input group                  Late     Early
========================= ======== ======== ============================ ======== ========
hdr_valid                 680      115      hdr_cmp_valid                565      90
hdr_opcode                740      60       hdr_cmp_data                 740      95
hdr_stream                740      65       rd_valid                     565      60
hdr_tag                   740      45       rd_atag                      565      65
hdr_addr                  740      35       rd_data                      740      80
hdr_operand               740      30       ord_drained                  565      10
hdr_set                   710      55       cfg_hold_threshold           565      50
hdr_slot                  740      105      cmd_credit                   565      5
hdr_cpl                   740      55       cpl_credit                   565      20
hdr_epoch                 740      90       rst_n, scan_in               565      0
========================= ======== ======== ============================ ======== ========

Outputs keep 565 ps late, except cmd_valid, cmd_kind, cmd_complete and cpl_valid, which fan out across the top
and get 740 ps.
The figures of a run stand in runs/.

In shift, every port of the partition takes 6.0 ns (60%) outside.
Each chain enters the partition straight from the top's scan_in port, which has 4.0 ns outside the top.
On the way out, scan_out feeds a lockup latch on the partition's clock at the top, which opens at the falling
edge, 5 ns after the edge that launched it.

Clock domain crossings
----------------------

The ring node crosses between clk and ring_clk through two-stage aoe_sync synchronizers on its request and
acknowledge, and a held bundle (address, data, write bit, read data) that the synchronized request or
acknowledge qualifies.
The reset state of each domain is synchronized into the other the same way.
rst_n and ring_rst_n are asynchronous at the pins and enter the two-flop reset synchronizers aoe_reset_sync of
their own domains.
ring_in\_\* is synchronous to ring_clk and has a budget instead.

One clk period (941 ps) bounds every path between the clocks, ignoring clock latency, so that the bundle has
settled before the synchronized request or acknowledge can select it.
The same bound holds the reset pins to their synchronizers.
The constraints name the clocks, not their registers, because the scan swap replaces every register instance
after the SDC has been read.

Every exception, with its mode and reason:

================================================ ====== ================================================================
Exception                                        Mode   Reason
================================================ ====== ================================================================
set_case_analysis 0 scan_en                      func   Low in functional mode, held by sign-off only
set_case_analysis 1 scan_en                      shift  High for the whole of shift mode
set_max_delay 941 clk to ring_clk and back       func   Bounds the synchronizers' inputs and the held bundle
set_false_path -hold clk to ring_clk and back    func   A synchronizer has no hold requirement
set_max_delay 941 from rst_n and ring_rst_n      func   Asynchronous pins into reset synchronizers
set_false_path -hold clk to ring_clk and back    shift  Functional paths carry nothing while every flop takes SI, and the
                                                        chains cross only through lockup latches
================================================ ====== ================================================================

No multicycle path and no false path inside one clock is used.
At the top every chain starts and ends on clk (see below), so no scan port reaches a ring_clk register and
every port keeps its hold check.

Sign-off lists the crossings of aoe_top in three [[crossing]] entries:

============= ====================== =============== ====================================================
Scheme        From                   To              What
============= ====================== =============== ====================================================
reset         rst_n, ring_rst_n                      The reset pins, in func only
synchroniser  any                    \*stage1\*      The first stage of each aoe_sync
qualified     u_ring\*                               The held bundle in both directions
============= ====================== =============== ====================================================

The partition has one clock and no crossing.

Scan chains
-----------

Two odb scripts build the chains, since scan_replace crashes on ASAP7.
The flow sources flow/scan/scan_swap.tcl after the floorplan and flow/scan/scan_stitch.tcl after global
placement, with ::scan_level set to slice or top.

scan_swap.tcl replaces every DFFHQNx\ *n* flop by SDFHx\ *n* of the same threshold flavour, keeps its name,
clock, D and QN, connects SE to scan_en and, until the chains are stitched, SI to the flop's own D net.
Both cells have only QN, so the data inverts at every stage.
Any other flop (an asynchronous reset, a falling edge, a Q output) stops the script.

scan_stitch.tcl orders the flops by location and connects QN to the next SI:

* aoe_slice: eight segments from scan_in[j] to scan_out[j], of equal length to within one flop.
  Each segment lies in a wedge of its own around the scan pins and runs out on one half and back on the
  other.
* aoe_top: 32 chains. Chain i runs from scan_in[i] through segment i mod 8 of partition i div 8, a lockup
  latch and a share of the top's flops to scan_out[i].
  The partition's scan_in pin stays on the port, as the RTL wires it, so only the nets into the scan_out ports
  differ from the RTL, and sign-off's equivalence holds them as inserted ports.
  The shares make every chain, the segment included, the same length to within one flop.
  The top's flops go to the partition whose scan pins are nearest, as far as the shares allow.
* The ring_clk flops stand between the first clk flop of a top share and the rest, so that every chain ends on
  clk and the scan ports stay in the clk domain.
* A lockup latch (DLLx1, open while its clock is low, on the clock of the flop ahead of it) stands wherever a
  chain changes clock and behind each partition's segment, where it takes the partition's clock pin.
  The last flop of a chain drives scan_out directly.
  The latches are named scan_lockup\_\*.
* No run ends on a synchronizer's first stage, which in func would then drive a latch or a port beside its
  second stage.
  A first stage is a flop with a flop of another clock, or an asynchronous pin, up to four gates ahead of D.
* A port buffer is added where buffer_ports found the scan port idle or tied.

Each script writes build/aoe_slice/scan_chains.json or build/aoe_top/scan_chains.json (::scan_chains_file
overrides it): a list of chains, each a list of flop instance names in shift order from scan_in, without
database escapes.
A name in a partition's segment is prefixed with the instance and a slash (u_slice0/...).
The top reads the segments from build/aoe_slice/scan_chains.json (::scan_partition_chains overrides it).

Sign-off configurations
-----------------------

signoff/aoe_slice.toml and signoff/aoe_top.toml include the locked limits of their names and add what
follows the implementation.

================== ====================================== ======================================
Item               aoe_slice                              aoe_top
================== ====================================== ======================================
design             designs/aoe_slice.json                 design.json
synthesised        build/aoe_slice/1_2_yosys.v            build/aoe_top/1_2_yosys.v
database           build/aoe_slice/6_final.odb            build/aoe_top/6_final.odb
GDS                build/aoe_slice/6_final.gds            build/aoe_top/6_final.gds
modes              func, shift                            func, shift
macros             fakeregfile_32x46                      aoe_slice, fakeregfile_32x46,
                                                          fakeregfile_128x64
================== ====================================== ======================================

The fakeregfile views come from the project's macro set in build/macros (lef/NAME.lef and lib/NAME.lib),
with the models sim/NAME.v.
The top reads aoe_slice as a hardened block from build/aoe_slice: aoe_slice.lef, 6_final.gds, and one timing
view for each corner role, aoe_slice_slow.lib, aoe_slice_typical.lib and aoe_slice_fast.lib, each written in
a session with that corner alone.

Both configurations list the scan ports under [[inserted]], with scan_en held at 0, as inserted in the layout.
The top allows the lockup latches (scan_lockup\_\*).
Both allow the constant outputs that the formats fix at zero, bit by bit:

========= ====================================================================================
Level     Constant outputs
========= ====================================================================================
aoe_slice cpl_record[127:79] (zero field, and the error bit, which only the top sets)
aoe_top   link_cpl_data[511:80] and link_cpl_rec_valid[3:1] (one record a beat, in lane 0),
          mem_req_hdr[511:52] and mem_req_hdr_valid[3:1] (one request a beat, in lane 0)
========= ====================================================================================

Power comes from the workload run test=workload.
The partition is fed over its M6 pins.
The top is fed at six points on the M9 straps under each of the chip's bump pads (power.sources), at the
positions that the Floorplan chapter gives.
