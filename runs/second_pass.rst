.. ===========================================================================
.. second_pass.rst : the top's first full sign-off and its rebuild
.. ===========================================================================

==========================================
Top: first full sign-off and the rebuild
==========================================

1. First full sign-off of the top
=================================

``signoff run signoff/bpe_top.toml -j 6 --record`` ran on the routed top of
commit 6830145, with the lane results and views it was built with. The
run was stopped during its drc check after 66 minutes, so it gave no
verdict and wrote no record. Every other check finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, placement, design, grid, bench, coverage, parasitics,
       corners, macros, exceptions, constrained, sdc, lvs, routing,
       mutants
     - pass
     -
   * - equiv
     - 5 outputs, 14 registers and 1 lane input differ from synthesis
     - Flow fault in the scan re-stitch after the tree (section 2)
   * - gatesim
     - 12 of 12 final-netlist runs fail (no summary beat, pair data
       changing while held)
     - The same fault
   * - rtl
     - 1,136 registers differ, 138 RTL registers without a partner
     - The same fault, and synthesis merging equal registers across
       slices (section 4)
   * - structure
     - 9 constant outputs, 13 unread inputs
     - Ignored body bits, register address bits [1:0] and zero pair
       bits, not yet listed
   * - crossings
     - 81 unlisted crossings
     - The register reset's crossing needed the reset scheme, and the
       lanes' scan inputs a static entry
   * - power, ir
     - error
     - The workload must name a bench run with its seed
   * - electrical
     - 722 slew pins at SS (worst 0.823 ns), 4 capacitance pins
     - Long scan nets after the re-stitch, no repair after it
   * - slack
     - setup -262.3 ps (SS), hold -104.7 ps (FF, 1,946 endpoints)
     - Clock gates and lanes up to 200 ps apart from the registers
   * - clocks
     - port skew 69.5 ps at 108 of 247 port registers (SS); clock pin
       slew 259 ps at TT on 104 pins
     - The same spread of the tree

The configuration faults are mended in ``signoff/bpe_top.toml``.

2. The scan re-stitch fault
===========================

After the clock tree the top regroups each scan chain by clock leaf
(``flow/bpe_top/restitch.tcl``). At a chain's end, the old script walked
back from the scan output through buffers and moved the first buffer's
input to the new last flop. Where repair had put a repeater between the
old last flop and the port, and functional logic hung on the far side of
that repeater, the logic moved with the port to another flop. Seventeen
chain ends were affected, and the equiv, gatesim and rtl checks found
them.

The first mend stopped the walk at a net that also feeds logic and moved
the port alone. The net left behind still carried the port's name
(``scan_out[97]``), and a Verilog netlist joins a net of that name to the
port, so the equiv check then found 56 registers differing. The script
now renames that net. The equiv check passes on the tree stage of the
rebuild (``signoff run --only equiv`` on ``4_cts.odb``, 54 s).

3. Rebuild from the clock tree
==============================

The top was rebuilt from its placement of commit a5edf2c with the
re-stitch mended, a design repair after it (41 slew violations, 46
buffers), and the clock balance of ``flow/common/balance.tcl``: with the
placer's estimate and clock wires on M5, every clock gate, lane clock
pin and free leaf whose registers arrived before the 75th percentile
(737 ps at SS) got a chain of buffers ahead of it, 116 buffers in 71
units. The flow's own figures of the stages are below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
     - Time
   * - Clock tree
     - -1.2
     - +6.5
     - 2,595 hold buffers, against 8,581 before the balance
     - 9 min
   * - Global route
     - -319.1
     - -194.7
     - Estimate on global routes, no repair; 0 overflow after 15 rounds
     - 26 min
   * - Detailed route
     - n/a
     - n/a
     - 1 violation left, a short on M6 against a lane obstruction at
       (368.8, 223.5)
     - 89 min at 14 threads, 25.5 GB
   * - Final report
     - -241.3
     - -166.2
     - Extracted, both corners; IR drop 1.84% VDD, 2.18% VSS
     - 15 min

The balance held at the tree stage but not after routing. With the final
parasitics, the clock gates' register means lie between 705 and 871 ps at
SS, the free tree's registers between 694 and 926 ps, and the lanes'
registers (clock pin plus the lane's own 322 ps) between 712 and 753 ps.
On the first routed top, stages of a clock path ran up to 23 ps slower
than their estimate, so the deep paths drift furthest. The clock nets lost their
double spacing before global routing, which the estimate does not know.
The balance therefore belongs after extraction, in a repair round on the
routed database (section 5).

4. Registers merged across slices
=================================

The rtl check of the first run paired 138 RTL registers with nothing.
Synthesis flattens the top and merges registers with the same input,
clock and reset (``opt_merge``): the lane port registers ``ctrl_q``,
``ctrl_cmd``, ``ctrl_pass``, ``ctrl_cmd_valid``, ``lane_rst_n``,
``sort_in_read_addr`` and ``sort_in_offset_valid`` of slices 1 to 3 fold
into those of slice 0, ``ctrl_base`` of slice 2 into slice 1,
``sort_in_credit`` into each slice's ``u_scatter_queue.granted``, the
duplicate bits of ``u_frame.base``, and ``u_pairs.lane_queue[k].granted``
into ``u_pairs.pair_credit[k]``. The queue pointers that read ``granted``
then differ too, which gives most of the 1,136 registers. No functional
difference was found in a sample of ten over both units, but
``u_xbar.u_slice3.ctrl_pair_credit`` rests on a structural argument only.

The merge is also an implementation fault: one flop in slice 0 now drives
the inputs of lanes 1 to 3, up to 300 um away, and the flat timing's
worst boundary setup paths start at such flops. A synthesis hook that
sets ``keep`` on the flops of the slices' lane outputs and of
``u_frame.base`` stops the merge (a trial synthesis gave 134 of the 138
names back and 107 more flops); the RTL's duplicate credit registers
(``pair_credit``, ``sort_in_credit``) can go. Either reruns the top from
synthesis.

5. A repair round after routing
===============================

A repair round on the routed lane was tried: extraction, a buffer at
each output port that shares its net with logic, port registers moved to
a leaf near the mean clock arrival, repair of slew, capacitance, setup
and hold on the extracted parasitics, and routing of the touched nets.

* Before any edit, the round read the lane as sign-off does: setup
  -28.5 ps, hold +1.6 ps, 29 slew pins.
* The resizer refuses extracted and estimated parasitics side by side
  (EST-0104), so changed nets have no parasitics until they are routed.
  A late leaf fed from two levels higher, 100 um away, therefore looked
  120 ps early, and the repair that followed inserted buffers against
  that error. Edits must stay local, or be routed and extracted before
  the repair.
* The detailed router routes every net that has guides, over the wires
  left in place: its first iteration reached 638,556 violations at 40%,
  against 2,812 in the lane's first route. A round must therefore remove
  every wire and route the block again from its guides, a full detailed
  route (57 minutes for the lane, 89 for the top).
* One attempt ran out of memory (16 GB for the round beside the top's
  sign-off run), and the others were stopped.

No round was completed, so none is part of the flow yet.

6. Full sign-off of the rebuilt top
===================================

``signoff run signoff/bpe_top.toml -j 12 --record`` ran on the rebuilt
top with the final lane views. The table gives every check that missed;
the other 22 passed, among them bench, gatesim (24 of 24 runs on the
final netlist), equiv, lvs, drc (71 minutes), crossings, structure,
power, placement, grid, macros, parasitics, corners, coverage, mutants
and sdc. The verdict is SIGNOFF FAIL, and the run's figures are in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -241.3 ps at SS (298 endpoints), hold -103.7 ps (SS),
       -141.3 ps (TT), -167.6 ps (FF, 2,073 endpoints); minimum pulse
       width -38.7 ps at one clock pin
     - The routed tree's spread (section 3), no repair after routing
   * - clocks
     - clock pin slew over 60 ps at TT, 87 pins, worst 378 ps;
       port skew 45.0 ps at one of 244 port registers
     - The worst pin hangs 70 um from its leaf buffer, whose sinks lie
       up to 70 um apart (69.6 fF); the skew is the tree's spread
   * - electrical
     - 722 slew pins at SS (worst 0.741 ns); 31 ports with no buffer
     - No repair after routing
   * - ir
     - 2.29% on VDD against 2%
     - Peak at a clock branch buffer at (207.3, 101.8)
   * - routing
     - 1 short on M6 against a lane obstruction
     - The detailed route's one violation left
   * - rtl
     - 1,125 registers and 96 lane inputs differ
     - Registers merged across slices (section 4)
   * - levels
     - the lane's GDS not judged by a run of its own
     - The lane's final stage had been run again, which wrote the same
       layout with a new time stamp in the GDS header. The lane's full
       run was repeated on it (SIGNOFF OPEN, 22 passed, the figures of
       a52fefc), and ``--only levels`` then reads open.

The scan flush (``make scan-sim-final``) passes on the final databases of
both levels: the lane's 20 chains on its own database, and the top's 109
chains, the lanes' among them through the top's ports, each over 600
shift cycles. ``make targets`` gives the static IR drop summed over the
levels as 3.372% on VDD (lane 1.078%, top 2.294%) and 2.806% on VSS,
against 3% a rail, and finds 3 M6 shapes of net14015 in the top's first
reserved band. The flat timing of this top is in ``flat_timing.rst``.

7. The lane's rtl difference
============================

The lane's ``rtl`` check found ``u_query.next_walked[1]`` and ``[2]``
differing from the RTL in cycle 0 of its random runs, while their next
state is proved equal. Synthesis merges the three 12-bit words of
``u_query.row_end`` into one register named ``row_end[0]`` (36 bits), so
the bits of sets 1 and 2 lose their RTL names and the random runs start
them apart from the RTL's ``row_end[1]`` and ``row_end[2]``. A SAT proof
in Yosys showed the netlist's cone of ``next_walked`` equal to
``group_stop + 1 >= row_end`` with the bits paired by position, and a
copy with sets 1 and 2 swapped failed. ``next_walked`` has no reset, and
nothing reads it before an allocate has written both of its bounds: a
read check in a copy of ``lane_query.sv`` saw 1,023 reads in the twelve
bench runs, none before its set was allocated. A packed declaration of
``row_end``, ``home_end`` and ``home_next`` stops the merge, at the cost
of a rebuild of the lane; it is not applied.

8. Next
=======

* A repair round on the routed database of each level: extraction, the
  clock balance on the extracted parasitics, port buffers, design and
  timing repair, and a full detailed route from the guides.
* A synthesis hook that keeps the slices' lane port registers apart, and
  the top rebuilt from synthesis.
* Narrower sink clusters in the top's tree (clock pin slew), the top's
  VDD drop, and the M6 wire in the first reserved band.
