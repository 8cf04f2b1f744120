.. ===========================================================================
.. sixth_pass.rst : top repair round after routing, lane grid and SRAM clocks
.. ===========================================================================

=============================================================
Sixth pass: top repair round, lane grid and SRAM clock branch
=============================================================

1. What changed
===============

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A repair round on the routed top (``make top-eco``), the lane's
       round (``flow/common/eco.tcl``) at the top: extraction, slew, setup
       and hold repair on the extracted parasitics and the final lane
       views, then a full detailed route from the updated global routes.
       The top's route stage now ends at ``5_3_fillcell.odb``, and the
       round writes ``5_route.odb``.
     - The rebuilt top missed setup by 11.7 ps, hold by 32.0 ps at FF and
       had 127 slew pins at SS (Fifth pass, section 7), and the flow had
       no repair after its detailed route.
   * - The round's timing repair sits in a ``catch``, so that a hold
       repair that reaches its buffer limit (RSZ-0060) keeps what it
       inserted.
     - The global-route stage's last hold repair needs the same guard.
   * - Lane grid: M5 straps every 3.6 um instead of 5.4 um
       (``flow/bpe_lane/pdn.tcl``).
     - Box SRAM 0's halo cut an M5 strap pair, and four rows east of it
       hung 4.2 um on their M1 and M2 rails: 1.077% and 0.989% of static
       drop at the lane's sign-off against its share of 1.0%.
   * - SRAM clock buffers hang on a branch of their own, a copy of the
       level-3 buffer above their nearest leaf, fed from that buffer's
       input and placed beside it (``flow/common/tree_post.tcl``).
     - Five SRAM buffers on the level-3 net above leaves 15 and 16
       stretched it to 260 um and 71 fF, and the lane's port registers on
       those leaves came up to 51 ps after the mean (limit 44.4 ps).

The lane was rebuilt from its floorplan with both lane changes, in a
build folder of its own, while the top's repair round ran on the top of
the fifth pass with the lane of commit 9462b08. The top has not yet been
built on the rebuilt lane.

2. Detailed routing with kept wires
===================================

A round that keeps the wires of the nets it leaves alone would save the
full detailed route. The detailed router routes every net that has
guides, whatever wires it already has, so the kept nets' guides were
cleared.

* On a copy of the routed lane, with the wires of 22 nets removed, the
  router read 125 guides instead of 452,513, and its first iteration
  stood at 33 violations at 40% of the die, 9 minutes into the iteration
  on 4 threads, with 15 GB. It was stopped there.
* On the top after the repair (535 buffers), the first iteration stood
  at 295,349 violations at 10% of the die, with 21 GB and rising, and was
  stopped.

So the round keeps the full detailed route of the lane's round.

3. Top repair round
===================

``make top-eco`` ran on the top of commit 334fc2e (the fifth pass) with
the final views of the lane of commit 9462b08. Its own figures, from its
log, count both corners (SS and FF) on its own extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins
   * - Extracted, before
     - -17.7
     - -32.0
     - 140
   * - Slew repair (18 buffers, 6 resized)
     - -17.7
     - -32.0
     - 117
   * - Timing repair (61 Vt swaps, 1 upsized, 517 hold buffers)
     - -3.9
     - +10.0
     - 117
   * - Extracted after the new detailed route
     - -3.2
     - -1.3
     - 116

The detailed route took 66 minutes on 14 threads, 28 GB at its peak,
and ended with no violation (23,741 in its first iteration). The final
stage's own report reads setup -3.24 ps (TNS -6.2 ps) and a static drop
of 1.80% from the flow's own sources.

The slew repair inserted few buffers on the extracted parasitics, with
RSZ-0075 (a buffered net that could not be built) on many drivers. The
worst slew pins of the fifth pass sit on nets of 110 to 115 um driven by
a BUFx3 placement buffer with a single load (``place12412``,
``place12380``), which the round left as they were.

4. Lane rebuilt with the new grid and SRAM clock branch
=======================================================

The lane's synthesis is unchanged. Its floorplan, placement, tree, global
and detailed route ran again with the flow of this pass.

* The tree hook put the four sort SRAMs and box SRAM 0 on
  ``clkbuf_sram_branch_0``, beside ``clkbuf_3_7_0``, and box SRAM 1 on
  ``clkbuf_sram_branch_1``, beside ``clkbuf_3_2_0``. The SRAMs' clock
  arrivals after the tree stage came 17 to 31 ps earlier than in the
  previous lane (439 to 455 ps for the sort SRAMs, 379 to 381 ps for the
  box SRAMs).
* On the global routes (``5_1_grt.odb``, SS, the lane's functional
  constraints), the 680 port registers lay from -19.8 to +20.3 ps about
  their mean of 385.8 ps, none beyond 44.4 ps; the previous lane's
  global routes read -20.6 to +77.4 ps, with 22 beyond. Setup read
  -0.9 ps.
* The detailed route ended with no violation.
* Extracted after the detailed route and before the repair round, at SS:
  port registers from -23.2 to +17.2 ps about their mean of 350.2 ps,
  none beyond 44.4 ps; setup -18.9 ps (TNS -27.5 ps), hold +7.7 ps.
  Before the previous lane's round, the same figures were -33.1 ps and
  +1.6 ps.
* The views of the routed lane put the port registers' mean arrival at
  350.2 ps at SS, 227.6 ps at FF and 271.0 ps at TT, against 350.3,
  227.1 and 270.8 ps for the previous lane, and the lane's abstract is
  the same file, byte for byte.

* The lane's repair round (``make lane-eco``) read setup -18.9 ps, hold
  -3.9 ps and 17 slew pins before, buffered the 19 scan outputs, and
  ended at 0.0 ps and +10.0 ps with no slew pin on the parasitics it had
  read. After its full detailed route (no violation, 54 minutes on 8
  threads, 19 GB at its peak) it read setup -40.7 ps and hold +0.3 ps.
  The previous lane's round went from 0.0 ps to -10.7 ps the same way.
* On the final lane, extracted, at SS: port registers from -23.1 to
  +14.9 ps about their mean of 349.8 ps, none beyond 44.4 ps; setup
  -37.9 ps (TNS -85.4 ps), hold +14.6 ps. The worst setup path runs from
  the input ``sort_in_wr0_entry[3]`` through five hold buffers (about
  250 ps) into its port register on leaf 14, which is clocked 33 ps
  before the register that the port budget refers to. The round inserted
  those hold buffers on nets that had no wire yet, so it saw them faster
  than they route.

These figures come from own scripts in a scratch folder (a port-register
arrival report in OpenSTA on the lane's extracted parasitics), not from
the sign-off.

5. Sign-off
===========

Both levels ran in full with drc and ``--record`` (``signoff run -j8``
for the top of commit 5c89015, ``-j6`` for the lane of commit d8e9730,
side by side). Each pending row that no longer had a miss under it made
its check fail in these runs; those rows are now removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Top, commit 5c89015
     - Top, fifth pass
     - Lane, commit d8e9730
     - Lane, commit 9462b08
   * - Verdict
     - FAIL, 26 passed (slack on a stale row)
     - FAIL, 25 passed
     - FAIL, 23 passed (ir, clocks on stale rows)
     - OPEN, 23 passed
   * - Setup, func, SS
     - +1.8 ps
     - -11.7 ps (6 endpoints)
     - -39.5 ps (16 endpoints)
     - -5.2 ps (2)
   * - Output budget, func, SS
     - passes
     - passes
     - -2.2 ps (scan_out[2])
     - passes
   * - Hold, func, SS / TT / FF
     - pass / pass / -1.3 ps (1)
     - -9.4 / -18.8 / -32.0 ps
     - worst +0.6 ps
     - worst +2.7 ps
   * - Hold, shift, SS / TT / FF
     - -25.3 / -16.1 / -19.6 ps (5 / 6 / 8)
     - -26.1 / -18.8 / -32.0 ps
     - passes
     - passes
   * - Slew pins, SS / TT / FF
     - 92 / 33 / 52 (worst 0.541 ns)
     - 127 / 40 / 45
     - none
     - none
   * - Static drop, VDD / VSS
     - 1.46% / 1.67%
     - 1.46% / 1.67%
     - 0.69% / 0.79%
     - 1.077% / 0.989%
   * - Port-register skew (clocks)
     - passes
     - passes
     - passes
     - 51.1 ps against 44.4 ps
   * - drc windows
     - 383 of 1,911
     - 383 of 1,911
     - 46 of 228
     - not in this record

The top's shift misses start at scan_in ports, whose paths the flow's
constraints kept false from ``func.sdc``, so no repair saw them;
``flow/bpe_top/tree.sdc`` times their hold from the tree stage on (not
yet run through the flow; on the final top, the scan_in[97] hold path is
timed with it and unconstrained without it). The lane's
setup miss comes from its repair round (section 4).

``make targets`` with the lane of commit d8e9730 and the top of commit
5c89015 passes every check: utilization 52.01%, channels 8.64 um, SLVT
9.05% (lane 9.80%, top 6.64%), IR drop summed over the levels 2.158% and
2.467%, chains of at most 352 flops, no M6 in the bands, and the
four-state reset simulation.

6. Next
=======

* Top from its tree on the lane of commit d8e9730, with ``tree.sdc``
  (scan port hold) and the SRAM clock branch of the tree hook. The top's
  synthesis with the new lane's views gives the same netlist, byte for
  byte, so its floorplan and placement stand.
* The repair round's own figures before its detailed route are
  optimistic where it inserts buffers on nets without wire (lane: 0.0 ps
  before, -40.7 ps after; top: -3.9 ps before, -3.2 ps after). A second,
  small round on the rerouted database, or hold buffers sized with an
  estimate of their wire, is the next step for the lane.
* Top slew: the nets of 110 to 115 um driven by BUFx3 placement buffers
  need a stronger driver or a buffer; the repair on extracted parasitics
  did not build one (RSZ-0075).
