.. ===========================================================================
.. fifth_pass.rst : top rebuilt from synthesis with new grid and routing
.. ===========================================================================

==========================================================
Fifth pass: top from synthesis, supply mesh, clock routing
==========================================================

1. What changed
===============

The lane is unchanged from the fourth pass. The top was taken again from
synthesis with the changes below.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The synthesis keep hook walks from each queue output through the
       frontend's buffer cells to its flop, and keeps ``pair_credit``
       (``flow/bpe_top/synth_keep.tcl``)
     - Synthesis merged each queue's ``granted`` flop with the equal
       ``pair_credit`` or ``sort_in_credit`` flop, and the sign-off rtl
       comparison then found 2,660 registers that differ (Fourth pass,
       section 6).
   * - Three pairs of M8 and M9 straps in each 25 um instead of one, and
       M7 straps at 2.16 um over each lane, joined to M8
       (``flow/bpe_top/pdn.tcl``); bump points regenerated
     - Each lane's current entered its M6 stripes on one line and
       spread through the core's M7 straps 10.8 um apart and the thin
       M9 to the bumps: 4.18% and 3.97% static drop against the top's
       share of 2% (Fourth pass, section 5).
   * - Every global route from scratch is resistance-aware, and the
       repair on global routes runs in three rounds instead of four
       (``flow/bpe_top/grt_repair.tcl``, ``flow/route.mk``)
     - The global router had detoured clock nets, and the branches behind
       them came late at the fast corner only (section 4).

2. Synthesis, grid and placement
================================

Synthesis gave 37,556 cells and 9,812 flops (60,936 um2 of cells), eight
flops more than the fourth pass: the ``granted`` flop of each of the eight
queues now stands apart from the credit flop that equals it. The sign-off's
rtl check, run alone on the final top (``signoff run --only rtl``, 79 s),
passed every item but one: the pending row of the register differences,
which it asked to remove, since nothing failed under it. The row is
removed.

The floorplan is unchanged apart from the grid. The M8 and M9 straps
stand in pairs at offsets of 5.0, 13.4 and 21.8 um in each 25 um, and
M7 straps of 0.544 um at a pitch of 2.16 um cover each lane, joined to the
lane's M6 pins below and to M8 above. No top signal crosses a lane, so
the M7 straps there take no routing from the top. The bump points of the
sign-off configuration were written again from the new floorplan
(``make top-bumps``). In OpenROAD's own analysis of the fourth pass's
placement with the sign-off's powers and bump points, this grid gave
1.46% on VDD and 1.41% on VSS, against 4.15% and 3.96% for the old one.
That figure is OpenROAD's, not the sign-off's, and rests on the abstract
SRAM models.

Global placement finished at 106,701 um2 of design area (58% of the
core). The tree stage split 142 of 934 leaves and set 197 chain buffers
at a target of 728.2 ps over 341 units, and ended at 107,457 um2.

3. Flat timing
==============

The flat timing now runs to the end in shift mode and at the typical
corner (Flat timing across lane boundaries, sections 1 and 3). On the
top of the fourth pass, hold in shift mode equals hold in func mode at
every corner, and the top's worst hold paths, inside and out of
``u_lane1``, end at the same late fetch queue storage at all three
corners.

4. Clock nets detoured by the global router
===========================================

The worst hold paths of the fourth pass ended at the fetch queue storage
of slices 0 and 1, 100 to 160 ps late at FF, although the balance on
global routes had set them within 15 ps of the other units at SS. Their
clock passes ``clkbuf_branch_14`` and ``clkbuf_branch_15``, which
``delaybuf_128`` drives over 61 fF and 7.4 kOhm of wire in the extracted
top. The net's pins lie within a box of 110 um in the channel between the
cell table SRAMs and the lanes, but its route went down past the SRAMs
to y = 65 um and back, 373 um in all, mostly on M4 and M5. The branch
buffers then saw 0.56 ns of input slew at TT, and their delay at FF
(235 ps) was as large as at SS, while the cell delays of the other
branches fell by half. Balanced at SS by buffer chains, which speed up
at FF, such a branch must come late at FF.

The global router had already routed the net so, and the balance saw it
on the first route. The later repair rounds routed everything again from
scratch, which reshuffled the clock nets, and the balance was not set
again after them.

The same global route of the fourth pass's database was run three times
(2 threads each), and each clock net's routed length was compared with
its pins' bounding box:

.. list-table::
   :header-rows: 1

   * - Route
     - Clock wire (mm)
     - Nets over 1.3 times the box plus 15 um
     - Their excess (mm)
     - Run time (min)
   * - As the flow routed it
     - 41.7
     - 207 of 1,799
     - 4.4
     - 14
   * - Clock nets allowed down to M2
     - 42.1
     - 204
     - 4.9
     - 14
   * - Resistance-aware
     - 36.1
     - 137
     - 0.8
     - 18

The resistance-aware route weighs each layer's resistance in its paths
and gives the clock nets their direct routes back. Every global route
from scratch of the top now runs so, and the balance is set again after
the last one, followed by a hold repair on the same routes that routes
only what it changed. On the fifth pass's own first route, the router
took 31 minutes instead of 15.

5. Global route stage
=====================

Each round's worst slacks are below, as its own session read them. The
second round reads placement parasitics at 1.5 times the platform's
signal wire RC, and the others read the global routes' SPEF. The third
round's own figures after its edits count the touched nets without wire.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Slew pins
     - Edits
   * - First route (resistance-aware, 35 min)
     - -99.3
     - -22.0
     - 338
     - none
   * - Round 1, ports and balance
     - n/a
     - n/a
     - n/a
     - 32 ports buffered, 119 chain buffers added, 6 removed
   * - Round 2, before repair
     - -334.1
     - -64.8
     - 1,099
     - n/a
   * - Round 2, after repair
     - -127.6
     - -38.9
     - 25
     - 1,939 slew buffers, 262 setup buffers, 3,085 cells resized,
       4,056 hold buffers; route again (resistance-aware, 32 min)
   * - Routes of round 2
     - -35.4
     - -33.0
     - 146
     - none
   * - Round 3, balance and hold
     - -4.5
     - +10.0
     - 144
     - 65 chain buffers added, 3 removed, 541 hold buffers; routes only
       the changed nets
   * - Final global routes
     - -13.1
     - -13.8
     - 145
     - none

The fourth pass's last global routes read -131.6 ps of setup and
-161.6 ps of hold with 435 slew pins. The hold misses behind the fetch
queue storage, which the fourth pass could not reach, are gone at this
stage. The global routes overflowed nowhere. The first try of this stage
routed its first round without resistance awareness. Those routes
detoured the clock again, the balance on them added 1,054 chain buffers,
and the repair after it started from -598.9 ps. That try was stopped,
and the round removed.

6. Detailed route and final stage
=================================

The detailed route took 70 minutes on 14 threads (90 in the fourth pass),
and ended with no violation after 23,757 in its first iteration. The
final stage's own report on the extracted top (both corners, one SPEF)
gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Fourth pass
   * - Setup, worst (ps)
     - -11.7
     - -125.6
   * - Setup, total (ps)
     - -248
     - -8,467
   * - Setup endpoints missing
     - 30
     - n/a
   * - Hold, worst (ps)
     - -31.7
     - -167.1
   * - Hold endpoints missing
     - 86
     - n/a
   * - Slew pins over the limit
     - 127
     - n/a
   * - Design area (um2)
     - 109,031
     - 109,134
   * - Static drop, VDD and VSS, flow's own sources
     - 1.78% and 1.75%
     - 2.85% and 3.35%

The worst hold path runs from ``u_ingest.store_data[36]`` into the input
of box store SRAM 0 at FF. The flow's drop analysis feeds the grid from
its top straps, not from the bump points of the sign-off, so its figures
only compare the two grids with each other.

7. Sign-off
===========

``signoff run -j12 --record --out build/signoff-top-pass5
signoff/bpe_top.toml`` ran in full on the rebuilt top (final databases of
commit 334fc2e, with the final lane of commit 9462b08), drc included. The
verdict is SIGNOFF FAIL: 25 checks pass, among them drc, lvs, rtl,
equiv, gatesim, clocks, routing, grid, sdc and crossings; ir fails only
because its pending row no longer has a miss under it; slack, electrical
and levels are open. The run's figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass
     - Fourth pass (commit 9462b08)
   * - Setup, func, SS
     - -11.7 ps (6 endpoints, 39 ps in all)
     - -125.6 ps (226 endpoints)
   * - Hold, func, SS / TT / FF
     - -9.4 / -18.8 / -32.0 ps (4 / 21 / 74 endpoints)
     - -113.1 / -149.2 / -170.0 ps
   * - Hold, shift, SS / TT / FF
     - -26.1 / -18.8 / -32.0 ps (9 / 27 / 81 endpoints)
     - same order as func
   * - Slew pins over 0.32 ns, SS / TT / FF
     - 127 / 40 / 45 (worst 0.543 ns)
     - 582 / 113 / 73 (worst 0.604 ns)
   * - Static drop, VDD / VSS, at the bumps
     - 1.46% / 1.67%
     - 4.18% / 3.97%
   * - Clock-pin slew and port skew (clocks)
     - pass
     - pass
   * - rtl
     - pass
     - 2,660 registers differ

The worst hold paths at TT and FF run from ``u_ingest.store_data`` into
the write data of box store SRAMs 0 and 2, the worst shift hold path
from ``scan_in[97]`` into a pair queue's storage. The drc deck ran on 383
of the die's 1,911 windows, drawn by the command. The drop of the top and
the lane's own (1.077% and 0.989%) sum to 2.54% and 2.66%, within the 3%
of the requirements.

The flat timing on the same databases (``make flat-timing``, all six
sessions) meets the 30 ps meeting for every lane at SS (8.6, 14.6, 16.1
and 5.0 ps, against 75.9 ps for lane 1 before), every boundary setup path
(worst +11.2 ps), and boundary hold to within -11.9 ps at FF, from lane
1's sort unit into slice 1's count registers (``flat_timing.rst``,
section 3).

8. Next
=======

* Top: the final stage, then a full sign-off with drc, the flat timing
  and the target checks on the rebuilt top. A repair round after routing,
  as the lane has, for what the sign-off still finds.
* Lane IR: M5 straps at a pitch of 3.6 um instead of 5.4 um. On a copy of
  the final lane with the sign-off's powers and sources, OpenROAD's own
  analysis gave 0.61% and 0.57% against 1.077% and 0.989% (the latter
  reproduced exactly with the grid unchanged). It takes 4 points more of
  the lane's M5 tracks and 55% more M2 to M5 via stacks, and the lane's
  global routes on it still did not overflow. The worst point lies east
  of box SRAM 0, whose halo cuts the M5 strap pair there, so that four
  rows hang on their M1 and M2 rails for 4.2 um.
* Lane port skew: the 22 late port registers hang on leaves 15 and 16
  below one level-3 net of the tree, about 260 um long with 71 fF,
  which also carries five SRAM clock buffers that the tree hook added.
  The net follows its pins' spanning tree, so the lane has no detour, and
  resistance-aware routing left the skew as it was (22 and 23 registers
  over the limit). The SRAM buffers belong on leaves.
* Both lane changes need the lane rebuilt from its floorplan, then the
  top from its tree, since the lane's views change.
