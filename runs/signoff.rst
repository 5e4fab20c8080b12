Sign-off runs
=============

aoe_slice, first whole run (slice-5)
------------------------------------

``signoff run signoff/aoe_slice.toml -j 5 --record`` on slice-5's GDS and final database (commit 7c20d3c, frozen RTL),
with every check, both modes and both corners.
It took 17 minutes and ended:

::

  SIGNOFF FAIL aoe_slice (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The figures it recorded (runs/signoff.csv):

=========================== ================
Figure                      aoe_slice
=========================== ================
Setup slack, worst          +15.8 ps
Hold slack, worst           +4.8 ps
Timed endpoints             25,740
Power on the workload       61.6 mW
Cell area                   4,487 um²
Wire length                 169,089 um
=========================== ================

Timing (slack, corners, clocks), the electrical limits, routing, drc, lvs (traced to the cells' pins, since
asap7 has no LVS deck), the grid and ir (with the 1.2 mW a macro that the specification states), power,
equivalence of the synthesized netlist with the RTL, bench, coverage and mutants passed.
The drc check ran on 36 of the die's 88 windows and passed every judged rule; its 44,433 markers lie in 15 rules that
stock blocks break too.

gatesim failed on every run, 0 of 24, on the synthesized and on the final netlist, from the first reads on:

::

  fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 232.457 ns,
  scoreboard: op 1 (opcode 2 stream 1 tag 1 line 3b20d19bfde0 word 3) read 4547edfb564ffb46, but the writes
  before it in header order leave 75d06d3eb254fc64

The lines that the netlist writes back are made of the same eight words, as though a store kept its random
starting content, while equivalence of the same netlist with the RTL passed in the same run.
This is the first gate-level simulation of the partition; its cause is not yet known and is listed in signoff/pending.

The bench was then fixed (its reads of absent lines went through an associative array's default, which gatesim
randomises, and its ring master took frames before the power-on reset reached the node; the RTL failed the same way
from gatesim's random starts). A second run passed gatesim on all 24 runs and failed only on the pending row that
no longer had anything under it.

aoe_slice, signed off (slice-5)
-------------------------------

``signoff run signoff/aoe_slice.toml -j 5`` at commit d55f30d, on the same GDS and database:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS aoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of the first run above (record within 2%).

aoe_top, early run on its global route (top-9)
----------------------------------------------

``signoff run signoff/aoe_top.toml --early build/aoe_top/5_1_grt.odb`` (commit be481d3, database of 7d8352e) judged
the taps and the constraints before routing, with ideal clocks and no parasitics:

::

  PASS  placement    2 of 2 items passed, 11 s
  PASS  exceptions   3 of 3 items passed, 102 s
  PASS  constrained  19 of 19 items passed, 102 s
  PASS  sdc          21 of 21 items passed, 105 s
  figures: timed_endpoints=48226 exceptions=9 excepted_endpoints=242 max_delays_ns=0.941

That was the top's only run before it had a routed database.

aoe_top, first whole run (top-10b)
----------------------------------

``signoff run signoff/aoe_top.toml -j 8 --record`` on top-10b's GDS and final database (flow of dcbf96e; the
detailed route capped at four passes and left with 302 router violations, runs/routing.rst), with slice-5's views,
34 minutes:

::

  PASS lock, design, bench, placement, size, grid, structure, coverage, macros, crossings, parasitics, corners,
       power, ir, gatesim, exceptions, constrained, sdc, mutants, levels, goals
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 209 pins over; worst _39127_/Y 0.4307 ns (at most 0.32), _39070_/Y 0.4245 ns (at most 0.32)
        fail slew/func/TT: 72 pins over; worst u_issue.return_data[498]$_DFF_P_/SE 0.3664 ns (at most 0.32)
  FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.048848 ns (at least 0), u_merge.g_data[7].u_macro.u_macro/rdata_out[60] to
             u_slice3/hdr_cmp_data[60]; 106 of 23356 endpoints miss, by 1.183 ns in all
        fail hold/func/SS: -0.011692 ns (at least 0), scan_in[15] to u_issue.return_data[285]$_DFF_P_/SI; 2 of 23352
        fail hold/shift/SS: -0.050897 ns (at least 0), ring_rst_n to u_ring_reset_sync.stage1$_DFF_P_/D; 3 of 23354
  FAIL  equiv        5 of 6 items passed
        fail macros: 32 of 3070 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 18 shorts: VDD to _03091_ to _16011_ to _17762_, VSS to net17225, ...
  PASS  power        4 of 4 items passed      (361.38 mW on the workload, each aoe_slice at its own 61.63 mW)
  PASS  ir           2 of 2 items passed      (from the 108 feed points of power.sources: VDD 2.44%, 17.1 mV at
                                           u_slice2; VSS 1.85%; at most 2.5%)
  PASS  gatesim      24 of 24 items passed
  FAIL  routing      4 of 24 items passed     (the router's leftover violations, by rule and layer)
  FAIL  rtl          4 of 6 items passed
        error registers: 4 of 10268 registers' next states are undecided, with differences elsewhere
        fail macros: 32 of 3070 macro inputs differ from the RTL: u_slice3/scan_in[0], ...
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 96.786 ps (at most 60), u_ring_reset_sync.stage1$_DFF_P_/CLK; 1 of 10184 pins over
  PASS  mutants      2 of 2 items passed
  FAIL  drc          3 of 7 items passed      (119 of 594 windows)
        fail rule/M4.AUX.3: 10 of 'M4 may not bend' at (147.86, 129.34) ...
        fail rule/M4.S.1: 8 ... fail rule/M4.S.2: 2 ... fail rule/V4.S.1-2-3: 1
  SIGNOFF FAIL aoe_top (not signed off): 21 passed; failed: equiv, rtl, routing, drc, lvs, slack, clocks, electrical

What each miss comes from, as read in the reports:

- routing, drc and lvs: the 302 violations that the capped detailed route left; the drc markers and the 18 shorts
  lie at the router's violations (south edge near x 195 um, spine near x 148 um, y 129 um).
- slack, setup: macro read data into the partitions' compare inputs (u_merge.g_data[*] rdata_out to
  u_slice*/hdr_cmp_data), 106 endpoints; on the worst path an INVx1 drives 13.9 fF at 213 ps of slew behind the
  macro's output. The flow's last timing (global-route parasitics) met every functional endpoint but scan_en, so the
  extracted wires cost about 50 ps there.
- slack, hold: ring_rst_n into the ring domain's reset synchronizer in shift mode (-50.9 ps, 3 endpoints) and two
  top scan inputs in func mode (-11.7 ps).
- electrical and clocks: slew over the limits on 209 pins at the slow corner (worst at the outputs of _39127_ and
  _39070_; at the typical and fast corners the scan_en pins of u_issue.return_data come first), which the flow's
  repair judged on estimated wires only, and on the ring synchronizer's clock pin (96.8 ps against 60); the causes
  of the individual pins were not read further in this pass.
- equiv and rtl: the 32 partition scan_in pins, which the scan stitch connects after synthesis, are compared as
  macro inputs; the [[inserted]] entry named only the top's scan ports. The 4 undecided registers are reported
  "with differences elsewhere".

The figures went into runs/signoff.csv (--record).
Own checks on the same final netlists and SPEF (make check-slvt, check-scan-shift, check-flat-timing,
check-clock-flat, check-utilization, check-x-reset):

::

  PASS slvt: 17683 of 173417 cells SLVT flat (4 copies of aoe_slice), 10.2%, bound 28%
  PASS scan-shift: 32 of 32 chains shift after exactly their length (1071 to 1072 flops) with the expected inversion
  FAIL flat-timing: setup WNS -0.122 ns (slow), hold WNS -0.047 ns (fast), func and shift; setup func slow WNS
       -0.122 ns, hold func fast WNS -0.019 ns, hold shift fast WNS -0.047 ns
  PASS clock-flat: slow insertion 563 ps skew 99 ps, fast insertion 357 ps skew 66 ps; bounds 595 ps insertion, 100 ps skew
  PASS utilization: 68.5% of the core in standard cells and macros, bound 70%
  PASS x-reset: 0 of 1801 samples of 9 control outputs unknown, in reset from 80 ns and for 200 clk cycles after release

Flat timing's worst setup endpoints lie inside the partitions, behind their inputs from the top
(u_slice2/rd_data_q[16] -121.7 ps, u_slice3/u_atomic.g_compare[1].word[60] -107.1 ps), and one scan input inside a
partition is timed at the functional period (u_slice0/ord_drained_q[58]/SI -109.0 ps): flat, the top's share of
those paths is longer than the budgets that the partition was built to.
The worst flat path (build/checks/flat_timing/slow_func.setup_path) starts at the top's u_issue.return_tag[2],
whose clock reads 553.9 ps on the late side, and ends at u_slice2/rd_data_q[16], whose clock reads 428.8 ps on the
early side (23.0 ps of reconvergence credit back): with the 5% derates, about 100 ps against the path; then 220 ps
of wire behind a BUFx5 that drives 50.6 fF at 128 ps of slew into u_slice2's pin, and five hold buffers inside the
partition on that input (about 145 ps).
Clock balance between the top's late flops and the partition's early ones and the long net are physical causes;
no RTL change follows from it.

aoe_slice with the flat budgets (slice-6)
-----------------------------------------

slice-6 (layout of e8fbec2) was signed off from a separate work tree of commit 4127b1a whose build folder held
its databases, four threads, 22 minutes, beside top-13's route:

::

  SIGNOFF PASS aoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=4469.6 wire_length_um=1.6886e+05 power_mw=61.735 period_ns=0.941
  setup_slack_ns=0.006318 hold_slack_ns=0.005115 timed_endpoints=25740

The mutants check caught 26 of 30 of the whole draw (3 more proved equivalent) and 15 of 20 control mutants.
The record check compared its figures with slice-5's row in runs/signoff.csv and passed; that row stays slice-5's,
since the top still uses slice-5.

aoe_top, top-13
---------------

The run on top-13 is in runs/closure.rst (Sign-off of top-13); its figures are top-13's row in runs/signoff.csv.

top-15 with slice-6
-------------------

``signoff run signoff/aoe_slice.toml`` on slice-6 (database in build/, checkout 65d3c08 with the top's clock change
not yet committed):

::

  SIGNOFF PASS aoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/aoe_top.toml --record`` on top-15 after make signoff's ECO (checkout d8c79cb, documents changed
in the work tree):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 119 of the die's 594 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 102 (control): rtl/aoe_lookup.sv:558: '|background_grant' stuck at 1, in the logic of u_slice0.u_lookup.header_priority
  SIGNOFF PASS aoe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Neither was run from a clean checkout: the databases are the ones the runs left in build/.

aoe_slice under --release, from a clean checkout (rel-1)
--------------------------------------------------------

``make release`` at commit 2d9dbd9 on a fresh clone ran ``signoff run signoff/aoe_slice.toml -j 4 --release`` on
the partition that it had just built (runs/closure.rst, Clean-checkout runs).
It took 42 min and ended (the last lines of its log):

::

  PASS  gatesim      24 of 24 items passed, 2146 s
  PASS  rtl          7 of 7 items passed, 2234 s
  PASS  drc          3 of 3 items passed, 2292 s
  PASS  mutants      2 of 2 items passed, 2518 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_write_bytes_per_cycle=64 bench_lookups_per_cycle=4 bench_latency_cycles=7 synth_cells=20980
  die_area_um2=8010.1 core_area_um2=7816.1 cell_area_um2=4469.6 wire_length_um=1.6886e+05 power_mw=61.735
  period_ns=0.941 setup_slack_ns=0.006318 hold_slack_ns=0.005115 timed_endpoints=25740 exceptions=2
  excepted_endpoints=0
  SIGNOFF PASS aoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutation check caught 26 of 30 mutants and 15 of 20 in control logic, and named its survivors (6, 25, 30 and
31 of all; 91, 96, 102, 103 and 108 of control).
They were read afterwards against the Verification chapter's survivor table (Mutants and coverage), where each
falls under a row; survivor 6, the reset of an open line's merge count, has a row of its own.
The run was not made with ``--record``: the partition's rows of runs/signoff.csv were then still slice-5's, and
its record check passed on them (17 of 17 items).
They hold slice-6's figures since a later ``--record`` run on rel-1's partition (below).
The top's sign-off was not reached in the first piece of this run.

aoe_top under --release, from the same clean checkout (rel-1)
-------------------------------------------------------------

rel-1 was continued in its build folder from the top's global route (runs/closure.rst, rel-1 continued from its
global route), and ``signoff run signoff/aoe_top.toml -j 12 --release`` ran on the top after its ECO, with the
partition that the first piece had built.
It took 48 min 33 s (lines of its log, others left out):

::

  PASS  slack        36 of 36 items passed, 375 s
  PASS  gatesim      24 of 24 items passed, 741 s
  PASS  mutants      2 of 2 items passed, 1082 s
          note: survivor 102 (control): rtl/aoe_lookup.sv:558: '|background_grant' stuck at 1, in the logic of u_slice0.u_lookup.header_priority
  PASS  lvs          7 of 7 items passed, 1185 s
  PASS  ir           2 of 2 items passed, 1225 s
  PASS  routing      6 of 6 items passed, 1513 s
  PASS  drc          3 of 3 items passed, 2433 s
          note: the deck ran on 119 of the die's 594 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 2899 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS aoe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +5.264 ps, hold +4.255 ps and 361.92 mW, top-15's figures; the record check compared them with
top-15's row of runs/signoff.csv.

aoe_slice with --record on rel-1's partition
--------------------------------------------

``signoff run signoff/aoe_slice.toml -j 4 --record`` ran on rel-1's partition (slice-6's databases, copied into
top-16's build folder) beside top-16's ECO, to bring the partition's rows of runs/signoff.csv from slice-5's
figures to slice-6's.
It took 34 min 02 s and ended with rel-1's figures and survivors (lines of its log):

::

  PASS  slack        36 of 36 items passed, 766 s
  PASS  mutants      2 of 2 items passed, 2034 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_write_bytes_per_cycle=64 bench_lookups_per_cycle=4 bench_latency_cycles=7 synth_cells=20980
  die_area_um2=8010.1 core_area_um2=7816.1 cell_area_um2=4469.6 wire_length_um=1.6886e+05 power_mw=61.735
  period_ns=0.941 setup_slack_ns=0.006318 hold_slack_ns=0.005115 timed_endpoints=25740 exceptions=2
  excepted_endpoints=0
  SIGNOFF PASS aoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

aoe_top routed on the short schedule (top-16)
---------------------------------------------

top-16 is rel-1's top routed from its global route on the router's schedule without its third pass over every
window (runs/closure.rst, The router's pass schedule), then the ECO of ``make signoff``.
``signoff run signoff/aoe_top.toml -j 12 --record`` took 47 min 26 s (lines of its log):

::

  PASS  slack        36 of 36 items passed, 266 s
  PASS  gatesim      24 of 24 items passed, 615 s
  PASS  lvs          7 of 7 items passed, 1022 s
  PASS  ir           2 of 2 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 1377 s
          note: survivor 102 (control): rtl/aoe_lookup.sv:558: '|background_grant' stuck at 1, in the logic of u_slice0.u_lookup.header_priority
  PASS  routing      6 of 6 items passed, 1488 s
  PASS  drc          3 of 3 items passed, 2319 s
          note: the deck ran on 119 of the die's 594 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 2828 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aoe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +8.173 ps, hold +4.316 ps, 361.92 mW and 702,596 um of wire.
The figures went to a copy of runs/signoff.csv in that build's checkout and were not committed: the committed
flow keeps the stock schedule, and the top's rows stay top-15's.

aoe_slice routed on the short schedule (slice-7)
------------------------------------------------

slice-7 is rel-1's partition routed from its global route on the same schedule, with its views written again.
``signoff run signoff/aoe_slice.toml -j 3`` took 39 min 30 s (lines of its log):

::

  PASS  slack        36 of 36 items passed, 1239 s
  PASS  drc          3 of 3 items passed, 2073 s
          note: the deck ran on 36 of the die's 88 windows; --seed draws others
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=4469.6 wire_length_um=1.6907e+05 power_mw=61.736 period_ns=0.941
  setup_slack_ns=0.006035 hold_slack_ns=0.004826 timed_endpoints=25740 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS aoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with the rows of runs/signoff.csv in slice-7's checkout, slice-5's at that
commit.
