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

A session fails when a netlist, SPEF, SDC or Liberty file is missing, when
a cell has no model, when any part (the top or one instance) has a pin
with loads but no parasitics, or when an instance has no path in or no
path out, for setup or for hold. Drivers that reach no load, such as
unread SRAM outputs and the clock tree's dummy loads, are never extracted
and are not counted. ``make flat-timing`` runs every session even after a
failure, lists the failures at the end of the summary and then fails.

``make flat-timing-fault`` runs the slow corner in functional mode on four
bad inputs. Each must fail with its own message. It was run on the
development inputs of section 3.2, and every case was caught.

===================================== ========================================== ========
Case                                  Message                                    Result
===================================== ========================================== ========
Lane SPEF missing                     ``flat: missing input``                    caught
Lane SPEF cut after its first net     ``u_lane0 has 45165 loaded pins without    caught
                                      parasitics``, and likewise in every lane
                                      and the top
Box store SRAM view left out          ``bpe_top does not link``                  caught
``u_lane3`` with every pin left open  ``no boundary path for u_lane3``           caught
===================================== ========================================== ========

3. Results
==========

3.1 Final netlists
------------------

The table below is for the final netlists with their extracted parasitics
and the built clock trees: the lane of commit a52fefc and the top rebuilt
from its clock tree with the flow of commit dd9949c, with no repair after
routing at either level. It gives the worst slack in ps over the four
instances, from ``make flat-timing`` (every session passed its checks).
In shift mode the functional paths have the 10 ns shift clock, so only
the hold columns and the scan paths inside the top count there.

======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
Corner  Mode  In      In      Out     Out     Lane inside  Lane inside  Top inside  Top inside
              setup   hold    setup   hold    setup        hold         setup       hold
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========
slow    func  -117.4  +91.5   -140.9  -128.5  -42.3        +14.4        -241.3      -103.7
slow    shift +8993.8 +111.8  +9365.3 -50.7   +9125.4      +30.3        +623.8      -11.6
fast    func  +228.1  -16.5   +261.8  -120.5  +336.2       +1.6         +150.4      -167.6
fast    shift +9339.2 +23.0   +9626.1 -57.6   +9495.5      +8.2         +759.2      -68.6
typical func  +103.9  +23.8   +112.6  -120.4  +236.6       +6.9         +17.4       -141.3
typical shift +9215.0 +56.2   +9539.5 -55.5   +9380.8      +17.9        +711.9      -46.9
======= ===== ======= ======= ======= ======= ============ ============ =========== ==========

The top's own slacks equal its sign-off figures (setup -241.3 ps at SS,
hold -167.6 ps at FF). The lanes' inside setup of -42.3 ps (``u_lane1``)
is worse than the lane's own sign-off (-28.5 ps), most likely because the
lane's clock pin sees the top's tree there instead of an ideal source;
this was not broken down. Hold out of the lanes fails by up to 128.5 ps
at SS and 120.5 ps at FF. Each instance's worst boundary paths at the
slow corner in functional mode (``build/flat/slow_func.table``) are
below.

::

    instance paths check  slack_ps  startpoint -> endpoint
    u_lane0  in    setup     -45.4  u_xbar.u_slice0.ctrl_q[6] -> u_lane0/ctrl_q_reg[6]
    u_lane0  in    hold      111.8  u_xbar.u_slice0.serve_req_addr[3] -> u_lane0/serve_req_addr_reg[3]
    u_lane0  out   setup    -140.9  u_lane0/u_query.fetch_req_valid -> u_xbar.u_slice0.u_fetch_queue.storage[0].u_gate.u_gate
    u_lane0  out   hold     -128.5  u_lane0/u_query.lookup_req_tag[1] -> u_xbar.u_slice0.u_lookup_queue.storage[0].data[1]
    u_lane1  in    setup      43.3  u_xbar.u_slice0.ctrl_q[6] -> u_lane1/ctrl_q_reg[6]
    u_lane1  in    hold       91.5  u_xbar.u_slice1.sort_in_wr1_addr[1] -> u_lane1/sort_in_wr1_addr_reg[1]
    u_lane1  out   setup     -70.4  u_lane1/u_query.fetch_req_valid -> u_xbar.u_slice1.u_fetch_queue.request[2]
    u_lane1  out   hold      -62.0  u_lane1/u_query.lookup_req_tag[1] -> u_xbar.u_slice1.u_lookup_queue.storage[4].data[1]
    u_lane2  in    setup      -2.1  u_xbar.u_slice3.ctrl_base[0] -> u_lane2/ctrl_base_reg[1]
    u_lane2  in    hold      104.5  u_xbar.u_slice2.box_in_data[63] -> u_lane2/box_in_data_reg[63]
    u_lane2  out   setup     117.0  u_lane2/u_sort.sort_out_lane[1] -> u_xbar.u_slice2.u_scatter_queue.request[2]
    u_lane2  out   hold      -81.9  u_lane2/u_boxes.serve_resp_tag[1] -> u_xbar.u_slice2.response_tag[1]
    u_lane3  in    setup    -117.4  u_xbar.u_slice3.ctrl_base[0] -> u_lane3/ctrl_base_reg[0]
    u_lane3  in    hold      104.5  u_xbar.u_slice3.box_in_data[71] -> u_lane3/box_in_data_reg[71]
    u_lane3  out   setup     151.8  u_lane3/u_sort.sort_out_lane[1] -> u_xbar.u_slice3.u_scatter_queue.request[2]
    u_lane3  out   hold      -47.3  u_lane3/u_boxes.serve_resp_data[52] -> u_xbar.u_slice3.response_data[52]

The paths into ``u_lane2`` and ``u_lane3`` start at slice 3's
``ctrl_base`` flops, one of which synthesis shares between lanes
(``second_pass.rst``, section 4).

3.2 Development runs
--------------------

The development runs used netlists written by ``write_verilog`` (physical
cells left out) from the lane's globally routed database, which has its
clock tree, and from the top's placed database, which has none. Clocks were
therefore ideal in both runs, and the lane's tree and hold buffers were
timed without the skew they were built for. The first run read no
parasitics. The second read SPEF files that OpenROAD wrote from its own
estimate (``estimate_parasitics -global_routing`` for the lane and
``-placement`` for the top, with ``-spef_file``), which exercised the SPEF
reading and the annotation check. Every session of both runs passed its
checks. A session took about 1.5 minutes without parasitics and 2.5 minutes
with them.

The first table gives the development run without parasitics, as worst
slack in ps over the four instances. Every figure is an estimate.

======= ===== ====== ===== ====== ===== ============ ============ =========== ==========
Corner  Mode  In     In    Out    Out   Lane inside  Lane inside  Top inside  Top inside
              setup  hold  setup  hold  setup        hold         setup       hold
======= ===== ====== ===== ====== ===== ============ ============ =========== ==========
slow    func  478.9  97.5  409.6  73.1  104.0        36.8         221.1       26.3
slow    shift 9590.0 119.8 9783.6 73.1  9318.6       36.8         699.9       26.5
fast    func  672.1  43.9  634.7  32.7  461.8        -8.1         515.7       -14.4
fast    shift 9783.2 54.1  9874.3 33.1  9619.6       -8.1         792.0       -14.2
typical func  603.9  65.3  548.8  49.7  335.8        8.3          408.5       0.5
typical shift 9715.1 79.8  9839.4 49.7  9512.6       8.3          753.5       0.7
======= ===== ====== ===== ====== ===== ============ ============ =========== ==========

The second table gives the development run with estimated parasitics in
the same form. Every figure is an estimate.

======= ===== ====== ===== ====== ===== ============ ============ =========== ==========
Corner  Mode  In     In    Out    Out   Lane inside  Lane inside  Top inside  Top inside
              setup  hold  setup  hold  setup        hold         setup       hold
======= ===== ====== ===== ====== ===== ============ ============ =========== ==========
slow    func  161.9  147.4 130.9  82.3  -43.9        39.9         13.8        31.1
slow    shift 9273.0 185.8 9497.0 82.3  9126.2       40.2         622.9       31.1
fast    func  447.8  72.5  473.7  37.6  372.3        14.7         346.4       -12.1
fast    shift 9558.9 84.9  9711.9 37.6  9511.4       15.0         756.9       -12.1
typical func  341.5  102.5 344.4  56.0  221.9        22.5         220.2       3.7
typical shift 9452.6 123.0 9639.5 56.0  9377.0       22.8         702.8       3.7
======= ===== ====== ===== ====== ===== ============ ============ =========== ==========

The boundary slacks of each instance at the slow corner in functional mode,
from the run with estimated parasitics, are listed below in ps.

========= ======== ======= ========= ========
Instance  In setup In hold Out setup Out hold
========= ======== ======= ========= ========
u_lane0   258.6    150.4   130.9     85.8
u_lane1   307.7    147.4   219.5     86.2
u_lane2   213.5    148.6   263.4     88.3
u_lane3   161.9    192.1   166.4     82.3
========= ======== ======= ========= ========

The top's own setup slack of +13.8 ps equals the slack of the top's last
placement, which was timed alone with the same estimate and ideal clocks.
The lane's inside slack of -43.9 ps is a sort SRAM address path through
four hold buffers. It most likely comes from the ideal clocks, which drop
the skew that the lane's tree gives the sort SRAMs and that the hold
buffers were sized for, since the lane's own global-route timing with its
tree gave -0.7 ps. Two boundary paths are worth following in the final
run:

* The worst path into ``u_lane2`` and ``u_lane3`` is the lane reset. One
  register, ``u_xbar.u_slice0.lane_rst_n``, drives ``rst_core_n`` of all
  four lanes across the strip, through 270 ps of placement buffers to
  ``u_lane3``, and the lane adds five hold buffers behind its input.
* The worst path out of ``u_lane0`` starts at ``u_query.fetch_req_valid``,
  whose output also feeds the lane's ``scan_out[8]``, and has 458 ps of
  logic in the fetch queue of ``u_slice0`` after the lane pin.

4. Not run
==========

The default run, with extracted parasitics and propagated clocks, has not
produced figures, because the final netlists and SPEF files do not exist.
Started now, it fails on the missing lane netlist, as it must. The
propagated clock path of the constraints was run once on the development
netlists (slow corner, functional mode, no parasitics) to check that the
mean-arrival port budgets work in ``sta``. It completed, but its slacks
mean nothing on a top without a tree. That session took 5.5 minutes, so
the six sessions of a final run are expected to take well over half an
hour in sequence.

In a flat session the constraints refer the top's port budgets to the
register nearest the mean clock arrival over the lanes' registers as well,
so the top's own port paths can differ slightly from the top's sign-off.
The boundary paths carry no port budget and are not affected.
