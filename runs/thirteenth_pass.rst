.. ===========================================================================
.. thirteenth_pass.rst : core reset mend, flat timing verdict, release run
.. ===========================================================================

==================================================================
Thirteenth pass: core reset mend, flat timing verdict, release run
==================================================================

1. What ran
===========

Three faults were mended in one new run: a body accepted at the edge at
which the core reset clears the ingest logic (section 2), a flat timing
that never failed on slack (section 3), and the scan enable's setup
exception, whose reason was false (section 4). The RTL change went into
commit bf502da, and ``make signoff SIGNOFF_ARGS=--record`` ran from a
fresh clone of that commit with an empty build folder (section 5). The
later commits of this pass change only the bench, the flat timing script,
new make targets and documents, none of them an input of a layout stage,
and the clone was brought to them before any sign-off step started.

2. Core reset and the body port
===============================

``body_ready`` was a register of ``top_ingest`` cleared by the
synchronized core reset. At the first edge at which that reset is low,
the second edge after ``rst_core_n`` is sampled low, it still showed its
value from before, so a body offered there was transferred while every
ingest register was being cleared, and was lost at the port. The
registered opening condition, which feeds the frame's first body and the
CLEAR command, lagged in the same way.

Both registers are now qualified by the synchronized reset (the register
AND ``rst_n``), so ``body_ready`` is low at that edge. At placement the
path from the reset synchronizer through the new gate to ``body_ready``
has 146.7 ps of setup slack at SS against the 445 ps output budget.

The bench now checks in every run that ``body_ready`` is low at every
edge from the second after ``rst_core_n`` is sampled low through the
tenth after it is sampled high, and high at the eleventh when the stream
is idle. ``+test=core_reset`` holds ``body_valid`` high with the next
body through a reset at seven offsets from a frame's first body, so that
a body is offered at the reset's first three edges. On the RTL before the
mend it fails:

.. code-block:: text

   ERROR at 27566.507 ns: body taken at edge 2 after rst_core_n is sampled low (edge 31009), where the ingest logic is in reset
   14 frames checked, 9 abandoned by reset, 9 errors
   BENCH FAIL

``core_reset_access`` (41 errors) and ``min_resets`` (3 errors) fail on
the same edge. On the mended RTL all twelve runs pass, and the sign-off
bench, coverage and mutant checks pass (``--only
bench,coverage,mutants``): top mutants 28 of 30 and 20 of 20 in control,
with the same two survivors as before. Moving the bench's bound to the
ninth or the eleventh edge after the reset makes it fail, so both ends
are exact.

``pair_valid`` can still be high at the second edge of a reset. The beat
shown there is a finished pair of the abandoned frame, and the interface
gives ``pair_valid`` low from the third edge, which the bench checks.

3. Flat timing verdict
======================

``flow/flat_timing.tcl`` collected the worst setup and hold slack of each
part and each lane port group, but its verdict failed only on structural
faults (missing inputs or parasitics, a missing boundary path, an unfound
slice, unclocked registers, the clock meeting and port group faults). A
session whose only fault was negative slack printed ``done``, and ``make
signoff`` counted it passed. The sixth pass's sessions, with -3.6 ps (SS)
and -5.3 ps (FF) of boundary hold and -1.3 ps of top hold (FF), ran to the
end that way.

Every negative worst slack of a part or of a port group now fails its
session with its own line. ``make flat-timing-fault`` has an eighth case,
a lane SPEF in which the net of the output port ``fetch_req_valid``
carries a thousand times its capacitance (``tests/flat/scale_net.awk``).
It must fail on negative slack, and a failure line of any other kind
fails the case.

4. Scan enable
==============

Both flow SDC files set ``set_false_path -setup -from [get_ports
scan_en]`` with the reason that ``shift.sdc`` times the scan enable at
10 ns with a 2.5 ns budget. It does not: ``shift.sdc`` holds it at 1 and
``func.sdc`` at 0 by case analysis, so no mode times its tree to the
37,800 SE pins and the clock gates' test enables. The exception now gives
its true reason, that the enable changes only in scan test and is timed in
no sign-off mode, and the untimed tree is a listed miss. ``make
scan-enable`` measures the tree's delay from the port at SS and FF on the
final databases, for the integration notes (section 8). It fails where a
pin has no arrival; on this pass's placed lane, one SE pin held at 0 by
case analysis made it fail with ``scan_enable: 1 pins without an
arrival``.

5. The release run
==================

``make signoff SIGNOFF_ARGS=--record`` started at 20:25 from the clean
clone. The lane and the top ran as below (times of day).

.. code-block:: text

   level    step                                          end
   bpe_lane synthesis, floorplan, placement               20:38
   bpe_lane clock tree (2 leaves split)                   20:43
   bpe_lane global route and split (42 nets, 104 bufs)    20:51
   bpe_lane detailed route, 14 threads (42 min)           21:33
   bpe_lane swaps (151) leave hold -6.4 ps and 1 slew pin 21:37
   bpe_lane repair round in full (detailed route)         22:20
   bpe_lane last fix (detailed route)                     23:07
   bpe_lane final stage, GDS                              23:14
   bpe_lane sign-off, 2 cores: SIGNOFF PASS               about 00:30
   bpe_top  placement                                     21:00
   bpe_top  clock tree                                    21:09
   bpe_top  global-route stage                            22:18
   bpe_top  detailed route, 0 violations                  00:41
   bpe_top  swaps (31) leave hold -2.2 ps and 8 slew pins 00:45
   bpe_top  repair round in full (detailed route)         02:31

5.1 The lane
------------

The leaf split of commit 4b61b6d removed the clock-pin slew miss of the
twelfth pass: the leaf ``clknet_leaf_7_scatter_clk``, 92.9 um wide, was
split again, and the worst clock-pin slew read 29.1 ps at TT on the first
detailed route's extraction (limit 60). The swaps could not close the
hold misses on the lane's input ports, and one slew pin sent the lane
through the full repair round; the last fix brought it to the figures
below.

.. code-block:: text

   eco_swap: before    setup     16.4 ps  hold    -10.2 ps  boundary hold    -10.2 ps  slew 1  cap 0
   eco_swap: after     setup     16.4 ps  hold     -6.4 ps  boundary hold     -6.4 ps  slew 1  cap 0
   eco: after     setup     19.9 ps  hold     -9.9 ps  slew 0  cap 0
   fix: after   setup     13.2 ps  hold      4.2 ps  slew 0  cap 0

The lane's sign-off read SIGNOFF PASS with 28 checks passed: setup
+16.3 ps and hold +9.0 ps at every corner and mode, clock-pin slew
27.2 ps, port skew 32.9 ps, IR drop 0.58% (4.06 mV), 44,889 placed cells
at 52.0% utilization, drc and router violations 0, and the bench, gatesim,
equiv, rtl, coverage and mutant checks on the bench of this pass. Its
figures are recorded in ``runs/signoff.csv``.

5.2 The top
-----------

The top's global-route stage ended at setup -19.1 ps, hold -3.9 ps and
no slew pin on its last estimate, and its detailed route at 0 violations.
The swaps did not close its extraction, and the full repair round routed
it again:

.. code-block:: text

   eco_swap: after     setup      2.4 ps  hold     -2.2 ps  boundary hold     18.2 ps  slew 8  cap 0
   eco: after     setup    -12.6 ps  hold      6.3 ps  slew 0  cap 0

The round's second detailed route ended at 0 violations at 02:31, with
12.6 ps of setup missing, as the final stage began. The run was stopped
there, at the end of the session, so the top of this RTL has no sign-off
run, and neither the project's checks (scan-sim-final, fourstate,
targets) nor the flat timing ran on a final top.

5.3 Flat timing on the routed top
---------------------------------

With the new verdict, ``make flat-timing`` ran at SS and FF in both modes
on the final lane and the top's first detailed route (the netlist written
from the routed database before its repair round, with its extraction).
Three sessions passed, and SS in func mode failed on slack alone:

.. code-block:: text

   flat: FAIL slow func: top inside setup slack -29.5 ps, u_xbar.u_slice0.response_tag[4]$_DFF_P_/QN -> u_xbar.u_slice0.box_in_data[125]$_DFF_P_/D

``make flat-timing-fault`` on the same inputs caught all eight cases. In
the slow net case every lane's ``out`` setup failed (-712.2 to -943.6 ps,
through ``fetch_req_valid``) and no failure line of another kind came up.

6. Not done
===========

* The top was not signed off on the mended RTL, and its repair round left
  12.6 ps of setup missing on the extraction of its second route.
* No flat timing, scan flush, four-state simulation or target check ran
  on a final top of this RTL.
* The scan enable stays untimed in every mode.
