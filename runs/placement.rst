Placement of both levels
========================

Both levels were placed from the full-size RTL at 0.941 ns with ORFS and the project's hooks
(floorplan, pins, macros, power grid, scan swap after the floorplan, scan stitch and placement checks after global placement).
Timing is read by ``make LEVEL-report-place`` at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF),
one corner a session, with placement parasitics, ideal clocks, 28 ps setup and 8 ps hold uncertainty,
5% derates and 10% on the fakeregfile macros.
Hold at this stage is before any clock tree and repair, so it is only a first look.
The top is placed with the partition's views written from its placed database (AOE_VIEW_SOURCE=3_place).

aoe_slice at the planned outline
--------------------------------

The first placement used the planned 95 x 72 um outline (commit 9185c2e).
Timing met at the slow corner (WNS +83.5 ps), but the standard cells filled 65.8% of the area that the macros leave,
well above the 54% the floorplan starts from.
The outline was recomputed from the first synthesis (runs/synthesis.rst), and this run was stopped before its views.

aoe_slice at 102.7 x 78.0 um
----------------------------

Commit 151ee0c (RTL of 9185c2e).

::

  corner slow
  setup_wns_ps 66.4
  setup_tns_ps 0.0
  hold_wns_ps 11.6
  utilization_pct 55.2
  PASS aoe_slice chains: 8 chains of 754 to 755 flops

The worst path is the one the plan names as the block's hardest: from a table macro's clock-to-output
(239.8 ps with the 10% derate) through the tag compare and the stall to the read address of the macros,
which must re-read the set on a stall. It ends 66 ps early with LVT and SLVT cells on the compare:

::

  239.8  239.8 v u_lookup.g_way[0].g_bank[0].u_table.u_macro/rdata_out[36]
  ...
   52.7  585.4 ^ _26430_/Y (OA211x2_ASAP7_75t_SL)
   52.1  769.5 ^ place3320/Y (BUFx24_ASAP7_75t_L)
   27.1  796.6 ^ u_lookup.g_way[0].g_bank[0].u_table.u_macro/raddr_in[1]
  863.0 data required time, 66.4 slack (MET)

At the fast corner the worst hold is -0.4 ps, on a path that the clock tree's repair will take.

aoe_top, first placement
------------------------

Commit 151ee0c. The top's own logic is 42,155 cells at synthesis, of which 10,042 are flops.

::

  corner slow
  setup_wns_ps -52.0
  setup_tns_ps -1143.4
  hold_wns_ps 11.6
  setup_violations 50

The 50 failing endpoints are all read-address pins of the nine merge macros.
The path starts at the flop that marks a merge copy in flight (fanout 29 after buffering), runs through the hazard term
of every slice's eligibility, the round-robin grant and the read-slot selection, to the macros' read address:

::

   65.7   65.7 ^ u_issue.merge_pending$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   59.7  125.4 ^ place15127/Y (BUFx5_ASAP7_75t_L)
   ...
   79.0  476.8 v _38359_/Y (AND3x4_ASAP7_75t_R)
   ...
   18.1  915.0 v u_merge.g_data[0].u_macro.u_macro/raddr_in[1] (fakeregfile_128x64)
  -52.05 (VIOLATED)

The bound for this stage is a WNS no worse than -47 ps (5% of the period), so the run missed it by 5 ps.
The hazard was then kept as one flop for each slice, set by that slice's merge grant (commit fd2f3ae),
which removes the wide compare and the high-fanout flop from the front of every grant.

aoe_top, second placement
-------------------------

Commit fd2f3ae. The top's own logic is 41,862 cells at synthesis.

::

  corner slow
  setup_wns_ps -88.7
  setup_tns_ps -3606.0
  hold_wns_ps 11.7
  setup_violations 131

  u_ingress.compare_select[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.10  972.84  -88.74 (VIOLATED)
  u_ingress.compare_select[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.28  972.12  -87.84 (VIOLATED)

The merge-address path no longer leads the list, but the run is worse.
Its worst paths now start at link_req_hdr with the link's 375 ps input delay and run through the
header decode that the ingress does ahead of its port register (the lane's opcode, the beat it takes and
the CAS compare lane) into the compare-word select flops, 597 ps of logic in 16 levels, mostly RVT.
The first run had the same logic; the placer spread the ingress differently, and 131 endpoints now fail.
This is not a fluctuation to be swept away by settings: the decode in front of the port register leaves the
input paths with 538 ps for 16 levels, so the fix belongs in the RTL, either a shallower decode there or the
decode moved behind the register with the dispatch split, keeping the seven-cycle count.
That fix is open, and stands in signoff/pending.

At the fast corner the worst hold is -7.9 ps before any clock tree or repair.

aoe_top, third placement
------------------------

Commit 8ebccf4, which keeps merge copies from running back to back (a functional fix that adds the previous cycle's
merge to a merge's eligibility). The top's own logic is 41,647 cells.

::

  corner slow
  setup_wns_ps -77.3
  setup_tns_ps -3542.9
  hold_wns_ps 11.6
  setup_violations 93

  u_slice1/hdr_slot[6] (aoe_slice)      855.08  932.42  -77.34 (VIOLATED)
  u_merge.u_mask.u_macro/raddr_in[6] (fakeregfile_128x64)  863.00  932.14  -69.14 (VIOLATED)

The worst path now runs from a flop of the ingress's slot queue, whose QN drives 22.7 fF before any buffer
(170 ps clock-to-output at a 290 ps slew), through the selection of the slot that the dispatched header takes,
into the partition's hdr_slot input with its 60% budget.
The merge-address path is back within 70 ps, with the new merge term in front of the grant.
Three placements of the same top logic (-52.0, -88.7 and -77.3 ps) show that the ingress decode and dispatch
and the issue grant each sit within about 90 ps of the period at placement, before any repair.
They are the work of the next timing pass, in the RTL; the bound of -47 ps at placement is not met, and the
miss stands in signoff/pending.

The floorplan and scan check on top-3 passes every item:

::

  PASS aoe_top pins: 3316 pins on their edges
  PASS aoe_top orientation: 15 macros with their pins toward the logic
  PASS aoe_top chains: 32 chains of 1068 to 1069 flops

aoe_top, timing pass on the RTL (rt-1 to rt-5)
----------------------------------------------

The three path families of top-3 were taken back into the RTL, one placement at a time, each judged on its slow-corner
report with placement parasitics and no tree.
The bank heads of the ingress's slot queue became registers that load from the next entry, so the dispatched slot no
longer passes the 32-entry read multiplexer behind a heavily loaded flop.
The compare-word select lost its decode of the port register: the word now comes from one-hot word registers loaded
with each head.
The terms that say what lies ahead of a lane, and the stream's acquire and near-full flags, are registered with the next
head, one copy for each source of that head, and the late head select picks among them last.
The merge macros' read address follows the first slice in turn whose head may read them, which is the granted one
whenever the read is enabled, so the grant's buffer tree is off that path.
The word lookup of mem_rd is split around the port register.

::

  rt-4  setup_wns_ps  +2.8  setup_violations 0
  rt-5  setup_wns_ps  -4.1  setup_tns_ps -4.5  setup_violations 2
        link_req_hdr -> steering hash -> slice compare -> ahead register

===== ========================================================= ======== ======== ========= ======
Run   RTL                                                       WNS (ps) TNS (ps) Endpoints Cells
===== ========================================================= ======== ======== ========= ======
top-3 8ebccf4                                                   -77.3    -3,542.9 93        41,662
rt-1  bank heads, compare words, queue flag, lookup, completion -31.7    -33.7    2         42,020
rt-2  lookahead and order flags registered, no kept nets        -76.9    -1,738.8 224       43,209
rt-3  kept candidate nets, merge read address                   -4.3     -4.3     1         43,093
rt-4  port register split, two-step word lookup                 +2.8     0        0         43,407
rt-5  a copy of record_valid for the dispatch (f1b728f)         -4.1     -4.5     2         43,305
===== ========================================================= ======== ======== ========= ======

Without the kept nets, synthesis merged the copies back and rt-2 was as bad as top-3.
The remaining near-critical paths (the steering hash into the lookahead registers, the merge read enable, the slice
hdr_valid dispatch and the order counters) moved by about 20 ps between placements, so the aim of zero at placement
is met in one run of two.
The worst hold before any tree was -9.0 ps at the fast corner (beat mask into the mask macro's write data).
The bench passed after every change, and the mutation check passed on f1b728f (30 of 30 and 17 of 20 caught).
