Run 20: clean make signoff with stage times
===========================================

What was run
------------

One call of ``make signoff`` in a fresh clone of commit ``74ad6d0`` with an
empty build folder, on a new machine of the same size (15 cores, 48 GB),
from 19:15:41 to 20:58:29: 1 h 43 min, exit status 2. The A-step flow is
the same as run 18's (``42fd6cc``); the commits between them add the B-step
stages, which this commit's ``make signoff`` does not call. The clone was
not beside the lock's folder, so sign-off reports the ``lock`` check as not
applicable; CI runs it.

The figures equal run 18's to the last digit at every level, so the flow
repeats exactly with its pinned thread counts.

Verdicts (the tools' own lines)
-------------------------------

.. code-block:: text

   SCAN PASS
   SIGNOFF PASS pjc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS
   SIGNOFF PASS pjc_estimator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   TARGETS CHECK PASS   (three levels)
   CLOCK CHECK PASS     (six lines)
   FOURSTATE PASS
   IR CHECK FAIL (9 problems)   (three lines, one for each level's target run)

The top's IR row was tried again with signoff 1.6d and gives the same
reading (2.90% at the partitions' single nodes). The project's IR check
fails as in run 18: VDD 3.887% and VSS 3.820% from the top's pins to the
cells of each slice (top grid at the pins 2.488% and 2.897%, slice 1.400%
and 0.924%).

Figures by level, mode and corner (sign-off, ps)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - func setup SS / TT / FF
     - func hold SS / TT / FF
     - shift setup SS
     - IR
   * - ``pjc_slice``
     - +24.8 / +125.3 / +177.5
     - +19.3 / +10.4 / +3.1
     - +3,675.4
     - 1.40%
   * - ``pjc_estimator``
     - +7.0 / +84.4 / +123.3
     - +23.0 / +18.9 / +6.9
     - +3,651.5
     - 0.69%
   * - ``pjc_top``
     - +8.9 / +103.2 / +152.7
     - +22.0 / +12.7 / +4.5
     - +5,545.0
     - 2.90% (open, ``tool:``)

Flat timing passes: func SS setup +6.4 ps, hold +19.3 ps at SS and +3.1 ps
at FF, shift SS setup +5,541.3 ps. Cells: slice 26,022, estimator 47,816,
top's own 9,389 (synthesis).

Stage times
-----------

Written by ``scripts/stage_times.py`` from the runtime files and the
sign-off folders (minutes from the start of the call; stages under a
minute left out here). The slice and the estimator run side by side at 4
and 11 threads, each sign-off run starts when its level's GDS exists, and
the top runs at 11 threads.

.. code-block:: text

     start     end  level            stage           seconds  exit
       0.8     2.2  pjc_slice        gplace               86  0
       1.1     4.6  pjc_estimator    gplace              212  0
       3.6     7.7  pjc_slice        groute              245  0
       6.0    12.7  pjc_estimator    cts                 400  0
       7.7    21.0  pjc_slice        route               798  0
      12.7    26.2  pjc_estimator    groute              810  0
      22.9    32.2  pjc_slice        sign-off run        558  0
      26.2    47.2  pjc_estimator    route              1259  0
      47.2    48.3  pjc_estimator    eco                  65  0
      48.3    50.0  pjc_estimator    final               100  0
      50.3    63.6  pjc_estimator    sign-off run        796  0
      51.2    53.3  pjc_top          gplace              130  0
      54.6    57.0  pjc_top          groute              141  0
      57.0    67.6  pjc_top          route               637  0
      67.6    83.2  pjc_top          eco                 938  0
      83.2    85.1  pjc_top          final               115  0
      87.4   100.0  pjc_top          sign-off run        755  0

The top's ECO stage (938 s) again fell back to a whole-die route: its held
route met the same short against a held clock net as in run 18, and 72
untouched nets moved. That item stays open.
