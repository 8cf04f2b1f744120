.. ===========================================================================
.. twelfth_pass.rst : release path and make signoff from a clean checkout
.. ===========================================================================

=====================================================================
Twelfth pass: the release path and make signoff from a clean checkout
=====================================================================

1. What ran
===========

A release run had come to 6.3 to 6.6 hours by the stage times of the
eleventh pass, and its path ran through the lane's detailed route before
the top's tree could start. This pass measured where the top could start
earlier and what kept the lane's repair rounds routing again
(section 2), changed the flow accordingly (commit d18b080), and then ran
``make signoff`` from a clean clone of one commit with an empty build
folder (section 3).

The first such run, of commit d18b080, stopped three minutes in. Under
``make -j 3`` the lane's synthesis command line ``do-yosys-canonicalize
do-yosys do-1_synth`` ran its three steps at once, and ``do-yosys``
found no canonical RTLIL:

.. code-block:: text

   ERROR: File `.../bpe_lane/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
   make[1]: *** [Makefile:64: lane-synth] Error 2

Every earlier pass had run its stages one make target at a time. Commit
e3d74d0 passes ``-j 1`` to each ORFS call, and the run of section 3 is of
that commit.

2. Trials on the built lane
===========================

2.1 Views for the top's tree
----------------------------

The top's tree balances each lane by the clock tree path of the lane's
views, the mean late arrival of its port registers. Views written from
the lane of the tenth pass at three points of its flow gave the arrivals
below, in ps. The views of the tree stage with the clock wires estimated
on M5, as the tree builder itself estimates them (``tree_pre.tcl``), come
within 12 ps of the routed lane's. The platform's estimate of 51 ohm/um
and the global routes' own estimate both read later.

.. code-block:: text

   database         parasitics                           SS (ps)  FF (ps)
   4_cts.odb        placement, platform clock RC          398.2       -
   4_cts.odb        placement, clock wires on M5          327.6    223.6
   5_1_grt.odb      global routes                         339.2    234.6
   5_3_fillcell.odb extraction (route views)              315.8    216.3
   6_final.odb      extraction (final views)              315.9    216.2

The top's tree and its first global route now read the tree-stage views
(``lane-views-tree``), and its three global-route rounds read the route
views as before. The rounds balance the clock again in steps of 30 ps, so
a lane that the tree-stage views put 12 ps late is left as the tree built
it. The rounds' setup and hold repair read the route views, and so see
the lanes where they are.

2.2 Crowded nets of the lane
----------------------------

The lane's first detailed route has left slew misses on nets of 47 to 72
loads behind placement buffers in every pass since the sixth, and each
time its repair round split them and routed the lane again, and its last
fix routed it a third time (92 minutes in the tenth pass). The six nets
that read 0.85 of the limit or more on the extraction of the tenth pass's
routed lane read as below on its global routes (pins counted with the
driver).

.. code-block:: text

   net       pins  global routes (ps, of 320)   extraction (ps, of 320)
   net6304     73  248.6  0.777                  347.0  1.084
   net7200     64  272.1  0.850                  324.9  1.015
   net5852     48  287.0  0.897                  322.4  1.007
   net6176     50  205.6  0.642                  304.4  0.951
   net7799     61  288.8  0.903                  286.6  0.896
   net6538     61  279.5  0.873                  280.4  0.876

The lane's global-route stage now splits nets of more than 24 loads from
0.65 of the limit on its own routes (``flow/bpe_lane/grt_post.tcl``). On
the tenth pass's lane that split 47 nets with 111 buffers and took setup
on the global routes from 8.6 to 7.6 ps. The router's incremental pass
then ended with congestion (GRT-0116), so the hook lets it stand and
leaves it to the detailed router. The lane's repair round starts with the
swap tier of the top's (``eco_swap.tcl``).

2.3 The top's final stage
-------------------------

The final stage of the eleventh pass took 20 minutes. Its SPEF was
written 2.5 minutes in, and the flow's own drop analysis and metrics took
the next 16. Nothing reads them, since the sign-off analyses drop on the
bumps and times the block itself, so the top's final stage now skips them.

2.4 The top's first global route
--------------------------------

The top's first global route took 15 to 22 minutes in the runs without
resistance-aware routing (top-grt-5, -7, -8: 15 or 16 overflow rounds)
and 31 to 45 minutes with it (top-grt-9, -10, -14: 17 to 20 rounds).
It was turned on because a route from scratch had laid clock nets far
around the crowded band under the lanes and failed hold at FF. A
cheaper way to keep the clock nets short was not tried in this pass, and
the setting stays.

3. make signoff from a clean checkout
=====================================

3.1 The run
-----------

``make signoff`` ran at 05:39 from a fresh clone of commit e3d74d0, its
``build`` a link to an empty folder, with nothing else on the machine but
the trials of section 2 and single-threaded report sessions. Its steps
started and ended as below (times of day; the stage logs give the
minutes).

.. code-block:: text

   level    step                                        end     minutes
   bpe_lane synthesis, floorplan, placement             05:53   14
   bpe_lane abstract and placement views                05:54    1
   bpe_lane clock tree                                  05:58    4
   bpe_lane tree-stage views                            06:00    2
   bpe_lane global route and split (48 nets, 121 bufs)  06:09   11
   bpe_lane detailed route, 14 threads                  06:52   42
   bpe_lane extraction, route views, swaps              06:54    2
   bpe_lane repair round in full (detailed route)       07:37   43
   bpe_lane last fix (detailed route)                   08:19   42
   bpe_lane final stage and final views                 08:28    9
   bpe_top  synthesis and floorplan                     05:58    4
   bpe_top  placement                                   06:21   24
   bpe_top  clock tree on the tree-stage views          06:34   13
   bpe_top  first global route                          07:18   43
   bpe_top  three global-route rounds                   07:45   27
   bpe_top  waiting for the lane's last fix             08:19   34

The top's tree started 55 minutes into the run, against about 92 in the
eleventh pass's plan, and its global-route stage took 70 minutes, of which
the first global route 33.5 (20 overflow rounds).

3.2 The lane
------------

The split at global route did what it was meant to: the lane's first
detailed route left no slew miss.

.. code-block:: text

   grt_post: before setup      3.1 ps  hold      8.4 ps  slew 0  cap 0
   slew_split: 121 buffers on 48 nets
   grt_post: after  setup      3.5 ps  hold      8.4 ps  slew 0  cap 0
   eco_swap: before    setup      6.9 ps  hold     -0.9 ps  boundary hold     -0.9 ps  slew 0  cap 0
   eco_swap: pass 1, 30 hold stages slower
   eco_swap: pass 2    setup      6.9 ps  hold      2.9 ps  boundary hold      2.9 ps  slew 0  cap 0
   eco_swap: 30 swaps leave misses, the repair round runs in full
   eco: after     setup     16.1 ps  hold     -0.9 ps  slew 0  cap 0
   fix: hold    setup     16.1 ps  hold     10.0 ps  slew 0  cap 0
   fix: after   setup     23.7 ps  hold      3.1 ps  slew 0  cap 0

The swaps stopped 3.1 ps short of the lane's 6 ps floor: the second pass
found no stage on the missing paths that could be made slower with
25 ps of setup slack to spare. The full repair round then repaired hold
on the global routes and routed the lane again, and its extraction read
the same -0.9 ps, as the tenth pass's round had taken -3.0 ps only to
-2.4. The last fix, which repairs hold on the extraction, brought it to
+3.1 ps. The round's 43 minutes were lost, and the top's detailed route,
which does not run beside a lane route for memory, waited 34 minutes for
the fix.

Commit d494cf7 therefore passes a lane that misses only hold after its
swaps straight to the last fix (``ECO_SWAP_HOLD_TO_FIX``); on this lane's
routed database the swap session then wrote its database and passed it
on, as intended. Commit 0ef8fb9 gives the lane's sign-off 2 cores and
the top's detailed route 13, since the lane now reaches its sign-off as
the top starts that route (in this run its sign-off took 12 cores beside
the route's 14).

The lane's hold of +3.1 ps meets its own sign-off but not the 6 ps
floor that leaves room for the 4 to 6 ps that flat timing reads worse
inside a lane.

3.3 The lane's sign-off
-----------------------

The lane's full sign-off ran on 12 cores from 08:28 to 08:52, beside the
top's detailed route. It failed on one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1000 s
   slew/func/TT: 75.354 ps (at most 60), u_sort.entry[8]$_DFFE_PP_/CLK; 2 of 6997 pins over
   SIGNOFF FAIL bpe_lane (not signed off): 28 passed; failed: clocks

Every other check passed on this lane, among them bench (on the bench of
commit bf98374, frame 10,047 cycles), mutants, gatesim, equiv, rtl, lvs,
drc (0 violations), routing, ir (0.58%, 4.05 mV) and slack: setup
+23.7 ps and hold +3.1 ps at every corner and mode, 44,561 placed cells,
51.9% utilization on the frozen outline. The lane's port skew was
31.0 to 35.7 ps against 44.4.

The two pins hang on ``clknet_leaf_7_scatter_clk``, which the tree
builder gave 28 loads over 93 um (2 registers at y = 142 um, 26 at 53 to
65 um), although its own search chose a clustering diameter of 50 um. The
tree databases of the earlier passes, placed with routability inflation,
had no such leaf (worst clock-pin slew 26.3 ps). Commit 4b61b6d splits a
lane leaf whose loads stand more than 50 um apart with a copy of its
buffer (``LEAF_SPLIT_SPAN``). On this lane's tree database it split two
leaves, and the worst clock-pin slew on the tree stage's estimate went
from 58.8 to 27.3 ps. It has not been routed.

3.4 The top
-----------

The top's global-route stage ended with the estimate below on its last
global routes, against setup -15.2 ps, hold -27.5 ps and no slew pin in
the eleventh pass. Its rounds balanced more (190 and 120 buffers added,
against 112 and 91), and its third round's repair saw 7 slew pins where
the final estimate read 54.

.. code-block:: text

   grt_repair: balance round 1, 190 buffers added, 11 removed
   grt_repair: timing  setup   -122.0 ps  hold    -32.8 ps  slew 31  cap 0
   grt_repair: balance round 3, 120 buffers added, 29 removed
   grt_repair: hold    setup   -116.5 ps  hold     10.0 ps  slew 0  cap 0
   grt_spef: setup -24.4 ps  hold -67.3 ps  slew 54  cap 0

A session that read the same database with its written SPEF gave other
figures (setup -39.7 ps, hold -0.9 ps, no slew pin), and the same session
on the eleventh pass's database gave setup -26.2 ps, hold -82.4 ps and
312 slew pins against the stage's own 0, so neither reading was taken as
the measure; the extraction after the detailed route decides.

The top's detailed route started at 08:19 on 14 threads, beside the
lane's sign-off on 12 cores for its first 33 minutes, and ended at 09:59
with no violation (100 min, 27.3 GB). Its extraction read setup -46.9 ps
and hold -5.2 ps with no slew pin, and 81 threshold-voltage swaps closed
the repair round without a second detailed route:

.. code-block:: text

   eco_swap: before    setup    -46.9 ps  hold     -5.2 ps  boundary hold     19.8 ps  slew 0  cap 0
   eco_swap: pass 1    setup     -9.7 ps  hold     -3.7 ps  boundary hold     19.8 ps  slew 0  cap 0
   eco_swap: pass 2    setup      2.1 ps  hold     -1.2 ps  boundary hold     19.8 ps  slew 0  cap 0
   eco_swap: pass 3    setup      2.1 ps  hold      1.2 ps  boundary hold     19.8 ps  slew 0  cap 0
   eco_swap: met with 81 swaps, the routed database is passed on

The slew pins of the last global-route estimate did not come back in the
detailed route. The final stage, without the flow's own drop analysis,
took 2.5 minutes (10:06 to 10:08, GDS included), and the top's sign-off
started at 10:09 beside the project checks.

4. Run time
===========

With the lane's full repair round passed over (commit d494cf7), the
lane's last fix would have ended near 07:37 and its final views near
07:46, when the top's rounds ended, so the top's detailed route would not
have waited. By this run's times a release run then comes to about 2 h 7
min to the top's detailed route, 100 to 110 min for that route on 13
threads (100 on 14 here), 9 min for the repair round by swaps and the
final stage (5 and 2.5 here), and 75 to 80 min for the top's sign-off
and the checks beside it: 5.3 to 5.6 hours. A repair round that has to
route the top again adds about 110 minutes.
