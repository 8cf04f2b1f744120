.. ===========================================================================
.. fourteenth_pass.rst : top setup closed by swaps, both levels signed off
.. ===========================================================================

=====================================================================
Fourteenth pass: top setup closed by swaps, both levels signed off
=====================================================================

1. What ran
===========

The thirteenth pass's release run (commit bf502da, with the core reset
mend of the body port) signed off the lane and left the top's repair
round 12.6 ps short of setup. This pass adds one stage after the top's
repair round, ``top-swap`` (commit 46cef45, section 2), and runs ``make
signoff SIGNOFF_ARGS=--record`` again in the same clone and build folder,
moved to that commit (section 3).

Every layout stage checks the content of its inputs against the stamp
that it wrote (``flow/common/stage.sh``). From bf502da to 46cef45 the
flow's files that changed are ``flow/route.mk``, the new script, and the
flat timing and scan enable scripts, which feed no layout stage. No input
of a stage before ``top-swap`` changed, so those stages were
kept from the thirteenth pass's run, and ``top-swap`` and the top's final
stage ran anew. The sign-off of both levels, the flat timing, the scan
flush, the four-state simulation and the target checks all ran in this
one ``make signoff``.

2. The top's last swaps
=======================

The top's repair round repairs on its extraction and its own estimate,
then removes every wire and routes the whole block again. On the
thirteenth pass the round reached setup +10.3 ps before that route and
read -12.6 ps on the extraction after it, on five endpoints (TNS
-19.6 ps), all but one from one register:

.. code-block:: text

   u_xbar.u_slice2.u_scatter_queue.request[7]  ->  u_xbar.u_slice3.u_scatter_queue.request[5]   -12.6 ps (SS)
   clock-to-output 60.0 ps (SDFHx4, LVT), then 21 stages, all SLVT, with about 185 ps of
   wire delay across the crossbar between slice 2 and slice 3

The swaps of the repair round (``vt_swap_setup``) make the slowest stage
of a failing path one threshold voltage faster. They count no delay for
the launching register's own stage, so that the logic after it is
preferred, and here every stage of the logic was already SLVT: the
passes found nothing to swap. A trial on that database made the
launching register SLVT, which took this path past zero and the block's
worst slack from -12.6 to -0.2 ps (on a path from slice 1); making
three clock buffers on each of the two leaf branches slower or faster
moved it by 0.1 ps or less, so the clock was left alone.

``flow/common/eco_last_swap.tcl`` runs the swap passes again on the
repair round's database and its extraction, and makes the launching
register of each path still failing one step faster. The register's
output also feeds its scan chain, whose hold slack is small, so each such
swap is timed and undone where the register's output would keep less
than the inside-level hold margin plus 1 ps, or the level would miss its
hold floor at the lane pins. A swap keeps every wire (the kit draws the
three threshold voltages with one outline), so no route follows. In the
run:

.. code-block:: text

   last_swap: before    setup    -12.6 ps  hold      6.3 ps  boundary hold     18.2 ps  slew 0  cap 0
   last_swap: pass 1, 1 setup stages faster
   last_swap: u_xbar.u_slice2.u_scatter_queue.request[7]$_SDFF_PN0_ to SDFHx4_ASAP7_75t_SL, its output's hold 7.7 ps
   last_swap: pass 1, 1 launching registers faster
   last_swap: after     setup      1.0 ps  hold      6.3 ps  boundary hold     18.2 ps  slew 0  cap 0
   last_swap: met with 2 swaps

The script repeats the hold-state procedures of ``eco_swap.tcl``, which
runs the same passes before the round (``duplicates`` lists the pair).
Moving both onto one file changes an input of both levels' repair rounds,
so it waits for a run that redoes them.

3. The run
==========

``make signoff SIGNOFF_ARGS=--record LANE_SIGNOFF_JOBS=6`` started at
04:08 (times of day, 29 December).

.. code-block:: text

   step                                                    end
   every stage through the top's repair round              kept (stamps)
   bpe_top  top-swap: 2 swaps, setup +1.0 ps               04:12
   bpe_top  final stage, GDS                               04:16
   bpe_lane sign-off, 6 cores: SIGNOFF PASS, 28 passed     04:33
   fourstate: PASS, no control output unknown after reset  04:33
   make flat-timing: every session passed                  04:52
   scan-sim-final: PASS, every chain returned its stream   04:53
   bpe_top  sign-off, 11 cores: SIGNOFF PASS, 29 passed    05:53
   make targets: PASS                                      05:54

The whole run took 1 h 46 min. No step failed, and ``make signoff``
printed no failure line.

3.1 Sign-off figures
--------------------

From the reports of the two sign-off runs (``report.json`` of each), and
``runs/signoff.csv``, which ``--record`` wrote:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bpe_lane``
     - ``bpe_top``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack, worst over corners and modes
     - +16.3 ps
     - +1.0 ps (SS, func, the path of section 2)
   * - Hold slack, worst
     - +9.0 ps
     - +6.3 ps (FF, ``u_ingest.store_data[90]`` to the scan input of
       ``u_pairs.pair_count[16]``)
   * - Output paths of the top, SS and FF
     - n/a
     - setup +162.9 ps (``body_ready``, from the core reset
       synchronizer through the new gate of the thirteenth pass), hold
       +51.2 ps (``reg_rdata[30]``, FF)
   * - Slew and capacitance
     - no pin over
     - no pin over; worst slew 319 ps against 320
       (``u_xbar.u_slice1.box_in_data[74]/D``, SS)
   * - Clock-pin slew, TT
     - 27.2 ps (limit 60)
     - 38.8 ps (limit 60)
   * - Port skew, worst corner and mode
     - 32.9 ps (FF; limit 44.4)
     - 28.8 ps (``clk_core``, shift, SS); 19.6 ps in func (limit 44.4)
   * - Mean clock arrival, ``clk_core``, SS / TT / FF
     - 316.7 / 241.7 / 200.2 ps
     - 650.7 / 498.5 / 412.9 ps (``clk_reg`` 79.2 / 59.0 / 48.2 ps)
   * - Static IR drop at 0.7 V (estimate, abstract SRAM models)
     - VDD 0.58% (4.06 mV), VSS 0.54% (3.75 mV); share 1.0%
     - VDD 1.47% (10.3 mV), VSS 1.89% (13.2 mV); share 2.0%
   * - Power, workload at TT (estimate)
     - 43.0 mW
     - 243.1 mW, the four lanes included
   * - Placed cells, utilization
     - 44,889, 52.0%
     - 58,760 of its own, 59.3% (SRAM and lane area counted)
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Bench, coverage, mutants
     - pass; lines and branches 100%; 28 of 30 and 20 of 20
     - pass; lines 99.55%, branches 99.43%; 28 of 30 and 20 of 20

The top's hold at the scan input of ``u_pairs.pair_count[16]`` and its
setup of +1.0 ps are the margins that bind. Its VSS drop is 1.89% of the
2.0% share, up from 1.39% on the eleventh pass's top: the worst point lies
at the root of the ``clk_core`` register tree (``clkbuf_4_1_0``, at
106.0, 28.1 um), under the strip. The sum over both levels, which ``make
targets`` checks, is 2.048% (VDD) and 2.422% (VSS) against 3%.

3.2 The project's checks
------------------------

.. code-block:: text

   target  utilization  52.03%                                   52% +-0.5            PASS
   target  channels     widest 8.640 um                          <= 10 um             PASS
   target  slvt         9.52% (lane 10.08%, top 7.80%)           <= 32% of cells      PASS
   target  ir_drop      VDD 2.048%, VSS 2.422%                   <= 3% a rail         PASS
   target  scan         longest lane 351, top 350                <= 400 flops a chain PASS
   target  bands        lane 0, top 0 M6 shapes                  no lane or top M6    PASS
   target  fourstate    control outputs after reset              none unknown         PASS
   scan-sim: PASS, every chain of bpe_lane and bpe_top returned its stream
   fourstate: PASS, no control output of bpe_top or bpe_lane was unknown after reset

After the run, ``make scan-enable``, ``make pin-map`` and
``flow/clock_figures.sh`` ran on the same final databases for the
integration notes; their tables are given there (sections 2, 5.2 and 8).
``make handoff`` wrote the hand-off views from them at commit 09dc7af,
which changes no layout input after 46cef45, and passed (26 files; its
manifest records no uncommitted change). ``make flat-timing-fault`` on
the same final databases caught all eight cases; in the slow net case
every lane's ``fetch_req_`` group failed on setup alone (-713.7 to
-941.9 ps).

4. Flat timing
==============

``make flat-timing`` on the final netlists and extractions of both levels
passed every session (three corners, two modes). The worst slacks:

.. list-table::
   :header-rows: 1

   * - Part
     - Setup (ps)
     - Hold (ps)
   * - Top, inside
     - +1.0 (SS, func; the path of section 2)
     - +6.3 (FF, ``u_ingest.store_data[90]`` to the scan input of
       ``u_pairs.pair_count[16]``)
   * - Lanes, inside
     - +16.5 (``u_lane0``, SS, func)
     - +9.0 (``u_lane0``, FF, func)
   * - Into the lanes
     - +156.5 (``u_lane0``, SS, func)
     - +23.7 (``u_lane1``, FF, func)
   * - Out of the lanes
     - +19.6 (``u_lane0`` ``fetch_req_``, SS, func)
     - +6.3 (``u_lane0`` ``serve_resp_``, FF, func)

Each lane's port registers and its slice's registers meet within 30 ps
at SS in func mode (slice mean less port mean -7.0 to +2.1 ps). The port
groups of every instance are in the budget record (Lane port budgets,
section 3).

5. Not done
===========

* No ``make signoff`` has run at commit 46cef45 from an empty build
  folder, which the requirements ask before the design counts as signed
  off. This pass's run kept the thirteenth pass's stages by their
  stamps, whose inputs are the same at both commits; a run from empty
  would take the thirteenth pass's 6 h 6 min to the top's final stage
  plus the swaps and the top's sign-off (1 h 20 min), more than
  the six hours of a session.
* The top closes with little margin: setup +1.0 ps at SS and a data-pin
  slew of 319 ps against 320.
* ``flow/common/eco_last_swap.tcl`` repeats the hold-state procedures of
  ``eco_swap.tcl`` (section 2).
* The scan enable stays untimed in every mode (integration notes,
  section 8).
