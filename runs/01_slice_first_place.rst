Slice, first placement
======================

Commit ``b064c79`` (PHASE_WIDTH 12, first RTL), ``make place LEVEL=pjc_slice``
with the SS libraries and ideal clocks.

The slice placed at 150.12 by 52.38 um with 26,693 cells from synthesis and
missed the period by 158 ps. Every failing path ran through a rotator stage:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.angle[0][11]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_rotator_x.g_stage[1].x_shift[10]$_DFF_P_
        29   30.1  160.3  104.3  201.6 ^ place13186/Y (BUFx3_ASAP7_75t_R)
                             977.7   data arrival time
                            -158.3   slack (VIOLATED)
   tns max -37938.2
   wns max -158.3

The direction of the second CORDIC iteration in each stage came from the
angle adder of the first, so one edge held an angle add, a fanout of 29, and
two 15-bit add-subtracts in series. In rotation mode every direction depends
only on the angle, so the angle recursion moved one stage ahead of the
x and y datapath, and the two direction bits of each stage are registered,
with a local copy per rotator to cut the fanout. The schedule and every output bit
are unchanged, and the testbench and the bit-exact slice harness pass.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
   * - before
     - -158.3
     - -37.9
   * - after (run 03)
     - 0.0 (worst +3.0)
     - 0.0
