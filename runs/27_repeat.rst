Run 27: a second clean build of run 26's commit
===============================================

What was run
------------

A fresh clone of commit ``124e530`` (run 26's) with an empty build folder,
started after run 26 had ended, building the A-step only (the Liberty
copies, then ``make -j 2 build-pjc_top``) at the pinned thread counts.
The session ended while the estimator was being routed, so the
comparison below stops at the estimator's global route and at the
slice's GDS. The first attempt of this build failed in its own wrapper,
which had not copied the FF Liberty before the two partitions started,
and was begun again from an empty folder.

Result
------

``scripts/compare_builds.py compare`` on the same 45 files as run 25
(``27_repeat/run26_sums.txt``, ``27_repeat/run27_sums.txt``):

.. code-block:: text

   files 45, equal 45, differ or missing 0
   BUILDS EQUAL

With run 25, this makes two commits whose second clean build equals the
first in every compared file, each time on a machine loaded differently.

What was not run
----------------

The estimator's routing onwards, the top, the B-step and the hand-offs of
this build.
