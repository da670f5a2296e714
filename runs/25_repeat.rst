Run 25: a second clean build of run 24's commit
===============================================

What was run
------------

A fresh clone of commit ``311f538`` (run 24's) with an empty build folder,
started 25 minutes after run 24 had ended, with ``make LEVEL=pjc_slice
final`` and ``make LEVEL=pjc_estimator groute`` side by side at their
pinned thread counts (4 and 11), while run 26 ran its first stages beside
them. The estimator was taken as far as run 24 took it, since run 24 did
not route it. Both calls exited with status 0.

Result
------

``scripts/compare_builds.py compare`` on the SHA-256 sums of every stage's
DEF and database, and of the slice's final netlist, SPEF and GDS
(``25_repeat/run24_sums.txt``, ``25_repeat/run25_sums.txt``):

.. code-block:: text

   files 45, equal 45, differ or missing 0
   BUILDS EQUAL

The slice is equal in every file from its floorplan to its GDS, and the
estimator in every file through its global route, including the
``-44.3 ps`` that stopped run 24. Two builds of one commit, on one machine
and under different loads, therefore give one layout where run 23's flow
gave three different slices (setup +28.3, +26.3 and +24.9 ps).

What was not run
----------------

The estimator's routing, the top, the B-step and the hand-offs, which run
24 did not reach either. The comparison of two complete builds, with the
B-step and the hand-offs, belongs to the next release run and its repeat.
