.. ===========================================================================
.. top_placement.rst : the top's first placements and the scatter queues
.. ===========================================================================

==================================
Top placement and the strip paths
==================================

1. First placement
==================

The first placement of the top (``make top-place`` at commit 8e63373, with
the lane's placed abstract and timing views) missed setup at the slow
corner. The report lines were these.

::

    worst slack max -126.50
    tns max -11410.01
    Startpoint: u_xbar.u_slice3.u_scatter_queue.busy$_SDFFE_PN0P_
    Endpoint: u_xbar.u_slice3.u_scatter_queue.store_count[2]$_SDFFE_PN0P_

Of the 194 failing endpoints, 162 were in the scatter queues of the four
crossbar slices and 26 in the fetch queue of ``u_slice0``. The worst path
ran 13 logic levels plus two chains of placement buffers: a slice's queue
head raised its request, the request crossed the strip to the arbiter of
each sort SRAM, and the grant crossed back to pop the same queue, update
its count and load the next head, all in one cycle. The east slices were
worst because their requests travel farthest.

2. Fix
======

The grant now only loads registers. The granted entry stays one more
cycle in the queue head, which is the granted request register of the
fixed-latency tables, and is popped then while the next entry is offered.
The requests are registered one-hot lines that the grant selects at the
last gate. Arbitration is cycle for cycle the same, so the latencies and
the workload's 10,047 cycles did not move. Three smaller groups were
fixed in the same change: ``body_valid`` now reaches only the last select
of the CLEAR command and of the frame's ``cell_shift`` copy, and the
32-bit counters carry between registered 16-bit halves.

3. Result
=========

The figures before and after are below (placement estimate, slow corner).

=============================== =========== ==========
Group                           Before (ps) After (ps)
=============================== =========== ==========
``u_slice3.u_scatter_queue``    -126.5      +79.1
``u_slice2.u_scatter_queue``    -126.3      +130.4
``u_slice0.u_scatter_queue``    -74.3       +213.9
``u_slice0.u_fetch_queue``      -42.7       +131.4
Whole top, setup WNS            -126.5      +1.3
Whole top, setup TNS            -11,410     0
=============================== =========== ==========

The "after" column comes from a placement that took the queue change
only, because the other three changes were still being made. Paths that
the change did not touch moved by up to 190 ps between the two
placements, so only the queue result is clearly structural.

The top was then placed again from the final RTL of the change (commit
6f99299). Setup WNS at the slow corner is +13.8 ps with no failing
endpoint, and the worst path is the pair merge output
(``u_pairs.skid_valid`` to ``u_pairs.pair_data``).
