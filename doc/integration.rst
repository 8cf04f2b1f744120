.. ===========================================================================
.. integration.rst : placing bpe_top in a cluster
.. ===========================================================================

=====================================
Orthoclase-BPE integration notes
=====================================

1. Design
=========

Orthoclase-BPE (``bpe_top``) is the broad-phase collision engine of one
cluster. It is a hard block in ASAP7 with four instances of the lane
partition ``bpe_lane`` in a row along its north edge and a strip of shared
logic below them. Every signal port is on the south edge. The block routes
its signals up to M7, carries its supply mesh on M8 and M9 and takes its
supplies from bump points on M9. Three horizontal bands of M6 cross the row
from the west edge to the east edge and are left to the cluster's buses.

The function, the ports and the registers are specified in the
specification (Orthoclase-BPE specification) and the interface description
(Orthoclase-BPE interface). These notes give what the cluster needs to place
the block, feed it, clock it, reset it, meet its port budgets and test it.

Section 10 gives the state of sign-off and what is open. Every measured
figure names the run that made it, and most stand in tables so that they
can be replaced in place. Figures come from the fourteenth pass, whose
``make signoff`` signed off both levels, wherever it measured them. Both
levels stand on the frozen outlines of section 2.1. The runs are listed
below as rows of the run table (Implementation runs).

Both levels were built in one build folder by ``make signoff`` from a
clean checkout of commit bf502da (thirteenth pass). The fourteenth pass
moved that checkout to commit 46cef45, which adds the top's last swap
stage, and ran ``make signoff`` again: every stage whose inputs had not
changed was kept by its content stamp, the top's swap and final stages
ran anew, and both levels' sign-off and the project's checks ran on the
result. No input of a kept stage differs between the two commits, so
both levels are the product of the flow of commit 46cef45.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - What it is
   * - lane-route-7
     - bf502da
     - ``bpe_lane``
     - Lane from synthesis through detailed route (Thirteenth pass,
       section 5)
   * - lane-eco-7
     - bf502da
     - ``bpe_lane``
     - Repair round of lane-route-7, in full (Thirteenth pass, section 5.1)
   * - lane-fix-6
     - bf502da
     - ``bpe_lane``
     - Last fix of lane-eco-7 (Thirteenth pass, section 5.1)
   * - lane-final-5
     - bf502da, sign-off 46cef45
     - ``bpe_lane``
     - Final stage of lane-fix-6 and its final views; full sign-off run
       at 46cef45, SIGNOFF PASS with 28 checks passed (Fourteenth pass,
       section 3)
   * - top-route-9
     - bf502da
     - ``bpe_top``
     - Top from synthesis through detailed route, its tree on the
       tree-stage views and its global-route rounds on the route views of
       lane-route-7 (Thirteenth pass, section 5.2)
   * - top-eco-5
     - bf502da
     - ``bpe_top``
     - Repair round of top-route-9 on the final views of lane-final-5, in
       full (Thirteenth pass, section 5.2)
   * - top-final-6
     - 46cef45
     - ``bpe_top``
     - Last swaps on top-eco-5, final stage, and full sign-off run with the
       lane of lane-final-5 (Fourteenth pass, sections 2 and 3)
   * - checks
     - 46cef45
     - both
     - ``make flat-timing``, ``make targets``, ``make scan-sim-final`` and
       ``make fourstate`` on the final databases of top-final-6 and
       lane-final-5 (Fourteenth pass, sections 3 and 4)

The generated tables of sections 2.1, 2.2, 4.1, 5.2 and 8 were written
again for these notes from the same final databases at commit 46cef45,
each by the command that its section names.

2. Outlines and pins
====================

2.1 Outlines
------------

The outlines were frozen with the RTL at commit 48b0ef7 and stand as
die-area goals in the locked limits of each level. Their derivation is in
the run record Outlines of the levels. The figures are given below.

============ ================= ================= ============== =====================
Level        Die (um)          Core (um)         Die area (um2) Die-area goal (um2)
============ ================= ================= ============== =====================
``bpe_lane`` 114.48 x 183.60   112.32 x 181.44   21,018.5       at most 21,019
``bpe_top``  483.84 x 382.32   483.84 x 381.24   184,981.7      at most 184,982
============ ================= ================= ============== =====================

The sign-off runs of lane-final-5 and top-final-6 measured these die
areas, and their goals checks passed them.

The top's core reaches the north, east and west edges of the die. Only the
south edge keeps a margin of 1.08 um. The four lanes stand upright (R0) in
one row with channels of 8.64 um, and the strip below them is 198.72 um
tall. The placement of the lanes in the top's final database of top-final-6
is given below, in the top's coordinates, as generated by ``make pin-map``
(section 2.2).

=========== ======== =========== ================ ================
Instance    Master   Orientation Lower left (um)  Upper right (um)
=========== ======== =========== ================ ================
``u_lane0`` bpe_lane R0          0.000, 198.720   114.480, 382.320
``u_lane1`` bpe_lane R0          123.120, 198.720 237.600, 382.320
``u_lane2`` bpe_lane R0          246.240, 198.720 360.720, 382.320
``u_lane3`` bpe_lane R0          369.360, 198.720 483.840, 382.320
=========== ======== =========== ================ ================

2.2 Pin maps
------------

Every signal port of both levels lies on the south edge of its die. The pin
script (``flow/common/pins.tcl``, called by ``flow/bpe_top/pins.tcl`` and
``flow/bpe_lane/pins.tcl``) places the ports group by group from west to
east, in dictionary order of their names within a group, and leaves empty
slots between groups (8 at the top, 4 in the lane). Consecutive pins
alternate between M3 and M5, each on the nearest track of its layer. An M3
pin is 0.018 x 0.2 um and an M5 pin 0.024 x 0.2 um. Within a group the
top's 500 ports are 0.889 um apart and the lane's 754 ports 0.139 um apart.

The tables of this section were generated by ``make pin-map``
(``flow/common/pin_map.tcl``), run at commit 46cef45 on the final databases
of top-final-6 and lane-final-5. The script finds the
groups from the gaps between pins, so a group is named by its ports and not
taken from the pin script. Coordinates are the pin centers along the edge.
Each table is the same as the one generated from the eleventh pass's final
databases (top-final-5 with lane-final-3).

The top's ports are grouped as below. The body stream sits under the box
store and the ingest logic, the pair stream under the pair merge, and the
register port and the test ports at the two ends.

===================================================== ===== ===== ====================== ============== =============
Group                                                 Ports Edge  Layers                 First pin (um) Last pin (um)
===================================================== ===== ===== ====================== ============== =============
``reg_*``                                             79    south M3 and M5, alternating 2.457          71.757
``clk_reg``, ``rst_reg_n``                            2     south M3 and M5, alternating 79.740         80.649
``body_*``                                            131   south M3 and M5, alternating 88.620         204.156
``clk_core``, ``rst_core_n``                          2     south M3 and M5, alternating 212.157        213.036
``pair_*``                                            66    south M3 and M5, alternating 221.049        278.796
``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` 220   south M3 and M5, alternating 286.785        481.404
===================================================== ===== ===== ====================== ============== =============

The lane's ports face the strip. They are grouped as below, in the lane's
own coordinates. In the top, a lane's pins lie at y = 198.72 um, shifted
east by the lane's lower-left x in the table of section 2.1. Every lane has
the same order.

===================================================== ===== ===== ====================== ============== =============
Group                                                 Ports Edge  Layers                 First pin (um) Last pin (um)
===================================================== ===== ===== ====================== ============== =============
``ctrl_*``                                            40    south M3 and M5, alternating 1.665          7.068
``sort_in_*``                                         87    south M3 and M5, alternating 7.785          19.773
``sort_out_*``                                        71    south M3 and M5, alternating 20.460         30.252
``box_in_*``                                          143   south M3 and M5, alternating 30.933         50.769
``fetch_req_*``                                       16    south M3 and M5, alternating 51.468         53.541
``serve_req_*``                                       16    south M3 and M5, alternating 54.252         56.349
``serve_resp_*``                                      135   south M3 and M5, alternating 57.036         75.708
``lookup_req_*``                                      14    south M3 and M5, alternating 76.437         78.252
``lookup_resp_*``                                     132   south M3 and M5, alternating 78.921         97.212
``pair_*``                                            56    south M3 and M5, alternating 97.893         105.564
``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` 42    south M3 and M5, alternating 106.281        111.996
``clk_core``, ``rst_core_n``                          2     south M3 and M5, alternating 112.689        112.812
===================================================== ===== ===== ====================== ============== =============

The lane ports stay inside ``bpe_top``, since every one is registered on
both sides of the boundary in the top, and the cluster connects to none of
them.

3. Reserved M6 bands
====================

One third of the lane's M6 tracks is left to cluster buses that cross the
row. It is three horizontal bands, each a ninth of the lane's height,
centered in the three thirds of the lane, with edges midway between M6
tracks (``flow/common/bands.tcl``). The lane's M6 tracks have a pitch of
0.064 um, so the bands hold 955 of the lane's 2,869 M6 tracks. The bands are
given below, with the coordinates and tracks that ``make targets`` (commit
46cef45) reports on the final databases of lane-final-5 and top-final-6.

====== ================== ================== =========== =========
Band   Lane y (um)        Top y (um)         Height (um) M6 tracks
====== ================== ================== =========== =========
Low    20.400 to 40.752   219.120 to 239.472 20.352      318
Middle 81.584 to 101.936  280.304 to 300.656 20.352      318
High   142.768 to 163.184 341.488 to 361.904 20.416      319
====== ================== ================== =========== =========

In the lane, the bands are M6 routing blockages, the lane's M6 supply
straps stop at them, and the lane's abstract leaves M6 open there. The top
blocks M6 over the same heights from its west edge to its east edge, so the
bands run through the four lanes and the three channels alike, and it
removes the rows of the channels that meet a band, so no cell of the top
stands in a band. A cluster bus can therefore cross the top on M6 in a band,
entering at the west edge and leaving at the east edge. It makes no via in a
band, since M5 below belongs to the lanes and the strip, and M7 above holds
the top's signals and straps. M8 and M9 carry the top's supply mesh, so the
bands are the only routing that the top leaves to the cluster.

The bands are clear in the final databases of the fourteenth pass. On
lane-final-5 and top-final-6, ``make targets`` found no M6 wire, via to or
from M6, supply shape or pin shape of either level in a band, an M6
blockage over the whole width of the top's die in each band, and no M6
rectangle in a band of the lane's abstract. That check does not read the
M6 shapes of placed cells and lanes. An OpenROAD session on the final
databases of the tenth pass (lane-final-3 with top-final-4, an older top)
found none of those in a band and found them outside the bands. It has not
been run on the databases of the eleventh pass or later.

4. Supply
=========

4.1 Bumps and supply pins
-------------------------

The top takes VDD and VSS from bump points on M9 at a 50 um pitch on each
rail (``flow/bpe_top/bumps.tcl``). The VDD bumps stand at (25 + 50i,
25 + 50j) um and the VSS bumps half a pitch further in both directions, at
(50 + 50i, 50 + 50j) um, which gives 80 VDD and 63 VSS bumps over the die.
Each bump is modeled for the IR-drop analysis by five points 3 um apart on
the M9 strap of its net nearest the bump center, which a 16 um pad covers.
The 400 VDD and 315 VSS points stand in the top's sign-off configuration
(``signoff/bpe_top.toml``), written by ``make top-bumps`` from the floorplan
of the fifth pass. The drops of section 4.3 hold for bumps at these
positions, and a cluster bump map that differs needs the analysis run again
with its own points.

The supply pins of the top's final database are given below, generated by
``make pin-map`` from top-final-6. The M9 straps are the pins that the bumps
land on. The other shapes are stubs where the rails and straps meet the die
edge.

=== ===== ========= ====== ========= ========== =========== ====================
Net Layer Kind      Shapes Direction Width (um) Length (um) Centers
=== ===== ========= ====== ========= ========== =========== ====================
VDD M1    edge stub 728
VDD M2    edge stub 728
VDD M6    edge stub 74
VDD M7    edge stub 212
VDD M8    edge stub 90
VDD M9    strap     58     vertical  1.600      381.258     x = 7.000 to 482.000
VSS M1    edge stub 730
VSS M2    edge stub 730
VSS M6    edge stub 74
VSS M7    edge stub 212
VSS M8    edge stub 92
VSS M9    strap     58     vertical  1.600      381.258     x = 5.000 to 480.000
=== ===== ========= ====== ========= ========== =========== ====================

The lane's supply pins are its M6 straps, which the top's M7 straps meet.
They are given below, generated the same way from lane-final-5.

=== ===== ===== ====== ========== ========== =========== ====================
Net Layer Kind  Shapes Direction  Width (um) Length (um) Centers
=== ===== ===== ====== ========== ========== =========== ====================
VDD M6    strap 23     horizontal 0.288      112.320     y = 1.977 to 180.177
VSS M6    strap 23     horizontal 0.288      112.320     y = 1.593 to 179.793
=== ===== ===== ====== ========== ========== =========== ====================

4.2 Strap layers
----------------

The grids of both levels are given below (``flow/bpe_top/pdn.tcl`` and
``flow/bpe_lane/pdn.tcl``). Widths and pitches are in um. A pitch holds one
strap of each net, except on M8 and M9, which hold three of each net in
every 25 um.

============ ======== =================================== ===== ======== ==========
Level        Layer    Where                               Width Pitch    Direction
============ ======== =================================== ===== ======== ==========
``bpe_top``  M1, M2   Rails along the rows                0.018 0.54     horizontal
``bpe_top``  M5       Strip                               0.12  5.4      vertical
``bpe_top``  M6       Strip                               0.288 5.4      horizontal
``bpe_top``  M7       Whole die                           0.544 10.8     vertical
``bpe_top``  M7       Over each lane, joined to M6 and M8 0.544 2.16     vertical
``bpe_top``  M8       Whole die                           1.6   25       horizontal
``bpe_top``  M9       Whole die, pins                     1.6   25       vertical
``bpe_top``  M5       Over the strip's SRAMs              0.12  2.16     vertical
``bpe_lane`` M1, M2   Rails along the rows                0.018 0.54     horizontal
``bpe_lane`` M5       Whole core                          0.12  3.6      vertical
``bpe_lane`` M6       Outside the bands, pins             0.288 5.4      horizontal
``bpe_lane`` M5       Over the lane's SRAMs               0.12  2.16     vertical
============ ======== =================================== ===== ======== ==========

4.3 Static IR drop
------------------

The requirements allow 3% per rail. The drops of the two levels add, so the
limit is split as 2.0% for the top and 1.0% for the lane, and each level's
share stands in its locked limits. The sign-off's ir check runs the
analysis at 0.7 V, the supply of the typical corner, and gives each drop as
a percentage of it. The drops that it measured are given below. They rest
on the requirements' counted SRAM powers (1.5 mW per 256x32, 3 mW per
256x128, 4 mW per 2048x39) and the activity of the workload run, so they
are estimates.

============ ===== ================ =============== =========================================================
Level        Share VDD              VSS             Run
============ ===== ================ =============== =========================================================
``bpe_lane`` 1.0%  0.58% (4.06 mV)  0.54% (3.75 mV) Sign-off of lane-final-5 (46cef45)
``bpe_top``  2.0%  1.47% (10.3 mV)  1.89% (13.2 mV) Sign-off of top-final-6 (46cef45)
Sum          3.0%  2.048%           2.422%          ``make targets`` (46cef45), top-final-6 with lane-final-5
============ ===== ================ =============== =========================================================

Taken against the 0.63 V of the slow corner, the drops are 0.64% and 0.60%
in the lane, 1.63% and 2.10% in the top, and 2.28% and 2.69% in all.

The top's worst VSS point lies at the root of its ``clk_core`` register
tree (``clkbuf_4_1_0_clk_core_regs``, at 106.0, 28.1 um, under the
strip), and its worst VDD point in ``u_lane2``. The top's VSS drop is
1.89% of its 2.0% share, so little is left for a cluster bump map with
fewer or further VSS bumps than section 4.1 assumes.

The power behind these drops is given below, from the same sign-off runs
on the workload activity (``test=workload``, seed 1) at the typical
corner, and is an estimate for the same reason. The top's figure includes
its four lanes.

============ ================== ==================================
Level        Power (mW)         Run
============ ================== ==================================
``bpe_lane`` 43.0 (estimate)    Sign-off of lane-final-5 (46cef45)
``bpe_top``  243.1 (estimate)   Sign-off of top-final-6 (46cef45)
============ ================== ==================================

Taken at the 0.63 V of the slow corner, the top's 243.1 mW is about 386 mA
a rail (estimate), which the cluster's bumps must carry.

5. Clocks
=========

5.1 Clocks at the ports
-----------------------

Both clocks come from the cluster and are asynchronous to each other. Their
periods by mode are given below. The clock uncertainty is 30 ps for setup
and 8 ps for hold in every mode.

============ ============ ============ ==============================================
Clock        ``func``     ``shift``    Use
============ ============ ============ ==============================================
``clk_core`` 888.89 ps    10 ns        Every lane register and the top's core logic
``clk_reg``  5 ns         10 ns        The register port front end and scan chain 108
============ ============ ============ ==============================================

5.2 Insertion delay
-------------------

The table below gives the mean clock arrival at the registers of each level
at each corner and the mean arrival at the lane's port registers, which the
lane's timing views give as their clock tree path. The port budgets of
section 7 count from the top's mean arrival. The table was generated by
``flow/clock_figures.sh`` at commit 46cef45. It runs
``flow/clock_figures.tcl`` in one single-threaded sta session a level and
corner, on the final netlist and extraction of top-final-6 and of
lane-final-5 with each level's functional constraints and, for the top,
the final views of lane-final-5. Its last two rows are the clock tree
paths of the final views of lane-final-5 and of the route views of
lane-route-7.

================================================== ======= ======= ======= =================
Figure                                             SS (ps) TT (ps) FF (ps) Read from
================================================== ======= ======= ======= =================
Top, ``clk_core``, mean over its registers         650.6   498.5   412.8   sta session, top
Top, ``clk_reg``, mean over its registers          79.2    59.0    48.2    sta session, top
Lane, mean over all its registers                  316.7   241.7   200.3   sta session, lane
Lane, mean over its port registers                 336.9   262.4   221.6   sta session, lane
Lane, mean over its port registers (views)         313.7   249.3   213.1   Final views
Lane counted by the top's tree and balance (views) 313.9   249.5   213.4   Route views
================================================== ======= ======= ======= =================

The sessions agree with the sign-off runs within 0.2 ps. The sign-off of
top-final-6 reads a mean of 650.7, 498.5 and 412.9 ps for ``clk_core`` and
79.2, 59.0 and 48.2 ps for ``clk_reg``, and the sign-off of lane-final-5
reads 316.7, 241.7 and 200.2 ps.

The views count from the lane's clock pin, driven by an ideal source, and
were written by the view script with the lane's extraction and its
functional constraints, over the lane's 680 port registers. The lane's
sessions, like its sign-off, drive its clock port through a
``BUFx4_ASAP7_75t_R``, as the lane's constraints do, which puts its port
registers 23.2 ps later at SS than the views count them. The top's tree
read the tree-stage views of lane-route-7 (section 5.3), its global-route
rounds the route views of lane-route-7, and its repair round, last swaps
and sign-off (top-eco-5, top-final-6) the final views of lane-final-5.
The route and final views give clock tree paths within 0.3 ps of each
other.

The arrival of ``clk_core`` at each lane's clock pin inside the top is
given below, generated by the same command from the same sessions on
top-final-6. A lane's port registers see this arrival plus the clock tree
path of its view.

=========== ======= ======= =======
Lane        SS (ps) TT (ps) FF (ps)
=========== ======= ======= =======
``u_lane0`` 378.6   291.6   242.2
``u_lane1`` 390.3   303.0   253.4
``u_lane2`` 375.6   288.4   239.2
``u_lane3`` 375.6   292.9   245.4
=========== ======= ======= =======

5.3 How the top counts each lane
--------------------------------

The top's clock tree treats each lane's ``clk_core`` pin as a sink whose
delay is the clock tree path of the lane's timing view. The view script
(``flow/common/views.tcl``) sets that path, at each corner, to the mean late
arrival of the lane's port registers, which launch or capture through a pin
other than the clock and scan pins. The mean over all the lane's registers
would not serve, since the port registers arrive 18.5 to 20.8 ps after it
(final views of lane-final-5) and the top must meet the port registers.

The flow builds the top's tree and first global route on the views of
the lane's tree stage, whose clock wires are estimated on M5 as the tree
builder laid them (``lane-views-tree`` in ``flow/route.mk``), and the
global-route rounds on the route views, so that the top's tree need not
wait for the lane's detailed route. On the tree stage of lane-route-7
those views give the port registers a mean arrival of 324.3 ps at SS,
10.4 ps over its route views; the global-route rounds rebalance the top
on the route views.

The flat timing measures where each lane's port registers and its slice's
registers meet, as the slice mean less the port mean. The limit of 30 ps is
judged at SS in ``func`` mode. Its figures are given below, as ``make
flat-timing`` (commit 46cef45) reports them in ``func`` mode on the final
databases of top-final-6 and lane-final-5. A negative figure means that
the slice's registers are clocked before the lane's port registers.

========= ======= ======= ======= ======
Lane      SS (ps) TT (ps) FF (ps) Result
========= ======= ======= ======= ======
u_lane0   1.3     -9.4    -15.5   pass
u_lane1   -7.0    -18.2   -24.4   pass
u_lane2   2.1     -9.1    -15.5   pass
u_lane3   -5.3    -17.9   -24.2   pass
========= ======= ======= ======= ======

Every lane lies within 25 ps at every corner. Every boundary path meets
setup and hold in that flat timing at every corner and mode (worst setup
+19.6 ps, ``u_lane0`` ``fetch_req_``, SS; worst hold +6.3 ps, ``u_lane0``
``serve_resp_``, FF), and each lane port group's figures are in the
budget record (Lane port budgets, section 3).

Within each level the port registers stay near the mean arrival. The
sign-off's port-skew check, at SS in ``func`` mode, is given below.

============ ============ ============== =============== ========== ==================================
Level        Clock        Port registers Worst skew (ps) Limit (ps) Run
============ ============ ============== =============== ========== ==================================
``bpe_lane`` ``clk_core`` 680            27.9            44.4       Sign-off of lane-final-5 (46cef45)
``bpe_top``  ``clk_core`` 245            19.6            44.4       Sign-off of top-final-6 (46cef45)
``bpe_top``  ``clk_reg``  80             1.6             250        Sign-off of top-final-6 (46cef45)
============ ============ ============== =============== ========== ==================================

6. Resets
=========

Both resets are active low and reset the flops synchronously. Each enters
its domain through a two-stage synchronizer, so the cluster may assert and
release it at any time, and the ports carry no budget. The SDC bounds the
wire from each reset port to its first stage to one period of its clock
(888.89 ps and 5 ns). The minimum lengths and what each reset clears are
specified in the interface description, section Resets, which governs. The
lengths are shown below with the synchronizers of the RTL and what the
cluster must hold.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Synchronizers
     - What the cluster must hold
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Two stages in the top (``u_core_reset_sync``), a register at the
       top's lane port, two stages in each lane (``u_reset_sync``), and one
       gate latch cycle for gated flops, seven cycles to the last lane flop
     - ``clk_core`` running. ``scan_en`` and ``test_mode`` low, since a
       scan flop with ``scan_en`` high takes its scan input and not the
       reset. ``body_ready`` and ``pair_valid`` stay low, so no stream
       transfer takes place, and a register request waits and completes
       once after the reset.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - Two stages in ``clk_reg`` (``u_front_reset_sync``), then two in
       ``clk_core`` for the core half of the crossing
       (``u_crossing_reset_sync``)
     - ``clk_reg`` and ``clk_core`` both running, since the core half of
       the crossing is reset in ``clk_core``. ``scan_en`` and ``test_mode``
       low. ``reg_req`` low before the reset ends if ``reg_ack`` had risen,
       since a request still high then is taken as a new one.

At power-up both resets must be applied, and ``rst_reg_n`` must end no later
than ``rst_core_n``. After a core reset ``body_ready`` rises at the tenth
rising edge of ``clk_core`` after ``rst_core_n`` is sampled high, so the
first body of a frame can be sent then. A core reset abandons the frame in
flight, and no summary beat is sent for it. A register reset alone leaves
the core and its frame running. The outcome of every reset that meets a
transfer is given in the interface description, section Requests that
meet.

7. Port budgets
===============

The cluster must meet the budgets below at the top's ports
(``flow/bpe_top/func.sdc`` and ``flow/bpe_top/shift.sdc``). An input delay
is the time the cluster takes to bring the data to the port, and an output
delay the time it needs after the port up to its capturing register. Both
count from the top's mean clock arrival at its registers (section 5.2),
through the sign-off's ``at_mean_arrival``. A cluster register clocked
earlier or later than that mean moves its budget by the difference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, max and min
     - Output delay, max and min
     - Left to the top
   * - ``body_valid``, ``body_data``, ``body_last``, ``body_ready``
     - ``clk_core``
     - ``func``
     - 445 ps, 0
     - 445 ps, 0
     - 443.9 ps
   * - ``pair_ready``, ``pair_valid``, ``pair_data``
     - ``clk_core``
     - ``func``
     - 355 ps, 0
     - 355 ps, 0
     - 533.9 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - ``func``
     - 2.5 ns, 0
     - 2.5 ns, 0
     - 2.5 ns
   * - Every port above, and ``scan_in`` and ``scan_out`` (chain 108 on
       ``clk_reg``, every other chain on ``clk_core``)
     - as named
     - ``shift``
     - 2.5 ns, 0
     - 2.5 ns, 0
     - 7.5 ns

The body and pair budgets are the requirements' figures, set for an
integrator across the cluster. The top was closed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output in both
modes, so the cluster's drivers must be at least that strong and its loads
no larger. ``scan_en`` and ``test_mode`` are held constant in each mode (low
in ``func``, high in ``shift``), so neither is timed in any mode. The scan
enable's tree to the SE pins and the clock gates' test enables is an open
item, and its delay is given in section 8. In ``func`` mode nothing
is captured from ``scan_in`` and ``scan_out`` carries no data, so their
paths are false there. The resets are covered in section 6.

In the sign-off of top-final-6 (46cef45) every path of the top meets
setup and hold in both modes at all three corners, so every port budget
above is met. The worst output paths have +162.9 ps of setup slack
(``body_ready``, SS, ``func``) and +51.2 ps of hold slack (``reg_rdata``, FF).

8. Scan chains
==============

Every flop is a scan flop, and the block has 109 chains. The lane's 20
chains pass straight through the top to its ports, the top's own
``clk_core`` chains take ports 80 to 107, and port 108 is the top's
``clk_reg`` chain (``SCAN_CHAINS`` in ``flow/bpe_top/config.mk`` and
``flow/bpe_lane/config.mk``). The chains are stitched by placement after
global placement (``flow/common/scan_stitch.tcl``), one clock each, and the
top regroups its own chains by clock leaf after the tree
(``flow/bpe_top/restitch.tcl``). No chain mixes clocks, crosses a partition
boundary or ends on a synchronizer's first stage, and each holds at most
400 flops.

The chains by port are given below, as ``make scan-sim-final`` (commit
46cef45) reports them on the final databases of top-final-6 and
lane-final-5. Its flush returned every chain's stream over 600 shift
cycles with no failure, and ``make targets`` counts the same number of
flops in each chain on the same databases. A chain that inverts returns its stream inverted.

.. list-table::
   :header-rows: 1

   * - Ports ``scan_in``, ``scan_out``
     - Chains of
     - Clock
     - Chains
     - Flops a chain
     - Chains that invert
   * - ``[20l+19:20l]``, l = 0 to 3
     - ``u_lane<l>``, lane chains 0 to 19
     - ``clk_core``
     - 80
     - 349 to 351
     - Lane chains 2, 7, 12, 17 and 19
   * - ``[107:80]``
     - ``bpe_top``
     - ``clk_core``
     - 28
     - 347 to 350
     - All but 81, 84, 87, 90, 91, 93, 97, 100, 103 and 106
   * - ``[108]``
     - ``bpe_top``
     - ``clk_reg``
     - 1
     - 84
     - None

The block holds 37,800 scan flops, 6,997 in each lane and 9,812 in the
top, as the same checks count them on the chains. The sign-off runs of
lane-final-5 and top-final-6 count the same 6,997 and 9,812 registers. In
``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns, so the tester must drive ``clk_reg`` as well as ``clk_core``. The
scan order is held in the final netlists only, and no scan-order file is
written.

No sign-off mode times ``scan_en``, so the tester must allow for its tree.
Its delay from the top's port is given below, from ``make scan-enable``
(``flow/scan_enable.tcl``) with the port switching at 0 through a
``BUFx4_ASAP7_75t_R``, on the final databases of lane-final-5 and
top-final-6 (commit 46cef45). A lane flop's enable
arrives after the top's delay to the lane pin and the lane's own delay.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Count
     - SS, ps
     - FF, ps
   * - ``bpe_top``
     - SE of the top's scan flops
     - 9,812
     - 98.0 to 2,824.3
     - 60.5 to 1,687.2
   * - ``bpe_top``
     - SE of the top's clock gates
     - 138
     - 417.1 to 2,372.3
     - 279.8 to 1,457.7
   * - ``bpe_top``
     - ``scan_en`` of the four lanes
     - 4
     - 965.7 to 2,824.6
     - 604.7 to 1,687.5
   * - ``bpe_lane``
     - SE of the lane's scan flops, from the lane pin
     - 6,997
     - 123.7 to 2,703.0
     - 72.0 to 1,600.1
   * - ``bpe_lane``
     - SE of the lane's clock gates, from the lane pin
     - 2
     - 728.2 to 927.4
     - 454.8 to 594.9

The latest enable thus reaches a lane flop about 5.5 ns after the port at
SS. With the 2.5 ns input budget of ``shift`` mode that leaves about 2 ns
of the 10 ns shift period, before setup and clock latency, which no check
confirms. The earliest enable arrives 60.5 ps after the port at FF.

9. Frame time
=============

The frame time on the sustained workload is given below. The workload run
of the testbench (``+test=workload``) streams back-to-back frames of 2,048
bodies at half a body per cell (a 16 x 16 x 16 cell world, extents up to one
cell) with no gap between bodies and ``pair_ready`` always high, and reports
the longest frame from its first body to its summary beat. The figures rest
on the abstract SRAM models of the RTL and the performance model, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Longest frame, testbench
     - 10,047 cycles (estimate)
     - ``test=workload``, seed 1, on the RTL of commit bf502da, in the
       sign-off runs of lane-final-5 and top-final-6 (46cef45)
   * - The same at 888.89 ps
     - 8.93 us (estimate)
     - Derived from the row above
   * - Longest frame, testbench, seeds 2 to 10
     - 10,041 to 10,350 cycles (estimate)
     - ``test=workload``, seeds 2 to 10, outside the sign-off runs, with
       the testbench of commit fa92319 on the RTL frozen at commit 48b0ef7
   * - Frame, performance model at ``GROUP_SIZE`` = 4
     - 10,135 cycles (estimate)
     - ``python3 model/bpe_perf.py``, seed 1 (First synthesis and the query
       group width, section 1)
   * - Limit
     - 16,000 cycles
     - Requirements

One frame is in flight at a time. ``body_ready`` stays low from the frame's
last body until its summary beat has left, so the cluster sends the next
frame after the summary beat. A stalled pair stream or gaps in the body
stream lengthen the frame.

The first row holds for the two frames of seed 1. Other seeds draw other
frames of the same statistics, which took up to 3.0% longer. From commit
bf98374 on, the workload run of seed 1 fails when its longest frame lies
more than 1% from the first row, so a change that moves the frame time
fails the testbench until the row is measured again. The testbench holds
the figure as ``FRAME_DATASHEET_CYCLES`` (``tb/bpe_tb.sv``), and the row
and that parameter are changed together.

10. Open items
==============

Both levels read SIGNOFF PASS. One ``make signoff`` at commit 46cef45 read
SIGNOFF PASS at the lane (28 checks passed, lane-final-5) and at the top
(29 checks passed, top-final-6), and ``make flat-timing``, ``make
scan-sim-final``, ``make fourstate`` and ``make targets`` passed on the
same databases (run record Fourteenth pass). It ran in the build folder of
the thirteenth pass's ``make signoff`` of commit bf502da from a clean
checkout, and kept the stages whose inputs had not changed (section 1).
``make handoff`` then wrote the hand-off views from the same final
databases and its checks passed (26 files); its manifest records commit
09dc7af with no uncommitted change, a commit that changes no layout
input after 46cef45. No miss is held in the pending list of the sign-off
configuration.

The following are open.

* No ``make signoff`` of commit 46cef45 has run from an empty build
  folder, which the requirements ask before the design counts as signed
  off. The stages kept from the thirteenth pass have the same inputs at
  both commits.
* The top closes with little margin: setup +1.0 ps at SS, hold +6.3 ps at
  FF, one data pin at 319 ps of slew against 320, and a VSS drop of 1.89%
  against its 2.0% share (section 4.3).
* The M6 shapes of placed cells and lanes in the bands were last read on
  the tenth pass's top, top-final-4 (section 3).
* The scan enable is timed in no mode, so its tree to the SE pins and
  the clock gates' test enables is unchecked (section 8 gives its delay).
* No scan-order file is written (section 8).
