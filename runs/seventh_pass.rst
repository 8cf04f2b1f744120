.. ===========================================================================
.. seventh_pass.rst : lane rebudget and rebuild, top fixes at their stages
.. ===========================================================================

====================================================
Seventh pass: lane rebudget, views and repair round
====================================================

1. What changed
===============

The lane was rebudgeted once from the flat timing of the assembled top and
rebuilt from synthesis. The changes of this pass and their reasons are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Port budgets by group in ``flow/bpe_lane/func.sdc`` and
       ``signoff/bpe_lane.toml`` (Lane port budgets, sections 1 and 2)
     - Every port had 533 ps and 0 ps. The lane's worst setup path ran
       from ``sort_in_wr0_entry[3]`` through five hold buffers that the
       0 ps earliest arrival called for, while the flat timing gave the
       inputs 191 ps or more of setup slack at SS.
   * - The lane's views are written with no driving cell on ``clk_core``
       (``::timing_view`` in ``func.sdc``, checked by ``views.tcl``)
     - The BUFx4 driving cell on the clock port added 24.6 ps to every
       clock arrival (a register at 425.8 ps with it and 401.1 ps
       without, on the tree stage's database at SS), and so to every arc
       of the views. ``set_drive 0``, which ``views.tcl`` had used to take
       it off, left 425.8 ps.
   * - Scan ports false in functional mode at both levels; the lane's
       ``flow.sdc`` brings back their hold, as the top's ``tree.sdc``
       does
     - The lane timed ``scan_out[2]`` against the functional output
       budget (-2.2 ps) while the top declared every scan port false in
       that mode. No register reads a scan output in functional mode.
   * - Lane synthesis maps array registers word by word
       (``flow/bpe_lane/synth_words.tcl``, record Lane array registers)
     - The rtl check's random runs differed in cycle 0 from a register
       that held three words under the name of the first.
   * - Repair round: hold repaired on the global routes' parasitics,
       with the setup margin by which they read better than the
       extraction kept free (``flow/common/eco.tcl``)
     - The lane's round of commit d8e9730 inserted hold buffers on nets
       without parasitics, read 0.0 ps of setup and -40.7 ps once routed.
   * - Top nets split at 60 um after placement repair
       (``flow/bpe_top/resize_post.tcl``)
     - The worst slew pins of the top sat on nets of 110 to 115 um behind
       BUFx3 placement buffers (section 4).
   * - Lane detailed route on 14 threads; the top's detailed route waits
       for the lane's repair round; ``make signoff`` in two parallel
       phases
     - Run time of a release run (section 6).

2. Port budgets
===============

The derivation and the figures before the change are in Lane port
budgets. The inputs give the lane 115 to 329 ps more than before, and the
``fetch_req_`` and ``lookup_req_`` outputs tighten to 603 and 582 ps. On
the outputs the top repairs hold, since the slices capture up to 111 ps
after the lane's reference and the lane had only 46 to 151 ps of setup
slack there.

3. Repair round
===============

The round repairs slew and setup on the extracted parasitics as before.
The edits are then routed globally and the resizer moves to the global
routes' parasitics for hold, so every hold buffer is timed with its
wire. The global routes read better than the extraction, as measured on
the routed databases of the sixth pass below, in ps at SS and FF.

=========== ========================= ======= =======
Level       Parasitics                Setup   Hold
=========== ========================= ======= =======
bpe_lane    extracted                 -18.9   -3.9
bpe_lane    global routes             -3.8    +9.8
bpe_top     extracted                 -17.7   -32.0
bpe_top     global routes             -13.1   -13.8
=========== ========================= ======= =======

The setup difference (15 ps on the lane, 5 ps on the top) is kept free
by the hold repair and aimed at by a setup repair after it. The hold
difference at the worst endpoint is no margin for every endpoint: added
to the lane's 10 ps, it put 6,955 endpoints under the margin in a trial
on the lane of commit d8e9730, against 395 without it.

4. Top slew
===========

On the top of commit 5c89015 after its repair round, the worst slew pins
at SS were the loads of long nets behind BUFx3 buffers that placement
repair had inserted:

=============== ========= ================ ======= ====================
Pin             Slew (ps) Net              Loads   Bounding box (um)
=============== ========= ================ ======= ====================
``_57257_/C1``  540.9     ``net12411``     1       114.9
``_57366_/C1``  508.8     ``net12379``     1       110.8
``_57270_/C1``  440.9     ``net12407``     1       114.3
``_35552_/A1``  438.7     ``net13134``     4       104.6
=============== ========= ================ ======= ====================

``net12411`` extracted at 7.76 kOhm and 42.8 fF, where the placement
estimate (32.3 ohm and 0.173 fF per um) gives 3.7 kOhm and 20 fF for its
box. Since the RC of a wire grows with the square of its length, the
resizer's own length limit, set from the estimate, allowed such a net
about twice the length that the extraction would. The placement stage now
splits every net at 60 um. The global-route stage's repair at 1.5 times
the platform's wire RC did not reach these nets either, since 1.5 on each
of R and C is 2.25 on RC.

5. Lane
=======

The lane was rebuilt from synthesis with the new budgets, the word-wise
array registers and the views without the clock driver. Synthesis gave
42,498 cells (42,823 before) and the derived outline came out at
114.048 x 181.44 um, inside the frozen 114.48 x 183.60 um, since
``core_size.tcl`` sizes the die from the synthesized area. The tree stage
inserted 2,169 hold buffers for 1,234 endpoints (658 for 1,224 before,
with 1.5% of area against 1.7%), and global routing read +7.4 ps of setup
with no overflow. The detailed route took 54 minutes on 14 threads (81 on
8 before) with 19 GB at its peak, and left one short on M4 at a pin of
sort SRAM ``u_sort.g_buffer[1].u_buffer_b``.

The repair round read setup -27.1 ps, hold -17.0 ps and 22 slew pins on
the extraction before it, buffered 20 bare ports (setup +8.5 ps), and
repaired hold on 276 endpoints on the global routes' parasitics. Its
full detailed route ran 75 minutes on 8 threads beside the top's global
route and left the same short. The lane's full sign-off run on this
database (``make lane-signoff``) gave the figures below.

=================== ===================== ==========================
Item                Lane of commit        Rebuilt lane
                    d8e9730
=================== ===================== ==========================
Setup, SS           -39.5 ps (16 ends)    +12.0 ps
Setup, TT and FF    met                   +117.9 and +157.1 ps
Output budget       -2.2 ps (scan_out[2]) met
Hold, func          +0.6 ps               -6.9 ps at FF (2 ends),
                                          -0.05 ps at TT
Hold, shift         met                   -16.1 ps at FF (99 ends)
rtl                 random runs differ    proved in full
routing             clean                 1 short (M4)
IR drop             0.69% / 0.79%         0.62% / 0.65%
Port-register skew  23.1 ps at most       23.0 ps at most
Checks passed       23                    26
=================== ===================== ==========================

The shift-mode hold misses were from functional inputs timed with 0 ps
earliest arrival in ``shift.sdc`` while the flow repaired them at the
functional budgets. Shift mode now keeps the functional earliest
arrivals, since the top's earliest arrival does not depend on the period,
and ``signoff --only slack,sdc`` on the same database then read shift
hold equal to func hold (-6.9 ps at FF on 2 endpoints). The two remaining
endpoints are both on ``sort_in_wr0_entry[6]``, which the round's hold
repair on the global routes had left at +8.1 ps. A last-fix stage
(``make lane-fix``, ``flow/common/eco_fix.tcl``) repairs them on the
extraction and routes the lane again. Routing only the 1,848 nets that it
changed, over the other nets' wires with their guides cleared, read
627,468 violations at 30% of the first iteration and was stopped, as the
top's trial of the sixth pass had been, so the stage routes in full.

The last-fix stage read hold -17.6 ps on the flow's constraints (which
time the scan inputs' hold too), repaired 331 endpoints under the 10 ps
margin on the extraction, and routed the lane again in 47 minutes on 14
threads. Extracted after it, on the flow's constraints: setup +12.4 ps,
hold +2.0 ps. The router again left one M4 short at a pin of the same
SRAM (``read_data[15]`` this time, ``read_data[18]`` before), at the
SRAM's west edge. The lane of commit d8e9730, in the frozen outline,
routed clean, and the rebuilt lane's outline is 2.16 um lower and
0.432 um narrower, which moves the SRAMs against the supply straps.
The lane's second full sign-off run, on the database after the last fix,
gave 27 checks passed: setup +12.4 ps at SS and hold +6.9 ps at FF, met
at every corner in both modes (slack, 36 of 36 items), IR drop 0.62% and
0.65%, port-register skew 22.6 ps, 52.8% utilization by the sign-off's
count, 43.0 mW. It failed routing, on the short, and record, since the
figures of the rebuilt lane differ from those recorded for the lane of
commit d8e9730.

6. Top
======

The top was taken again from placement on the rebuilt lane. Placement
repair split 4,612 nets longer than 60 um with 6,303 buffers. The tree
stage ran on the rebuilt lane's route views, and the global-route stage
read the figures below against the top of commit 5c89015 (setup and hold
in ps, slew pins over the limit).

====================================== ====================== ======================
Step                                   Top of commit 5c89015  Rebuilt top
====================================== ====================== ======================
Global routes, before round 1          -99.3 / -22.0 / 338    -59.8 / -22.1 / 78
Round 2, 1.5 times wire RC, before     -334.1 / -64.8 / 1,099 -337.7 / -96.4 / 85
Round 2, after design repair           -293.7 / -64.8 / 20    -239.9 / -96.4 / 14
Round 2, after timing repair           -127.6 / -38.9 / 25    -80.7 / -64.2 / 14
Round 3, last routes, before           -25.9 / -33.7 / 144    -38.4 / -83.5 / 54
Round 3, after its hold repair         -4.5 / +10.0 / 144     -4.0 / +10.0 / 54
Final global routes                    n/a                    -11.1 / -2.2 / 52
====================================== ====================== ======================

The nets split at placement cut the slew pins on the global routes from
144 to 54 after the last round, and from 1,099 to 85 on the repair model
at 1.5 times the wire RC. Setup after the last round's repair is -4.0 ps and hold +10.0 ps, as
on the top of commit 5c89015, and -11.1 ps and -2.2 ps once the nets that
it changed are routed; hold before the last round's repair was worse (-83.5 ps), since
the tree constraints now time the scan inputs' hold and the lane's views
carry the scan arcs. The top has not yet been routed in detail, so its
extracted slew, the scan inputs' hold in shift mode and the flat timing
with the rebuilt lane are still to come.

7. Run time and memory
======================

The stage times of this pass, from the flow's logs (``flow/stage_times.sh``)
and the make logs, are below. The lane's stages ran beside the top's, on
15 cores, with at most 28 GB in use at once.

=================================== ========== ======= ========
Stage                               Threads    Minutes Peak GB
=================================== ========== ======= ========
Lane synthesis                      8          3.5     0.7
Lane floorplan and placement        8          10.5    1.1
Lane tree                           8          4.5     1.5
Lane global route                   8          11.6    2.1
Lane detailed route                 14         54.5    19.0
Lane route views                    8          6       n/a
Lane repair round                   8          83      19
Lane last fix                       14         59      n/a
Top synthesis (same netlist)        8          2.1     0.5
Top floorplan and placement         8          25.5    1.1
Top tree                            8          9.4     1.8
Top global route, first             8          45.9    3.7
Top global-route rounds             8          about 57 n/a
=================================== ========== ======= ========

A release run (``make signoff``) runs the lane through its route views
(about 1.5 hours), then the top's tree, global-route stage, detailed
route, repair round and final stage (about 5 hours by the times of this
and the sixth pass), then the top's sign-off (about 1.5 hours) beside the
project checks. That is about 8 hours, against the 6 hours asked of a
release run. The top's two global routes from scratch (36 minutes each,
resistance-aware) and its repair round's full detailed route (66 minutes
in the sixth pass) are the largest parts; routing only the changed nets
over kept wires failed at both levels, as recorded above.
