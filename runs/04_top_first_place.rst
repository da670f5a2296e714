Top, first placement on partition views
=======================================

``make place LEVEL=pjc_top`` on the views of the partitions as placed at
commit ``b13e85b`` (abstract LEF and one Liberty model per corner, each
written in its own session).

The die came out at 174.96 by 325.89 um with the four slices stacked north
to south and the estimator above them, 6.21 um channels and a 7.56 um south
channel. The top holds 11,878 standard cells besides 4,942 taps.

.. code-block:: text

   tns max 0.0
   wns max 0.0
   worst slack max 0.6

The two worst paths end at the configuration port:
``cfg_out_ready`` into the response queue (+0.6 ps) and the synchronizer's
``srst_n`` into ``cfg_out_data`` (+17.1 ps), each with a 102 to 123 ps
HB3xp67 port buffer. Port buffers are now plain BUFx2.

Two faults of the views were found and fixed on the way. With the driving
cell left on ``clk``, the slice's model carried a 3.4 ns clock path, and the
estimator's model a 928 ps one with an ideal clock. The views are written
from a copy of the partition SDC with the driving cell on the data inputs
only, and the clock path is set to zero while the partition's clock is
ideal. That setting must go once the partitions have their clock trees.

.. list-table:: Boundary slack through the partition models
   :header-rows: 1

   * - Interface
     - Worst slack (ps)
   * - input stage to slice inputs
     - 215
   * - slice outputs to output stage
     - 320
   * - pilot selector to estimator
     - 434
   * - estimator slope to channel registers
     - 225
   * - channel registers to slice slope
     - 361
