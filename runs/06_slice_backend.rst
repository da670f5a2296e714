Slice, clock tree to GDS and the first whole sign-off run
=========================================================

Commit ``651dcbf`` (the partition back end), ``make gds LEVEL=pjc_slice``
with four threads, then ``signoff run signoff/pjc_slice.toml --record``.

The stitching script cut the 2,745 scan flops into four chains of 686 and
687 flops by location and removed the 170 tie cells that had held SI low.
The clock tree puts the SRAM clock pins on the register tree. Setup is
repaired at SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Run time (s)
   * - clock tree
     - -0.2
     - +15.0
     - +6.5
     - 74
   * - global route (overflow 0)
     - -9.4
     - 
     - 
     - 334
   * - detailed route (0 violations)
     - 
     - 
     - 
     - 1,150
   * - final, extracted
     - -11.4
     - +23.6
     - +10.6
     - 89

Sign-off passed 25 checks, among them DRC, LVS, static IR drop, power
(42.5 mW), gate simulation from random starts and all ones, equivalence,
crossings, clocks and electrical. One failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
   setup/func/SS: -0.011409 ns (at least 0),
     g_lane[1].u_lane.u_rotator_x.g_stage[0].y_shift[3]$_DFF_P_/QN to
     g_lane[1].u_lane.u_rotator_x.g_stage[1].g_carry_save.y_far[11]$_DFF_P_/D;
     2 of 5594 endpoints miss, by 0.01246 ns in all
   SIGNOFF FAIL pjc_slice (not signed off): 25 passed; failed: slack

Both misses start at an SDFHx1 whose single QN output drives the next
rotator stage. The flow bars every scan flop but SDFHx1 from resizing after
the clock tree, so repair could not strengthen it. Allowing the other SDFH
sizes in clock-tree and global-route repair is the next run, and the last
picoseconds are left to a scripted ECO on the routed database, which is not
written yet.

The scan shift simulation (``scripts/scan_shift.sh pjc_slice``) on the
routed netlist shifted every chain bit for bit: 0 of 710 or 711 bits wrong
on each of the four chains.

``runs/signoff.csv`` holds the figures this run recorded.
