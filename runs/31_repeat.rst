Run 31: a second clean build of commit ab9195f
==============================================

What was run
----------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``ab9195f`` (run 30's) with an empty build folder, on the same machine,
started 82 minutes into run 30 and run beside it. Its processes were
marked to be the first that the kernel stops for memory, so that run 30
stayed whole.

- The kernel stopped its slice's detailed routing during run 30's B-step
  ECO (whose whole-die recheck holds 30 GB). Its estimator's global route
  had been held (SIGSTOP) for that time and went on afterwards.
- The slice's routing was run again (``make LEVEL=pjc_slice gds``) once
  run 30's ECO was over; a stage is redone from its own inputs, which were
  unchanged.
- The first make call was ended once the estimator's final database
  existed, since its slice step had failed, and a second call of the same
  command carried on from the finished stages: the slice's and the
  estimator's sign-off runs, the top, its sign-off run, flat timing and
  the hand-off of revision a.
- The call was stopped where the B-step ECO starts, so that a trial of the
  B-step ECO change (below) could run alone: its recheck holds 37 GB.

Comparison
----------

``scripts/compare_builds.py`` on both builds' sums
(``30_release/run30_sums.txt``, ``31_repeat/run31_sums.txt``,
``31_repeat/compare.txt``):

.. code-block:: text

   files 107, equal 57, differ or missing 50

The 57 equal files are every level's final DEF, netlist, GDS, database
and SPEF (15) and every file of the revision a hand-off (42) but the
reports that record run times. No file that both builds hold differs. The
50 others are the B-step's files (its estimator's and top's final views
and the revision b hand-off), which this build did not make.

Verdicts of this build, all equal to run 30's:

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir

Scan shift at all three levels, the four-state simulation and flat timing
passed. The slice's target, clock (SS and FF) and IR checks passed, and the
estimator's target check passed; the stop at the B-step ended the rest, so
the estimator's clock and IR checks and the top's checks of this build
were not run.

What was not run
----------------

The B-step and the hand-off of revision b. So the comparison of two
complete builds of one commit covers revision a only.

