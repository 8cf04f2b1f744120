.. ===========================================================================
.. third_pass.rst : clock balance on global routes and repair rounds
.. ===========================================================================

===========================================================
Third pass: clock balance on global routes, repair rounds
===========================================================

1. What changed
===============

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Top synthesis keeps the registers at the crossbar slices' and
       queues' outputs and the frame base apart (``synth_keep.tcl``)
     - Synthesis merged equal registers across the slices, so that one
       slice-0 flop drove lanes 1 to 3, and the sign-off ``rtl`` check
       found 1,125 registers that differ from the RTL. 9,804 flops
       are mapped, against 9,705 before.
   * - Rows in the channels between lanes at the heights of the reserved
       M6 bands are removed before the tap step
     - The detailed route left one short on M6 in the first band, on a
       net whose driver stood in a channel inside the band.
   * - The top's global route stage sets the clock balance again on the
       global routes' parasitics, buffers bare ports and repairs slew and
       timing (``grt_post.tcl``, ``grt_repair.tcl``, ``grt_spef.tcl``,
       ``flow/common/rebalance.tcl``, ``flow/common/port_buffers.tcl``)
     - After routing, the clock units lay 200 ps apart, and there was no
       repair after the tree (section 2).
   * - A repair round on the routed lane (``flow/common/eco.tcl``, stage
       ``lane-eco``)
     - The lane's 19 scan outputs had no port buffer, 12 to 17 pins were
       over the slew limit, and setup missed by 28.5 ps.
   * - Flat timing reports where each lane's port registers and its
       slice's registers meet, and fails over 30 ps
     - The plan's constraints section asks that they meet within 30 ps,
       and nothing measured it.

2. Why the balance moves to the global route stage
==================================================

The tree stage balances its units (clock gates, lane clock pins and free
leaf buffers) on estimated wires. On the routed top of the second pass
the units' mean arrivals at SS spread from 710 ps (10th percentile) to
850 ps (90th), and up to 925 ps. The same units were read on the global
routes' parasitics of that top and on its extracted parasitics (both at
SS, 167 units):

.. list-table::
   :header-rows: 1

   * - Extracted less global route, ps
     - Minimum
     - 10th percentile
     - Median
     - 90th percentile
     - Maximum
   * - clk_core units
     - -69.0
     - -59.9
     - -54.2
     - -40.3
     - -29.3

The global routes read every unit 54 ps late, and the same for all units
to within about 10 ps, so the global routes, unlike the placement
estimate, can set the balance. A repair round after the detailed route
would need a full detailed route of the top (89 minutes), so the round
runs before it.

Three trials on the top of the second pass shaped the stage:

* Edits followed by the router's incremental mode in one session: the
  first round brought the units to 747 to 864 ps (5th to 95th
  percentile), a second to 773 to 804 ps. A second or third incremental
  route in the session stopped in the maze stage (GRT-0183, heap
  underflow) on nets under the lanes, where the row is crowded.
* The resizer refuses to repair in a session where cells were added or
  removed through the database after the global-route parasitics were
  estimated (EST-0104). On the lane's global routes, a session with no
  edit repaired, and sessions with one buffer added, or added and
  removed, stopped.
* Parasitics written as SPEF (``estimate_parasitics -spef_file``) and
  read in a new session serve the balance and the resizer, and a global
  route from scratch after the edits avoids the incremental mode.

The stage is therefore: global route, SPEF of its parasitics, a first
round (port buffers, balance, global route), SPEF again, a second round
(balance, repair of slew and timing, global route).

A trial of one such round on the top of the second pass, read again on
the new global routes, showed how far the edits land from their aim.
Chain buffers, placed at the pin that they drive, landed within a stage.
Units moved to an earlier clock net did not: of 35 moves, those under
40 ps landed within about 30 ps of the target, and the large ones (115 to
200 ps) between 107 ps early and 158 ps late, since the new branch's wire
and the loads added to the chosen net are unknown to the model. The
second round therefore corrects with chains alone. After that trial
round the units spread from 759 to 879 ps (5th to 95th percentile, on
global routes), against 747 to 864 ps for one round in the incremental
trial and 773 to 804 ps for two.

3. Repair round on the lane
===========================

The lane's repair round (stage ``lane-eco``) reads the detailed route's
database, extracts it, buffers the bare ports, repairs slew and timing on
the extracted parasitics, removes every signal wire and routes the lane
again from its updated guides. Its own figures, at SS on the flow's
extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins
   * - Before the round
     - -33.1
     - +1.6
     - 29
   * - After edits and repair (new nets without parasitics)
     - 0.0
     - +10.0
     - 0
   * - After the detailed route, extracted again
     - -10.7
     - +5.0
     - 0

19 ports were buffered, the scan outputs that shared their last flop's
output with logic. The detailed route took 54 minutes at 8 threads
(19.0 GB peak) and ended with no violation. A second run of the round
that also moved late clock leaves onto nets higher in the tree read
setup -156 ps and hold -44 ps on the moved leaves, which have no wire
until they are routed, and its repair worked against that error; it was
stopped, and the round moves no leaf.

The lane built from that first round was signed off in full
(``signoff run signoff/bpe_lane.toml -j 8 --record``): SIGNOFF FAIL, with
the slack item down to -5.2 ps on 2 endpoints and the slew and port
buffer misses gone, but routing failed with 13,897 minimum-area
violations on M2 and thousands of spacing ones, and drc with 12,919 via
enclosures on M2, where the detailed route had reported none. The
round's detailed route ran with the flow's own arguments; what differed
from the flow's route stage is that the round wrote its database after
a last extraction in the same session, which reworks the wires in the
database. That is taken as the cause, and is not yet proved by a run.
The round now writes its database before that extraction, and its
output (``5_4_eco.odb``) is not read by the final stage until a mended
round has run and passed; that run did not fit in this pass, since it
would have shared memory with the top's detailed route. The lane of this
pass is therefore the lane of the second pass, rebuilt from its detailed
route, and the record of the failed run was not kept.

4. The top of this pass
=======================

The top was synthesized again with the keep hook and taken through the
new global route stage (commit 04678bc, with the step of commit 403470c
below). Figures at SS on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Notes
   * - Tree stage, after its repair
     - +1.2
     - +7.7
     -
     - 126 chain buffers, 5,943 hold buffers (2,595 in the second pass)
   * - Global route
     - -274.3
     - -125.0
     - 813
     - 0 overflow, 14 minutes
   * - First round
     -
     -
     -
     - 38 ports buffered; 47 chain buffers added, 35 removed, 20 units
       moved; global route again, 0 overflow, 19 minutes
   * - Second round, before its edits
     - -283.8
     - -106.8
     - 854
     - 19 chain buffers added, 18 removed
   * - Second round, after repair
     - -17.7
     - -61.0
     - 319
     - 201 buffers and 38 resizes for slew, 423 resizes for setup, 735
       hold buffers; the hold repair stopped on shift paths into scan
       inputs (RSZ-0064); global route again, 0 overflow, 18 minutes

The figures after repair are on the round's own parasitics, where the
nets that it changed have none.

The detailed route stopped at once (DRT-0222) on ``delaybuf_80_clk_core``,
a tree buffer whose only load had moved in the first round. A step that
removes buffers without a load was added after the balance, and was run
by itself on the second round's database. As first written it also took
out the tree's 225 dummy loads that are buffers (BUFx2 and BUFx4f for
the most part, whose outputs have no net), since it treated a missing
output net as no load; the tree's dummy inverters stayed. The step now
leaves cells whose outputs have no net, and the effect of those 225
missing loads on this top's clock arrivals, a few fF on their nets, was
not measured apart.

The detailed route took 69 minutes at 14 threads (25.8 GB peak) and left
no violation, against one in the second pass. The final stage gives
108,313 um2 of design area at 59% utilization.

5. Flat timing and the 30 ps meeting point
==========================================

``make flat-timing FLAT_CORNERS=slow FLAT_MODES=func`` ran on the final
netlists and extracted parasitics of this pass (top of commit 403470c,
lane of commit a52fefc). Only the slow corner in func mode was run; the
other five sessions were not.

.. list-table:: Late clock arrival at SS, ps
   :header-rows: 1

   * - Lane
     - Port registers (min / mean / max)
     - Slice registers (min / mean / max)
     - Slice less port, means
     - Second pass
   * - u_lane0
     - 742.0 / 760.1 / 810.7
     - 659.0 / 726.7 / 816.0
     - -33.4 (fail)
     - +44.9 (fail)
   * - u_lane1
     - 748.3 / 766.6 / 817.1
     - 656.5 / 733.6 / 832.3
     - -32.9 (fail)
     - +31.7 (fail)
   * - u_lane2
     - 731.4 / 749.7 / 800.2
     - 657.2 / 726.6 / 805.7
     - -23.1 (pass)
     - +15.4 (pass)
   * - u_lane3
     - 708.9 / 727.2 / 777.7
     - 658.9 / 712.8 / 773.6
     - -14.4 (pass)
     - +17.8 (pass)

The slices' latest registers came in from 838 to 927 ps to 774 to 832
ps, and the sign of the difference turned: the slices now lead. The
balance sets each lane's clock pin by the mean arrival over all of the
lane's registers, which its timing view gives, while the lane's port
registers arrive 20 to 30 ps after that mean (the lane's port-skew
miss). Counting each lane at its port registers' mean instead is the
next change to the balance.

Worst paths across the lane boundaries at SS: setup -206.2 ps out of
``u_lane0`` into ``u_xbar.u_slice0.u_fetch_queue.request[0]``, whose
clock arrives at 592 ps on ``clkbuf_leaf_103_clk_core_regs`` against a
launch at 770 ps, and -193.1 ps out of ``u_lane1`` into the same queue
of slice 1; hold -35.2 ps out of ``u_lane2``. Inside the lanes, setup
reads -52.2 ps (``u_lane0``), where the lane alone reads -28.5 ps.

6. Sign-off of this top
=======================

``signoff run signoff/bpe_top.toml -j 12 --record`` ran on this top with
the lane of this pass (SIGNOFF OPEN, 22 passed, the same figures as
before). Verdict SIGNOFF FAIL, 22 checks passed, among them gatesim
(24 of 24), equiv, lvs, drc, crossings, structure and power. Misses,
each a row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - This pass
     - Second pass
   * - slack, setup
     - -233.1 ps at SS (639 endpoints), -35.4 ps at TT
     - -241.3 ps at SS (298 endpoints)
   * - slack, hold
     - -124.3 ps at SS, -83.6 ps at TT, -93.6 ps at FF
     - -103.7 ps at SS, -141.3 ps at TT, -167.6 ps at FF
   * - slack, pulse width
     - passes
     - -38.7 ps
   * - clocks
     - port skew 70.8 ps at SS; 278 pins over 60 ps at TT, worst 347.7 ps
     - port skew 45.0 ps; 87 pins, worst 378 ps
   * - electrical
     - 875 slew pins at SS; port buffers pass
     - 722 slew pins; 31 ports without a buffer
   * - routing
     - no violation (the item that fails is the stale pending row)
     - one M6 short in a reserved band
   * - ir
     - VDD 4.15%, VSS 3.96% (peaks at lanes 2 and 1)
     - VDD 2.29%, VSS 1.82%
   * - rtl
     - 2,664 registers differ (queue storage, head entries, pair data;
       one slice-3 credit register), 12 undecided
     - 1,125 registers and 96 lane inputs differ

The lane inputs now match, so the kept slice registers did what they
were for, but the queues' registers no longer pair, and the IR drop rose
at the lanes. Neither is traced yet. ``make targets`` and the scan flush
ran as follows: the scan flush on the final databases passes (lane 20
chains, top 109 chains, 600 cycles), and ``make targets`` gives
utilization 52.03%, channels 8.64 um, SLVT 8.47% (top 4.66%), scan
chains of at most 352 flops, no M6 shape in the reserved bands at either
level, and the four-state check passing; the IR drop summed over the
levels, VDD 5.230% and VSS 4.950%, misses 3%.
