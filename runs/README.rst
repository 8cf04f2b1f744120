.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

====================
Implementation runs
====================

1. Run table
============

Each row is one run of a level, at 888.89 ps at the slow corner with scan
flops, clock gates, 5% derates and 30 ps setup uncertainty. Placement
timing uses the placer's parasitic estimate, and the SRAMs have only a
typical view, so every figure is an estimate until extraction. Hold is
given from the clock-tree stage on, overflow from global routing on, and
DRC from detailed routing on. Design area counts every instance, SRAMs
and lanes included, and utilization is taken over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Design area (um2)
     - Utilization
   * - lane-place-1
     - 8e63373
     - bpe_lane
     - Detailed placement
     - +48.5
     - 0
     - n/a
     - n/a
     - n/a
     - 10,155
     - 50%
   * - top-place-1
     - 8e63373
     - bpe_top
     - Detailed placement
     - -126.5
     - -11,410
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-place-2
     - 1d1d84b
     - bpe_top
     - Detailed placement
     - +1.3
     - 0
     - n/a
     - n/a
     - n/a
     - 106,636
     - 58%
   * - top-place-3
     - 6f99299
     - bpe_top
     - Detailed placement
     - +13.8
     - 0
     - n/a
     - n/a
     - n/a
     - 106,645
     - 57.8%
   * - lane-cts-1
     - b6b2d1b
     - bpe_lane
     - Clock tree
     - -10.7
     - -42.3
     - +9.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - lane-grt-1
     - b6b2d1b
     - bpe_lane
     - Global route
     - -0.7
     - -1.4
     - +4.3
     - 0
     - n/a
     - 10,604
     - 52.0%
   * - lane-route-1
     - b6b2d1b
     - bpe_lane
     - Detailed route, stopped after two iterations
     - n/a
     - n/a
     - n/a
     - 0
     - 1,506
     - 10,604
     - 52.0%
   * - lane-route-2
     - 292d3ac
     - bpe_lane
     - Detailed route, from lane-grt-1
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 10,525
     - 52.0%
   * - lane-final-1
     - a52fefc
     - bpe_lane
     - Final, GDS and full sign-off (extracted, SS and FF)
     - -28.5
     - -161.2
     - +1.6
     - 0
     - 0
     - 10,525
     - 52.0%
   * - top-place-4
     - a52fefc
     - bpe_top
     - Detailed placement at density 0.30
     - -2.6
     - -4.2
     - n/a
     - n/a
     - n/a
     - 106,697
     - 58%
   * - top-cts-2
     - 900744c
     - bpe_top
     - Clock tree, chains regrouped, repair at SS and FF
     - -37.3
     - -74.9
     - +5.7
     - n/a
     - n/a
     - 107,407
     - 58%
   * - top-grt-2
     - 9e92919
     - bpe_top
     - Global route, no repair
     - -263.7
     - -29,013.7
     - n/a
     - 0
     - n/a
     - 107,959
     - 59%
   * - top-route-1
     - 9e92919
     - bpe_top
     - Detailed route and final stage, flow's report
     - -262.3
     - -31,068
     - n/a
     - 0
     - 0
     - 107,959
     - 59%

   * - top-cts-7
     - dd9949c
     - bpe_top
     - Clock tree, re-stitch mended, clock balance, repair
     - -1.2
     - -1.2
     - +6.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-5
     - dd9949c
     - bpe_top
     - Global route, no repair
     - -319.1
     - -40,700
     - -194.7
     - 0
     - n/a
     - n/a
     - n/a
   * - top-route-2
     - dd9949c
     - bpe_top
     - Detailed route and final stage, flow's report
     - -241.3
     - -32,636
     - -166.2
     - 0
     - 1
     - 107,904
     - 58%
   * - top-cts-8
     - 04678bc
     - bpe_top
     - Clock tree of the resynthesized top (slice registers kept, band
       rows removed), 5,943 hold buffers
     - +1.2
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-8
     - 04678bc
     - bpe_top
     - Global route, two balance rounds, port buffers and repair; the
       figures are the second round's on its own parasitics, where the
       nets that it changed have none
     - -17.7
     - -135
     - -61.0
     - 0
     - n/a
     - n/a
     - n/a
   * - top-route-3
     - 403470c
     - bpe_top
     - Detailed route and final stage, flow's report
     - -248.7
     - -47,499
     - n/a
     - 0
     - 0
     - 108,313
     - 59%

   * - lane-eco-1
     - 9462b08
     - bpe_lane
     - Repair round on the routed lane and a full detailed route, 0
       violations; extracted after the round
     - -10.7
     - n/a
     - +5.0
     - n/a
     - 0
     - n/a
     - n/a
   * - top-cts-9
     - 9462b08
     - bpe_top
     - Clock tree with ICGx5 gates and split leaves; tree-stage figures
       not read, the balance set 350 chain buffers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-9
     - 9462b08
     - bpe_top
     - Global route, two balance rounds, two repair rounds on placement
       parasitics; figures from the final global routes' SPEF
     - -131.6
     - n/a
     - -161.6
     - 0
     - n/a
     - n/a
     - n/a

   * - top-route-4
     - 9462b08
     - bpe_top
     - Detailed route (94 min, 14 threads) and final stage, flow's report
     - -125.6
     - -8,467
     - -167.1
     - 0
     - 0
     - 109,134
     - 59%

   * - top-synth-6
     - 7dabcab
     - bpe_top
     - Synthesis with the keep hook reaching the queue grants: 37,556
       cells, 9,812 flops, 60,936 um2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-place-6
     - 7dabcab
     - bpe_top
     - Floorplan with three M8 and M9 strap pairs a pitch and M7 straps
       over the lanes, detailed placement; timing not read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 106,701
     - 58%
   * - top-cts-10
     - 7dabcab
     - bpe_top
     - Clock tree: 142 of 934 leaves split, 197 chain buffers; tree-stage
       figures not read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,457
     - 58%
   * - top-grt-10
     - dd398f0
     - bpe_top
     - Resistance-aware global route, balance, repair on placement
       parasitics at 1.5 times the wire RC, balance and hold repair on
       the last routes; figures from the final global routes' SPEF
     - -13.1
     - n/a
     - -13.8
     - 0
     - n/a
     - n/a
     - n/a

   * - top-route-5
     - dd398f0
     - bpe_top
     - Detailed route (70 min, 14 threads) and final stage, flow's report
     - -11.7
     - -248
     - -31.7
     - 0
     - 0
     - 109,031
     - 59%
   * - top-eco-1
     - 5c89015
     - bpe_top
     - Repair round on the routed top of top-route-5 (535 buffers) and a
       full detailed route (66 min, 14 threads), 0 violations; extracted
       after the round, both corners
     - -3.2
     - n/a
     - -1.3
     - n/a
     - 0
     - 109,070
     - 59%
   * - lane-grt-2
     - d8e9730
     - bpe_lane
     - Floorplan to global route with M5 straps at 3.6 um and the SRAM
       clock branch; port registers -19.8 to +20.3 ps about their mean
     - -0.9
     - n/a
     - +23.1
     - 0
     - n/a
     - n/a
     - n/a
   * - lane-route-3
     - d8e9730
     - bpe_lane
     - Detailed route, 0 violations; extracted, before the repair round
     - -18.9
     - -27.5
     - +7.7
     - 0
     - 0
     - n/a
     - n/a
   * - lane-eco-2
     - d8e9730
     - bpe_lane
     - Repair round and a full detailed route (54 min, 8 threads), 0
       violations; extracted after the round
     - -40.7
     - n/a
     - +0.3
     - n/a
     - 0
     - 10,599
     - 52%
   * - lane-grt-3
     - 7a46e18
     - bpe_lane
     - Synthesis to global route with the port budgets by group and the
       array registers kept one word each (42,498 cells synthesized)
     - +7.4
     - 0
     - n/a
     - 0
     - n/a
     - 10,545
     - 53%
   * - lane-route-4
     - 7a46e18
     - bpe_lane
     - Detailed route (54 min, 14 threads), 1 violation left (M4 short at
       a sort SRAM pin); extracted, before the repair round, flow
       constraints
     - -27.1
     - n/a
     - -17.0
     - 0
     - 1
     - n/a
     - n/a
   * - lane-eco-3
     - 0ea7798
     - bpe_lane
     - Repair round with hold on the global routes' parasitics (276
       endpoints) and a full detailed route (75 min, 8 threads beside the
       top's global route), 1 violation left; lane sign-off run of this
       database: setup met at every corner, hold -6.9 ps at FF on 2
       endpoints
     - +12.0
     - 0
     - -6.9
     - n/a
     - 1
     - 10,481
     - 52%
   * - lane-fix-1
     - 2e7178b
     - bpe_lane
     - Last-fix stage: hold repaired on the extraction (331 endpoints
       under 10 ps on the flow's constraints), full detailed route (47
       min, 14 threads), 1 violation left (M4 short at a pin of the same
       SRAM); extracted, flow constraints
     - +12.4
     - n/a
     - +2.0
     - n/a
     - 1
     - n/a
     - n/a
   * - top-place-8
     - 7a46e18
     - bpe_top
     - Floorplan and placement on the rebuilt lane's abstract, nets split
       at 60 um after placement repair (6,303 buffers in 4,612 nets)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-11
     - 3a998ea
     - bpe_top
     - Tree and global-route stage on the rebuilt lane's route views,
       tree constraints with the scan inputs' hold; 54 slew pins on the
       final global routes (144 on top-route-5's stage)
     - -11.1
     - n/a
     - -2.2
     - 0
     - n/a
     - n/a
     - n/a
   * - top-route-6
     - 291ed68
     - bpe_top
     - Detailed route of top-grt-11 (95 min, 14 threads, beside other
       runs), no violations; extracted with the lane's final views, flow
       constraints, 61 slew pins
     - -37.5
     - n/a
     - -14.9
     - n/a
     - 0
     - n/a
     - n/a
   * - top-eco-2
     - ec5f6ee
     - bpe_top
     - Repair round: 36 slew drivers sized up on the extraction, hold
       repaired on the extraction (385 buffers for 249 endpoints), full
       detailed route; extracted, flow constraints, 2 slew pins
     - +9.7
     - n/a
     - +7.9
     - n/a
     - 0
     - n/a
     - n/a
   * - top-final-3
     - ec5f6ee
     - bpe_top
     - Final stage of top-eco-2 and full sign-off: setup and hold met at
       every corner and mode, 2 slew pins over by 3.0 and 1.4 ps, IR
       drop stopped on bump points off the derived outline (482.112 x
       380.16 um)
     - +6.0
     - 0
     - +7.9
     - n/a
     - 0
     - 107,640
     - 59.1%
   * - top-grt-12
     - 54e4a4f
     - bpe_top
     - Trial of the global-route stage from top-grt-11's tree database:
       second round routes only its changed nets, third round repairs
       slew; rounds in 25 min against 57; 18 slew pins on the final
       global routes
     - -35.6
     - n/a
     - +4.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - lane-route-5
     - d771d93
     - bpe_lane
     - Frozen outline (114.48 x 183.60 um), M5 blockage inside each SRAM
       pin edge, tree-stage port buffers; synthesis through detailed
       route in a scratch folder (38 min, 14 threads), no violations
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - lane-eco-4
     - 6f87942
     - bpe_lane
     - Repair round of lane-route-5: 2 slew drivers sized, 7 hold buffers
       on the global routes, full detailed route (47.8 min, 14 threads);
       extracted, flow constraints, no slew miss
     - +18.7
     - n/a
     - -2.0
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-fix-2
     - 629e453
     - bpe_lane
     - Last fix of lane-eco-4: hold repaired on the extraction, full
       detailed route; extracted, flow constraints, 33 slew pins on three
       high-fanout nets
     - +21.6
     - n/a
     - +6.9
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-fix-3
     - e5e152e
     - bpe_lane
     - Last fix of lane-eco-4 again: 9 buffers split three nets, route of
       the 699 touched nets over kept wires stopped by DRT-1231, then 143
       violations left; the full route that followed in the same session
       left the same 143, which the sign-off's drc does not find;
       extracted, flow constraints, no slew miss
     - +20.5
     - n/a
     - +7.6
     - n/a
     - 143
     - n/a
     - n/a
   * - lane-final-2
     - 13b18e3
     - bpe_lane
     - Final stage of lane-fix-3 and full sign-off: SIGNOFF FAIL, 19
       passed (drc, lvs, slack, electrical among them), 8 stopped on split
       buffers named as their nets; a scratch copy with them renamed read
       28 passed and record open
     - +20.5
     - 0
     - +7.6
     - n/a
     - 0
     - n/a
     - n/a
   * - top-grt-13
     - 6f87942
     - bpe_top
     - Frozen outline (483.84 x 382.32 um), synthesis through the
       global-route stage on the lane-route-5 views (first global route
       53.5 min, rounds 25 min); final global routes, 15 slew pins
     - -15.2
     - n/a
     - -27.5
     - 0
     - n/a
     - n/a
     - n/a
   * - top-route-7
     - 6f87942
     - bpe_top
     - Detailed route of top-grt-13 (86 min, 14 threads, 26.5 GB), no
       violations; extracted with the views of lane-fix-2, flow
       constraints, 27 slew pins
     - -21.7
     - -21.7
     - -6.5
     - n/a
     - 0
     - n/a
     - n/a

   * - lane-eco-5
     - de7bf9a
     - bpe_lane
     - Repair round of lane-route-5 with split buffers named apart: 12
       buffers split 4 nets, hold repaired on the global routes, full
       detailed route (47 min, 14 threads); extracted, flow constraints,
       no slew miss
     - +13.3
     - n/a
     - -2.4
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-fix-4
     - de7bf9a
     - bpe_lane
     - Last fix of lane-eco-5: hold repaired on the extraction, full
       detailed route (45 min, 14 threads), no violations; extracted,
       flow constraints, no slew miss
     - +16.7
     - n/a
     - +6.7
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-final-3
     - de7bf9a
     - bpe_lane
     - Final stage and views of lane-fix-4, full sign-off (93 min, 2
       cores): 28 passed, record failed on its own pending row only, and
       the run recorded the lane's figures; with the row removed, the
       second run read SIGNOFF PASS, 29 passed (48 min, 4 cores)
     - +16.7
     - 0
     - +6.7
     - n/a
     - 0
     - 21,019
     - 52.0%
   * - top-eco-3
     - 99b1cf8
     - bpe_top
     - Repair round of top-route-7 on the lane-final-3 views: 46
       threshold-voltage swaps met setup (+5.1 ps) and hold (+1.4 ps) but
       left 18 slew pins, so the full round ran from the routed database
       (157 hold buffers, 2 buffers split a scan-enable net, full detailed
       route, 109 min, 14 threads, 28.0 GB); extracted, flow constraints,
       5 slew pins
     - +3.7
     - n/a
     - +6.3
     - n/a
     - 0
     - n/a
     - n/a
   * - top-final-4
     - 99b1cf8
     - bpe_top
     - Final stage of top-eco-3 (16 min) and full sign-off (75 min, 11
       cores): SIGNOFF OPEN, 28 passed, electrical open on 5 slew pins;
       drc, lvs, routing, IR and levels pass; figures recorded
     - +3.7
     - 0
     - +6.3
     - n/a
     - 0
     - 184,982
     - 59.3%
   * - top-grt-14
     - 28259d5
     - bpe_top
     - Global-route stage again from the tree of top-grt-13 on the
       lane-route-5 views, with slew_split.tcl in its third round (16 nets
       of one load buffered beside their drivers); 85 min, first global
       route 45 min; final global routes, no slew pin
     - -15.2
     - n/a
     - -27.5
     - 0
     - n/a
     - n/a
     - n/a
   * - top-route-8
     - 28259d5
     - bpe_top
     - Detailed route of top-grt-14 (108 min, 14 threads, 27.8 GB), no
       violations; extracted with the views of lane-final-3, flow
       constraints, no slew pin
     - -6.6
     - n/a
     - -3.7
     - n/a
     - 0
     - n/a
     - n/a
   * - top-eco-4
     - 9feddaa
     - bpe_top
     - Repair round of top-route-8 on the lane-final-3 views: 19
       threshold-voltage swaps met setup, hold (+23.0 ps through the lane
       pins) and slew, and the routed database was passed on without a
       second detailed route (5 min)
     - +2.8
     - 0
     - +2.3
     - n/a
     - 0
     - n/a
     - n/a
   * - top-final-5
     - 9feddaa
     - bpe_top
     - Final stage of top-eco-4 (20 min) and full sign-off (79 min, 12
       cores): SIGNOFF PASS, 29 passed; electrical (no slew pin), drc,
       lvs, routing, IR and levels pass; figures recorded
     - +2.8
     - 0
     - +2.3
     - n/a
     - 0
     - 184,982
     - 59.3%

   * - lane-route-6
     - e3d74d0
     - bpe_lane
     - ``make signoff`` from a clean checkout (Twelfth pass): synthesis
       through detailed route (42 min, 14 threads), 48 crowded nets split
       at global route (121 buffers); extracted, no slew pin
     - +6.9
     - n/a
     - -0.9
     - 0
     - 0
     - n/a
     - n/a
   * - lane-eco-6
     - e3d74d0
     - bpe_lane
     - Repair round of lane-route-6: 30 hold swaps (+2.9 ps, short of the
       6 ps floor), then the full round (43 min); extracted
     - +16.1
     - n/a
     - -0.9
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-fix-5
     - e3d74d0
     - bpe_lane
     - Last fix of lane-eco-6: hold repaired on the extraction, full
       detailed route (42 min); extracted, no slew pin
     - +23.7
     - n/a
     - +3.1
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-final-4
     - e3d74d0
     - bpe_lane
     - Final stage of lane-fix-5 and full sign-off (24 min, 12 cores):
       SIGNOFF FAIL, 28 passed, clocks failed on clock-pin slew (75.4 ps
       at TT against 60 on two pins of one leaf)
     - +23.7
     - 0
     - +3.1
     - n/a
     - 0
     - 21,019
     - 51.9%
   * - top-grt-15
     - e3d74d0
     - bpe_top
     - Same run: tree on the tree-stage views of lane-route-6 (13 min),
       first global route 33.5 min (20 overflow rounds), three rounds on
       the route views (27 min); final global routes, 54 slew pins
     - -24.4
     - n/a
     - -67.3
     - 0
     - n/a
     - n/a
     - n/a

   * - lane-route-7
     - bf502da
     - bpe_lane
     - ``make signoff`` from a clean checkout (Thirteenth pass): synthesis
       through detailed route (42 min, 14 threads); extracted, 1 slew pin
     - +16.4
     - n/a
     - -10.2
     - 0
     - 0
     - n/a
     - n/a
   * - lane-eco-7
     - bf502da
     - bpe_lane
     - Repair round of lane-route-7: 151 hold swaps left -6.4 ps and 1 slew
       pin, so the round ran in full with its second detailed route
     - +19.9
     - n/a
     - -9.9
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-fix-6
     - bf502da
     - bpe_lane
     - Last fix of lane-eco-7: hold repaired on the extraction, full
       detailed route; extracted, no slew pin
     - +13.2
     - n/a
     - +4.2
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-final-5
     - bf502da
     - bpe_lane
     - Final stage of lane-fix-6; full sign-off at bf502da (Thirteenth
       pass) and again at 46cef45 (Fourteenth pass, 6 cores, 25 min):
       SIGNOFF PASS, 28 passed
     - +16.3
     - 0
     - +9.0
     - n/a
     - 0
     - 21,019
     - 52.0%
   * - top-route-9
     - bf502da
     - bpe_top
     - Same run: tree on the tree-stage views of lane-route-7, global-route
       rounds on its route views, detailed route 94 min (13 threads), 0
       violations; extracted on the final views of lane-final-5
     - -29.5
     - n/a
     - -11.8
     - 0
     - 0
     - n/a
     - n/a
   * - top-eco-5
     - bf502da
     - bpe_top
     - Repair round of top-route-9: 31 swaps left hold -2.2 ps and 8 slew
       pins, so the round ran in full; +10.3 ps before its second detailed
       route (94 min), -12.6 ps on the extraction after it
     - -12.6
     - -19.6
     - +6.3
     - n/a
     - 0
     - n/a
     - n/a
   * - top-final-6
     - 46cef45
     - bpe_top
     - Last swaps on top-eco-5 (``top-swap``, 2 swaps, one a launching
       register; Fourteenth pass), final stage (4 min) and full sign-off
       (80 min, 11 cores): SIGNOFF PASS, 29 passed; flat timing, scan flush,
       four-state and targets pass
     - +1.0
     - 0
     - +6.3
     - n/a
     - 0
     - 184,982
     - 59.3%

2. Records
==========

The runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``first_synthesis.rst``
     - Cell counts against the estimates, and ``GROUP_SIZE`` = 4
   * - ``top_placement.rst``
     - The top's scatter queues and the strip crossing
   * - ``lane_route.rst``
     - The lane's clock tree, SRAM clock pins and the stopped detailed route
   * - ``first_pass.rst``
     - Both levels to GDS, the full sign-off runs, the top's placement
       density, scan regrouping and SRAM clocks, and flat timing
   * - ``flat_timing.rst``
     - How the flat timing across the hierarchy is run, and its figures
   * - ``outlines.rst``
     - The outline of each level at RTL freeze and its derivation
   * - ``second_pass.rst``
     - The top's first full sign-off, the scan re-stitch fault, the
       rebuild with the clock balance, registers merged across slices,
       the repair round after routing, and the rebuilt top's sign-off
   * - ``third_pass.rst``
     - The clock balance and repair on global routes, the kept slice
       registers, the band rows, the lane's repair round, and this
       pass's sign-off
   * - ``fourth_pass.rst``
     - The lane's repair round in the final stage, the top's clock gates
       and wide leaves, the repair model on global routes, and the traces
       of the top's IR drop and register differences
   * - ``fifth_pass.rst``
     - The top from synthesis with the supply mesh and the keep hook,
       the clock nets detoured by the global router, and the
       resistance-aware global route stage
   * - ``sixth_pass.rst``
     - The top's repair round after routing, detailed routing with kept
       wires, the lane's grid and SRAM clock branch, and both levels'
       sign-off
   * - ``seventh_pass.rst``
     - The lane's port budgets by group, its views without the clock
       driver, the repair round's hold on global routes, the last-fix
       stage, the top's nets split at 60 um, and the run time of a
       release run
   * - ``eighth_pass.rst``
     - The top on the rebuilt lane through sign-off, slew drivers sized
       on the extraction, the top's hold repaired on its extraction, the
       SRAM pin short and the frozen outline, and run time
   * - ``ninth_pass.rst``
     - Both levels on the frozen outlines, slew near the limit from one
       route to the next and its split, routes of repair rounds over kept
       wires (tried and removed), and the lane placed without
       routability inflation
   * - ``tenth_pass.rst``
     - Repair rounds of both levels of the ninth pass to sign-off,
       threshold-voltage swaps on a routed block, and slew on long nets
       of few loads at the top
   * - ``eleventh_pass.rst``
     - The top rebuilt from its global routes with its slew nets
       buffered beside their drivers, its repair round closed by swaps,
       and two trials for run time
   * - ``twelfth_pass.rst``
     - The release path (the top's tree on the lane's tree-stage views,
       crowded lane nets split at global route, swaps before a second
       lane route), the first ``make signoff`` from a clean checkout, and
       the fixes it called for
   * - ``thirteenth_pass.rst``
     - The core reset mend of the body port, the flat timing's verdict on
       slack, the scan enable's exception, and a release run in which the
       lane signed off and the top's repair round missed setup
   * - ``fourteenth_pass.rst``
     - The top's last threshold-voltage swaps, launching registers
       included, and the ``make signoff`` that signed off both levels
       with the project's checks passing
   * - ``lane_rtl.rst``
     - The lane's array registers kept one word each in synthesis, and
       its rtl check proved in full
   * - ``bench_mutants.rst``
     - The bench's mutant survivors at both levels, and the test of a
       CONTROL write in the cycle of a frame's first body
