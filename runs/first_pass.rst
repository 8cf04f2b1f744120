.. ===========================================================================
.. first_pass.rst : first pass of both levels to GDS and sign-off
.. ===========================================================================

=====================================
First pass to GDS and full sign-off
=====================================

1. Lane
=======

1.1 Detailed route
------------------

The lane's detailed route was restarted from the global route of commit
b6b2d1b with no change of placement, and it converged. The violation
counts of its iterations were 13,649, 1,506, 1,033, 30, 2, 2 and 0, in
53 minutes at 8 threads and a peak of 17.6 GB. Once the third iteration
is past, each takes under a minute. The first attempt was stopped during
its third iteration, so the spreading of the logic that
``lane_route.rst`` proposed was not needed to route.

1.2 Full sign-off
-----------------

``signoff run signoff/bpe_lane.toml --record`` on the routed lane (commit
a52fefc) gave SIGNOFF OPEN. Twenty-two checks passed, among them bench,
gatesim on both netlists, equiv, lvs, drc, routing, power, crossings,
coverage (100% of lines and branches at this level) and mutants. The
misses are below, each with its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Cause
   * - setup/func/SS
     - -28.5 ps, 22 endpoints
     - 0
     - Input paths from ``sort_in_wr0_entry`` and ``sort_in_wr1_entry``
   * - port_skew/func/*
     - 51.1 ps at 22 of 691 port registers
     - 44.4 ps
     - One late branch of the tree serves the sort input registers
   * - slew/*/SS and FF
     - 12 and 17 pins, worst 0.353 ns
     - 0.32 ns
     - No repair after routing
   * - port_buffers
     - 19 scan outputs
     - a buffer at each port
     - The scan stitch hands a port the last flop's functional net
   * - ir drop/VDD
     - 1.078%
     - 1.0%
     - The drop peaks at a clock load 20 um from the west edge
   * - rtl random
     - 2 differences in cycle 0 of 64 runs
     - none
     - ``u_query.next_walked[1]`` and ``[2]`` from a random start state,
       not yet traced

Hold passes at every corner, by 1.6 ps at FF. The lane's figures from
this run are in ``signoff.csv``. Its mean register clock arrival is
322 ps at SS and 204 ps at FF, against 388 ps and 263 ps that the
global-route stage estimated, so the top's tree is balanced to the views
of the final lane.

2. Top
======

2.1 Placement density
---------------------

The top's own logic fills about a tenth of the strip. At a placement
density of 0.60 the timing-driven placer packed it into a band about
15 um tall under the lanes' 754 port pins a lane, and global routing ran
all 30 of its extra iterations there without removing the overflow. At a
density of 0.30 the logic spreads over about 30 um, and placed setup is
-2.6 ps (against +13.8 ps before). Global routing then needed 28 extra
iterations, and 38 minutes, to reach zero overflow. The last hot spots
lay 25 to 35 um below the lanes, in the middle of the strip.

2.2 Clock tree and scan
-----------------------

The lanes stay on the tree and are balanced by the clock tree path of the
final lane's views, which is the lane's mean register arrival. The
lanes' pins were clocked at 313 to 337 ps at SS, and the top's registers
at 671 to 828 ps, median 758 ps. The tree builder's spread of about
150 ps across the top's own registers is the cause of most of what
follows, and the builder's options for clustering, buffer distance and
level balancing did not change it by more than 10 ps in trials.

The chains had been stitched by location before the tree, so neighbours
on a chain often hang on leaves far apart in arrival. After the tree each
chain now keeps its flops and ports, and its flops are regrouped so that
those on one leaf net follow each other (``flow/bpe_top/restitch.tcl``).
At FF on the same tree, before repair, this took the hold misses from
3,992 endpoints (3,066 on scan inputs) to 1,550 (639), and the hold TNS
from -121 ns to -41 ns. Hold repair then closed hold with 8,581 buffers,
where before it had stopped at -99.7 ps after about 14,000.

A first hookup hung cell-table bank 1 on a leaf of the lanes' branch,
450 ps ahead of its logic. Leaf buffers that drive no register are now
renamed before the SRAMs are hung, so that every SRAM takes a leaf of
the register tree (arrivals 730 to 761 ps at SS).

2.3 Global route
----------------

On global routes the timing of the tree's own estimate did not hold. The
repair of the global-route stage found setup at -329 ps and hold at
-207 ps (TNS -69.8 ns), against -37 ps and +5.7 ps after the tree, with
the worst path from ``u_sort_ctrl.counts`` to ``u_sort_ctrl.prefix`` whose
capture clock came 160 ps before its launch clock even on the tree's
estimate. Hold repair there inserted about 60 buffers a minute, so it
was stopped. The top's global route now takes the clock nets' double
spacing off (``grt_pre.tcl``), since global routing had dropped it net by
net and started its overflow rounds again each time, stops after 10
rounds with any overflow left to the detailed router, and leaves repair
to the extracted timing.

With the double spacing off and 30 rounds, global routing reached zero
overflow after 15 rounds in 22 minutes. Repair was skipped at this stage.

2.4 Detailed route and GDS
--------------------------

The top's global route, without repair, reports setup at -263.7 ps
(TNS -29.0 ns) on its own estimate. Its slew report shows the cost of
the regrouped chains: with no repair after the tree, some scan wires now
cross the strip, and their drivers reach 0.8 to 1.2 ns of slew (for
example ``u_reg_port.read_hold[21]`` and ``u_regs.scratch[19]``). In a
trial on the same tree, ordering the groups of a chain by distance
shortened the scan wires by only 8% (108.6 mm to 100.1 mm in all, the
longest 205 um to 199 um) and added hold misses, so a design repair after
the regrouping is the fix. The detailed route at 14 threads converged. Its iterations left 21,757,
3,479, 2,277, 110, 3 and 0 violations, in 69 minutes at a peak of
25.8 GB. The flow's final report, with one SPEF for both corners, gives
setup at -262.3 ps (TNS -31.1 ns), which is the global route's figure
with no repair between. Its own drop analysis, on the flow's default
activity and fed over all M9 straps, gives 1.87% on VDD and 2.15% on VSS.
Sign-off's IR check feeds the grid at the bump points of
``signoff/bpe_top.toml`` and has not run yet.

3. Sign-off of the top and flat timing
======================================

The top's final database and GDS were written at the end of this pass
(``bpe_top_routed.png``). Its full ``signoff run`` and the flat timing of
its final netlists have not been run yet. A partial run of the layout and
timing groups (``--only placement,macros,grid,routing,parasitics,corners,
slack,clocks,electrical,sdc,constrained,exceptions``, commit 2a4338f)
passed placement, grid, macros, parasitics and corners, and gave the
misses below, each now a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup/func/SS
     - -262.3 ps, 439 endpoints, TNS -31.1 ns
     - Tree skew, no repair after the tree
   * - setup/func/TT
     - -35.9 ps, 1 endpoint
     - As above
   * - hold, every mode and corner
     - -85.9 ps at SS, -104.7 ps at FF (1,946 endpoints)
     - Tree skew on routed parasitics, no repair after global route
   * - slew and capacitance
     - 722 pins at SS (worst 0.823 ns), 4 capacitance pins
     - No design repair after the tree and the scan regrouping

Its checks of clocks, constraints and routing had not finished when this
record was written. ``make flat-timing`` has run
only in development form, on netlists without a clock tree at the top
(``flat_timing.rst``). The scan flush of the top's database after the
tree, with its regrouped chains, and of the final lane passed: all 109
chains of the top and all 20 of the lane returned their streams. The
project's target checks on the final lane and the top's global-route
database gave the figures below (``make targets`` with ``TOP_DB`` set).

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Result
   * - Partition utilization
     - 52.03%
     - 52%
     - pass
   * - Channels
     - 8.64 um
     - at most 10 um
     - pass
   * - SLVT share
     - 8.42% overall, lane 9.58%, top 4.14%
     - at most 32%
     - pass
   * - IR drop, summed
     - no top run
     - 3% a rail
     - not judged, so failed
   * - Scan chains
     - longest 352 (lane) and 346 (top)
     - at most 400
     - pass
   * - M6 bands
     - no shape in the bands, top not routed
     - none
     - not judged, so failed
   * - Four-state reset
     - no control output unknown
     - none
     - pass

4. What stays open
==================

The items below stay open after this pass, besides the rows of
``signoff/pending``.

- The top's tree spreads its own registers over about 150 ps, and more on
  global routes. Closing the top's setup and hold needs a better balance
  between the gated and the free branches, or an own trunk for the strip.
- The lane's port registers on one late branch, its slew misses and its
  scan-output buffers need a repair stage after routing, or a change to
  the scan stitch, which rebuilds both levels.
- The lane's ``rtl`` difference is not yet traced, so the RTL freeze is
  not declared.
- Repair at the top's global route was skipped. It has to come back, or
  an ECO on the routed top has to take its place, once the tree is
  balanced.
