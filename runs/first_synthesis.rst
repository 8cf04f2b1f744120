.. ===========================================================================
.. first_synthesis.rst : first cell counts and the query group width
.. ===========================================================================

=========================================
First synthesis and the query group width
=========================================

1. Counts
=========

The lane was first mapped with Yosys and ABC to the kit's RVT cells at the
slow corner, with no buffering or repair and the six SRAMs included, at
the three group widths that the requirements accept. The counts are below.

=========== ========= =======
G           Cells     Flops
=========== ========= =======
4           28,004    7,004
8           33,738    8,712
12          39,632    10,420
=========== ========= =======

At G = 8 the largest flop users are the group bodies (3,072), the
candidate buffer (1,280), the stored lookup ranges (1,080), the pair and
scatter FIFOs (420), and the bucket pointers and digit counts (336).

``GROUP_SIZE`` was set to 4, the width nearest the planned 24,000 cells.
The performance model gives 10,135 cycles for the workload frame at G = 4
against 10,138 at G = 8, and the bench measured 10,047 cycles at both,
because few cells hold more than four bodies at half a body per cell.
At G = 8 the lane's 8,712 flops would also have overrun its 20 chains of
400.

2. Size against the estimates
=============================

The flow's own synthesis (``make lane-synth``, without ABC's remapping,
for speed) counts 42,829 cells for the lane at G = 4 and 37,332 for the top
with its four lanes and seven SRAMs as macros, so about 37,300 cells of
the top's own, buffers included. Against the estimates of 24,000 and
16,000, the lane is 1.8 times its estimate and under its planned size of
48,000, and the top is 2.3 times its estimate and over its planned size
of 32,000, though within the 1.5 times that size which a synthesized
netlist may hold.

The cause is the register count that the contract itself requires. Every
lane port is registered on both sides of the boundary, so each level
holds about 710 port flops a lane, and the fixed-latency paths, the pair
and scatter FIFOs and the request queues add wide registers. The top
counts 9,681 flops and the lane 7,018 after scan insertion (scan shift
simulation of the placed netlists). No logic was added to reach a size,
and none was cut to leave one.

3. Not done
===========

The top's own cell count against 32,000 is read from the flow's
synthesis, which includes buffers. The sign-off command's size check
(logic cells, buffers and ties aside) has not yet been run at either
level.
