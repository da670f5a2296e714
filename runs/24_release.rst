Run 24: release run of release 1.0.1
====================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``311f538`` with an empty build folder, on this machine (15 cores,
48 GB). It built every level of the A-step from RTL to GDS with its whole
sign-off run and the project's scripts, handed off revision a, built the
B-step from that hand-off with every B-step check, and handed off revision
b. ``--record`` wrote every sign-off run's figures to ``runs/signoff.csv``.
The call stopped after 36.9 minutes (2,212 s) with exit status 2: the
estimator's detailed routing was not started, so its GDS, the top, the
B-step and both hand-offs were never built. The slice was built and signed
off (SIGNOFF PASS, setup +3.4 ps at SS, hold +11.4 ps at FF).

Changes since run 23
--------------------

- Every database is written by a fresh session from its stage's DEF, with
  the LEF list, guides, dont_touch marks, supply connection rules and the
  global route overflow beside it (``flow/checkpoint.tcl``). Detailed
  routing sets up pin access itself, because a DEF holds no access points.
- GDS library and structure dates are cleared (``scripts/gds_dates.py``),
  and the SPEF ``*DATE`` line reads ``"none"``.
- The B-step reads its A-step from revision a's hand-off of the same run,
  each view checked against the hand-off's ``SHA256SUMS``
  (``scripts/take_release.py``). The hand-off adds each level's routed DEF,
  final database and chain order, and ``make signoff`` hands off revision
  a before the B-step starts.
- The top's clock tree joins a register that the tree builder left on the
  net above its leaf stage to the nearest leaf net of its tap.
- The partitions' ECO keeps 5 ps of hold.

What failed
-----------

The detailed routing stage refuses a global route whose setup slack is
below -30 ps. The estimator's global route stage ended at -44.3 ps
(``24_release/estimator_route_entry.txt``):

.. code-block:: text

   overflow 0
   ss setup -44.3 hold 22.5
   ff setup 138.4 hold -4.5

Every failing endpoint was an input register, ``beat_data[*]`` behind a
``pw_data`` port. The worst path carries two ``HB4xp67`` hold buffers
(``24_release/estimator_groute_worst_path.txt``):

.. code-block:: text

     533.3  879.3 v input external delay
     119.2 1004.6 v hold351/Y (HB4xp67_ASAP7_75t_R)
     135.7 1140.3 v hold601/Y (HB4xp67_ASAP7_75t_R)
      48.2 1188.5 v input14338/Y (BUFx2_ASAP7_75t_R)
                             -44.3   slack (VIOLATED)

The same path held +76.3 ps of hold at FF, against a margin of 15 ps. The
buffers were sized at FF, on the clock tree and global route estimates,
where each costs about 40 ps. At SS each costs about 125 ps, and the setup
check does not see that while hold is repaired. Run 23's estimator carried
the same kind of padding (207 of 248 ps on ``pw_data[160]``) and met
setup by 3 ps. Run 24 placed the estimator differently, because its
databases now come from DEF (below), and the padding grew past the slack.

The fix, in commit ``124e530``, turns such a buffer into a plain
``BUFx2_ASAP7_75t_R`` after hold repair, on every path that misses the
setup margin, when the endpoint's FF hold can spare the buffer's delay
less 12 ps and keep its margin. A session on run 24's global route
database took the estimator from -61.1 to +2.3 ps of setup at SS with the
worst FF hold unchanged (-8.6 ps in that session, which reads the
constraints on ideal wires and so differs from the stage's -44.3 ps); 81
buffers were changed in one pass.

Repeatability
-------------

Run 13 found that two builds with equal DEFs write databases that differ
in their internal order. These sessions, all at the pinned thread counts,
show where that order changes the result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Result
   * - global placement, slice, 4 threads
     - run 23's ``4_scan.odb``
     - DEF equal to run 23's ``5_gplace`` (``78e46ab7``)
   * - global placement, slice, twice
     - a database read from the DEF of run 23's ``4_scan``, with its
       supply rules
     - both DEFs equal (``6b312dc2``), different from run 23's
   * - detailed routing, slice, twice side by side
     - a database read from the DEF and guides of run 23's ``9_groute``
     - equal ``10_route.def`` (``5abb9863``) and equal ``10_route.odb``
       (``7c286fd7``), extracted setup +29.0 ps
   * - global placement, slice, run 24
     - its own ``4_scan``, from DEF
     - DEF equal to the two sessions above (``6b312dc2``)

So global placement and detailed routing follow the database's internal
order, and each repeats exactly from one database. With every database
written from its DEF, two builds part only where a DEF differs. A DEF
alone loses the global connection rules: without them the first run of
the new checkpoint (a trial build of the slice) wrote supply pins that a
later stage never joined, and its scan DEF differed from run 23's in the
``VDD`` and ``VSS`` connections. They are now kept beside the DEF, and
the scan DEF then equals run 23's.

What was not run
----------------

The estimator's routing and everything after it. The second clean build
of this commit was left for the next commit's release run.
