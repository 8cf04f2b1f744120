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
