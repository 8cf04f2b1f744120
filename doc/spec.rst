.. ===========================================================================
.. spec.rst : Orthoclase-BPE specification and implementation plan
.. ===========================================================================

==================================
Orthoclase-BPE specification
==================================

1. Design
=========

Orthoclase-BPE is the broad-phase collision engine of one cluster of the
physics accelerator. It takes up to 2,048 axis-aligned boxes per frame,
hashes each box center to a cell of a 16 x 16 x 16 spatial hash, sorts the
bodies by cell, and reports every pair of bodies whose boxes overlap. It is
built in ASAP7 at 1.125 GHz (888.89 ps) at the SS corner (0.63 V, 100 C).

The block has two levels. The lane partition ``bpe_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``, west to east). The top
``bpe_top`` holds the four lanes in a row and a strip of shared logic below
them: the crossbar, the cell table, the box store, ingest, sort control,
gather and pair merge. Ports, registers and the lane boundary are specified
in the interface description (Orthoclase-BPE interface), which is part of
this specification.

The units of each level are listed below.

================ ======== ================================================================
Unit             Level    Function
================ ======== ================================================================
lane_query       lane     Query groups, neighbor lookups, candidate fetches, G comparators
lane_sort        lane     Digit counts, pointers, scatter addresses, sort buffers A and B
lane_boxes       lane     Box SRAMs, served reads ahead of local reads, gather writes
lane_pairs       lane     Pair FIFO and pair credits
top_ingest       top      Body port, center and key, box store write, entry distribution
top_sort_ctrl    top      Count merge, offsets, pass sequencing
top_xbar         top      Scatter crossbar, fetch and lookup routing, one slice a lane
top_gather       top      Sorted walk, box store read, gather writes, cell-table build
top_cell_table   top      Four cell-table banks, clear, lookup arbitration
top_pairs        top      Per-lane pair FIFOs, round-robin merge, summary beat
top_frame        top      Phase sequencing and frame cycle count
top_regs         top      Register file in clk_core
top_reg_port     top      Register port front end in clk_reg and its crossing
================ ======== ================================================================

2. Frame processing
===================

A frame runs in five phases, one frame at a time. ``body_ready`` is low from
the frame's last body until its summary beat has left.

2.1 Ingest
----------

One body is accepted each cycle. At the frame's first body ``cell_shift`` is
copied into a frame register, so a register write takes effect from the
next frame. On each axis the center is ``c = (min + max) >> 1``, taken on
17 bits, and the cell is ``c >> cell_shift``. The key is
``{cz[3:0], cy[3:0], cx[3:0]}``. A box whose extent ``max - min`` exceeds
``2^cell_shift`` on some axis is counted as oversize and processed as usual.

The body word is written to the box store at its arrival index. The entry
``{key, index}`` goes to lane ``index mod 4`` at local address
``index >> 2`` of its sort buffer A, and that lane counts digit 0 of the
key. Bodies past 2,048 are accepted, dropped and counted.

The cell table is cleared in the same phase. The clear writes 1,024 words
over four single-port banks and so takes 256 cycles. The first merge waits
for it, so ingest lasts at least 256 cycles even for a short frame.

2.2 Sort
--------

The entries are sorted by key with three least-significant-digit passes on
key bits [3:0], [7:4] and [11:8]. The passes move the entries from buffer A
to B, B to A and A to B. Before each pass the top collects the 16 digit
counts ``c[l][d]`` of every lane and returns to each lane its 16 starting
positions

``offset[l][d] = sum(d' < d) T[d'] + sum(l' < l) c[l'][d]``, with
``T[d] = sum(l) c[l][d]``.

Each lane then reads its source buffer in order and sends every entry to
position ``p = offset[l][d]``, incrementing the pointer. The destination
lane is ``p div Q`` with ``Q = ceil(N / 4)``, and the local address is
``p - lane * Q``. A lane's two sort SRAMs of one buffer are split by bit 0
of the local address, and each takes one write a cycle, so the crossbar
arbitrates per SRAM and delivers up to two writes a lane a cycle. Receiving
lanes count the next digit as they write.

The order within one key after the sort is fixed by the ingest
distribution and is not the arrival order. The pair set does not depend on
it.

2.3 Gather and cell table
-------------------------

The top walks the sorted positions 0 to N-1 in order, one a cycle. It reads
each entry from its lane, reads the box from the box store at the entry's
index, and writes the box word with its index to that lane's box SRAMs at
the same local address. On each key change it closes the previous cell and
opens the next. A cell-table word holds four cells and is written once its
four cells are complete, so each word is written at most once a frame. The
top is the only writer of the cell table.

2.4 Query
---------

Lane l takes as home cells the keys whose first position lies in its range
``[l*Q, (l+1)*Q)``. The bodies of a home cell form one query group of up to
``GROUP_SIZE`` (G) bodies, and a larger cell is split into consecutive
groups of G. A group's bodies and candidates may lie in any lane.

The 14 half-shell cells are the home cell and the offsets (1,0,0), (dx,1,0)
and (dx,dy,1) with dx and dy in {-1,0,1}, each axis wrapping modulo 16. No
offset and its negation are both in the set, so each pair of cells is
visited once. In the home cell a candidate is tested only when its position
is after the query body's position, so each pair within a cell is visited
once too. A pair is reported when the boxes overlap on all three axes with
inclusive compares, the layer masks share a bit, and not both bodies are
static.

The lookups of a group are made per cell-table word. The 14 cells lie in
five rows of two or three adjacent cells in x, and a row spans one or two
words, so a group needs five to ten lookups (about 7.5 on average).

2.5 Drain
---------

When every lane has raised ``pair_done`` and every pair has left the top,
the top sends the summary beat and the frame ends.

2.6 Completeness
----------------

When no box extent exceeds the cell size ``2^cell_shift``, two overlapping
boxes have centers that differ by at most one cell size on each axis, so
their cells differ by at most one and their keys are neighbors. Every
overlapping pair is then found. The reported set is in every case the set
of pairs that meet the pair test and whose keys are neighbors, which is
what the reference model and the testbench compute.

3. Microarchitecture
====================

3.1 Lane
--------

The lane holds four sort SRAMs (buffers A and B, each 512 x 32 in two
256 x 32 macros) and two box SRAMs (512 x 128 in two 256 x 128 macros).
Every port is registered on both sides of the boundary.

The query runs three register sets, each holding one group's G bodies, its
home cell range and its lookup results. The next groups' loads and lookups
start while the current group's candidates finish. A fetch tag is a
candidate buffer entry. It is reserved before the fetch leaves, whether the
position is local or remote, and released only when all of that
candidate's hits are in the pair FIFO. The pair FIFO sends only with a
credit from the top. So a stalled pair stream stops new fetches and loses
no candidate, and every response that arrives has its storage reserved.

Served reads of the box SRAMs have priority over the lane's own reads, so a
served read always completes two cycles after it reaches the lane's input
register.

3.2 Top
-------

The crossbar has one slice under each lane's ports. A request waits in its
requester's slice until it is granted. Fetches are arbitrated per target
lane and lookups per cell-table bank, round robin over lanes, and each lane
is granted at most one of each a cycle. After a grant the latency is
constant, so two responses never meet at one lane. Scatter writes wait in
an 8-entry FIFO in the source slice and are arbitrated per destination
sort SRAM.

One cycle carries a bus from any slice to any other, on repeated M6 and M7
wires of up to about 420 um. The stage-by-stage tables of the 9-cycle fetch
and the 6-cycle lookup are given in the interface description, section
Fixed latencies.

4. Cycle budget
===============

The budget below is for N = 2,048 at half a body per cell (a 16 x 16 x 16
cell world with cell_shift 12, extents up to one cell) and G = 8. The
performance model figures are from ``python3 model/bpe_perf.py`` and rest
on the abstract SRAM models, so they are estimates.

The plan's estimate and the model's figures are compared below, for seed
1 of the workload (528 pairs, 1,594 groups, 11,041 candidate reads).

========================= ========== ========== ==========================================
Phase                     Plan       Model      Note
========================= ========== ========== ==========================================
Ingest                    2,060      2,051      One body a cycle, clear overlapped
Three passes              1,950      2,007      36-cycle merge and about 638-cycle scatter
Gather and cell table     2,080      2,055      One position a cycle
Query                     3,600      4,022      About 10 cycles a group
Drain and summary         40         3
Total                     9,750      10,138     Limit 16,000
========================= ========== ========== ==========================================

Over seeds 1 to 10 the total lies between 9,874 and 10,138 cycles. G hardly
matters at this density, since few cells hold more than four bodies (G = 4
and G = 12 give 10,135 and 10,138).

Two rows miss the plan. The plan's row for the passes does not add up by
itself, since 2,048 entries at 3.2 writes a cycle take 640 cycles a pass,
or 1,920 for three before the merges. The scatter reaches the planned 80%
of four writes a cycle (3.21 to 3.28). The query needs about 8.7 box reads
a group (1.27 group loads and 7.45 candidates) at one read a cycle, plus
7.3 lookups, so the planned 9 cycles a group has no slack, and bank and
served-read contention between neighboring lanes adds the rest. The frame
stays within the 16,000-cycle limit with 37% margin, so the plan's
microarchitecture is kept. The model shows two changes that would bring
the rows back, should the margin be needed: granting any waiting scatter
request of a slice rather than only its oldest (passes 1,720 at worst), and
keeping the previous group's cell-table words in the lane while testing
home-cell members from the group registers (query 3,525 at worst).

5. Clocks, resets and modes
===========================

The clocks are listed below.

============ ========== ================================================
Clock        Period     Use
============ ========== ================================================
clk_core     888.89 ps  Every lane register and the top's core logic
clk_reg      5 ns       Register port front end only, asynchronous
============ ========== ================================================

The register handshake crosses by synchronized request and acknowledge
levels, with the request fields and the read data held stable while they
are qualified. The resets, their minimum lengths and what each clears are
given in the interface description, section Resets.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
10 ns with ``scan_en`` high. Every flop is a scan flop with a synchronous
reset, since the kit's scan flops have no asynchronous reset. Chains hold
at most 400 flops, and their counts follow from the first mapping. A lane
registers about 710 port bits and holds three query register sets of
G x 128 bits and ten 128-bit candidate buffers. It counts 7,004 flops at
G = 4 (8,712 at G = 8 and 10,420 at G = 12), so its 20 chains (8,000
places) hold the chosen G = 4. The top registers its side of four lane
boundaries (about 2,840 flops) and holds four 8-entry pair FIFOs (1,730),
the scatter FIFOs (950), the lookup bank output registers (540) and the
request queues. It counts about 9,500 flops, so it has 28 chains on
clk_core (11,200 places) and one on clk_reg, and it passes the 80 lane
chains to its own ports. No chain mixes clocks, crosses a partition
boundary or ends on a synchronizer's first stage.

Clock gates stand behind ``bpe_clock_gate`` with the test enable on
``scan_en``. Every gate's enable includes the synchronized core reset, so a
synchronous reset reaches gated flops. ``lane_sort`` runs from ingest to
the end of the query, and only its scatter address logic is gated outside
the sort. ``lane_query`` is gated outside the query.

6. Timing budgets
=================

One lane constraint set serves all four instances. Every lane port is
registered on both sides, so a boundary path runs from a register in one
level to a register in the other. Each port group has a latest and an
earliest time that the top takes outside the lane, counted from the mean
clock arrival at the lane's registers. These budgets come from the flat
timing of the assembled top and are given in the lane budget record (Lane
port budgets, section 1).

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode.
Derates are 5% on cells and nets and 10% on the SRAMs, which have only a
typical view. The top's clock tree counts each lane's insertion delay at
its clock pin, so lane port registers and top slice registers meet within
30 ps.

7. Floorplan
============

7.1 Lane
--------

The partition size follows from its area at 52% utilization and an aspect
ratio of 1.6. With 24,000 cells at about 0.13 um2 plus 15% for scan, tree
and repair (3,600 um2) and 4,214 um2 of SRAMs (four 8.36 x 42 um and two
16.72 x 84 um), the core is about 15,000 um2, or 97 x 155 um. The first
synthesis sets the final figure. The flow sizes the core from the
synthesized cell area plus 15%, and the SRAMs, at 52%. With the lane's
9,545 um2 of synthesized cells at G = 4 this gives a core of
112.32 x 181.44 um (20,379 um2) inside a die of 114.48 x 183.60 um, and
placement then reports 49.8% utilization.

The lane's ports all lie on its south edge on M3 and M5, grouped by
interface in the same order in every lane. The lane has about 750 port
bits, against about 2,700 M3 tracks and 2,000 M5 tracks across 97 um.

One third of the lane's M6 tracks is left to cluster buses that cross the
row. It is three horizontal bands of about 17 um, evenly spaced, at the
same height in every lane, kept free of lane wires and supply straps and
left open in the lane's abstract. With the lane's height of 183.6 um each
band is 20.4 um, a ninth of the height. No SRAM lies wholly inside a band,
which the SRAM heights of 42 um and 84 um already ensure.

7.2 Top
-------

The four lanes sit in one row at the north of the die, all R0, with
channels of at most 10 um. The strip below is as wide as the row, about
418 um (4 x 97 + 3 x 10). A port band along its north edge holds one
crossbar slice under each lane's ports. The cell table sits in the middle
of the strip near the crossbar, and the box store stands upright beside
it, which sets the strip's height at about 200 um (the 2048 x 39 macro is
166.6 um tall). Ingest and pair merge lie near the body and pair ports on
the die's south edge. The top routes to M7, and M8 and M9 carry power.
With the lane as built, the channels are 8.64 um, the strip is 198.72 um
tall, and the die is 483.84 x 382.32 um.

8. Power grid
=============

The lane has M1 and M2 rails, M5 straps and M6 straps outside the reserved
bands, with its supply pins on M6. The top has rails and M5 and M6 straps
in the strip, M7 straps over the whole die that reach the lanes' M6 pins,
and an M8 and M9 mesh. Each rail is fed from bump points on M9 at a 50 um
pitch. The static IR-drop limit of 3% per rail is split as 2.0% for the top
and 1.0% for the lane, since the drops of the two levels add. SRAM power is
counted as 1.5 mW per 256x32, 3 mW per 256x128 and 4 mW per 2048x39.

9. Verification
===============

The Python reference model (``model/bpe_model.py``) computes the pair set
of a frame through the sort, the cell table and the half-shell query, and
checks it against a brute-force search. The self-checking testbench
``bpe_tb`` is written from this specification and computes the expected
pair set of every frame itself. The lane is tested in place by the top's
bench.
