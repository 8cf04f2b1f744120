.. ===========================================================================
.. outlines.rst : level outlines from the partition utilization
.. ===========================================================================

======================
Outlines of the levels
======================

The outlines below are those of the first pass to GDS, from the RTL of
commit 48b0ef7, at which the RTL is frozen. They are the frozen outlines
of both levels.

1. Lane
=======

The lane's core is sized from its synthesized netlist by
``flow/common/core_size.tcl`` at the partition utilization of 52%, with 15%
added to the standard-cell area for scan, the clock tree and repair, and
an aspect ratio of 1.6. The width is rounded up to the 0.432 um grid of
the sites and the M3 and M5 tracks, and the height to 2.16 um (eight rows
and the M4 tracks). A margin of four rows, 1.08 um, surrounds the core.
The figures of the synthesis (``2_0_core_size`` log) are below. The routed
lane's utilization, placed cells and SRAMs over the core with fill left
out, is 52.03%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, synthesized
     - 5,417.6 um2
   * - SRAMs, two 256x128 and four 256x32
     - 4,213.4 um2
   * - Core area at 52%, (5,417.6 x 1.15 + 4,213.4) / 0.52
     - 20,083.9 um2
   * - Core width, sqrt(20,083.9 / 1.6) = 112.04 um, rounded up
     - 112.32 um
   * - Core height, 112.32 x 1.6 = 179.71 um, rounded up
     - 181.44 um
   * - Core
     - 112.32 x 181.44 um, 20,379.3 um2
   * - Die
     - 114.48 x 183.60 um, 21,018.5 um2

2. Top
======

The top's outline follows from the lane's by ``flow/bpe_top/outline.tcl``.
Four lanes stand in one row with three channels of 8.64 um, within the
limit of 10 um. The strip below them is 198.72 um tall, the upright box
store's 166.6 um with about 17 um on either side, rounded to a multiple of
8.64 um so that the lanes' M4 and M6 tracks meet the top's. The lanes
reach the die's north, east and west edges, and only the south edge keeps
a margin of 1.08 um below the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Width, 4 x 114.48 + 3 x 8.64
     - 483.84 um
   * - Height, 198.72 + 183.60
     - 382.32 um
   * - Die
     - 483.84 x 382.32 um, 184,981.7 um2
   * - Core
     - 483.84 x 381.24 um, 184,459.2 um2
   * - Lanes, four
     - 84,074.1 um2 of the die
