.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of Orthoclase-BPE
.. ===========================================================================

=================================
Orthoclase-BPE interface
=================================

1. Top-level ports
==================

Orthoclase-BPE (module ``bpe_top``) has the ports below. Every data port is
synchronous to the clock named in its row and is sampled on the rising edge.

================== ===== ====== ========= ==============================================
Port               Dir   Width  Clock     Function
================== ===== ====== ========= ==============================================
``clk_core``       in    1      .         Core clock, 1.125 GHz (888.89 ps)
``clk_reg``        in    1      .         Register port clock, 200 MHz, asynchronous
``rst_core_n``     in    1      clk_core  Core reset, active low, synchronous
``rst_reg_n``      in    1      clk_reg   Register port reset, active low, synchronous
``body_valid``     in    1      clk_core  Body stream valid
``body_ready``     out   1      clk_core  Body stream ready
``body_data``      in    128    clk_core  Body word (table 2)
``body_last``      in    1      clk_core  Last body of the frame
``pair_valid``     out   1      clk_core  Pair stream valid
``pair_ready``     in    1      clk_core  Pair stream ready
``pair_data``      out   64     clk_core  Pair or summary beat (tables 3 and 4)
``reg_req``        in    1      clk_reg   Register request (four-phase)
``reg_ack``        out   1      clk_reg   Register acknowledge
``reg_write``      in    1      clk_reg   1 for a write, 0 for a read
``reg_addr``       in    12     clk_reg   Byte address, bits [1:0] ignored
``reg_wdata``      in    32     clk_reg   Write data
``reg_rdata``      out   32     clk_reg   Read data of a read, valid while ``reg_ack``
                                          is high. Free on a write.
``scan_en``        in    1      .         Scan shift enable
``test_mode``      in    1      .         Test mode, 0 in functional use
``scan_in``        in    109    .         Scan chain inputs
``scan_out``       out   109    .         Scan chain outputs
================== ===== ====== ========= ==============================================

Scan chains ``[20l+19:20l]`` belong to lane ``u_lane<l>`` and pass straight
through the top. Chains ``[107:80]`` are the top's own ``clk_core`` chains and
chain ``[108]`` is its ``clk_reg`` chain. Each chain holds at most 400 flops.

2. Body stream
==============

A transfer takes place in each cycle in which ``body_valid`` and
``body_ready`` are both high. ``body_valid`` may fall, and ``body_data`` and
``body_last`` may change, while ``body_ready`` is low. ``body_data`` holds
one body in the layout of the table below. Coordinates are unsigned 16-bit
fixed point.

=========== ===== =================================================
Bits        Name  Meaning
=========== ===== =================================================
[15:0]      minx  Box minimum, x
[31:16]     miny  Box minimum, y
[47:32]     minz  Box minimum, z
[63:48]     maxx  Box maximum, x
[79:64]     maxy  Box maximum, y
[95:80]     maxz  Box maximum, z
[111:96]    id    Body ID, returned in pairs
[115:112]   mask  Layer mask
[116]       stat  Static body
[127:117]   .     Ignored
=========== ===== =================================================

Each minimum must not exceed its maximum.

A frame is the sequence of bodies up to and including the one with
``body_last`` high. The first 2,048 bodies of a frame are processed, in
arrival order, with arrival indices 0 to 2,047. Later bodies of the same
frame are accepted at full rate, dropped and counted in ``DROPPED``.

``body_ready`` is high while the engine is idle or ingesting. It falls in
the cycle after the transfer with ``body_last`` high and stays low until the
cycle after the frame's summary beat has been transferred. ``body_ready``
is low at every rising edge from the second after ``rst_core_n`` is sampled
low through the tenth after it is sampled high, so no body is taken at an
edge at which the ingest logic is in reset, and the lanes have left reset
before the first command of a frame reaches them. A body transferred at
either of the first two edges of a core reset joins the frame that the
reset abandons.

3. Pair stream
==============

A transfer takes place in each cycle in which ``pair_valid`` and
``pair_ready`` are both high. ``pair_data`` and ``pair_valid`` are held
while ``pair_ready`` is low. A pair beat has bit 63 low.

=========== ======= =================================================
Bits        Name    Meaning
=========== ======= =================================================
[15:0]      id_a    Body ID of the query body
[31:16]     id_b    Body ID of the candidate body
[42:32]     index_a Arrival index of the query body
[53:43]     index_b Arrival index of the candidate body
[62:54]     .       Zero
[63]        summary 0
=========== ======= =================================================

Every overlapping pair of the frame is sent exactly once, in either
orientation, and the order of pairs within a frame is free. A pair is
reported when all of the following hold.

* The boxes overlap on all three axes with inclusive compares
  (``a.min <= b.max`` and ``b.min <= a.max``).
* The layer masks share at least one bit.
* At most one of the two bodies is static.
* Their keys are neighbors: on each axis the 4-bit key fields differ by
  -1, 0 or +1 modulo 16.

A body's key is ``{cz[3:0], cy[3:0], cx[3:0]}`` with the cell
``c = ((min + max) >> 1) >> cell_shift`` on each axis, the sum taken on 17
bits. Every overlapping pair is reported when no box extent
(``max - min``) exceeds the cell size ``2^cell_shift``. A body never pairs
with itself, and bodies past the first 2,048 of a frame take no part.

The last beat of each frame is the summary beat, with bit 63 high. It
follows every pair beat of the frame.

=========== ============ ============================================================
Bits        Name         Meaning
=========== ============ ============================================================
[23:0]      pairs        Pair beats sent in the frame
[35:24]     bodies       Bodies processed (at most 2,048)
[36]        dropped      At least one body of the frame was dropped
[37]        oversize     At least one processed body's extent exceeded the cell size
[62:38]     .            Zero
[63]        summary      1
=========== ============ ============================================================

``pair_valid`` is low at every rising edge from the third after
``rst_core_n`` is sampled low until the frame after the reset has pairs to
send.

4. Register port
================

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The host then lowers ``reg_req``, and ``reg_ack`` falls after it. A new
request may be raised once ``reg_ack`` is low.

Every register is in the ``clk_core`` domain, so an access completes only
while the core runs. While the core runs, ``reg_ack`` rises at most 5
``clk_reg`` cycles plus 5 ``clk_core`` cycles after the first ``clk_reg``
edge that samples ``reg_req`` high, and falls at the first ``clk_reg`` edge
that samples ``reg_req`` low.

``clk_reg`` may stop at any time outside a register reset. An access in
progress then completes once it runs again.

5. Registers
============

The register map is given in the table below. Reads of unmapped addresses
return zero, and writes to them and to read-only registers are ignored.
Counters wrap and are cleared by the core reset.

======= ============ ==== ============ ============================================
Address Name         Type Reset        Contents
======= ============ ==== ============ ============================================
0x000   ``ID``       RO   0x42504531   Block identifier
0x004   ``CONTROL``  RW   0x0000000C   [3:0] ``cell_shift``, other bits read 0
0x008   ``STATUS``   RO   0x00000000   [2:0] phase (table 6), [3] frame in flight
0x00C   ``FRAMES``   RO   0            Summary beats sent
0x010   ``BODIES``   RO   0            [11:0] bodies of the last finished frame
0x014   ``PAIRS``    RO   0            [23:0] pairs of the last finished frame
0x018   ``DROPPED``  RO   0            Bodies dropped, all frames
0x01C   ``OVERSIZE`` RO   0            Boxes larger than a cell, all frames
0x020   ``CYCLES``   RO   0            Cycles of the last finished frame
0x024   ``SCRATCH``  RW   0            32 bits with no function
======= ============ ==== ============ ============================================

``CYCLES`` counts from the cycle of the frame's first body transfer to the
cycle of its summary beat transfer, both included. ``OVERSIZE`` counts the
processed bodies whose extent on some axis exceeds ``2^cell_shift``.
``FRAMES``, ``BODIES``, ``PAIRS`` and ``CYCLES`` take a frame's figures at
the first ``clk_core`` edge after its summary beat transfer. ``DROPPED`` and
``OVERSIZE`` count each body by the third edge after its transfer.

Bit 3 of ``STATUS`` is set from a frame's first body transfer to its summary
beat transfer, exactly while the phase is not idle. The phase codes are
listed below.

==== ========
Code Phase
==== ========
0    idle
1    ingest
2    sort
3    gather
4    query
5    drain
==== ========

6. Requests that meet
=====================

The outcome is fixed wherever two requests can meet on one register,
resource or reset, as listed below.

===================================== ==========================================================
Case                                  Outcome
===================================== ==========================================================
``CONTROL`` write during a frame      The frame keeps the ``cell_shift`` copied at its first
                                      body. The new value applies from the next frame.
``CONTROL`` write in the cycle of a   The frame takes the value from before the write.
frame's first body
Register read and counter update in   The read returns the value before or after the update.
the same cycle                        Either is allowed.
Two lane pair streams ready together  The top takes them in round-robin order. Pair order is
                                      free.
Scatter writes to one sort SRAM       One is granted a cycle, round robin over source lanes.
                                      The others wait in their source slice.
Fetches to one lane's box SRAMs       One served read a cycle per lane, round robin over the
                                      requesting lanes. Each requesting lane is granted at
                                      most one fetch a cycle.
Served read and local read in a lane  The served read wins. The local read waits for a cycle
                                      with no served read to that SRAM.
Lookups to one cell-table bank        One a cycle per bank, round robin over requesting
                                      lanes. Each lane is granted at most one lookup a cycle.
Core reset during a frame             The frame is abandoned. No summary beat is sent.
Core reset during a register access   An access that the core finished before the reset
                                      took effect is acknowledged, possibly during the reset,
                                      and is not repeated. Any other pending access waits
                                      and completes once after the reset.
Register reset during a pending       ``reg_ack`` is as given for ``rst_reg_n`` in section 7.
access                                The host may lower ``reg_req`` as the reset starts, and
                                      the access then runs once or not at all. A ``reg_req``
                                      still high once the core side is idle is taken as a new
                                      request, so an interrupted access may run twice. Every
                                      register access is idempotent.
Register reset after ``reg_ack``      The host must lower ``reg_req`` before the reset ends.
rose                                  A request still high then is taken as a new request.
Access in the first cycle after a     Taken as a new request and completed.
reset ends
===================================== ==========================================================

7. Resets
=========

Both resets are synchronous and active low, and each enters its domain
through a two-stage synchronizer. At power-up both resets must be applied,
and ``rst_reg_n`` must end no later than ``rst_core_n``, because the
register crossing is defined only after a register reset. A reset of one domain clears that domain
alone, with one exception: the core half of the register crossing is
cleared by the synchronized register reset and not by the core reset.

=============== ================= =======================================================
Reset           Minimum length    What it clears
=============== ================= =======================================================
``rst_core_n``  16 clk_core       Every core register, the lanes and the frame in flight.
                cycles            ``body_ready`` and ``pair_valid`` are low at the edges
                                  given in sections 2 and 3.
``rst_reg_n``   8 clk_reg cycles  The register front end and the core half of the
                                  crossing. ``reg_ack`` is low at every ``clk_reg`` edge
                                  from the third after ``rst_reg_n`` is sampled low until
                                  a request after the reset completes, and before that it
                                  may still rise for an access that the core has finished.
=============== ================= =======================================================

The core reset is synchronized in the top (two stages), registered at the
top's lane port, and synchronized again in each lane (two stages). Every
clock gate's enable includes the synchronized reset, whose gate latch needs
one more cycle. The longest path from ``rst_core_n`` to a gated lane flop is
therefore seven cycles, and 16 cycles leave margin for two full pipeline
flushes. The register reset needs two ``clk_reg`` cycles in its own
synchronizer and two ``clk_core`` cycles in the core half, with the
``clk_core`` cycles taking less than one ``clk_reg`` cycle, so eight
``clk_reg`` cycles cover it with margin.

8. Lane ports
=============

The lane ``bpe_lane`` has the ports below, all on its south edge. Every
port is registered on both sides of the boundary: a signal driven by the
top in cycle t reaches the lane's logic from the lane's input register in
cycle t+1. In the table, *beat* means one cycle with the group's valid
high.

======================== ===== ===== ==========================================================
Port                     Dir   Width Function
======================== ===== ===== ==========================================================
``clk_core``             in    1     Core clock
``rst_core_n``           in    1     Core reset from the top, synchronized again in the lane
``scan_en``              in    1     Scan shift enable
``test_mode``            in    1     Test mode
``scan_in``              in    20    Scan chain inputs
``scan_out``             out   20    Scan chain outputs
``ctrl_lane``            in    2     Lane number, tied in the top
``ctrl_cmd_valid``       in    1     Command strobe
``ctrl_cmd``             in    3     Command (table 9)
``ctrl_pass``            in    2     Sort pass 0 to 2, held from the COUNTS command of a pass
``ctrl_q``               in    10    Q, entries a lane (``ceil(N/4)``), held from ingest end
``ctrl_base``            in    11    First position of the lane, ``lane * Q``
``ctrl_count``           in    10    Entries in the lane's source buffer, held with the command
``ctrl_pair_credit``     in    1     One pair entry freed in the top
``sort_in_wr0_valid``    in    1     Write to sort SRAM 0 of the destination buffer
``sort_in_wr0_addr``     in    8     Word address, local address bits [8:1]
``sort_in_wr0_entry``    in    23    Entry: key [22:11], arrival index [10:0]
``sort_in_wr1_valid``    in    1     Write to sort SRAM 1 of the destination buffer
``sort_in_wr1_addr``     in    8     Word address, local address bits [8:1]
``sort_in_wr1_entry``    in    23    Entry
``sort_in_offset_valid`` in    1     Offset beat
``sort_in_offset``       in    11    Offset of the next digit, 16 beats from digit 0
``sort_in_credit``       in    1     One scatter request left the lane's source slice
``sort_in_read_valid``   in    1     Gather read of the final buffer
``sort_in_read_addr``    in    9     Local address
``sort_out_valid``       out   1     Scatter request
``sort_out_lane``        out   2     Destination lane
``sort_out_addr``        out   9     Destination local address
``sort_out_entry``       out   23    Entry
``sort_out_done``        out   1     One cycle: every scatter request of the pass has been sent
``sort_out_count_valid`` out   1     Count beat
``sort_out_count``       out   10    Digit count, 16 beats from digit 0
``sort_out_rdata_valid`` out   1     Gather read data
``sort_out_rdata``       out   23    Entry read
``box_in_valid``         in    1     Box beat
``box_in_write``         in    1     1: gather write, 0: fetch response
``box_in_addr``          in    9     Local address of a gather write
``box_in_tag``           in    4     Fetch tag of a response
``box_in_data``          in    128   Box word (table 10)
``fetch_req_valid``      out   1     Remote candidate fetch
``fetch_req_lane``       out   2     Lane that holds the position
``fetch_req_addr``       out   9     Local address in that lane
``fetch_req_tag``        out   4     Fetch tag, 0 to 9
``serve_req_valid``      in    1     Served read of this lane's box SRAMs
``serve_req_addr``       in    9     Local address
``serve_req_tag``        in    6     Requesting lane [5:4] and its fetch tag [3:0]
``serve_resp_valid``     out   1     Served read data
``serve_resp_tag``       out   6     Tag of the served read
``serve_resp_data``      out   128   Box word
``lookup_req_valid``     out   1     Cell-table lookup
``lookup_req_word``      out   10    Cell-table word, key bits [11:2]
``lookup_req_tag``       out   3     Lookup tag, 0 to 6
``lookup_resp_valid``    in    1     Lookup response
``lookup_resp_tag``      in    3     Lookup tag
``lookup_resp_data``     in    128   Cell-table word (table 11)
``pair_valid``           out   1     Pair beat
``pair_data``            out   54    Pair, bits [53:0] of the top's pair beat
``pair_done``            out   1     Query finished and every pair sent, until the next CLEAR
======================== ===== ===== ==========================================================

The lane commands are listed below.

===== ========== =================================================================
Code  Command    Action
===== ========== =================================================================
0     CLEAR      Start of a frame. Clear the digit counts, the pair credits and
                 ``pair_done``. Entries of the frame then arrive on ``sort_in_wr*``
                 into buffer A, and the lane counts digit 0.
1     COUNTS     Send the 16 counts of digit ``ctrl_pass`` on ``sort_out_count``,
                 then take 16 offsets on ``sort_in_offset``.
2     SCATTER    Read the ``ctrl_count`` entries of the source buffer in order and
                 send each as a scatter request. Clear the counts, then count
                 digit ``ctrl_pass + 1`` of every entry written to the destination
                 buffer. Pass 0 reads A and writes B, pass 1 reads B and writes A,
                 pass 2 reads A and writes B.
3     GATHER     Serve ``sort_in_read`` from buffer B and take gather writes on
                 ``box_in_``.
4     QUERY      Run the query over the ``ctrl_count`` sorted entries and raise
                 ``pair_done`` when it has finished and every pair has left.
===== ========== =================================================================

The box word held in a lane's box SRAMs and carried on ``box_in_data`` and
``serve_resp_data`` has the layout below.

=========== =================================================
Bits        Contents
=========== =================================================
[116:0]     Body word bits [116:0]
[127:117]   Arrival index
=========== =================================================

A cell-table word holds four cells of 32 bits, slot ``key[1:0]`` at bits
``[32s+31:32s]``, each with its first position in ``[11:0]`` and the
position after its last in ``[27:16]``. An empty cell reads as zero.

The transfer rules of the lane ports are these.

* Scatter requests are sent only with a credit. A lane starts each pass with
  8 credits and gets one back with each ``sort_in_credit``.
* Sort writes are never refused. The top sends at most one write to each
  sort SRAM of a lane in a cycle.
* A gather read in the lane's input register in cycle t gives its data in
  the lane's output register in cycle t+2.
* A served read in the lane's input register in cycle t gives its data in
  the lane's output register in cycle t+2, whatever else the lane reads.
* The lane keeps at most 10 fetches and 7 lookups outstanding. A lookup tag
  whose response is in the lane's input register in cycle t may be sent
  again from the output register in cycle t+1. A fetch tag is a candidate
  buffer entry and is free once the candidate's hits are in the pair FIFO,
  at the earliest in the same way.
* The query's clock gate is enabled by the QUERY command and by the reset as
  well as during the query, so the command and the reset reach its flops.
  ``box_in_`` and ``lookup_resp_`` responses are never refused, and each
  comes at most once a cycle.
* A pair is sent only with a credit. A lane starts each frame with 8 pair
  credits and gets one back with each ``ctrl_pair_credit``.

9. Fixed latencies
==================

Without contention a remote candidate fetch takes 9 cycles and a cell-table
lookup 6, each counted from the lane's output register holding the request
(cycle 0) to the lane's input register holding the data. The stages are
listed in the two tables below. Between any two lanes the stages are the
same, because one cycle carries a request or a response across the strip
from any slice to any other.

=== ================================================================
Cy  Remote candidate fetch
=== ================================================================
0   ``fetch_req_`` in the requesting lane's output register
1   Top input register in the requester's slice, arbitration
2   Granted request register in the requester's slice
3   Top output register in the target lane's slice (strip crossing)
4   ``serve_req_`` in the target lane's input register
5   Box SRAM read
6   ``serve_resp_`` in the target lane's output register
7   Top input register in the target lane's slice
8   Top ``box_in_`` output register in the requester's slice (crossing)
9   ``box_in_`` in the requesting lane's input register
=== ================================================================

=== ================================================================
Cy  Cell-table lookup
=== ================================================================
0   ``lookup_req_`` in the lane's output register
1   Top input register in the requester's slice, arbitration
2   Bank address register beside the cell table
3   Cell-table SRAM read
4   Bank output register
5   Top ``lookup_resp_`` output register in the requester's slice
6   ``lookup_resp_`` in the lane's input register
=== ================================================================

Under contention a request waits in its slice before the arbitration stage,
and the stages after the grant are unchanged. So the responses to one lane
never meet, because each lane is granted at most one fetch and one lookup a
cycle.
