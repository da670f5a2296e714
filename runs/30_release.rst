Run 30: release run of commit ab9195f, revision a signed off, B-step not
========================================================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``ab9195f`` with an empty build folder, on this machine (15 cores,
48 GB). It built every level of the A-step from RTL to GDS with its whole
sign-off run and the project's scripts, handed off revision a, built the
B-step from that hand-off with every B-step check, and started the
hand-off of revision b. It ended after 2 h 58.2 min (10,690 s) with exit
status 2. The stage table is in ``30_release/stage_times.txt``. Run 28's
remaining steps ran beside it for its first hour and run 31 from its 82nd
minute, so the stage times are longer than a call alone would take; the
thread count of every stage was pinned as always.

Commit ``ab9195f`` differs from run 28's ``bb5d2bb`` only in the pending
list, which no stage reads.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir
   SIGNOFF FAIL pjc_estimator_b (not signed off): 26 passed; failed: rtl, routing, lvs
   SIGNOFF FAIL pjc_top_b (not signed off): 28 passed; failed: levels; open: ir

Scan shift passed at every level of both revisions, the four-state
simulation passed, the target checks, the clock checks at SS and FF and
the project's IR check passed at every level, and both base-layer XORs
(estimator and top) found the base layers equal. Flat timing passed at
both tops (``30_release/flat_summary.txt``,
``30_release/bstep_flat_summary.txt``). Revision a was handed off; the
hand-off of revision b stopped on the B-step estimator's failed sign-off.

.. list-table:: Sign-off slack, func (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``pjc_slice``
     - +3.4
     - +111.3
     - +166.0
     - +23.0
     - +17.0
     - +11.4
   * - ``pjc_estimator``
     - +11.3
     - +106.7
     - +141.5
     - +23.6
     - +18.3
     - +10.8
   * - ``pjc_top``
     - +2.8
     - +103.0
     - +149.8
     - +19.7
     - +13.9
     - +6.2
   * - ``pjc_estimator_b``
     - +6.9
     - +104.7
     - +141.5
     - +23.9
     - +18.3
     - +10.8

Shift setup passes by more than 3.6 ns at every level, and shift hold
equals func hold. The B-step top reads the A-step top's figures.

Revision a
----------

Every A-step figure equals run 28's, and so does every A-step file: run
28's and run 30's sums agree in all 71 files that both builds hold, every
level's final DEF, netlist, GDS, database and SPEF, every file of the
revision a hand-off and the slice's revision b hand-off
(``28_release/compare_run30.txt``; the 36 others are B-step files that
run 28 never finished). Run 31, a second clean build of this commit,
equals this run in all 57 files that it built (``31_repeat.rst``). The SHA256 of every handed-off
view of revision a is in ``30_release/handoff_a_SHA256SUMS.txt``, and the
sums of the whole build in ``30_release/run30_sums.txt``.

The top's port registers lie -9.5 to +6.3 ps off their mean at SS (skew
15.8 ps) and -4.6 to +4.6 ps at FF, against 27 ps; the tree builder left
no cluster of one, so the clock fix moved no register. The top's IR drop
in sign-off is 2.49% VDD and 2.89% VSS at the partitions' single nodes
(the ``tool:`` row, tried again with signoff 1.6d); the project's IR
check reads 0.869% and 0.832% at the top's own cells and at most 1.270%
in all at each slice. ``30_release/top_place.png`` is the top's
placement picture of this run.

The B-step
----------

The B-step ECO took every A-step view from the revision a hand-off of this
run, checked against its ``SHA256SUMS``. It used 4 spare gates for the
freeze and 21 for the sticky bit (20 gates and one spare flop), kept 320
A-step VIA12 and placed 24 new ones on spare outputs, and added, removed,
resized and moved no cell (sign-off's frozen check passed).

Its route of the changed nets did not close in six attempts
(``30_release/bstep_route_attempts.txt``). Every odd attempt routed with
no violation, and the whole-die recheck then marked M2 minimum area on
landing pads of ``_28857_``, ``lane_commit`` and ``_00022_``
(``30_release/bstep_recheck_min_area.txt``): the router reached those
VIA12 from M3, so no M2 wire covers the 28 by 18 nm pad, against M2's
minimum area of 666 square nm. The script answers such a marker with an
M3 blockage around it; in every even attempt the wire then ran on M2 into
a neighbour, and the blockage was taken away again. The sixth attempt
kept three M2 shorts (``30_release/bstep_route_left.rpt``), which
sign-off's routing and LVS checks found:

.. code-block:: text

   _28857_ to spare_204_tie_net on M2 at 44.577 63.063 um
   _00022_ to lane_commit on M2 at 97.654 57.285 um
   _00022_ to net1057 on V2 at 97.749 56.205 um

Sign-off's rtl check also failed: 460 of 3941 registers' next states
differ from the B-step RTL, and 53 registers of the RTL and 85 of the
final netlist are left without a partner (``u_registers.sticky`` against
``spare_78_sdfhx1`` among them). Run again on the same build with
``--only rtl``, it gave the same result. Its equiv check proved all 3754
registers of the final netlist equal to the B-step's synthesised netlist,
and release 1.0's B-step passed both checks. The cause of the rtl result
is not found.

The B-step top failed only its levels check, which needs the B-step
estimator to pass.

What follows
------------

- The B-step ECO lengthens a landing pad that the recheck marks for M2's
  minimum area along its track to that area, where this brings no other
  net closer, instead of blocking M3 over it. This change was tried on
  this run's revision a hand-off after the run (below, if it finished).
- The rtl result of the B-step estimator is open.
- Release 1.0.1 is not made: its B-step did not sign off.
