.. ===========================================================================
.. eighth_pass.rst : top on the rebuilt lane, slew, SRAM pin short, run time
.. ===========================================================================

=====================================================
Eighth pass: top on the rebuilt lane, and run time
=====================================================

1. What changed
===============

The top of the seventh pass was taken from its global-route stage through
detailed routing, the repair round, the final stage and sign-off, on the
lane of the seventh pass. The flow changes of this pass and their reasons
are given in the table below. The top's repair round of this pass already
ran with the changed ``flow/common/eco.tcl``. The other changes reach the
databases only in the next run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Repair round: drivers of nets that still miss slew on the
       extraction are sized up, up to three passes
       (``flow/common/eco.tcl``)
     - The resizer judged 53 of the routed top's 61 slew misses mended by
       its own wire estimate (section 3).
   * - Repair round: hold of the top repaired on the extraction
       (``ECO_HOLD_PARASITICS``, ``flow/route.mk``)
     - On the routed top the global routes read hold 66.6 ps worse than
       the extraction (section 4).
   * - Global-route stage of the top: the second round routes only the
       nets that it changed, the third repairs slew on the global routes
       (``flow/bpe_top/grt_repair.tcl``)
     - The second round's route from scratch took 36 minutes, and the
       stage left 52 slew misses that the extraction confirmed
       (sections 3 and 6).
   * - Lane outline taken as frozen (``FROZEN_DIE_SIZE``,
       ``flow/common/core_size.tcl``)
     - The outline was frozen with the RTL and given to integration, and
       the top's outline follows from it (section 5).
   * - M5 blockage along the inside of each SRAM's pin edge
       (``pin_edge_via_blockage``, ``flow/common/macros.tcl``)
     - The lane's one routing short was a via on the M5 track just inside
       an SRAM's edge (section 5).
   * - Bare ports buffered in the tree stage (``flow/common/tree_post.tcl``)
     - The lane's repair round found 20 bare ports after routing.
   * - Lane repair round on 14 threads; the last-fix stage passes a clean
       round on without routing (``FIX_HOLD_FLOOR``)
     - Run time (section 6).

2. Top detailed route
=====================

The top's global-route stage of the seventh pass (final global routes:
setup -11.1 ps, hold -2.2 ps, 52 slew pins) was routed in 95 minutes on
14 threads with 26.8 GB at its peak, with other runs beside it. The
router ended with no violations. The extraction of the routed top, with
the lane's final views and the flow's constraints, read setup -37.5 ps,
hold -14.9 ps and 61 slew pins at SS over the 320 ps limit.

3. Top slew
===========

The worst slew pins on the extraction of the routed top are listed below.
Most are x1 mux and gate outputs of the crossbar that drive one register
of a slice 44 to 58 um away, and placement buffers behind an x1 gate on
nets near the 60 um split.

================================================== ========= ================== ===========
Pin                                                Slew (ps) Driver             Distance
================================================== ========= ================== ===========
``place12405/A``                                   498.7     ``AO21x1`` (RVT)   58.4 um
``u_xbar.u_slice1.lookup_resp_data[81]$_DFF_P_/D`` 440.4     ``AO221x1`` (SLVT) 43.9 um
``u_xbar.u_slice1.lookup_resp_data[66]$_DFF_P_/D`` 407.6     ``AO221x1`` (SLVT) 53.5 um
``u_xbar.u_slice1.lookup_resp_data[61]$_DFF_P_/D`` 381.9     ``AO221x1`` (SLVT) 52.7 um
================================================== ========= ================== ===========

The repair round's ``repair_design`` found 55 of them on the extraction,
inserted 15 buffers and resized 4 cells, and left 53, since it judges each
net by its own wire estimate once it has touched it. The global-route
stage had left 52 on its last routes, because its third round repaired
hold only.

Two fixes follow. In the repair round, the driver of every net that still
misses slew on the extraction is sized to the next stronger cell of its
family and threshold voltage. The net keeps its wires, so its extracted
parasitics stay valid and the next pass reads the true slew. On this top
one pass sized 36 drivers and left 1 slew pin. In the global-route stage
the third round now runs ``repair_design`` on the last global routes
before its hold repair (section 6 gives its trial).

4. Top hold in the repair round
===============================

After the round's slew and setup edits, the same database read as below
at SS (setup) and FF (hold) on its extraction and on its global routes.

=================== ========== ========= =================================
Parasitics          Setup (ps) Hold (ps) Endpoints under the hold margin
=================== ========== ========= =================================
Extracted           +3.0       -14.9     249
Global routes       +39.5      -81.5     1,399
=================== ========== ========= =================================

The seventh pass had measured 5 ps between the two for the top's setup,
and its round kept that margin free while it repaired hold on the global
routes. On this top that repair would have buffered over a thousand
endpoints that meet, against setup that the extraction reads 36.5 ps
lower. The top's round therefore repairs hold on the extraction, where
the new buffers' nets read faster than routed, which errs on the safe side
for hold, and keeps 10 ps of setup free for those nets. It inserted 385
hold buffers for 249 endpoints and read setup +11.0 ps and hold +10.0 ps
on the extraction before its detailed route. The lane keeps its repair
on the global routes, where its difference was measured at 15 ps.

5. Lane SRAM pin short
======================

Both full routes of the rebuilt lane left one M4 short at the pin edge of
sort SRAM ``u_sort.g_buffer[1].u_buffer_b``, placed MY with its pins on
its east edge. The router's report gives the shape below.

.. code-block:: text

   violation type: Short
     srcs: inst:u_sort.g_buffer\[1\].u_buffer_b.u_macro
           net:u_sort.g_buffer\[1\].u_buffer_b.read_data\[15\]
     bbox = (65.3170, 146.3040) - (65.3600, 146.3280) on Layer M4

The pin ``rd_out[15]`` is 24 nm square at x 65.360 to 65.384 um. The
shape is the M4 enclosure of a V4 via on the M5 track at x 65.340 um,
20 nm inside the SRAM, which overlaps the pin by 3 nm and the SRAM's M4
obstruction by 43 nm. Such a via is never legal, since the obstruction
covers the whole SRAM, but the router left it after 64 iterations. The
lane of commit d8e9730 has its SRAMs at the same offsets to the M4 and
M5 tracks and routed clean, so the short comes from the router's choice
and not from the pins' alignment.

Each SRAM now gets an M5 blockage from 120 nm to 8 nm inside its pins'
inner edge. It takes the M5 tracks over the SRAM's edge, whose vias would
reach into the obstruction, and leaves the track just outside the SRAM,
whose via lands on the pin. The top's SRAMs get the same blockage. The
lane's flow with the blockage and the frozen outline, from synthesis
through its detailed route (commit d771d93, in a scratch folder), routed
clean: no violation after the sixth iteration, in 38 minutes on 14
threads with 20.6 GB at its peak. Its repair round and sign-off have not
run.

The rebuilt lane's outline had also moved from the frozen 114.48 x
183.60 um to 114.048 x 181.44 um, since ``core_size.tcl`` sized the die
from the synthesized area, which the word-wise array registers had
reduced. The top's outline follows from the lane's, so it had shrunk to
482.11 x 380.16 um against the 483.84 x 382.32 um given in the
integration notes. The flow now takes the frozen outline
(``FROZEN_DIE_SIZE``), and ``core_size.tcl`` stops if the synthesized
area needs more. With it the SRAMs stand where they stood in the lane of
commit d8e9730.

6. Run time
===========

The seventh pass put a release run at about 8 hours, with the top's tree,
global-route stage, detailed route, repair round and sign-off in series
after the lane's route. Three changes of this pass aim at the top's part.

The top's global-route stage was run again from the tree stage's
database with the changed ``grt_repair.tcl``, in a scratch folder beside
the other runs. The first global route gave the same figures as in the
seventh pass. The rounds after it took 25 minutes against 57, since the
second round routes only its changed nets. The figures on the final
global routes, in ps and slew pins at SS over the limit, are below.

========================== ============= =========== ============
Global-route stage         Setup (ps)    Hold (ps)   Slew pins
========================== ============= =========== ============
Seventh pass               -11.1         -2.2        52
This pass's trial          -35.6         +4.7        18
========================== ============= =========== ============

Setup reads 24.5 ps worse, since the second round's new nets are routed
around the others rather than with them, and the repair round then has
more to do on the extraction. Hold and slew come out better.

The detailed route of a repair round was tried once more over the wires
of the nets that the round left alone. On a copy of the lane's last-fix
database, a hold repair with a 30 ps margin inserted buffers up to 1% of
the cells and moved or added 2,600 instances. The wires of the 1,649 nets
whose pins changed or moved were removed, every guide was kept, the
global router brought the guides of the changed nets up to date, and the
detailed router ran on 6 threads beside the top's sign-off. Its first
iteration read 933 violations at 30% and 2,089 at 90%, against 2,827 and
7,518 in the lane's full route, and then stopped with DRT-1231 (no access
point on pin ``u_query.candidate_data[4][31]$_DFFE_PP_/SE``), on a net
that the repair had not touched. Its pin access took nearly the processor time of a
full route's (26 minutes against 31). The rounds therefore keep their full routes.

By the stage times of the seventh pass and this one, a release run now
takes about 7 to 7.5 hours: the lane to its route views in 1.5 hours, the
top's tree and global-route stage in 1.4 hours, its detailed route, repair
round and final stage in about 3 hours, and its sign-off in about an hour
on 12 cores. The lane's repair round and last fix run beside the top's
tree and global routes, and the last fix no longer routes when the round
left nothing to fix. This is still over the 6 hours asked of a release
run. The top's two full detailed routes (75 to 95 minutes each) are the
largest part.

7. Flat timing
==============

``make flat-timing`` ran on the final netlists and extractions of the
lane of the seventh pass and the top of this pass, at SS, TT and FF in
functional and shift mode. Every session passed. The worst slack inside
the top and the port-register meeting of each lane at SS are below, from
its summary.

.. code-block:: text

   instance corner   mode   paths   check   slack_ps
   top      slow     func   inside  setup        9.7
   top      slow     func   inside  hold        21.5
   top      fast     func   inside  hold         7.9
   top      typical  func   inside  hold        14.5
   u_lane0  fast     func   inside  hold         6.9

   lane     corner   mode   mean_difference_ps spread_ps limit_ps  result
   u_lane0  slow     func                  2.8      84.8       30  pass
   u_lane1  slow     func                -13.6      57.9       30  pass
   u_lane2  slow     func                 -3.5      84.2       30  pass
   u_lane3  slow     func                -10.0      73.5       30  pass

   Every session passed.

The worst slack of each lane port group in each instance is in Lane port
budgets, section 3. The ``sort_out_`` hold misses of the flat run before
the rebudget (down to -5.4 ps) now read +12.4 ps or more.

8. Top sign-off
===============

The top's final stage ran on the repair round's database, and its full
sign-off run (``signoff run signoff/bpe_top.toml -j 12``, 70 minutes,
beside the flat timing and the scan flush) gave SIGNOFF FAIL with 25
checks passed. Its figures against those of the top of commit 5c89015 are
below.

=================== ======================== ============================
Item                Top of commit 5c89015    Top of this pass
=================== ======================== ============================
Setup, SS           +1.8 ps                  +6.0 ps
Hold, func          -1.3 ps at FF            +7.9 ps at FF
Hold, shift         -25.3 ps at SS           +7.9 ps at FF
Slew pins over      92 at SS                 2 at SS (0.323, 0.3214 ns)
=================== ======================== ============================

Clock skew was 113 ps and port skew 55 ps, clock slew 31.4 ps at most.
drc, lvs, routing, rtl, gatesim, equiv, clocks and power passed among the
25.

Setup and hold are met at every corner in both modes, so the pending row
for the top's hold is removed. Four checks fail. ``ir`` stopped, since the
bump points of the top's configuration, placed on the frozen outline,
reach y 381.0 um, above this top's derived outline of 380.16 um. ``slack``
failed only on that pending row. ``levels`` fails on the lane's run of
the seventh pass, and ``record`` on figures that differ from those
recorded for the top of commit 5c89015. ``electrical`` is open on the two
slew pins, which the pending list carries. The scan flush of the final
databases (``tests/scan/run.sh check``) passed: the lane's 20 chains and
the top's 109, 600 cycles each, no failure. ``make targets`` missed the
lane's utilization (52.76% against 52% within 0.5, again from the derived
outline) and could not judge IR drop, for the same reason as ``ir``.
``make handoff`` then built the views of both levels from these final
databases and passed, with 26 files in its manifest. They carry the
derived outlines, so they are not the views of a release.

9. Not run and open
===================

- The lane's databases were not replaced in this pass. Its flow with the
  M5 blockage and the frozen outline routed clean in a scratch folder
  (section 5), but the signed-off lane still carries the short, which
  stays open until the next full run.
- The port buffers in the tree stage, the top's changed global-route
  rounds (except in the trial of section 6), and the last fix's copy of a
  clean round have not run in the flow.
- The top of this pass ran its stages after the global-route stage by
  hand, with the repair round of commit ec5f6ee, since the make targets
  would have rebuilt the lane first. Its databases are not the product of
  one ``make signoff``.
- A release run takes about 7 to 7.5 hours, over the 6 asked.
