.. ===========================================================================
.. flat_timing.rst : flat timing of the top across the lane boundaries
.. ===========================================================================

===================================
Flat timing across lane boundaries
===================================

1. Method
=========

The top's sign-off times each lane by its Liberty model, so it sees no path
inside a lane and trusts the model at the boundary. Flat timing reads the
lane's and the top's final netlists together in OpenSTA and times every
path of the four lane instances and the strip as one design.
``make flat-timing`` runs one ``sta`` session for each corner and mode, with
the script ``flow/flat_timing.tcl``. Each session reads the kit's Liberty for
its corner (SS, FF or TT, for the LVT, RVT and SLVT flavors in use) and then
the typical views of the three SRAMs, which the mode's SDC derates by 10%.
It reads the lane's netlist, then the top's, and links ``bpe_top`` with no
black box, so that every cell, clock gates included, must find a model. The
top's SPEF is read at the top, and the lane's SPEF is read once for each
instance with ``read_spef -path``. The SDC is the top's own
``flow/bpe_top/func.sdc`` or ``shift.sdc``, with the clock tree marked as
built, so that the clocks propagate through the top's tree and the lanes'.

Shift mode holds the scan enable at 1. On an ICG cell, that makes the
condition of one of its conditional clock arcs true, and OpenSTA then
disables the unconditional arc, the only one that passes the rising edge,
so every gated register would be left without a clock. The script
therefore sets the SE pins of the clock gates (146 on the top) to an
unknown value before it reads the SDC. The constant stops at those pins,
the gates keep all their arcs, and every other pin keeps the mode's
constants, so no path of the mode is dropped. Each register and SRAM must
then have a clock arrival, or the session fails.

Start and end points are registers, SRAMs and clock gates. Each path is
counted in one of the groups below by the part that holds its start and
its end.

=============== ============================== ==============================
Group           Start point                    End point
=============== ============================== ==============================
in              top                            lane, through a lane input
out             lane                           top, through a lane output
inside (lane)   lane                           same lane
inside (top)    top                            top
=============== ============================== ==============================

The worst setup and hold path of each group is written in full to
``build/flat/CORNER_MODE.rpt``, with the clock trees expanded and the lane
pins shown, and ``build/flat/summary.txt`` gives every slack with its start
and end point, by instance. The inputs can be changed on the make command
line with the variables below.

======================= ===================================== ===========================
Variable                Default                               Use
======================= ===================================== ===========================
``TOP_NETLIST``         the top's ``6_final.v``               top netlist
``LANE_NETLIST``        the lane's ``6_final.v``              lane netlist
``TOP_SPEF_<corner>``   the top's ``6_final.spef``            top parasitics
``LANE_SPEF_<corner>``  the lane's ``6_final.spef``           parasitics of every lane
``FLAT_CORNERS``        ``slow fast typical``                 corners run
``FLAT_PARASITICS``     ``extracted``                         ``none`` reads no SPEF
``FLAT_CLOCKS``         ``propagated``                        ``ideal`` for a top without
                                                              a tree
======================= ===================================== ===========================

The kit has one set of extraction rules, so one SPEF a level serves every
corner. ``FLAT_PARASITICS=none`` and ``FLAT_CLOCKS=ideal`` exist only for
development runs. A result with either is marked as such in the report and
the summary.

2. Checks
=========

A session fails when a netlist, SPEF, SDC or Liberty file is missing, when a
cell has no model, when any part (the top or one instance) has a pin with
loads but no parasitics, when an instance has no path in or no path out, for
setup or for hold, and when the worst setup or hold slack of any part or of
any lane port group is negative. Each negative slack gives its own failure
line with the part or group, the check and the slack. Drivers that reach no
load, such as unread SRAM outputs and the clock tree's dummy loads, are
never extracted and are not counted. ``make flat-timing`` runs every session
even after a failure, lists the failures at the end of the summary and then
fails.

``make flat-timing-fault`` runs the slow corner in functional mode on eight
bad inputs. Each must fail with its own message. It was last run in the
fourteenth pass on the final databases of lane-final-5 and top-final-6,
and every case was caught.

===================================== ========================================== ========
Case                                  Message                                    Result
===================================== ========================================== ========
Lane SPEF missing                     ``flat: missing input``                    caught
Lane SPEF cut after its first net     ``loaded pins without parasitics``, in     caught
                                      every lane and the top
Box store SRAM view left out          ``bpe_top does not link``                  caught
``u_lane3`` with every pin left open  ``no boundary path for u_lane3``           caught
``u_lane3``'s clock 400 ps late       ``u_lane3`` fails the meeting              caught
Slice 3 renamed in the top netlist    ``no slice register matching``             caught
Register port clocks held at 0        ``registers without a clock arrival``      caught
Lane output net with 1000 times its   ``u_lane0 out setup slack -``, and no      caught
capacitance (``fetch_req_valid``)     failure of another kind
===================================== ========================================== ========

3. Results
==========

3.1 The fourteenth pass
-----------------------

The table below is for the final netlists and extractions of the
fourteenth pass (lane-final-5 and top-final-6, commit 46cef45), from the
``make flat-timing`` of its ``make signoff``. It gives the worst slack in
ps over the four instances. Every session passed.

======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
Corner  Mode  In      In      Out     Out     Lane inside  Lane inside  Top inside  Top inside
              setup   hold    setup   hold    setup        hold         setup       hold
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
slow    func  +156.5  +112.1  +19.6   +14.5   +16.5        +26.4        +1.0        +9.4
slow    shift +9267.6 +112.1  +9130.7 +14.5   +9127.6      +26.4        +653.0      +9.4
fast    func  +468.7  +23.7   +347.5  +6.3    +340.7       +9.0         +276.4      +6.3
fast    shift +9579.8 +23.7   +9458.6 +6.3    +9451.8      +9.0         +774.5      +6.3
typical func  +354.1  +60.6   +236.7  +13.8   +225.8       +16.7        +180.2      +7.1
typical shift +9465.2 +60.6   +9347.8 +13.8   +9336.9      +16.7        +728.8      +7.1
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========

The top's own slacks equal its sign-off figures (setup +1.0 ps at SS,
hold +6.3 ps at FF). The lanes' inside figures equal the lane's sign-off
setup (+16.3 ps alone, +16.5 ps flat) and hold (+9.0 ps both). The
meeting of each lane's port and slice registers at SS in func mode is
+1.3, -7.0, +2.1 and -5.3 ps for lanes 0 to 3 (limit 30), and each lane
port group's worst slack is in the budget record (Lane port budgets,
section 3).

3.2 The sixth pass
------------------

The table below is for the final netlists of the sixth pass with their
extracted parasitics and the built clock trees: the lane of commit
9462b08 after its repair round, and the top of the fifth pass (rebuilt
from synthesis with the flow of commit dd398f0) after its own repair
round of commit 5c89015. It gives the worst slack in ps over the four
instances, from ``make flat-timing`` with the script of this document
(all six sessions ran to the end, 7 to 9 minutes each, beside the
top's sign-off run). In shift mode the functional paths have the 10 ns
shift clock, so only the hold columns and the scan paths count there.

======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
Corner  Mode  In      In      Out     Out     Lane inside  Lane inside  Top inside  Top inside
              setup   hold    setup   hold    setup        hold         setup       hold
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
slow    func  +194.8  +104.4  +28.4   -3.6    +6.9         +28.2        +1.8        +27.6
slow    shift +9305.9 +104.4  +9139.6 -3.6    +9118.0      +28.2        +627.7      +27.6
fast    func  +501.6  +29.9   +319.8  -5.3    +336.9       +7.8         +254.9      -1.3
fast    shift +9612.7 +29.9   +9430.9 -5.3    +9448.0      +7.8         +761.9      -1.3
typical func  +394.5  +59.3   +219.0  -3.9    +253.1       +16.5        +187.1      +14.4
typical shift +9505.6 +59.3   +9330.1 -3.9    +9364.2      +16.5        +714.4      +14.4
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========

The top's own slacks equal its sign-off figures in func mode (setup
passes, hold -1.3 ps at FF). Hold in shift mode equals hold in func mode
at every corner here, since the top's shift misses at sign-off start at
the scan_in ports, which this script does not time (it counts paths
between registers, SRAMs and clock gates). The worst boundary hold paths
run out of the lanes' sort units into the slices' count and read data
registers (-5.3 ps at FF), and every boundary setup path meets. Before
the repair round (fifth pass, final databases of commit 334fc2e) the
same table read top setup -11.7 ps, top hold -32.0 ps and boundary hold
-11.9 ps; on the fourth-pass top it read -81.3 ps of boundary setup and
-127.0 ps of boundary hold.

The meeting of each lane's port registers with its slice's registers,
slice mean less port mean in ps, is below. The limit of 30 ps is judged at
SS in func mode. Shift mode gives the same figures.

========= ====== ====== ======= =========
Lane      SS     FF     TT      Result
========= ====== ====== ======= =========
u_lane0   8.7    -4.6   0.4     pass
u_lane1   14.6   -7.3   0.4     pass
u_lane2   16.0   -3.8   3.2     pass
u_lane3   5.2    -19.2  -11.0   pass
========= ====== ====== ======= =========

On the fourth-pass top lane 1 failed at 75.9 ps: slice 1's clock gates
hung on branches of the top's tree whose nets the global router had
detoured (Fifth pass, section 4). The rebuilt top routes every clock net
resistance-aware, and all four lanes meet, before its repair round (8.6,
14.6, 16.1 and 5.0 ps) and after it.

The lane rebuilt in the sixth pass (commit d8e9730) has not been timed
flat: the top has not yet been built on it.

In a flat session the constraints refer the top's port budgets to the
register nearest the mean clock arrival over the lanes' registers as well,
so the top's own port paths can differ slightly from the top's sign-off.
The boundary paths carry no port budget and are not affected.
