.. ===========================================================================
.. tenth_pass.rst : repair rounds, threshold-voltage swaps, slew at the top
.. ===========================================================================

=====================================================================
Tenth pass: repair rounds of both levels, swaps, and slew at the top
=====================================================================

1. What ran
===========

The pass took both levels of the ninth pass from their detailed routes to
sign-off with the repair rounds of the current flow. The lane's stages
from synthesis through its detailed route are those of the ninth pass
(the scratch build of commit d771d93, placed with routability
inflation, which commit 13b18e3 has since turned off), so the lane is not
a product of one commit of the flow. The top's stages from synthesis
through its detailed route are those of the ninth pass too, and their
stage stamps equal those that the flow of commit 99b1cf8 computes, on the
lane's route views. Every later stage ran through its make target, with
``make -o`` keeping the stages before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Lane repair round (``lane-eco``)
     - commit de7bf9a
     - setup +13.3 ps, hold -2.4 ps, no slew miss on its extraction
       (section 3)
   * - Lane last fix (``lane-fix``)
     - commit de7bf9a
     - setup +16.7 ps, hold +6.7 ps, no slew miss, no router violation
       (section 3)
   * - Lane final stage, views and sign-off
     - commit de7bf9a
     - section 4
   * - Top repair round (``top-eco``): swaps, then the full round
     - commit 99b1cf8
     - section 5
   * - Top final stage and sign-off
     - commit 99b1cf8
     - section 5

Commit 25263cf, which came after the repair rounds had read their
scripts, changes ``slew_split.tcl`` and the top's global-route stage
(section 6). No database of this pass was built with it.

2. Threshold-voltage swaps on a routed block
============================================

A repair round that inserts or resizes cells has to route the block
again: the top's full route takes 86 minutes and the round some 105 in
all, and routes over kept wires failed in the ninth pass. The kit's three
cell libraries draw every cell with one outline, one set of pins and one
set of obstructions, and differ only in the implant layers (checked macro
by macro in the kit's cell LEFs). A change of threshold voltage therefore
keeps every wire of a routed block and its extraction.

``repair_timing -match_cell_footprint`` cannot be held to that: the
kit's Liberty gives no cell footprints, and the trial of the ninth pass
sized two cells up under it. ``flow/common/vt_swap.tcl`` chooses swaps
from the timing paths instead. A slew pass makes the drivers of missing
nets one step faster. A setup pass makes the slowest stage of each
failing path one step faster, where that stage keeps its hold slack above
the floor and 8 ps. A hold pass makes the stage of most setup slack (over
25 ps) one step slower. Each pass reads its paths to the end before any
other timing query and then makes its swaps: a hold pass that read setup
slacks between paths stopped in ``Path::prevArc``.

``flow/common/eco_swap.tcl`` runs these passes ahead of the top's repair
round, on the routed block's extraction written by ``extract.tcl`` in a
session of its own (an extraction reworks the wires of the database that
it runs on). When setup, hold and slew are met, it writes the round's
database with no second route; otherwise the full round runs as before.
Paths through a lane's pins keep the 6 ps floor, since flat timing reads
them 4 to 6 ps worse than the top alone, and the top's own paths a 1 ps
margin, since they read the same alone and flat.

On the routed top of the ninth pass, with the lane's views of that pass:

.. code-block:: text

   eco_swap: before    setup    -21.7 ps  hold     -6.5 ps  boundary hold     23.1 ps  slew 27  cap 0
   eco_swap: pass 1    setup    -12.3 ps  hold     -1.5 ps  boundary hold     23.1 ps  slew 19  cap 0
   eco_swap: pass 2    setup     -0.1 ps  hold      1.4 ps  boundary hold     23.1 ps  slew 18  cap 0
   eco_swap: pass 3    setup      5.1 ps  hold      1.4 ps  boundary hold     23.1 ps  slew 18  cap 0
   eco_swap: 46 swaps leave misses, the repair round runs in full

Setup and hold closed with 46 swaps. Reading the extraction again after
the swaps gave the same slacks, so the timer keeps the parasitics of a
net whose driver is replaced. The hold endpoints left at +1.4 ps are
clock skew of 52 to 75 ps between the sort control or scatter queue and
slice 0, on paths whose cells are all at the slowest threshold voltage
already. Eighteen slew pins on six nets remain, which no swap mends
(section 6).

The path that writes a database was tried on the lane's last fix with
the floor raised to 8 ps: 8 hold swaps took hold from +6.7 to +9.2 ps,
and the DEF of the written database differed from the routed one in the
masters of those 8 cells alone, every wire equal.

3. Lane repair round and last fix
=================================

The repair round and the last fix ran as in the ninth pass, now with the
split buffers named apart from their nets.

.. code-block:: text

   eco: before    setup     21.4 ps  hold     -3.0 ps  slew 42  cap 0
   slew_split: 12 buffers on 4 nets
   eco: hold      setup    122.3 ps  hold     10.0 ps  slew 0  cap 0
   eco: after     setup     13.3 ps  hold     -2.4 ps  slew 0  cap 0
   fix: before  setup     13.3 ps  hold     -2.4 ps  slew 0  cap 0
   fix: hold    setup     13.3 ps  hold     10.0 ps  slew 0  cap 0
   fix: after   setup     16.7 ps  hold      6.7 ps  slew 0  cap 0

The round took 47 minutes and the fix 45, each with a full detailed
route on 14 threads; the fix's route ended with no violation.

4. Lane sign-off
================

The final stage and the final views took 9 minutes. ``signoff run
signoff/bpe_lane.toml -j 2 --record`` then ran for 93 minutes beside the
top's repair round:

.. code-block:: text

   SIGNOFF FAIL bpe_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row bpe_lane:record: remove the row
   figures: ... die_area_um2=21019 ... cell_area_um2=6308.3 ... power_mw=43.032 ... setup_slack_ns=0.016681 hold_slack_ns=0.006728 ...

Every check but ``record`` passed. The run wrote the lane's figures to
``runs/signoff.csv``, and ``record`` failed only on its own pending row,
which had waited for them. With the row removed, ``signoff run
signoff/bpe_lane.toml -j 4`` ran again on the same databases in 48
minutes, beside the top's final stage and sign-off:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bpe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane is signed off on its frozen outline. Its stages through the
detailed route were built with the placement settings of commit d771d93
(routability inflation on), so a build of the current flow will differ
from it. The lane's main figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +16.7 / +108.1 / +153.5 ps
   * - Hold slack, func, SS / TT / FF
     - +27.4 / +16.7 / +6.7 ps
   * - Slew and capacitance
     - no pin over the limit at any corner or mode (worst 259.1 ps at SS)
   * - Static IR drop, VDD / VSS
     - 0.556% / 0.489% (at most 1% for the lane)
   * - DRC, routing, LVS
     - pass; the deck ran on 46 of 228 windows, drawn by the tool
   * - Power, workload at TT (estimate, abstract SRAMs)
     - 43.03 mW
   * - Mutants, all / control
     - 27 of 30 / 20 of 20 (survivors 7, 8 and 10)

5. Top repair round
===================

The round ran on the routed top of the ninth pass with the final views
of the lane of section 4. Its threshold-voltage swaps reached setup
+5.1 ps and hold +1.4 ps (paths through the lanes' pins +23.3 ps), with
18 slew pins left, so the full round ran after them, from the routed
database without the swaps:

.. code-block:: text

   eco: before    setup    -21.7 ps  hold     -6.5 ps  slew 27  cap 0
   eco: design    setup    -21.7 ps  hold     -6.5 ps  slew 5  cap 0
   eco: sized     setup    -21.7 ps  hold     -6.5 ps  slew 4  cap 0
   slew_split: net15410 (40 loads behind BUFx5_ASAP7_75t_L) cut into 2 groups
   slew_split: u_xbar.lookup_data[204] has 1 loads, left alone
   eco: setup     setup      5.1 ps  hold     -6.5 ps  slew 4  cap 0
   eco: hold      setup      5.1 ps  hold     10.0 ps  slew 4  cap 0
   eco: timing    setup     12.0 ps  hold     10.0 ps  slew 4  cap 0
   eco: after     setup      3.7 ps  hold      6.3 ps  slew 5  cap 0

It inserted 157 hold buffers on the extraction and routed every net
again in about 100 minutes on 14 threads (28.0 GB at its peak), beside
the lane's sign-off; the router ended with no violation. Setup and hold
are met on its own extraction. Five slew pins remain, on the nets of one
load that ``slew_split.tcl`` left alone (section 6).

6. Slew on long nets of few loads
=================================

The slew misses of the routed top of the ninth pass lie on six nets. The
wire of each was read from the routed database by layer:

.. code-block:: text

   Net                      Driver             Loads  Worst slew  Wire by layer (um)
   u_xbar.lookup_data[225]  AO221x2_ASAP7_75t_R    1  371.9 ps    M2 38.1 M3 92.4 M4 22.6 M5 2.3 M6 0.1 M7 32.6
   net15415                 BUFx5_ASAP7_75t_L     42  345.9 ps    M2 27.3 M3 52.3 M4 7.1
   u_xbar.lookup_data[204]  AO221x2_ASAP7_75t_R    1  332.3 ps    M2 7.4 M3 89.4 M4 50.4 M5 33.5
   u_xbar.lookup_data[212]  AO221x2_ASAP7_75t_R    1  330.3 ps    M2 50.0 M3 70.7 M4 14.3 M5 64.2
   net13631                 BUFx2_ASAP7_75t_L      1  327.5 ps    M2 5.4 M3 4.1 M4 11.5 M5 128.0 M6 32.1 M7 7.7
   u_xbar.lookup_data[215]  AO221x2_ASAP7_75t_R    1  320.7 ps    M2 23.8 M3 32.5 M4 38.1 M5 77.8

The nets of one load span boxes of 48 to 52 um, and the detailed route
took them 172 to 199 um around the lanes (the message of commit 25263cf
gives 149 to 188 um; the figures here are the measured ones). AO221x2 is the largest cell of
its family, so no sizing helps, and ``slew_split.tcl`` left nets of 24
loads or fewer alone. The same nets missed on the top's last global
routes (17 pins there), where the third round's ``repair_design`` could
not mend them either.

Two trials at the global routes came first. Running ``split_slew_nets``
in the third round split nothing, since every miss there had one load
and no net of more than 24 loads reached 85% of the limit on the global
routes, and a fourth round that repeated ``repair_design`` on the routes
of the third could not reach those nets either. Both were taken out
before they had run to the end (commit 99b1cf8), which kept the ninth
pass's routed top a product of the flow.

Commit 25263cf puts a BUFx8 of the driver's threshold voltage beside the
driver of each net of 24 loads or fewer that misses slew, and the top's
third global-route round now runs ``split_slew_nets``. On the routed top
of the ninth pass it inserted 9 buffers on 7 nets, and the estimate read
no slew miss; the nets were not routed. No database of this pass was
built with it.

7. Run time
===========

The stages of this pass took the times below. The lane's sign-off ran on
2 cores beside the top's repair round, and the top's on 11.

.. code-block:: text

   level    stage                              start   end     minutes
   bpe_lane repair round (eco, full route)     17:16   18:03   47
   bpe_lane last fix (full route)              18:03   18:48   45
   bpe_lane final stage and views              18:48   18:57    9
   bpe_lane sign-off, -j 2, --record           18:58   20:30   93
   bpe_lane sign-off again, -j 4               20:32   21:20   48
   bpe_top  extraction for the swaps           18:58   18:59    1.5
   bpe_top  threshold-voltage swaps            18:59   19:04    4.7
   bpe_top  repair round (eco, full route)     19:04   20:53  109
   bpe_top  final stage                        20:53   21:09   16
   bpe_top  sign-off, -j 11, --record          21:10   22:25   75

A release run follows the lane to its detailed route and route views,
then the top's tree, global route, detailed route, repair round, final
stage and sign-off; the lane's repair rounds and sign-off and the
project's checks run beside the top. With the stage times of the ninth
pass up to the top's detailed route (lane placement without inflation,
10 minutes), that path comes to about 6.1 hours when the top's swaps
close its repair round (about 20 minutes) and about 7.9 hours when
the round routes again, against the 6 asked. The swaps can close it only
once the top's detailed route leaves no slew miss.

8. Project checks
=================

The project's checks ran on the final databases of this pass beside the
top's sign-off, as ``make signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - every session passed; worst setup +3.7 ps (the top's own clock
       gate enable path, SS, func), worst hold +6.3 ps (top, FF); in the
       lanes, worst setup +16.9 ps and worst hold +6.8 ps; every lane's
       port registers within 30 ps of its slice at SS
   * - ``make scan-sim-final``
     - PASS: lane 20 chains, top 109 chains (37,800 flops with the four
       lanes), longest 351, 600 cycles shifted, no failure
   * - ``make fourstate``
     - PASS
   * - ``make targets``
     - run again once the top's sign-off had written its report (the first
       run, beside it, could not read the top's IR drop and failed):
       utilization 52.02%, widest channel 8.64 um, SLVT 9.48%, IR drop
       over both levels VDD 2.024% and VSS 1.882%, longest chain lane 351
       and top 350, no M6 in the bands, four-state clean; PASS, 7 of 7

9. Top sign-off
===============

``signoff run signoff/bpe_top.toml -j 11 --record`` ran on the top's
final database with the lane of section 4 for 75 minutes, beside the
lane's second sign-off run and the project's checks. The pending rows of
the top's IR drop, levels and record were removed before it, since the
top now stands on its frozen outline and the lane passes:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 638 s
         fail slew/func/SS: 5 pins over; worst u_xbar.u_slice1.lookup_resp_data[97]$_DFF_P_/D 0.3614 ns (at most 0.32), ...
   PASS  drc          3 of 3 items passed, 4517 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bpe_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but electrical passed, and electrical is open on its pending
row. The top's main figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +3.7 / +137.1 / +181.4 ps
   * - Hold slack, func, SS / TT / FF
     - +10.2 / +8.6 / +6.3 ps
   * - Slew
     - 5 pins over 320 ps at SS in both modes (worst 361.4 ps), on the
       nets of section 6
   * - Static IR drop, VDD / VSS
     - 1.47% / 1.39% (at most 2% for the top)
   * - DRC, routing, LVS, levels
     - pass
   * - Power, workload at TT (estimate, abstract SRAMs)
     - 243.2 mW

The five pins are the last miss of the design on this build. Their fix
(section 6) changes the repair round and the global routes, so it needs
the top routed again; a repair of these nets on the routed database that
routes only the nets that it changes was not tried in this pass.

10. Open
========

- The top is not signed off: five slew pins at SS (section 9).
- Neither level was built by one commit of the flow from a clean
  checkout. The lane's placement came from the ninth pass's settings.
- A release run is estimated at 6.1 hours when the top's swaps close its
  repair round and 7.9 hours when it routes again (section 7), against
  the 6 asked; the swaps close it only once the top's detailed route has
  no slew miss.
- The fix of commit 25263cf has not been built.
- The hand-off views were not rebuilt from these databases.
