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

No whole run of the top exists yet, since its detailed route had not finished.
