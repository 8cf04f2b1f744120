.. ===========================================================================
.. design_review.rst : faults found in the plan and how each is covered
.. ===========================================================================

==============================
Orthoclase-BPE design review
==============================

1. Scope
========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. The interface contract written
from the plan was then reviewed the same way, from the requirements, the
plan and the contract, without the RTL. Each fault below was shown with a
failing case. The fix is in the specification or the interface
description, and the last column names the testbench run (``+test=NAME`` of
``bpe_tb``), assertion or flow run that covers it.

2. Review of the plan
=====================

The faults found in the plan are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 13-body frame after a full frame ends ingest before the 256-cycle cell-table clear, so stale words or a late clear corrupt the lookups
     - Serious
     - The first merge waits for the 256-cycle clear of all 1,024 words, so ingest lasts at least 256 cycles
     - ``+test=sizes``
   * - R2
     - A clock gate's enable decodes the phase, which resets to idle, so gated flops never see the synchronous reset
     - Serious
     - Every gate's enable includes the synchronized core reset, and the minimum reset length covers the gate latch
     - ``+test=min_resets``, gate-level runs from random starts, four-state run
   * - R3
     - A core reset clears the acknowledge level while ``reg_req`` is high, and the write runs twice
     - Serious
     - The core half of the register crossing is reset by the synchronized register reset only
     - ``+test=core_reset_access``
   * - R4
     - ``cell_shift`` changes between two identical boxes of one frame, so their keys are not neighbors
     - Serious
     - ``cell_shift`` is copied at the first body of the frame
     - ``+test=registers`` (a CONTROL write in mid-ingest)
   * - R5
     - A sort SRAM wholly inside one 52 um M6 band is fed by M5 only from 26 um away
     - Serious
     - Three bands of about 17 um, no SRAM wholly inside one, M5 straps sized for the band
     - Lane IR run, drop map read at the band centers
   * - R6
     - A fetch from ``u_lane3`` to ``u_lane0`` crosses about 420 um, over the fixed 9-cycle latency at 210 um a cycle
     - Serious
     - One registered cycle carries a bus between any two slices, budgeted per cycle at SS
     - Latency assertion in ``bpe_top`` (every run), slow-corner slice-to-slice timing after routing
   * - R7
     - 9 and 6 tags sustain only 0.9 fetches and 0.86 lookups a cycle
     - Minor
     - 10 and 7 tags
     - Performance model, ``+test=workload`` (ten remote candidates of one group leave their pairs on ten consecutive cycles)
   * - R8
     - Two query register sets give 10 to 11 cycles a group
     - Minor
     - Three sets
     - Performance model, ``+test=workload``
   * - R9
     - One write per destination lane a cycle gives 63 to 67% scatter rate
     - Minor
     - One write per sort SRAM, two per lane
     - Performance model
   * - R10
     - Gating all of ``lane_sort`` outside the sort zeroes the digit-0 counts
     - Minor
     - Only the scatter address logic is gated
     - Every frame of every run
   * - R11
     - A request still high when the register reset ends is repeated
     - Minor
     - Superseded by C1
     - ``+test=reg_reset_access``

3. Second review of the plan
============================

The cases below were found in a second reading of the plan.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A register reset during a pending request, or a request raised in the first cycle after it, hangs the port because each side waits for the other
     - Serious
     - After a register reset, once the core side is idle, a high ``reg_req`` is taken as a new request. An interrupted access may run twice, and every access is idempotent
     - ``+test=reg_reset_access``
   * - C2
     - Dense pairs while ``pair_ready`` is low overflow the pair FIFO, since fetch responses are never refused
     - Serious
     - A candidate buffer entry is reserved before each fetch and released only when its hits are in the pair FIFO, and the lane sends pairs only with credits from the top
     - ``+test=corners`` (a dense cluster under long pair stalls)
   * - C3
     - Two fetch responses reach one lane in one cycle when a local read delays a served read
     - Serious
     - Served reads win over local reads, requests wait in the requester's slice, and each lane gets at most one grant a cycle
     - Latency assertion in ``bpe_top``, ``+test=workload``

4. Review of the interface contract
===================================

The faults found in the contract are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The contract's 15 top chains and 16 lane chains cannot hold the flops that it requires (about 6,250 in the top, 6,900 in a lane at G = 12)
     - Serious
     - Chain counts derived from the flops: 20 a lane, 24 core chains and one register chain in the top
     - Scan shift simulation, floorplan and scan check
   * - D2
     - A tag freed one cycle after its response is reused every 11 cycles, so 10 tags give 0.91 fetches a cycle
     - Minor
     - The reuse cycle is stated exactly: a tag may be sent again in the cycle after its response is in the input register
     - Performance model
   * - D3
     - A body can be accepted in the two cycles after ``rst_core_n`` is sampled low, and a lane command sent as the top leaves reset reaches a lane still in reset
     - Minor
     - Port behavior is given in edges from the sampled reset. ``body_ready`` is the ingest register's value qualified by the synchronized core reset, so it is low at every edge from the second after ``rst_core_n`` is sampled low, where the ingest logic is cleared, through the tenth after it is sampled high, once the lanes have left reset
     - The bench's body stream check in every run, and ``+test=core_reset``, which offers a body at every edge from the reset's first through its third, at seven offsets of the frame, with the source out of reset
   * - D4
     - A core reset alone from a random start completes a stale register write
     - Minor
     - Both resets are applied at power-up, and the register reset ends no later than the core reset
     - ``+test=min_resets``
   * - D5
     - A ``CONTROL`` write in the cycle of a frame's first body has no fixed outcome
     - Minor
     - The frame takes the value from before the write
     - ``+test=registers``, which places the first body in each core cycle from the first edge that can see a CONTROL request to after its acknowledge, one frame each, so that one frame opens in the cycle of the write. Every frame must take one value for all its bodies, and the value changes once. The ports do not show the cycle of the write, so a write that reached the frame in its own cycle would pass as one that landed a cycle earlier
   * - D6
     - A local read can wait more than one cycle behind served reads
     - Minor
     - The local read waits for a cycle with no served read to that SRAM
     - Performance model
   * - D7
     - CLEAR reaches tracker flops that are clock-gated outside the query
     - Minor
     - The query's gate is also enabled by the command and the reset, and CLEAR no longer clears tracker state
     - Every frame of every run
   * - D8
     - The lane's first synthesis counts 8,712 flops at G = 8, more than the 8,000 places of its 20 chains
     - Serious
     - G = 4, which brings the lane nearest its planned size, gives 7,004 flops (350 a chain)
     - Scan shift simulation, floorplan and scan check
