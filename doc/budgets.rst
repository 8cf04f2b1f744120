.. ===========================================================================
.. budgets.rst : lane port budgets and their derivation
.. ===========================================================================

=================
Lane port budgets
=================

1. Budgets
==========

The lane is hardened once and placed four times, so one constraint set
(``flow/bpe_lane/func.sdc``) must hold for every instance. Each port group
has two figures, in ps on ``clk_core``, counted from the mean clock arrival
at the lane's registers, which the constraints take as their reference
(``at_mean_arrival``):

* latest: the latest arrival of an input, or the setup requirement of an
  output, which is the time that the top takes outside the lane;
* earliest: the earliest arrival of an input, or the hold requirement of
  an output.

Shift mode keeps 2.5 ns and 0 for every port (``shift.sdc``). In
functional mode the scan ports carry no data, at either level, and their
paths are false. The sign-off configuration (``signoff/bpe_lane.toml``)
holds the same figures by group.

The budgets before and after the change are given in the table below.

================ === ====== ====== ======== ======== ================================
Group            Dir Latest Latest Earliest Earliest Reason
                     before after  before   after
================ === ====== ====== ======== ======== ================================
``ctrl_``        in  533    418    0        1        measured
``sort_in_``     in  533    266    0        1        measured
``box_in_``      in  533    296    0        8        measured
``serve_req_``   in  533    363    0        3        measured
``lookup_resp_`` in  533    383    0        23       measured
``rst_core_n``   in  533    204    0        3        measured
``sort_out_``    out 533    421    0        0        latest measured, hold in the top
``fetch_req_``   out 533    603    0        0        latest measured, hold in the top
``serve_resp_``  out 533    432    0        0        latest measured, hold in the top
``lookup_req_``  out 533    582    0        0        latest measured, hold in the top
``pair_``        out 533    367    0        0        latest measured, hold in the top
``scan_in``      in  533    533    0        0        false in functional mode
``scan_out``     out 533    533    0        0        false in functional mode
================ === ====== ====== ======== ======== ================================

The inputs give the lane 115 to 329 ps more than before. Two output groups
tighten: the top needs 603 ps after ``fetch_req_`` and 582 ps after
``lookup_req_``, against the 533 ps that the lane used to leave it.

2. Derivation
=============

The old budgets gave every port 533 ps and 0 ps, 60% of the period to the
top on both sides. The new ones come from the flat timing of the
assembled top (Flat timing across lane boundaries, section 1), which
times every instance with both netlists and their extracted parasitics,
and from the same lane timed alone under the old budgets. For each group,
the worst flat slack through its ports over the four instances is set
against the lane's own slack through the same ports. The difference is
what the old budget was off by, with derates, clock trees and the
reconvergence credit counted as the flat run counts them:

* latest = old latest - (flat setup slack - lane setup slack), at SS;
* earliest = old earliest + (flat hold slack - lane hold slack), at FF.

Each is then widened by its margin, 30 ps for setup and 15 ps for hold.
The setup margin is one clock uncertainty. The hold margin covers the 4 to
6 ps by which hold inside a block read worse flat than alone, and leaves
the rest to the top's own repair. ``make port-budgets`` prints the
derivation (``flow/port_budgets.py``) from the flat tables of
``make flat-timing`` and the lane-alone tables of ``make lane-ports``.

The derivation was run on the final netlists of the top of commit 5c89015
and the lane of commit d8e9730, with their extracted parasitics. Its
output is below, in ps; "equal" is the budget at which the lane alone
would read the flat slack.

================ ===== ====== ======== ===== ===== === ====== ===
Group            Check Corner Instance Flat  Lane  Old Equal  New
================ ===== ====== ======== ===== ===== === ====== ===
``ctrl_``        setup SS     u_lane3  233.9 88.1  533 387.2  418
``ctrl_``        hold  FF     u_lane2  26.8  10.4  0   16.4   1
``sort_in_``     setup SS     u_lane0  259.2 -37.9 533 235.9  266
``sort_in_``     hold  FF     u_lane1  28.7  12.3  0   16.4   1
``box_in_``      setup SS     u_lane3  276.9 9.8   533 265.9  296
``box_in_``      hold  FF     u_lane3  27.2  4.0   0   23.2   8
``serve_req_``   setup SS     u_lane1  278.3 78.3  533 333.0  363
``serve_req_``   hold  FF     u_lane0  32.9  14.8  0   18.1   3
``lookup_resp_`` setup SS     u_lane3  191.5 11.5  533 353.0  383
``lookup_resp_`` hold  FF     u_lane2  54.7  16.7  0   38.0   23
``rst_core_n``   setup SS     u_lane3  406.5 46.6  533 173.1  204
``rst_core_n``   hold  FF     u_lane1  41.3  22.4  0   18.9   3
``sort_out_``    setup SS     u_lane1  188.0 45.8  533 390.8  421
``sort_out_``    hold  SS     u_lane3  -4.5  106.5 0   -111.0 0
``fetch_req_``   setup SS     u_lane0  48.4  88.1  533 572.7  603
``fetch_req_``   hold  SS     u_lane3  25.7  101.0 0   -75.3  0
``serve_resp_``  setup SS     u_lane3  261.3 130.2 533 401.9  432
``serve_resp_``  hold  SS     u_lane1  7.8   94.5  0   -86.7  0
``lookup_req_``  setup SS     u_lane1  132.1 150.6 533 551.5  582
``lookup_req_``  hold  SS     u_lane0  27.8  95.4  0   -67.6  0
``pair_``        setup SS     u_lane3  323.6 126.8 533 336.2  367
``pair_``        hold  SS     u_lane1  22.5  106.6 0   -84.1  0
================ ===== ====== ======== ===== ===== === ====== ===

Hold is repaired on the side that has the time. On the inputs the top has
it: their flat setup slack is 191 ps or more at SS, while the lane alone
had -37.9 to 88.1 ps, partly because five hold buffers sat on
``sort_in_wr0_entry[3]`` for a 0 ps earliest arrival. The earliest
arrivals are therefore the measured ones, and any further hold delay
belongs to the top. On the outputs the top's slice registers capture up
to 111 ps after the lane's reference, which the lane could meet only with
its outputs delayed by as much, out of 46 to 151 ps of setup slack. The
outputs' earliest figure therefore stays at 0, and the top repairs their
hold against the lane's timing views, whose clock-to-output arcs now carry
no driving cell on the clock port (they had carried 24.6 ps, which hid
part of those misses from the top's repair).

3. Flat slack by instance
=========================

The worst flat slack through each group before the change, in ps, is
below: setup at SS and hold at FF in functional mode, on the same
netlists as section 2.

================ === ===== ===== ===== ===== ===== ===== ===== =====
Group            Dir Setup Setup Setup Setup Hold  Hold  Hold  Hold
                     lane0 lane1 lane2 lane3 lane0 lane1 lane2 lane3
================ === ===== ===== ===== ===== ===== ===== ===== =====
``ctrl_``        in  338.0 321.7 378.3 233.9 50.2  44.0  26.8  30.8
``sort_in_``     in  259.2 329.1 351.3 322.9 50.0  28.7  39.1  37.4
``box_in_``      in  358.5 323.4 372.3 276.9 42.1  45.6  39.5  27.2
``serve_req_``   in  452.5 278.3 421.6 416.5 32.9  101.7 41.7  36.1
``lookup_resp_`` in  233.4 296.8 265.7 191.5 70.7  65.0  54.7  62.8
``rst_core_n``   in  411.9 426.3 421.1 406.5 62.2  41.3  47.9  56.1
``sort_out_``    out 244.8 188.0 197.6 245.7 5.4   -5.4  -1.9  -0.5
``fetch_req_``   out 48.4  96.7  294.7 285.5 141.3 63.0  25.7  17.9
``serve_resp_``  out 359.7 329.8 388.9 261.3 10.7  2.2   6.5   26.4
``lookup_req_``  out 292.6 132.1 337.1 294.8 8.3   88.2  20.1  41.3
``pair_``        out 364.9 411.0 472.5 323.6 30.6  14.8  15.2  27.5
================ === ===== ===== ===== ===== ===== ===== ===== =====

The same figures for the fourteenth pass are below, the worst of each
group over every corner and mode, from ``make flat-timing`` on the final
netlists and extractions of both levels (run record Fourteenth pass,
section 4), as ``flow/flat_groups.py`` prints them from its summary.
Every group meets in every instance, and every session passed.

================ === ===== ===== ===== ===== ===== ===== ===== =====
Group            Dir Setup Setup Setup Setup Hold  Hold  Hold  Hold
                     lane0 lane1 lane2 lane3 lane0 lane1 lane2 lane3
================ === ===== ===== ===== ===== ===== ===== ===== =====
``ctrl_``        in  279.7 272.7 323.9 229.5 47.0  24.4  41.4  60.2
``sort_in_``     in  195.4 385.8 309.9 330.7 37.9  25.7  37.2  33.8
``sort_out_``    out 297.8 149.2 149.4 241.8 9.7   14.2  13.0  11.7
``box_in_``      in  273.7 265.7 292.7 207.0 45.3  41.6  28.7  31.6
``fetch_req_``   out 19.6  87.6  341.7 338.7 171.5 90.6  35.3  17.5
``serve_req_``   in  427.9 306.8 429.1 388.2 36.0  52.4  25.2  43.1
``serve_resp_``  out 355.7 435.6 334.5 216.0 6.3   13.4  17.1  20.9
``lookup_req_``  out 173.7 63.8  208.7 239.2 35.3  106.5 24.6  39.8
``lookup_resp_`` in  156.5 328.0 348.5 331.7 38.5  35.7  32.9  45.6
``pair_``        out 454.2 363.5 453.8 328.5 40.7  37.9  7.1   37.6
``rst_core_n``   in  465.1 454.2 444.0 446.3 29.9  23.7  45.9  34.5
================ === ===== ===== ===== ===== ===== ===== ===== =====

The scan groups have no functional path. After closure, each group must
read zero or more in every instance at every corner and mode, which
``make flat-timing`` checks by group (its summary, section "Worst slack
of the boundary paths through each group of lane ports").
