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
