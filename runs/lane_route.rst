.. ===========================================================================
.. lane_route.rst : the lane's clock tree, global and detailed route
.. ===========================================================================

==================================
Lane clock tree and first routing
==================================

1. Clock tree
=============

The lane's tree was built from the placed lane (``make lane-cts``, commit
b6b2d1b) with the SRAM clock pins taken off before the tree and put back
after it, and the SDC sourced again for setup and hold repair at the slow
and fast corners. The first hookup hung three SRAMs on one leaf net up to
105 um away and gave them 260 to 370 ps of clock slew. Each SRAM now has
its own leaf buffer beside its clock pin, fed one level above the nearest
leaf buffer that does not pass a clock gate. Its clock slew is then 23 to
30 ps at the slow corner, with arrivals of 397 to 399 ps at the box SRAMs
and 467 to 485 ps at the sort SRAMs.

Hold repair inserted 2,732 buffers at the tree and 265 more at global
route, mostly on scan-in paths from the free register tree into the
``query_clk`` tree behind its clock gate, which arrives about 40 ps later
at the fast corner. The flow's own figures (both corners loaded together)
are in the run table.

2. Routing
==========

Global route finished with no overflow, 378,802 um of wire and M6 at 1.5%
with the reserved bands blocked. Detailed route took about 18 minutes an
iteration at 16 to 18 GB. It left 13,649 violations after the first
iteration and 1,506 after the second, mostly M2 end-of-line keep-out and
spacing, then M3 spacing. It was stopped there, so the lane has no final
database or GDS yet and the full sign-off has not run.

The placement picture at global route shows the logic packed into the
lower two thirds between the box SRAMs, while the band between the sort
SRAMs is nearly empty. The M2 markers most likely come from that density,
so spreading the logic is the next change to make before another routing
run. Better balance between the gated and free clock branches would
remove most of the hold buffers.
