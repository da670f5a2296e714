Run 26: release run of release 1.0.1, stopped at the top
========================================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``124e530`` with an empty build folder, on this machine (15 cores,
48 GB), with run 25 beside it for its first 35 minutes. It ended after
1 h 43.6 min (6,217 s) with exit status 2. The stage table is in
``26_release/stage_times.txt``.

Changes since run 24
--------------------

- The global route stage turns a hold buffer on a path that misses the
  setup margin into a plain ``BUFx2`` where the endpoint's FF hold can
  spare it (run 24).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF FAIL pjc_top (not signed off): 26 passed; failed: slack, electrical; open: ir

Scan shift passed at all three levels. The top's failure stopped flat
timing's verdict, the target checks, the hand-off of revision a, the
B-step and the hand-off of revision b, which were not run.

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
     - +106.2
     - +141.2
     - +23.6
     - +18.3
     - +7.2
   * - ``pjc_top``
     - -52.6
     - +122.9
     - +163.7
     - +23.7
     - +8.3
     - +0.2

Shift setup passes by more than 3.6 ns at every level, and shift hold
equals func hold.

The estimator
-------------

The hold buffer trim changed 75 buffers at the global route and took the
stage from run 24's -44.3 ps to -20.1 ps of setup at SS
(``26_release/estimator_groute_corners.txt``). Routing started, and the
ECO closed the rest in one round: 1 cell added and 5 hold buffers resized
to ``BUFx4_ASAP7_75t_SL`` (``26_release/estimator_eco.txt``):

.. code-block:: text

             ss setup wns tns   ss hold wns tns  ff setup wns tns   ff hold wns tns
   routed      -22.8    -66.3     22.3      0.0    159.3      0.0      8.6      0.0
   round 1      11.6      0.0     22.3      0.0    159.0      0.0     11.8      0.0

The top
-------

The top's ECO closed its database at +11.2 ps of setup (SS) and +5.6 ps
of hold (FF) on its own extraction (``26_release/top_eco.txt``). The final
stage and sign-off read the same path at -52.6 ps
(``26_release/top_final_corners.txt``):

.. code-block:: text

   ss setup -52.6 -856.7 hold 25.3 0.0
   ff setup 160.8 0.0 hold 1.5 0.0

Timed in one OpenSTA session on the final database, the ECO's SPEF gives
+18.9 ps at ``u_pilot_select.pw_data[275]`` and the final stage's SPEF
-52.6 ps. The two files hold the same total capacitance on every one of
the 15,262 nets, and the final one is 26 MB against 16 MB, so they differ
in the resistive networks. The data path from ``window_start[3]`` through
the 123-load buffer ``place2147`` takes 71 ps longer with the final SPEF.
Run 23's final SPEF was also 26 MB against 18 MB, and there the two read
the same slack. The extraction logs narrow it down:

.. list-table:: Resistive segments written by the extraction of the top
   :header-rows: 1

   * - Database and session
     - Run 23
     - Run 26
   * - ``10_eco.odb``, the ECO's own session for it
     - 122,925
     - 88,519
   * - the final stage, in its session after fill
     - 122,925
     - 122,430
   * - ``11_final.odb``, a bare session (read, extract, write)
     - not run
     - 88,519

On the net of ``place2147`` the resistance adds up to 2,767 ohm in the
ECO's SPEF and 8,834 ohm in the final one, with equal capacitance. The
NETS sections of ``10_eco.def`` and ``11_final.def`` are identical. So
the extraction of a database freshly read back from its DEF, as every
stage's database now is, gives fewer and smaller resistive segments on
the top than the same wiring in the session that wrote it, while run 23's
databases gave one answer in both.

The cause is the platform's ``setRC.tcl``. Its ``set_layer_rc`` commands
write each layer's and each via's resistance into the database's
technology, where the extractor reads them, and every stage sources it
with its constraints. Run 23's databases carried those values from stage
to stage. A database rebuilt from LEF and DEF carries the LEF's instead,
and the ECO's extraction sessions, which read a database and extract
without the constraints, used those. A bare session on ``10_eco.odb``
writes 88,519 segments, and the same session after ``source setRC.tcl``
writes 122,430, the final stage's count. The partitions' ECO figures
agreed with sign-off all the same (estimator +11.6 ps against +11.3 ps,
slice +1.3 ps against +3.4 ps); the top's long nets on M7 show the
difference most.

Commit ``e28b0a1`` writes every layer's resistance and capacitance beside
the DEF and sets them again in the checkpoint session. A checkpoint of
``10_eco.odb`` made so gives 122,430 segments in a bare session. The top
was not built again with it in this session.

The 24 slew violations at FF (up to 331.4 ps against 320 ps, on the same
top cells) were not seen by the ECO either, which repairs on its own
extraction.

Flat timing (``26_release/flat_summary.txt``) misses the same setup path
and reads hold at FF 2.9 ps short from ``tr_step`` into
``u_timing.step_pin``, where the top's sign-off run passes at +0.2 ps.

Other figures
-------------

- The slice's layout equals runs 24 and 25 from its floorplan to its GDS,
  so its figures are theirs.
- The top's clock tree moved no register (``0 registers joined a leaf net
  of their tap``): no cluster of one was left in this build.
- ``26_release/top_place.png`` is the top's placement picture of this run.

The release-view check
----------------------

On a scratch build holding run 23's databases and revision a hand-off
made with this commit's scripts, a copy of the hand-off with one byte
appended to ``pjc_estimator.odb`` stopped ``make bstep-eco`` before the ECO
started (``26_release/changed_astep_view.txt``):

.. code-block:: text

   RELEASE CHECK FAIL pjc_estimator/pjc_estimator.odb: SHA256 accd80d0..., the hand-off recorded c5d82d02...

On the unchanged hand-off of that scratch build, the B-step ECO, its final
stage, the B-step top's copies, GDS merge and both base-layer XORs ran
from the hand-off's views and passed (XOR PASS at the estimator and at
the top).

What was not run
----------------

The target checks, the hand-offs, the B-step and a second clean build of
this commit to completion. A second build of this commit's A-step was
started after this run ended (run 27).
