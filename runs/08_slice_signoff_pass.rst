Slice, scan flops resized in repair: sign-off passes
====================================================

The flow of commit ``4bbe128``, with the clock-tree and global-route repair
allowed to resize the scan flops (every SDFH size and Vt), and input
registers that hold repair leaves short given a hold buffer of their own.
``make gds LEVEL=pjc_slice``, then ``signoff run signoff/pjc_slice.toml
--record``.

Repair moved 247 scan flops to SLVT and upsized 3, which strengthened the
QN outputs that started the two failing rotator paths of run 06.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - clock tree
     - -0.2
     - +15.1
     - +6.6
   * - global route (overflow 0)
     - +9.8
     - +33.0
     - +10.1
   * - final, extracted
     - +15.6
     - +29.0
     - +11.7

.. code-block:: text

   figures: setup_slack_ns=0.015634 hold_slack_ns=0.011445 power_mw=42.453
            cell_area_um2=3578.4 wire_length_um=95020
   SIGNOFF PASS pjc_slice: 26 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, goals, faults, record

Clock latency is 195 ps with 33 ps of skew, port skew 19 ps, clock slew
25 ps, and the static drop 0.93%. ``runs/signoff.csv`` holds the figures of
this run. The ``lock`` check had nothing to compare in the build copy, and
the kit has no antenna rules.
