.. ===========================================================================
.. bench_mutants.rst : bench mutant survivors and the first-body write
.. ===========================================================================

=============================================================
Bench mutant survivors and the CONTROL write at a first body
=============================================================

1. Cause
========

The CI run of commit d8e9730 (bench of commit 4408611) ran ``signoff``
with coverage and mutants on the RTL of both levels. Both levels met their
bars, but four of the 30 mutants drawn over the lane's modules survived,
and two of the 30 drawn over the top. Review case D5, a ``CONTROL`` write
in the cycle of a frame's first body, had no test at that cycle.

.. code-block:: text

   note: survivor 7 (all): rtl/bpe_sync.sv:18: u_reset_sync.stage1 stuck at 1
   note: survivor 8 (all): rtl/bpe_clock_gate.sv:12: u_query_gate.test_enable
         inverted at pin SE of u_scatter_gate.u_gate
   note: survivor 10 (all): rtl/lane_query.sv:923: 'group_stop[s] <= lane_end'
         stuck at 0, in the logic of u_query.loads_local
   note: survivor 25 (all): rtl/lane_query.sv:1314: bit 8 of the value after
         'fetch_busy_next[fetch_resp_tag] = 1'b0;' stuck at 1 in
         'fetch_busy_next[hit_tag] = 1'b0;' ($mux, pin A, bit 8 of 10)

The top's survivors were number 17, ``u_lane3.u_reset_sync.reset_n``
stuck at 1 in the logic of its second stage, and number 25,
``u_lane1.u_query.allocate[1]`` stuck at 0 as the condition of
``if (allocate[s])`` in the logic of ``range_nonempty``.

2. Survivors
============

Each survivor was traced in the RTL and in the mutated netlist that the
check writes. Lane mutants 10 and 25 and top mutant 25 were also run
through the workload with the check's own mutant bench. The check's proof found lane mutants 7 and 8 different at the
lane's own ports, where every input is free, and left the other four
undecided (lane 10 and 25 at its limit of 8 frames, top 17 and 25 at its
CPU limit). A survivor marked equivalent below rests on the reason given
and was not proved by a tool.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Verdict
     - Reason
   * - Lane
     - 7, reset synchronizer stage 1 stuck at 1
     - Equivalent in place
     - The lane's synchronized reset ends one edge early. The top keeps
       every lane input idle for longer than that, since ``body_ready``
       rises on the tenth edge after ``rst_core_n`` is sampled high and the
       first lane command is the CLEAR after a frame's first body. With
       idle inputs no lane register leaves its reset value, so every lane
       output is the same in every cycle. The lane alone at its own ports
       would take an input one cycle earlier, but it is tested only in
       place.
   * - Lane
     - 8, test enable of the scatter gate inverted
     - Equivalent under the lane's transfer rules
     - The scatter address registers of ``lane_sort`` are then clocked
       outside the sort too. Outside the sort their commands, offsets,
       credits, reads and sends are idle, the command that ends a sort
       clears the pipeline, and the counters, credits and bucket pointers
       are loaded by COUNTS, its 16 offset beats and SCATTER before a pass
       reads them. Only power changes.
   * - Lane
     - 10, ``loads_local`` stuck at 0 in set 2
     - Caught by the frame-time check of ``+test=workload``
       (commit bf98374), a survivor before it
     - The groups of query set 2 then wait until their bodies are loaded
       before their candidates start, even when every load is local. Only
       the timing of the pair beats and the summary moves. The workload
       frame takes 10,292 cycles against 10,047, within the limit of
       16,000 but 2.4% above the frame time of the integration notes
       (section Frame time), which the workload run now holds to within
       1% (sections 7 and 9). No document gives a time from a group's
       loads to its first candidate, and the performance model is not
       close enough to the RTL to show it (section 5.2).
   * - Lane
     - 25, fetch tag 8 held busy
     - Caught by the ten remote candidates of ``+test=workload``
       (commit 1f8aa23)
     - Tag 8 reads busy in every cycle without a finished candidate, so
       the lane runs with nine fetch tags, the case of item R7 of the
       design review. The workload frame takes 10,080 cycles against
       10,047, and the ten pairs of one group span 16 cycles against 10
       (section 5.1).
   * - Top
     - 17, second stage of ``u_lane3``'s reset synchronizer ignores its
       reset
     - Equivalent
     - Lane 3 enters reset one edge after the other lanes and leaves it
       with them. In the extra cycle its input registers already hold the
       idle values of its slice, which is in reset, so no SRAM is written
       and its outputs reach a slice in reset. Every lane register with a
       reset is cleared on the next edge, and the others are written
       before they are read in the next frame, as after power-up.
   * - Top
     - 25, ``allocate[1]`` stuck at 0 in the logic of ``range_nonempty``
     - Equivalent
     - In the netlist the stuck condition only lets a lookup response
       update set 1 of ``u_lane1`` in the cycle that allocates set 1. A
       response reaches a set only while the set has a lookup in flight,
       a set is released only after every lookup of its last group has
       returned, and a lookup of the head cell that returns in the
       allocation cycle reaches the set one cycle later. The update
       therefore never meets a response in that cycle.

The project keeps no other record of survivors. Those marked equivalent
stay in the draw and are counted as survivors by the check.

3. Tests added
==============

Three steps were added to ``tb/bpe_tb.sv`` (commits edb1699 and 834275b).

The registers run now sweeps a ``CONTROL`` write over a frame's first
body. For each core cycle from two edges before the first core edge that
can see the request until after the acknowledge, the bench writes
``cell_shift`` 7, sends a write of 6 and holds an 8-body frame until that
cycle. Bodies 0 and 1, and 6 and 7, pair only at shift 7, and two bodies
are oversize only at shift 6. The bench takes the value shown by bodies 0
and 1 and checks every pair, the summary and the counters against it. A
frame opened by the first edge that sees the request must take the old
value, a frame opened after the acknowledge the new one, and the value
may change only once over the sweep. The ports do not show the cycle in
which the write lands, so a write that reached the frame in its own cycle
would pass as one that landed a cycle earlier.

.. code-block:: text

   CONTROL write at the first body: new cell_shift from offset 10, acknowledge seen at offset 28

The check was seen to fail on a scratch copy of ``top_ingest`` (not
committed) that keys the first body from the live ``cell_shift``.

.. code-block:: text

   ERROR at 20900.785 ns: frame 13: pair 6,7 is not expected: keys not neighbors (cells 78,15,15 and 80,15,15)
   ERROR at 32583.829 ns: OVERSIZE reads 108, expected one of 110
   BENCH FAIL

The workload run adds a frame of 686 bodies whose split home cells lie in
the range of every lane, each beside a body in a half-shell cell off the
home row, with single bodies between them. A set's second group then
reads a neighbor range that an earlier cell of the set found empty. The
frame was written against top mutant 25 and does not catch it, which led
to the reason above. The workload run also fails when a workload frame
exceeds 16,000 cycles, seen to fail with the limit set to 10,000 in a
scratch copy.

4. Results
==========

The runs were ``signoff run signoff/NAME.toml --only lock,design,bench``,
``--only coverage`` and ``--only mutants`` for each level, on commit
834275b, each into its own folder. The figures before and after are
compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (CI, commit d8e9730)
     - After (commit 834275b)
   * - Lane bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Top bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Lane mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Top mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Lane lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Top lines and branches
     - 99.55%, 99.43%
     - 99.55%, 99.43%
   * - Workload frame
     - 10,047 cycles
     - 10,047 cycles
   * - Simulation of the 12 runs, lane and top
     - 14.8 s, 15.6 s
     - 12.5 s, 14.5 s
   * - Mutants check, lane and top
     - 195 s, 441 s
     - 200 s, 426 s

The times were taken on a machine shared with place-and-route runs, so
they move with its load. In both top runs the check proved two further
control mutants equivalent and drew others in their place. Neither
configuration has a coverage exclusion. The top's eight uncovered
lines are the four ``default`` arms of case statements over enumerated
states in ``top_frame``, ``top_reg_port`` (two) and ``top_sort_ctrl``,
which no input reaches.

5. Fetch tags and group loads
=============================

Lane mutants 10 and 25 change only when pairs leave. Each was made by hand
in a scratch copy of ``rtl/`` outside the repository (not committed) and
run with the bench of commit 1f8aa23 under Verilator, built as the
sign-off command builds it.

5.1 Ten fetches in flight
-------------------------

The workload run adds a 44-body frame after its figure. One body lies at
the last position of lane 0's range, and ten static bodies in the next
cell in x, all in lane 1's range, overlap it. The other 33 bodies lie in
cells with no occupied neighbor. Lane 0 alone fetches, and its only
fetches are these ten candidates of one group. The interface description
(sections Lane ports and Fixed latencies) lets a lane hold ten fetches,
grants it at most one a cycle and returns each after nine cycles without
contention. The ten candidates therefore arrive on consecutive cycles,
and their ten pairs must leave on ten consecutive cycles. The bench
records the core edge of every pair beat and fails the run when the ten
pairs span more than ten cycles. A lane with fewer tags holds its tenth
fetch until a candidate has been tested. Item R7 of the design review now
names this test beside the performance model.

The results of the workload run on each copy are listed below.

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload frame (cycles)
     - Ten pairs span (cycles)
     - Run
   * - As committed
     - 10,047
     - 10
     - BENCH PASS
   * - Lane mutant 25
     - 10,080
     - 16
     - BENCH FAIL
   * - Lane mutant 10, set 2
     - 10,292
     - 10
     - BENCH PASS

.. code-block:: text

   ten remote candidates: pairs over 16 cycles
   ERROR at 19188.879 ns: ten remote candidates of one group gave pairs over 16 cycles, not 10
   BENCH FAIL

5.2 Candidates of a group with local loads
------------------------------------------

The check's mutant 10 is taken to be the comparator of query set 2 alone,
since only a copy with set 2's flag stuck gives the check's figure of
10,292 cycles. Copies with set 0 or set 1 stuck give 10,289 and 10,310,
and one with all three stuck gives 10,434. These three ran with the bench
of commit 291ed68, whose workload frame is the same, since the new frame
follows it. A lane takes set 2 only while sets 0 and 1 hold groups, so a
lone group never shows the mutant, and the 44-body frame above does not.

The specification says that the next groups' loads and lookups overlap the
current group's candidates, but it gives no time from a group's loads to
its first candidate, so no bound on the wait can be taken from it. The
performance model was tried as the reference. A trial bench, not
committed, sent the model's own workload frames of seeds 1 to 10 (G = 4)
and compared each frame time with the model's estimate.

.. code-block:: text

   model frame, seed 1: 10322 cycles, model 10135
   model frame, seed 3: 10035 cycles, model 9931
   model frame, seed 5: 10024 cycles, model 9874

The RTL took 104 to 195 cycles (about 1% to 2%) more than the model on
every seed, and the 44-body frame takes 722 cycles against the model's 653. The
model is neither exact nor an upper bound on the RTL, so a check against
it would need a margin taken from these runs, which is not a bound from a
document. Mutant 10 stays a survivor.

A check between query sets was considered next, since the specification
(section Microarchitecture, Lane) describes the three sets alike and the
same group might then be expected to give its pairs at the same times on
set 2 as on set 0. The documents give no ground for it. They do not say
which set a group takes, when a group starts, or how long its candidates
may wait for the work of the other sets, and a group's start is not seen at
the top's ports. In the RTL every ``QUERY`` command starts with set 0 and a
group takes the lowest free set, so a group reaches set 0 with sets 1 and 2
busy only after an earlier group has freed set 0 ahead of them. The scene
that puts a group on set 0 therefore differs from the one that puts it on
set 2 by more than the set, and no document bounds what that difference
does to its pairs, so the tolerance of such a check would again be taken
from measured runs. The one rule that the documents give for the sets, that
the next groups' loads and lookups start while the current group's
candidates finish, still holds under the mutant. No test was written for
it and nothing was run.

6. Results on commit 1f8aa23
============================

The run was ``signoff run signoff/bpe_lane.toml --only bench,coverage,mutants
-j 2 --out build/signoff-tb-lane`` on commit 1f8aa23. The top's bench,
which is the same file, and both design checks were run with ``--only
design,bench`` and ``--only design`` into their own folders and passed
(12 of 12 runs at the top, workload frame 10,047 cycles). The top's
coverage and mutants were not run. The lane's figures before and after
are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 834275b)
     - After (commit 1f8aa23)
   * - Lane bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Lane mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Lane survivors
     - 7, 8, 10, 25
     - 7, 8, 10
   * - Lane lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Workload frame
     - 10,047 cycles
     - 10,047 cycles
   * - Mutants check
     - 200 s
     - 485 s

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 485 s
           note: survivor 7 (all): rtl/bpe_sync.sv:18: u_reset_sync.stage1 stuck at 1
           note: survivor 8 (all): rtl/bpe_clock_gate.sv:12: u_query_gate.test_enable inverted at pin SE of u_scatter_gate.u_gate
           note: survivor 10 (all): rtl/lane_query.sv:923: 'group_stop[s] <= lane_end' stuck at 0, in the logic of u_query.loads_local

The machine's load average was about 22 during the run, so its times are
not comparable with those of section 4.

7. Stated figures for a group with local loads
==============================================

The documents were read again for a figure that separates lane mutant 10
from the committed RTL: the requirements (Function and Known risks), the
plan (Frame processing and Fixed latencies), the specification (Query,
Microarchitecture and Cycle budget), the interface description (Pair
stream, Requests that meet, Lane ports and Fixed latencies) and items R7
and R8 of the design review. None of them says when a group's candidates
start after its loads, or how long a local box read takes inside the lane.
The lane timings that the interface description gives are those of a
gather read, a served read and the reuse of a tag. The mutated lane
therefore still behaves as the documents describe it.

The figures that come nearest are listed below, each with the reason that
it does not separate the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Reason
   * - A 2,048-body frame at half a body per cell takes at most 16,000
       cycles
     - Requirements, Function
     - The workload run already fails above it. The mutant takes 10,292
       cycles.
   * - Total of 9,750 cycles, with a query of about 9 cycles a group
     - Plan, Frame processing, and specification, Cycle budget
     - Both are estimates. The committed RTL already takes 10,047 cycles,
       and the query phase is not seen at the ports.
   * - Performance model total of 9,874 to 10,138 cycles over seeds 1 to
       10
     - Specification, Cycle budget
     - These are estimates for the model's own frames. The bench's frame
       lies below 10,138 cycles unmutated and above it mutated, but the
       committed RTL takes 10,322 cycles on the model's seed 1 frame
       (section 5.2). A limit of 10,138 would fail the committed RTL on a
       frame of the same kind, and would be chosen only because it falls
       between the two figures.
   * - Remote fetch in 9 cycles and lookup in 6 without contention, 10 and
       7 tags, one of each a cycle
     - Plan, Fixed latencies, and interface description, Lane ports and
       Fixed latencies
     - The mutant leaves fetches and lookups as they are. It delays the
       first candidate of a set 2 group, not the spacing of its candidates,
       so the ten remote candidates of section 5.1 span 10 cycles on both.
   * - One box read a cycle, about 8.7 reads a group
     - Specification, Cycle budget
     - A rate that the lane cannot exceed. It bounds the query time from
       below, and the mutant is slower.
   * - The next groups' loads and lookups start while the current group's
       candidates finish
     - Plan, Fixed latencies, and specification, Microarchitecture, Lane
     - Holds under the mutant. The loads of set 2 still go ahead of the
       candidates of the other sets, and only the set's own candidates wait
       for the data.
   * - Three query register sets give about 9 cycles a group
     - Design review, item R8
     - An estimate, confirmed only by the performance model.
   * - Pair order is free, and the summary beat follows every pair
     - Interface description, Pair stream
     - The mutant keeps both.

A bound on the wait would need a stated time from a group's loads to its
first candidate, which no document gives. No requirement was assumed in
its place, no test was added, and mutant 10 stayed a survivor.

That reading left out the integration notes, whose section Frame time
gives the workload run's longest frame on seed 1, 10,047 cycles, as the
frame time of the block. It is a measured estimate of this RTL and not a
requirement, but it is a stated figure for exactly the run that the check
drives, and the mutant moves it by 2.4%. The bench now holds the run to that figure within 1%
(section 9), which catches mutant 10. The check does not bound the wait
of a group itself, and the rest of this section still holds for it.

8. Results on commit de7bf9a
============================

The runs were ``signoff run signoff/bpe_lane.toml --only mutants -j 2
--out build/h-mut10/mutants`` and ``--only bench,coverage -j 2 --out
build/h-mut10/bench`` on commit de7bf9a, whose bench and RTL are those of
commit 1f8aa23. The committed bench was also built as the check builds it,
once on ``rtl/`` and once on a scratch copy outside the repository (not
committed) with ``loads_local`` of set 2 held at 0, and run through
``+test=workload +seed=1``. The figures of section 6 and these runs are
compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Section 6 (commit 1f8aa23)
     - This run (commit de7bf9a)
   * - Lane bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Lane mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Lane survivors
     - 7, 8, 10
     - 7, 8, 10
   * - Lane lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Workload frame
     - 10,047 cycles
     - 10,047 cycles
   * - Workload frame with set 2's flag held at 0
     - 10,292 cycles
     - 10,292 cycles, the same in the check's run of mutant 10
   * - Ten remote candidates, committed and mutated
     - 10 and 10 cycles
     - 10 and 10 cycles
   * - Mutants check
     - 485 s
     - 422 s

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 422 s
           note: survivor 10 (all): rtl/lane_query.sv:923: 'group_stop[s] <= lane_end' stuck at 0, in the logic of u_query.loads_local
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  bench        15 of 15 items passed, 125 s
   figures: bench_frame_cycles=10047

The check's proof again reached its limit of 8 frames on mutant 10 without
a difference. The machine's load average was about 15 during the runs.
The top's bench, coverage and mutants were not run for this record, since
nothing at the top changed.

9. Frame time held to the integration notes
===========================================

Lane mutant 10 moves only the frame time of the workload run, and the
integration notes (section Frame time) state that frame time, 10,047
cycles for the two frames of seed 1. Commit bf98374 adds a check of the
workload run against it. After the existing limit of 16,000 cycles, the
run compares its longest frame with ``FRAME_DATASHEET_CYCLES`` (10,047)
and fails when the two differ by more than ``FRAME_TOLERANCE_PERCENT``
(1%, 100 cycles), above or below. The check applies to seed 1 alone,
since other seeds draw other frames, and a run of another seed prints
that it is not held to the figure. The integration notes name the
parameter beside the figure, and the two are changed together.

The bench is deterministic. Its frames and handshake timing come from the
``+seed`` plusarg alone. The workload run of seed 1 took 10,047 cycles
with every register started at random (``+verilator+rand+reset+2``) under
simulator seeds 1, 2, 3 and 7, from all ones, and with a 1 ns clock, and
the mutant check's own unmutated runs gave the same at both levels. The
tolerance therefore allows for no spread between runs. It is the precision
to which the notes state the figure, set well under the mutant's 2.4%. A
change that moves the seed 1 frame by less than 1% passes, for example
lane mutant 25 (10,080 cycles, 0.33%), which the ten remote candidates of
section 5.1 catch instead.

Other seeds give frames of the same statistics that differ by more than
the tolerance. The workload run of seeds 1 to 10, with the bench of
commit fa92319 built as the check builds it, gave the longest frames
below. These runs are outside the sign-off list, and the integration
notes now give their range.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Longest frame (cycles)
     - 10,047
     - 10,041
     - 10,118
     - 10,105
     - 10,170
     - 10,244
     - 10,043
     - 10,157
     - 10,090
     - 10,350

The check therefore holds one stated figure of one run. It bounds
neither frames in general nor the wait of a group. Seed 10 takes 10,350
cycles on the committed RTL, more than mutant 10 takes on seed 1.

The check was seen to fail on two scratch copies outside the repository
(not committed), one of the bench with the figure lowered to 9,900 and
one of ``rtl/`` with ``loads_local`` of set 2 held at 0, each built as the
check builds it and run through ``+test=workload +seed=1``. The check's
own run of mutant 10 failed in the same way.

.. code-block:: text

   frame time 10047 cycles, datasheet 9900 cycles, tolerance 1%
   ERROR at 18173.879 ns: the workload frame took 10047 cycles, more than 1% from the datasheet's 9900
   BENCH FAIL

   frame time 10292 cycles, datasheet 10047 cycles, tolerance 1%
   ERROR at 18638.879 ns: the workload frame took 10292 cycles, more than 1% from the datasheet's 10047
   BENCH FAIL

The runs on commit bf98374 were ``signoff run signoff/NAME.toml --only
mutants -j 3`` and ``--only lock,design,bench -j 3`` for both levels,
each into its own folder. Coverage, gatesim and the other checks were not
run, so the new check has not run on a netlist. The figures of section 8
and these runs are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Section 8 (commit de7bf9a)
     - This run (commit bf98374)
   * - Lane bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Top bench
     - Not run
     - 12 of 12 runs pass
   * - Lane mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Lane survivors
     - 7, 8, 10
     - 7, 8
   * - Top mutants, all and control
     - Not run (28 of 30, 20 of 20 on commit 834275b)
     - 28 of 30, 20 of 20
   * - Top survivors
     - Not run (17, 25 on commit 834275b)
     - 17, 25
   * - Workload frame, both levels
     - 10,047 cycles
     - 10,047 cycles
   * - Workload frame with set 2's flag held at 0
     - 10,292 cycles, BENCH PASS
     - 10,292 cycles, BENCH FAIL
   * - Mutants check, lane and top
     - 422 s, not run
     - 287 s, 866 s

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 287 s
           note: survivor 7 (all): rtl/bpe_sync.sv:18: u_reset_sync.stage1 stuck at 1
           note: survivor 8 (all): rtl/bpe_clock_gate.sv:12: u_query_gate.test_enable inverted at pin SE of u_scatter_gate.u_gate
   10,all,caught,"test=workload,seed=1","rtl/lane_query.sv:923: 'group_stop[s] <= lane_end' stuck at 0, in the logic of u_query.loads_local"

The top's check drew the same survivors as before and proved two further
control mutants equivalent. None of its mutants was caught by the
workload run, so the new check changed nothing there. The machine's load
average was about 9 to 13 during the runs.

10. Open
========

The four equivalences rest on the reasons above and were not proved.
Lane mutant 10 stayed a survivor through section 8, and from commit
bf98374 it is caught by the frame-time check of section 9. That check
holds one run's figure within 1%. It does not bound the wait of a group,
which no document gives, so a change that moves the seed 1 frame by less
than 1%, or that shows only on other frames, still passes it. The lane
meets its bar of 26 with two mutants to spare. The new check has not run
in gatesim on either level's netlists, and coverage was not run again.
