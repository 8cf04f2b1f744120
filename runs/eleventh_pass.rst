.. ===========================================================================
.. eleventh_pass.rst : top rebuilt from its global routes, slew at the drivers
.. ===========================================================================

===============================================================
Eleventh pass: the top rebuilt from its global routes
===============================================================

1. What ran
===========

The top of the tenth pass missed slew on five pins, on nets of one load
that its detailed route took around the lanes. Commit 25263cf buffers such
a net beside its driver in the third round of the top's global-route
stage. This pass ran the top again from that stage, on the lane of the
tenth pass, with the flow of commit 28259d5 and the fix of section 3.
The lane's stages and the top's stages up to its clock tree are those of
the tenth pass (the top's
tree is the ninth pass's, and its stage stamp equals what the flow of
commit 28259d5 computes). Each stage ran through its make target, with
``make -o`` keeping the stages before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Top global route and its three repair rounds (``top-grt``)
     - commit 28259d5
     - section 2
   * - Top detailed route (``top-route``)
     - commit 28259d5
     - section 3
   * - Top repair round (``top-eco``)
     - commit 9feddaa
     - section 3
   * - Top final stage, its sign-off and the project's checks
     - commit 9feddaa (flat timing of commit 305d3ed)
     - sections 4 and 5

2. Slew on the global routes
============================

The third repair round of the global-route stage ran ``split_slew_nets``
after its sizing. It buffered 16 nets of one load beside their drivers,
12 of them behind AO221x2 cells of the lookup data crossbar, and the
estimate on the global routes went from 17 slew pins to 2. The extraction
of the last global routes, which the stage reports at its end, read no
slew miss:

.. code-block:: text

   grt_repair: design  setup    -37.1 ps  hold    -45.6 ps  slew 17  cap 0
   slew_split: u_xbar.lookup_data[225] (1 loads behind AO221x2_ASAP7_75t_R) buffered at its driver
   slew_split: 16 buffers on 16 nets
   grt_repair: split   setup    -37.1 ps  hold    -45.6 ps  slew 2  cap 0
   grt_repair: hold    setup    -37.1 ps  hold     10.0 ps  slew 2  cap 0
   grt_spef: setup -15.2 ps  hold -27.5 ps  slew 0  cap 0

The ninth pass's global routes, from the same tree, ended with 15 slew
pins on that reading (top-grt-13). The stage took 85 minutes, 45 of them in the global
router (section 6).

3. Detailed route and repair round
==================================

The detailed route ran on 14 threads for 108 minutes (27.8 GB at its
peak) and ended with no violation. Its first iterations are given below.

.. code-block:: text

   iteration 0   30,669 violations
   iteration 1    6,776
   iteration 2    5,475
   iteration 3      266
   later             16, 9, 9 and 0

On its extraction the routed top read setup -6.6 ps, hold -3.7 ps, hold
+23.0 ps on the paths through the lane pins, and no slew or capacitance
miss, against setup -21.7 ps, hold -6.5 ps and 27 slew pins on the ninth
pass's routed top. The repair round's threshold-voltage swaps
(``eco_swap.tcl``) then closed it without a second detailed route:

.. code-block:: text

   eco_swap: before    setup     -6.6 ps  hold     -3.7 ps  boundary hold     23.0 ps  slew 0  cap 0
   eco_swap: pass 1, 1 setup stages faster
   eco_swap: pass 1, 14 hold stages slower
   eco_swap: pass 1    setup      2.8 ps  hold      0.8 ps  boundary hold     23.0 ps  slew 0  cap 0
   eco_swap: pass 2, 4 hold stages slower
   eco_swap: after     setup      2.8 ps  hold      2.3 ps  boundary hold     23.0 ps  slew 0  cap 0
   eco_swap: met with 19 swaps, the routed database is passed on

The stage's make recipe then started the full round all the same. The
command after ``[ -f 5_4_eco.odb ] ||`` began with ``cd ... &&``, so the
``||`` took only the ``cd`` and the full round ran whether or not the
swaps had written the database. The full round was stopped after 8
minutes, before it wrote a database, the recipe groups the command after
``||`` from commit 9feddaa on, and the stage ran again with it. Its
extraction and swaps are deterministic and gave the figures above again.

4. Sign-off
===========

The slew row of ``signoff/pending`` was removed before the run, since
the flow's own reading showed no slew pin. ``signoff run
signoff/bpe_top.toml -j 12 --record`` ran on the top's final database
with the lane of the tenth pass (lane-final-3) for 79 minutes, beside
the project's checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 899 s
   PASS  slack        36 of 36 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  lvs          7 of 7 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 3096 s
   PASS  drc          3 of 3 items passed, 4714 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's main figures are given below, from the check's own reports
and the flat timing of section 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +2.8 ps (flat timing, the top's own clock-gate enable path)
   * - Hold slack, func, FF
     - +2.3 ps (flat timing and the check's hold report)
   * - Slew
     - no pin over 320 ps; worst
       ``u_xbar.u_slice1.box_in_data[85]$_DFF_P_/SE`` 308.2 ps at SS
   * - Static IR drop, VDD / VSS
     - 1.47% / 1.39% (at most 2% for the top; estimate on the abstract
       SRAM models)

5. Project checks
=================

The project's checks ran on the final databases beside the top's
sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - every session passed (two at a time, 33 minutes); worst setup
       +2.8 ps (top, SS, func), worst hold +2.3 ps (top, FF, func); in the
       lanes, worst setup +16.9 ps and worst hold +6.8 ps; through the
       lane ports, worst setup +25.6 ps (``u_lane0`` ``fetch_req_``, SS)
       and worst hold +10.7 ps (``u_lane2`` ``pair_``, FF); every lane's
       port registers within 30 ps of its slice at SS (-23.6 to +7.8 ps)
   * - ``make scan-sim-final``
     - PASS: top 109 chains (37,800 flops with the four lanes), longest
       351, 600 cycles shifted, no failure; lane 20 chains
   * - ``make fourstate``
     - PASS
   * - ``make targets``
     - PASS, 7 of 7, after the sign-off run: utilization 52.02%, widest
       channel 8.64 um, SLVT 9.48% (top 7.84%), IR drop over both levels
       VDD 2.024% and VSS 1.878%, longest chain lane 351 and top 350, no
       M6 in the bands, four-state clean

6. Run time
===========

The top's stages of this pass took the times below. The global-route
stage ran beside the trial of section 7 (8 threads), and the detailed
route ran alone.

.. code-block:: text

   level    stage                                   start   end     minutes
   bpe_top  global route and its three rounds       23:24   00:49   85
   bpe_top  detailed route, 14 threads              00:56   02:44   108
   bpe_top  repair round (extraction and swaps)     03:00   03:05   5
   bpe_top  final stage                             03:05   03:25   20
   bpe_top  sign-off, -j 12, --record               03:25   04:44   79

The first global route took 45 minutes (2,722 s), most of it in 20
overflow rounds for the band under the lanes' south edges, and the
detailed route 108 minutes against 86 in the ninth pass on the same
thread count; the cause of the difference was not looked into. A
release run follows the lane to its route views (about 92 minutes by the
ninth and tenth passes), then the top's tree (14), global route (85),
detailed route (86 to 108), repair round (5, now that swaps close it),
final stage (20) and sign-off (79 on 12 cores beside the project's
checks, 75 in the tenth pass on 11). That comes to 6.3 to 6.6 hours,
against the 6 asked. The lane's repair rounds, final stage and sign-off
and the project's checks run beside the top and are not on that path.

``make flat-timing`` now runs its six sessions FLAT_JOBS at a time (3 by
default); each session held about 4 GB. On this pass it ran two at a
time beside the top's sign-off, in 33 minutes against 56 for the
six in turn in the tenth pass.

7. Trials
=========

Two trials looked for time on the path of a release run. Neither changed
the flow.

Routes over kept wires on the top. A scratch script took the routed top
of the tenth pass, made the drivers of its slew misses one threshold
voltage faster (5 pins to 1), split the two nets left (5 buffers), placed
the buffers and removed the wires of the 22 nets that the edits touched
or that sat beside a touched cell. The detailed router then worked over
the whole die in each iteration, as in a full route:

.. code-block:: text

   slew_eco: before   setup 3.7 hold 6.3 slew 5
   slew_eco: swapped  setup 3.7 hold 6.3 slew 1
   slew_split: 5 buffers on 2 nets
   eco_route: 13 cells touched, 14 neighbours, 7 nets changed, wires of 22 nets removed
   [INFO DRT-0199]   Number of violations = 908.        (iteration 0, 43 minutes on 8 threads)
       Completing 90% with 359 violations.             (iteration 1, 38 minutes, stopped)

The full route of the top takes 31 minutes for its first iteration and 27
for its second on 14 threads, so the kept wires saved little, and the
trial was stopped before it ended to free memory for the pass's own
route. A route over kept wires is no shortcut at the top, and a repair
round that routes again takes its full route.

Lane views at the clock tree stage. The top's tree waits for the lane's
detailed route, since it balances to the lane's clock arrival in the
route views. A view written from the lane's tree database with estimated
parasitics would let the top start some 40 minutes earlier, but at SS it
gives the lane's port registers a mean clock arrival of 398.2 ps, against
315.8 ps in the route views and 315.9 ps in the final views of the same
build. The top's tree would be balanced 82 ps off, so the wait stays.

8. Open
=======

- Neither level was built by one commit of the flow from a clean
  checkout. The lane is the tenth pass's, placed with the ninth pass's
  settings, and its full sign-off run predates the bench of commit
  bf98374.
- A release run comes to 6.3 to 6.6 hours by these stage times, against
  the 6 asked (section 6). The top's global route (85 minutes), detailed
  route (86 to 108) and drc (75 or more) make up most of its path.
- The hand-off views and the integration notes were not brought to this
  pass's top.
