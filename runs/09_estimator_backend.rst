Estimator, pilot-window inputs on plain flops: routed and timing met
=====================================================================

The flow of commit ``a6e193d`` with the detailed-routing entry of the next
commit (a global route with up to 10 edges over capacity may go on), run
by ``make gds LEVEL=pjc_estimator NUM_THREADS=8``.

Cause and fix
-------------

The first attempt (run 07 stopped it) ended global routing at -41.5 ps SS
setup. Its worst paths started at ``pw_valid`` and ``pw_mask`` and ended at
the enables of the beat-register and active-settings clock gates. The tree
builder clocked those gates about 180 ps ahead of the registers' mean, and
the port budget counts from the mean, so the enable logic had about 100 ps
where a plain register input has 280:

.. code-block:: text

   pw_valid (in)                                  908.4
   u_registers.u_active_gate.u_icg/ENA           1028.1   data arrival
   u_registers.u_active_gate.u_icg/CLK           1079.1   (mean register 366.0)
   library setup time                              -65.5
   slack (VIOLATED)                                -41.5

The beat register now loads every cycle (the window reads a position only
under its mask bit, so nothing else changes), and the active settings load
through an enable at each register's input. The bench, coverage and mutant
runs are unchanged (29/30, 17/20).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Overflow / DRC
   * - clock tree, after repair
     - -35.8
     - +21.5
     - +0.2
     -
   * - global route, after repair
     - +4.0
     - +26.9
     - +5.1
     - 2 / -
   * - detailed route, extracted (ECO stage: nothing to repair)
     - +12.7
     - +20.7
     - +1.8
     - - / 0
   * - final
     - +12.7
     - +20.7
     - +1.8
     - - / 0

Detailed routing took 39 minutes on 8 threads and left no violation. The
design area is 6,805 um2 at 70% of the core. The remaining weakness is the
input-port registers: at FF they are clocked about 54 ps after the mean (at
SS 35 ps before it), because the ungated register tree has long leaf wires
whose delay does not scale with the corner. Hold repair puts two
``HB4xp67`` cells on many ``pw_data`` inputs, which cost up to 240 ps at
SS. The clock-tree stage ended at -35.8 ps on exactly those inputs, and
global-route repair recovered them.
