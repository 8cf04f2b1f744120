.. ===========================================================================
.. lane_rtl.rst : lane array registers kept one word each
.. ===========================================================================

==========================================
Lane rtl check and array register words
==========================================

1. Cause
========

The lane's sign-off ``rtl`` check of commit d8e9730 proved every output
and 7,032 of 7,046 register next states equal to the RTL, and failed only
in its random runs.

.. code-block:: text

   2 differences from the RTL in 64 random runs of 20000 cycles:
   u_query.next_walked[1] in cycle 0, u_query.next_walked[2] in cycle 0
   not a full proof: 14 of 21840 compare points rest on 20000 random
   cycles (u_query.fetch_set[10][0], u_query.fetch_set[10][1],
   u_query.fetch_set[11][0] and 11 more)

Synthesis reads each unpacked array of ``lane_query`` and ``lane_sort``
as a memory, and the memory port sharing of Yosys merges the word writes
of a small array into one wide write port. The three 12-bit words of
``row_end`` thus became one 36-bit register whose flops were all named
``row_end[0]``, and ``home_end``, ``home_next``, ``set_key`` and both
``lane_bound`` arrays were merged the same way. The check reads the RTL
without that merge, so the bits of sets 1 and 2 had no RTL name, and
the random start set them apart from the RTL's ``row_end[1]`` and
``row_end[2]``. ``next_walked`` compares ``group_stop`` with ``row_end``,
so it differed in cycle 0 (Second pass, section 7). The widening also
padded ``fetch_set`` to 16 words and ``lookup_tag_set`` to 8, which left
14 flops of unused words that the check could not decide.

2. Fix
======

The lane's synthesis now sources ``flow/bpe_lane/synth_words.tcl`` as
its canonicalize hook, which maps the memories to flops with
``memory -nowiden`` before the ORFS synthesis script runs. Each word
then keeps its own flops and its RTL name. The RTL is unchanged.

The lane was synthesized with the hook in a scratch folder
(``make lane-synth``), and the ``rtl`` check ran on that netlist as the
final netlist (``1_synth.odb``), since the lane has not yet been laid
out from it. The flop names of the widened arrays are listed below.

.. list-table::
   :header-rows: 1

   * - Array
     - Before
     - After
   * - ``u_query.row_end``, ``home_end``, ``home_next``, ``set_key``
     - ``[0][0]`` to ``[0][35]``
     - ``[s][0]`` to ``[s][11]`` for s = 0 to 2
   * - ``u_query.lane_bound``
     - ``[0][0]`` to ``[0][20]``
     - ``[1]`` and ``[3]``, 10 and 11 bits
   * - ``u_sort.lane_bound``
     - ``[0][0]`` to ``[0][19]``
     - ``[1]`` and ``[3]``, 10 bits each
   * - ``u_query.fetch_set[10..15]``, ``lookup_tag_set[7]``
     - 14 flops
     - none

3. Results
==========

The check's items before and after the fix are compared below.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit d8e9730, final netlist
     - Hook, synthesized netlist
   * - Flops / cells after synthesis
     - 7,020 / 42,829
     - 6,999 / 42,504
   * - Registers (next state)
     - 7,032 of 7,046 proved
     - 7,025 of 7,025 proved
   * - Clocks, resets
     - 7,026 of 7,026 proved
     - 7,019 of 7,019 proved
   * - Outputs, macro inputs
     - 292, 450 proved
     - 292, 450 proved
   * - Random runs
     - 2 differences in cycle 0
     - none needed, full proof
   * - Run time of the check
     - 1,203 s
     - 102 s

The first run after the fix failed only on the pending row of the random
difference (``nothing fails under the pending row bpe_lane:rtl:random:
remove the row``), and the row is removed. The check then passed, with
6 of 6 items in 91 s. The lane's
``lock,design,bench,coverage,mutants`` run passes on the unchanged RTL as
before, with the same four mutant survivors and a frame time of 10,047
cycles.

4. Not run
==========

The lane has not been placed or routed from the new netlist, so
``equiv``, ``gatesim`` and the layout checks have not run on it. The
seven unnamed flops of the old netlist that no longer appear were not
traced.
