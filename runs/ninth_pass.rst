.. ===========================================================================
.. ninth_pass.rst : both levels on the frozen outlines, slew, routes of rounds
.. ===========================================================================

=====================================================================
Ninth pass: both levels on the frozen outlines, slew, and run time
=====================================================================

1. What ran
===========

Both levels were built again on their frozen outlines (lane 114.48 x
183.60 um, top 483.84 x 382.32 um). The lane's stages from synthesis
through its detailed route are those of the scratch build of commit
d771d93 (Eighth pass, section 5). Their stage inputs were compared by
content with this checkout's and were equal, so the build was taken over
and its stage stamps written for this checkout's paths. Every later stage
ran through the make targets of ``make signoff`` in its order, started by
hand, since three flow changes of this pass came while it ran; each
restarted only the stages after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Lane repair round (``lane-eco``)
     - commit 6f87942
     - setup +18.7 ps, hold -2.0 ps, no slew miss on its extraction
   * - Lane last fix (``lane-fix``), first run
     - commit 629e453
     - setup +21.6 ps, hold +6.9 ps, 33 slew pins (section 3)
   * - Lane last fix, second and third runs
     - commits 9e65c07 and e5e152e
     - route over kept wires stopped or left violations (section 4)
   * - Lane last fix, third run's fallback: full route in the same
       session
     - commit e5e152e
     - setup +20.5 ps, hold +7.6 ps, no slew miss, 143 violations by the
       router's count (section 4), none by the sign-off's drc (section 7)
   * - Lane final stage, views and sign-off
     - commit e5e152e (sign-off run from commit 13b18e3)
     - SIGNOFF FAIL, 19 checks passed, drc among them; with its split
       buffers renamed in a scratch copy, 28 passed and record open
       (section 7)
   * - Top synthesis through detailed route
     - commit 6f87942
     - routed clean in 86 minutes; on its own extraction setup -21.7 ps
       on one endpoint, hold -6.5 ps, 27 slew pins (section 5)
   * - Top repair round, final stage and sign-off
     - not run
     - the session's time ran out (section 6)

The lane's repair round ran with ``flow/common/eco.tcl`` of commit
6f87942. Commit e5e152e changed that file only on a path that the lane
does not take (``ECO_SPEF``, unset for the lane), so the round's stamp was
carried over after its digest had been checked against the file of
commit 6f87942.

2. Lane repair round
====================

The routed lane read setup +21.4 ps, hold -3.0 ps and 42 slew pins at SS
over the 320 ps limit on its extraction. ``repair_design`` found only 3
slew misses: on a database with extracted parasitics the resizer reports
that it has no estimated parasitics and uses wire load models (EST-0027),
so it sees each net bare. Sizing the drivers up (two passes, 2 drivers)
left 30 pins on three nets.

.. code-block:: text

   Pin        Limit    Slew     Slack    Net       Driver               Loads
   _67654_/A3 320.000  346.974  -26.974  net6304   place6305 BUFx10 (L) 72
   _46527_/A1 320.000  324.900   -4.900  net7200   place7201 BUFx5 (L)  63
   _72478_/A2 320.000  322.362   -2.362  net5852   place5853 BUFx10 (L) 47

The round repaired hold on the global routes (7 buffers) and routed every
net again in 47.8 minutes on 14 threads (20.5 GB at its peak), beside the
top's placement. Its own extraction then read setup +18.7 ps, hold
-2.0 ps and no slew miss.

3. Lane slew from one route to the next
=======================================

The last fix repaired hold (buffers to +10.0 ps on the extraction) and
routed every net again. Its extraction read setup +21.6 ps, hold +6.9 ps,
and 33 slew pins, on the same high-fanout nets that the repair round's
route had left just under the limit. Those nets sit within a few percent
of the limit, and each detailed route puts them over or under it.

The fix is at the nets. ``flow/common/slew_split.tcl`` sorts the loads of
a net along the longer side of their box, cuts them into groups of at most
24, and drives each group from a BUFx8 of the driver's threshold voltage
at the group's centre. It takes every net that misses slew on the
extraction, and every net of more than 24 loads whose worst load reaches
85% of the limit. On the repair round's database it split three nets
(49, 72 and 60 loads) with 9 buffers. The last fix now runs it before its
hold repair, and passes a round on without routing only when no such net
is left. The repair round runs it too from commit 13b18e3 on, after its
sizing passes.

4. Routes over kept wires
=========================

The top's repair round routed every net again for 84 minutes in the
eighth pass, for 385 buffers and 44 resized cells. A script that routes
only what a round touched (``flow/common/eco_route.tcl``, commits
6f87942 to e5e152e) recorded every cell and net before the round's edits,
then removed the wires of nets whose pins had changed, of cells that were
new, moved, resized or turned, and of their neighbours in the row within
0.5 um. Every guide was kept. A DRT-1231 stop cleared the nets of the
named pin's cell and routed again, twice at most, and a route that still
stopped or ended with violations fell back to the full route. It ran on
the lane's last fix three times.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Result
   * - Second run of the last fix
     - extracted in the same session
     - 595,000 violations at 30% of the first iteration (stopped)
   * - Third run, first route
     - the repair round's extraction, read as a SPEF
     - 4,416 violations after the first iteration (8 minutes, against
       14,683 in 14 minutes for the round's full route); stopped with
       DRT-1231 on ``u_query.candidate_data[7][19]$_DFFE_PP_/SE`` and
       ``u_query.candidate_data[0][115]$_DFFE_PP_/SE`` in the third
       iteration, after 20 minutes
   * - Third run, second route
     - the same
     - 143 violations from the fourth iteration to the 64th, each of
       which took no processor time; 24 minutes
   * - Third run, fallback
     - the same
     - every net routed again in the same session: the same 143
       violations, untouched from the fourth iteration to the 64th

An extraction reworks the wires in the database, as the repair round had
already found for a database written after one, and a route over wires so
reworked fails at once; the rounds therefore took their extraction from
a session of their own (commit e5e152e). The remaining 143 violations
were 84 metal spacing, 36 end-of-line keep-out, 21 shorts and 2
end-of-line spacing, on M2 (84), M3 (42), M1 (15) and M4 (2), 82 of them
against a supply rail, and the router did not work on them. They lie at
cells that the fix left in place, clock tree buffers (BUFx24) among
them, and at none of its new buffers. The full route that followed in
the same session left exactly the same 143, where the first last fix's
full route, in a session of its own, had left none, so the failed routes
leave state behind in the session; where it is kept was not found. The
two cells named by DRT-1231 were untouched, with their scan enable on a
kept wire. The script cost more than it saved and spoiled the session
for the fallback, so commit 13b18e3 removes it and the rounds route every
net again.

5. Top
======

The top was built from synthesis on the lane's views of this pass. Its
stages through detailed routing took the times below; the tree and the
global-route stage ran beside the lane's repair round and last fix.

.. code-block:: text

   level    step                 elapsed_min peak_gb
   bpe_top  3_3_place_gp                17.7     0.9
   bpe_top  4_1_cts                     14.1     1.8
   bpe_top  5_1_grt                     53.5     3.7
   bpe_top  5_2_route                   86.1    26.5

The global-route stage's rounds took 25 minutes more. Its last global
routes read setup -15.2 ps, hold -27.5 ps and 15 slew pins (the eighth
pass's trial: -35.6 ps, +4.7 ps, 18). The detailed router read 31,324
violations after its first iteration and 7,021 after its second, and
ended with none.

The routed top was extracted in a scratch session with the lane's views
of its first last fix (``flow/common/eco.tcl``'s first step, run alone):

.. code-block:: text

   meas: setup -21.7 hold -6.5 slew 27 cap 0
   u_xbar.u_slice3.u_write1_gate.u_gate/ENA (ICGx5_ASAP7_75t_R)  -21.68 (VIOLATED)
   u_xbar.u_slice1.u_scatter_queue.request[0]$_SDFF_PN0_/D          5.12 (MET)
   u_xbar.u_slice0.sort_in_offset[9]$_DFF_P_/SI        hold        -6.48 (VIOLATED)

One setup endpoint misses, against 249 hold endpoints and setup -37.5 ps
on the eighth pass's routed top. A repair that changes no cell's outline,
such as a threshold-voltage swap, would close it without a second route.
A scratch session on this extraction tried it:

.. code-block:: text

   swap: before   setup -21.7 hold -6.5 slew 27
   swap: 6 slew drivers made faster
   swap: slew     setup -21.7 hold -6.5 slew 19
   swap: setup    setup 5.1 hold -6.5 slew 19

The drivers of the slew misses went one threshold voltage faster, and
``repair_timing -setup`` without buffering, cloning, pin swaps or sizing
down (``-match_cell_footprint``) swapped 3 cells and sized 2 up. A hold
pass that swapped the cell of most setup slack on each hold path one
threshold voltage slower crashed the session (exit 139), as had
``repair_timing -sequence vt_swap`` before ``global_route
-start_incremental``. Hold and 19 slew pins remain, and the trial was not
taken further.

6. Run time
===========

Two trials looked for time on the path of a release run.

Lane placement. The lane's routability-driven placement ran ten
inflation rounds without reaching its target (weighted congestion 1.061
to 1.069), kept 0.17% of inflation, and took 30.5 of the placement
stage's 44 minutes. From the same floorplan, placed without it on 4
threads in a scratch folder, the stage took 10 minutes. Both placements
were then routed globally as the flow does (3 threads each):

.. code-block:: text

   grtest lanebase: pin_access 646 s, global_route 156 s
   grtest lanebase: setup 21.180751681705996 hold -0.397606428538283 slew 30
   grtest lanegpl: pin_access 653 s, global_route 158 s
   grtest lanegpl: setup 22.473800688078068 hold -0.22266216737219316 slew 0

Neither overflowed. Commit 13b18e3 places the lane without the
inflation rounds.

Top placement. A soft blockage held to 40% density in an 8 um band
under each lane's south edge, where the global router's overflow lies
(y 160 to 200 um), shortened the top's first global route from 2,047 to
1,456 seconds, but setup on the global routes before the tree (ideal
clocks) read
-270.5 ps against -184.7 ps, so it was dropped.

Commit 13b18e3 also passes a routed block on without a second detailed
route when its extraction needs no repair. With the stage times of this
pass and the lane's placement without inflation, a release run still
routes the top twice (86 minutes each) and comes to about 7 hours.

7. Lane sign-off
================

``signoff run signoff/bpe_lane.toml -j 15`` ran on the lane's final
database in 11 minutes, beside nothing else but a placement in another
checkout:

.. code-block:: text

   SIGNOFF FAIL bpe_lane (not signed off): 19 passed; failed: gatesim, equiv,
   rtl, structure, crossings, routing, power, ir, parasitics; open: record
   figures: ... die_area_um2=21019 core_area_um2=20379 cell_area_um2=6308.1
   setup_slack_ns=0.020507 hold_slack_ns=0.007646 ...

Passed: lock, placement, size, grid, design, bench, macros, coverage,
electrical, slack, corners, lvs, exceptions, constrained, clocks, sdc,
mutants, drc and goals. Setup +20.5 ps and hold +7.6 ps are met at every
corner and mode, no slew pin misses, and drc passes: the 143 violations
that the detailed router counted in the last fix are not violations of
the kit's deck. ``routing`` fails only on the pending row of the seventh
pass's M4 short, under which nothing fails now.

Eight checks stopped on one fault of this pass's flow. ``insert_buffer``
gives the buffer and its new net the same name (``slew_split10840``),
and the sign-off's netlist reader refuses a cell and a signal of one
name:

.. code-block:: text

   ERROR: Cannot add cell `\slew_split10840' because a signal with the same
   name was already created at .../layout/final.v:44746.7-44746.22!

The same nets read without parasitics (8 of 45,427 loaded nets at each
corner). Commit ec2b486 names the buffers ``slew_split_buf<n>`` and their
nets ``slew_split_net<n>``. To see what the fault hid, a scratch copy of
the lane's final database had its 9 buffers and 9 nets renamed so by an
odb script, and the same sign-off ran on it from a scratch checkout of
commit ec2b486 with the M4 short's pending row taken out (13 minutes on
15 cores):

.. code-block:: text

   SIGNOFF OPEN bpe_lane (not signed off): 28 passed; open: record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=43.03 ... setup_slack_ns=0.020507 hold_slack_ns=0.007646 ...

Every check passed but ``record``, whose figures the release run writes.
This is a check of a hand-edited copy, not a sign-off of the flow's
database: the flow of commit ec2b486 has not built this lane.

8. Open
=======

- The top's repair round, final stage and sign-off did not run on this
  pass's lane.
- A release run from a clean checkout has not run; it is estimated at
  about 7 hours against the 6 asked.
- The lane of this pass is not signed off: its split buffers share their
  nets' names, and the renamed copy of section 7 is no product of the
  flow. Its last fix with the flow of commit ec2b486 was not run.
