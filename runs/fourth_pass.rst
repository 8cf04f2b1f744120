.. ===========================================================================
.. fourth_pass.rst : clock tree rework, repair model and lane repair round
.. ===========================================================================

===============================================================
Fourth pass: clock tree rework, repair model, lane repair round
===============================================================

1. What changed
===============

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The lane's repair round (``lane-eco``) feeds the final stage
     - Its database was written before the last extraction this time,
       and the lane it gave passed the sign-off's routing and drc checks
       (section 2).
   * - The lane's timing views give the mean late arrival of its port
       registers as the clock tree path, not the mean over all its
       registers (``flow/common/views.tcl``)
     - The top must meet the port registers, which come 28.4 ps after
       the mean at SS (350.3 against 321.9 ps, 680 port registers).
       Lanes 0 and 1 missed the 30 ps meeting with their slices.
   * - The top's clock gates take ICGx5 before the tree
       (``flow/bpe_top/tree_pre.tcl``, 138 gates)
     - The RTL's ICGx1 drove the wire to its subtree's root with 515 ps
       of slew and 222 ps of delay at SS. That put the gather gate's
       registers 250 ps after the free leaves and gave the worst hold
       miss at sign-off (-124.3 ps).
   * - Leaves with a register beyond 30 um of their buffer are split by
       copies of the buffer (``flow/common/leaves.tcl``)
     - The tree builder closes a leaf by load, not by distance, and
       clusters under a gate have no diameter limit. Leaf nets spanned
       up to 111 um, and a register 76 um from its buffer saw 347.7 ps
       of clock slew at TT. 105 of 939 leaves were split into 116
       copies, after which no register lies beyond 30 um of its buffer.
   * - Leaves that carry one of the tree's dummy loads count as balance
       units (``flow/common/balance.tcl``)
     - The dummy load's input made such a leaf look mixed, so the
       balance never counted it. The worst boundary setup of the third
       pass captured on one (``clkbuf_leaf_103``, 178 ps early). The
       units grew from 169 to 341.
   * - The balance on global routes adds and removes chains only, at the
       75th percentile, and moves no unit
     - Moved units landed up to 158 ps from their aim in the third pass.
   * - Slew and timing repair on global routes run on placement
       parasitics, in a third round at the platform's wire RC and a
       fourth at 1.5 times (``flow/bpe_top/grt_repair.tcl``)
     - On read parasitics the resizer drops those of each net it
       touches (section 3).

2. Lane repair round
====================

The round reads the routed lane (``5_3_fillcell.odb``), extracts it,
buffers the 19 scan outputs, repairs slew and timing, destroys every
signal wire and routes the lane again from its global routes. Its own
figures, from the log of ``make lane-eco``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - Extracted, before
     - -33.1
     - +1.6
     - 29
   * - After repair, on the parasitics it read
     - 0.0
     - +10.0
     - 0
   * - Routed again and extracted
     - -10.7
     - +5.0
     - 0

The detailed route took 58 minutes on 8 threads (19.1 GB) and ended with no
violation. The full sign-off of the lane with ``--record`` (commit
9462b08) reads SIGNOFF OPEN with 23 checks passed. Routing, drc, lvs,
gatesim and equiv pass, and the slew and port-buffer misses are gone.
What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack setup/func/SS
     - -5.2 ps on 2 input paths from ``sort_in_wr1_entry`` (was -28.5 ps
       on 22)
   * - clocks port_skew
     - 51.9 ps at SS against 44.4 ps, 22 of 691 port registers, one
       late branch of the lane's tree
   * - ir drop/VDD
     - 1.077% against the lane's share of 1.0%
   * - rtl random
     - the merged ``row_end`` register of the query unit, as before

3. Repair on global routes
==========================

The third pass repaired the top on the global routes' parasitics read
as SPEF. Its round read -17.7 ps of setup when it ended. The same
database with the same SPEF, read again in a new session, reads
-142.9 ps on the same endpoint (``u_pairs.pair_data[26]``): the resizer
drops the parasitics of every net whose driver or loads it changes, so
each repaired net counts with no wire. Sign-off then found -233.1 ps.

Placement parasitics stay consistent while the resizer works, but they
read the routed nets too short. On the database after the third round
(repaired at the platform's wire RC), the global routes' SPEF and the
placement parasitics at several scales of the signal wire RC read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - Global routes (SPEF)
     - -262.0
     - -116.7
     - 783
   * - Placement, platform RC
     - -12.9
     - -67.9
     - 14
   * - Placement, 1.3 times
     - -124.2
     - -64.0
     - 180
   * - Placement, 1.5 times
     - -239.4
     - -63.1
     - 783
   * - Placement, 1.7 times
     - -363.9
     - -62.8
     - 2,538

The fourth round repairs at 1.5 times. The worst slew nets had up to
0.33 fF of wire per um of their bounding box, against the platform's
0.173 fF/um, so routed nets run about twice as long as their Steiner
trees where the strip is crowded. Hold does not follow the signal wire
scale, since the clock's arrivals differ between the two kinds of
parasitics.

4. Top clock tree and global routes
===================================

Figures from the logs of ``make top-cts`` and ``make top-grt`` (commit
9462b08), at SS:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Tree stage balance
     - 341 units, target 746.4 ps, 350 chain buffers
   * - Round 1 on the first global routes
     - setup -205.6 ps, hold -116.7 ps, 713 slew misses before; target
       817.7 ps, 319 chain buffers added and 29 removed, 38 ports
       buffered
   * - Round 2 on the second global routes
     - units from 825.1 ps (10th percentile) to 850.8 ps (90th), median
       840.4 ps; lanes 830.5 to 848.7 ps; outliers from 730.7 ps
       (``u_xbar.u_slice1.u_lookup_gate``) to 919.3 ps
       (``u_sort_ctrl.lane_counts[0]``); 137 chain buffers added and 35
       removed
   * - Round 3, placement parasitics
     - setup -149.2 to -13.0 ps, hold -102.3 to -68.5 ps, 5,139 hold
       buffers
   * - Round 4, placement parasitics at 1.5 times
     - setup -239.4 to -160.9 ps, slew misses 783 to 22, 1,599 slew
       buffers
   * - Final global routes (SPEF)
     - setup -131.6 ps, hold -161.6 ps, 435 slew misses, no overflow

Chains alone could not pull in a unit that had no chain left. The late
units are clock gates whose subtrees run deep: the fetch queue storage
gates of slices 0 and 1, the lane 0 pair queue's storage gates and the
sort counters' gates. Their registers arrive 100 to 160 ps after those
that feed them, and the worst hold misses on the final global routes
are there (``u_xbar.u_slice0.u_fetch_queue.storage[6]``, -162.5 ps). The
hold repair of rounds 3 and 4 did not see them, since placement
parasitics put those gates' arrivals elsewhere.

5. Top IR drop traced
=====================

The top's drop rose from 2.29% (VDD) and 1.82% (VSS) in the second pass
to 4.15% and 3.96% in the third, with the grid, the bumps and the power
configuration unchanged between them. The second pass counted no current
for the lanes: the lane's Liberty view has no power data, and the
sign-off's levels check had no run of the lane's own to take its power
from. From the third pass on, each lane counts with the 42.87 mW of its
own run (217.67 mW of the top's 238.27 mW are macros).

The sign-off's drop script was run again in OpenROAD on copies of the
final top, with its powers, resistances and feed points. The figures
below are OpenROAD's own, not the sign-off's:

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - Final top, lanes at 0 W
     - 1.96%
     - n/a
   * - Final top as signed off (reproduced)
     - 4.15%
     - 3.96%
   * - M8 and M9 straps doubled
     - 2.50%
     - 2.90%
   * - M7 straps over the lanes at 2.16 um
     - 3.48%
     - 2.70%
   * - Both, bump points from the bump rule
     - 1.75%
     - 1.68%

Each lane's 61.2 mA a rail enters the model at one node on the lane's
pin centre line, tied to its 23 M6 supply stripes, which carry it
sideways to the top's M7 straps 10.8 um apart. Along the least-drop path
from ``u_lane2`` to a bump, 12.3 of its 29.1 mV fall in the lane's M6,
8.7 in M9 and 6.5 in M8. The VSS drop of each lane follows the distance
from its centre line to the nearest VSS bump strap, which the 50 um bump
pitch and the 123.12 um lane pitch leave to chance.

The rows removed at the band heights took out 339 M1 and M2 rail pieces
and 452 via stacks per rail in the channels, but the lanes draw nothing
through them, and M5 to M9 are unchanged.

The next floorplan takes M7 straps over the lanes (0.544 um at a
2.16 um pitch, joined to M8) and M8 and M9 straps at twice the density.
No top signal crosses the lanes on M7 and none uses M8 or M9. Not yet
checked: the new vias against the deck and the M7 density over the
lanes. With the lane's own 1.08% and 0.99%, the sums would come to
about 2.8% and 2.7% against 3%. The model puts each lane's current on
one line, which overstates the drop at the lanes, but it is the
sign-off's model.

6. Top register differences traced
==================================

The rtl check's 2,664 differing registers of the third pass come from
one register merge, not from a re-encoding. In the coarse optimisation
of synthesis, equal flops merge: each pair queue's ``granted`` with
``u_pairs.pair_credit[k]``, and each scatter queue's ``granted`` with
its slice's ``sort_in_credit``. The keep hook protects
``sort_in_credit``, so the four scatter queues lose ``granted``; between
the pair queues and ``pair_credit`` the choice falls either way. The
hook meant to keep ``granted`` as well, but the front end writes
``assign granted_valid = granted`` as a buffer cell, and the hook's
selection stops there. Every register whose next state reads the pop
signal (counts, pointers, heads, storage, ``pair_data``, ``skid_data``)
then has a partner that the check cannot pair, and
``u_xbar.u_slice3.ctrl_pair_credit`` reads the surviving flop. The
merged flops load the same value under the same reset, so no functional
difference follows: an induction proof of the queue alone closed 603 of
603 points, and a bounded run of the pair unit from reset (8 cycles)
showed equal outputs.

The keep hook's selection is to pass through buffer cells and to keep
``pair_credit`` too. On the whole top this keeps 8 more flops (9,812)
and 115 more cells. It needs the top synthesized again, which this
pass did not do.

7. Top after routing
====================

The detailed route took 94 minutes on 14 threads and left no violation.
The flow's final report reads setup -125.6 ps (TNS -8.5 ns) and hold
-167.1 ps at SS, on 109,134 um2 of design area (59%).

The sign-off of the top ran without drc, mutants, coverage, bench and
design, to finish within the session. It read SIGNOFF FAIL with 17
checks passed; clocks failed only on its two pending rows, which no
longer failed and have been removed. The RTL-level checks have not
changed since the last full run, whose drc was clean, but drc has not
run on this GDS. Against the third pass (commit 403470c):

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass
     - This pass
   * - setup/func/SS
     - -233.1 ps, 639 endpoints, TNS -41.3 ns
     - -125.6 ps, 226 endpoints, TNS -6.9 ns
   * - setup/func/TT
     - -35.4 ps
     - passes
   * - hold/func/SS
     - -124.3 ps, 147 endpoints
     - -113.1 ps, 268 endpoints
   * - hold/func/TT
     - -83.6 ps
     - -149.2 ps, 585 endpoints
   * - hold/func/FF
     - -93.6 ps, 464 endpoints
     - -170.0 ps, 1,297 endpoints
   * - clocks slew at TT
     - 278 pins over 60 ps, worst 347.7 ps
     - passes
   * - clocks port_skew
     - 70.8 ps at SS against 44.4 ps
     - passes
   * - electrical slew
     - 875 pins at SS, 308 at TT, 273 at FF
     - 582 at SS, 113 at TT, 73 at FF
   * - rtl registers
     - 2,664 of 9,870 differ
     - 2,660 of 9,867 differ
   * - ir drop
     - VDD 4.15%, VSS 3.96%
     - VDD 4.18%, VSS 3.97%

Gatesim, equiv, lvs, routing, crossings, structure, macros, grid,
placement, power, sdc, constrained and exceptions pass. ``make targets``
on these databases passes utilization (52.08%), channels (8.64 um),
SLVT share (8.97%), scan, bands and four-state, and fails the IR drop
summed over the levels (VDD 5.257%, VSS 4.957%). The worst hold paths end at
the storage registers behind the late gates of section 4, at every
corner. The worst setup path runs from slice 0's scatter queue to slice
3's write port.

The flat timing (``make flat-timing``, slow and fast corners) measures
where each lane's port registers and its slice's registers meet, slice
mean less port mean, in func mode:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS, ps
     - FF, ps
     - Third pass, SS
   * - u_lane0
     - 17.5
     - -10.1
     - -33.4
   * - u_lane1
     - 75.9 (fails)
     - 37.5
     - -32.9
   * - u_lane2
     - 7.3
     - -6.2
     - -23.1
   * - u_lane3
     - 10.2
     - -8.7
     - -14.4

Slice 1 carries the late fetch and scatter queue storage gates, so its
mean lies 75.9 ps after lane 1's port registers. Worst boundary paths at
SS in func mode: setup -81.3 ps into ``u_lane0``
(``lookup_resp_data[86]``), hold -125.5 ps out of ``u_lane1`` into the
late fetch queue storage of slice 1. Inside the lanes, setup is +6.9 ps
and hold +28.2 ps (the repaired lane; -52.2 ps of setup in the third
pass). The shift-mode sessions stop on 4,136 registers without a
``clk_core`` arrival: in shift mode the gates' scan enable is held at 1,
and OpenSTA then passes no rising edge through an ICG. The check fails
there rather than judge without them.

The scan flush of the final databases (``make scan-sim-final``) needed a
model of ICGx5 for the project's own simulations (``tb/models``), since
the cell models from Liberty leave the clock gate's output without a
function. With it, every chain of both levels returns its stream (109
chains and 37,876 flops at the top, lanes included).

8. Next
=======

- Pull the late storage gates in before routing: move each gate's clock
  pin to an earlier net near it, or clone the gate so that its subtree
  is shallower; then hold repair on parasitics that see the tree.
- A new top synthesis with the keep hook's fix (section 6) and a new
  floorplan with the grid of section 5.
- Repair after routing on the top, as the lane's round does.
- The lane's late branch of its tree (port skew 51.9 ps).
