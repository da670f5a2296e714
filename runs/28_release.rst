Run 28: release run of commit bb5d2bb, stopped by stale pending rows
=====================================================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``bb5d2bb`` with an empty build folder, on this machine (15 cores,
48 GB). It ended after 1 h 40.5 min (6,028 s) with exit status 2. The
stage table is in ``28_release/stage_times.txt``.

This commit holds commit ``e28b0a1``, whose checkpoints keep each layer's
resistance and capacitance, so that the top's ECO extracts with the
platform's values (run 26).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF FAIL pjc_top (not signed off): 26 passed; failed: slack, electrical; open: ir

The top failed only on its pending list. Its slack and electrical checks
passed on every item and failed one item each: ``nothing fails under the
pending row pjc_top:slack: remove the row`` (and the same for
``pjc_top:electrical``). Those rows were written for run 26's misses. The
failure stopped the target checks, the hand-off of revision a, the B-step
and the hand-off of revision b. Commit ``ab9195f`` removes the two rows and
the flat timing row, and is the commit of the next release run (run 30).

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

The slice's final DEF, netlist, SPEF and GDS equal run 26's (same
SHA256). The estimator differs from run 26 after its ECO: that ECO now
extracts with the platform's layer resistances too.

The top
-------

With the layer resistances kept, the top's ECO read the routed database
as the final stage does, and repaired it in one round
(``28_release/top_eco.txt``):

.. code-block:: text

             ss setup wns tns   ss hold wns tns  ff setup wns tns   ff hold wns tns  slew   cap     drc
   routed      -55.0  -1045.3    -31.1    -33.9    150.5      0.0    -26.2    -41.9    26     0       -
   round 1       2.8      0.0     19.7      0.0    150.6      0.0      6.2      0.0     0     0       0

Sign-off then read the same figures: setup +2.8 ps at SS on
``u_pilot_select.window_start[0]`` to ``pw_data[317]``, hold +6.2 ps at FF,
and no pin over the slew limit (worst 271.7 ps at FF against 320 ps).
Run 26's ECO, extracting with the LEF's resistances, had seen neither the
setup miss, the hold misses nor the 26 slew violations of the routed
database.

Flat timing passed in both modes (``28_release/flat_summary.txt``): setup
+2.8 ps at SS, hold +19.7 ps at SS and +6.2 ps at FF.

The top's clock tree moved no register (``0 registers joined a leaf net
of their tap``).

The steps that the failure stopped
----------------------------------

With the pending list of ``ab9195f`` in the same clone, and no stage
input changed, the steps after the top's sign-off were run one by one on
this build, beside run 30:

- The top's sign-off run again: ``SIGNOFF OPEN pjc_top (not signed off):
  29 passed; open: ir``.
- The target checks of all three levels: TARGETS CHECK PASS and CLOCK
  CHECK PASS at SS and FF at each level, IR CHECK PASS. The top's port
  registers lie -9.5 to +6.3 ps off their mean at SS (skew 15.8 ps) and
  -4.6 to +4.6 ps at FF.
- The hand-off of revision a. Its files and every level's final views
  equal run 30's (``28_release/compare_run30.txt``: 71 of 71 files that
  both builds hold, with the slice's revision b hand-off that this build
  wrote before its B-step stopped; ``28_release/run28_sums.txt``).
- The B-step ECO routed its 57 nets with no violation, and its whole-die
  recheck was then stopped by the kernel for memory (30 GB, beside run 30's
  estimator routing at 16 GB). That process had been marked to be stopped
  first, to keep run 30 alive. A second start of the B-step on this
  build was stopped the same way, beside run 30's estimator ECO (40 GB),
  and was not tried again: run 30 ran the B-step on the same revision a
  views (``30_release.rst``).

Run 29
------

A script was set to start a second clean build of ``bb5d2bb`` when run 28
ended. It started, and was stopped after 8 minutes, since that commit's
pending list fails the same way; nothing of it is used.
