.. ===========================================================================
.. handoff.rst : hand-off views of both levels and their manifest
.. ===========================================================================

===============================
Orthoclase-BPE hand-off views
===============================

1. Views
========

``make handoff`` writes the views of ``bpe_lane`` and ``bpe_top`` from the
final databases of the flow (``6_final.odb`` of each level) into
``build/handoff``, lists them in ``manifest.txt`` and checks them. The
views that the flow's final stage writes are copied. The abstracts and the
timing models are written by sessions of the hand-off from the final
databases, in the hand-off's own work folder, so that the flow's folders
are only read. The folders can be given on the command line, for example
``make handoff LANE_WORK=... TOP_WORK=... HANDOFF_DIR=...``, and the flat
timing reports are taken from ``FLAT_WORK``.

The files of each level are listed below. The top's files have the same
names with ``bpe_top``.

=========================== ==================================================================
File                        Content
=========================== ==================================================================
``bpe_lane.gds``            Layout, the flow's ``6_final.gds``. The top's GDS holds the four
                            lanes, merged from the lane's GDS by the top's final stage.
``bpe_lane.lef``            Abstract from ``write_abstract_lef`` on the final database. Every
                            used layer is blocked over the extent of the level's shapes,
                            except the three reserved M6 bands, which are open. The top's
                            abstract opens the same bands over its full width.
``bpe_lane_slow.lib``       Timing model at SS, 0.63 V, 100 C, from ``func.sdc`` with the
                            clock tree built and the extracted parasitics, one corner a session
``bpe_lane_typical.lib``    Timing model at TT, written as the slow one
``bpe_lane_fast.lib``       Timing model at FF, written as the slow one
``bpe_lane.v``              Gate-level netlist, the flow's ``6_final.v``
``bpe_lane.spef``           Parasitics, the flow's ``6_final.spef``. The kit has one set of
                            extraction rules, so this one extraction serves every corner.
``func.sdc``, ``shift.sdc`` Constraints of the functional and the scan shift mode
``budgets.rst``             The lane's budget record (lane only)
=========================== ==================================================================

The lane's models come from the flow's own view sessions
(``flow/common/views.tcl``), so they are the models that the top's final
stage and sign-off read, written again from the final database. The top's
models (``flow/handoff_model.tcl``) read the lane's hand-off model of the
same corner for each lane instance. Neither level's model counts a driving
cell on a clock port. The top's constraints drive every input through a
BUFx4, so the top's session leaves the clock ports out of that command.

Both constraint files source the sign-off command's ``sdc.tcl`` for the
mean clock arrival of the port budgets, so a flow that reads them needs
that file.

The folder ``flat`` holds the flat timing reports of every corner and mode
(``slow_func.rpt`` to ``fast_shift.rpt``) and their ``summary.txt``, as
``make flat-timing`` wrote them. The folder ``work`` holds the sessions'
logs and records and is not part of the hand-off.

2. Manifest
===========

``manifest.txt`` opens with the commit of the checkout, the checksum and
path of each level's final database, and a line on the parasitics. One row
follows for each file, with the columns below.

============ ======================================================================
Column       Content
============ ======================================================================
file         Path in the hand-off folder
bytes        Size, or ``missing`` for a file that could not be copied
sha256       SHA-256 checksum of the file
commit       Commit of the checkout when the file was written, with ``-dirty`` when
             tracked files differed from it. For a constraint file or the budget
             record, the commit with ``-modified`` when that file differed from it.
database     Level and the first 12 digits of the checksum of the database that the
             file was written from, such as ``bpe_lane:3f0c...``. The flat reports
             name both levels. A constraint file or the budget record has ``-``.
============ ======================================================================

A model or abstract takes its commit and database from the record of its
session, which notes the checksum of every input before the session and
is checked again after it. A copied file takes the final database of its
level, since the flow's final stage writes the netlist, the parasitics and
the GDS after the database.

3. Checks
=========

``make handoff`` fails when any of the following holds. Every check runs,
and each failure is printed on a line of its own.

* A file is missing, empty, not in the manifest, or differs from its row.
* A file is not a complete view of its kind (GDS header, ``END LIBRARY`` of a
  LEF, the level's cell and the closing brace of a Liberty, the level's
  module of a netlist, nets in a SPEF, a clock in an SDC).
* A file was written from a database other than the current final one, or
  the manifest names another final database.
* A copied file differs from its source, or the flow's file is older than
  the final database.
* The lane's abstract differs in size or pins from the abstract that the
  top was built with (``bpe_lane.lef`` of the lane's results).
* The top's GDS was streamed before the lane's GDS was last written.
* The flat timing summary names other netlists than the final ones, ran
  before they or their parasitics were written, or was a development run
  (no extracted parasitics, or ideal clocks).
* The budget record is missing.

``make handoff-fault`` runs the check on damaged copies of the hand-off
folder, which must each fail with their own message: an empty Liberty, a
Liberty cut short, a model listed as written from the top's
``5_route.odb``, a netlist that differs from the flow's, and a flat timing
summary with ideal clocks. A damage that the undamaged folder already
fails on does not count as caught.
