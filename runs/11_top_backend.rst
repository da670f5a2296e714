Top, own clock trunk: routed to GDS with timing misses
======================================================

The top of commit ``61f2418`` (and the scan-chain check of the final stage
of the next commit) on the final views of the slice (run 10) and the
estimator (run 09), run by ``make gds LEVEL=pjc_top NUM_THREADS=8``.

Clock trunk
-----------

The global router takes no wire over a partition: every clock and signal
net that crosses one goes round it through the west strip, on M4 and M5,
and M6 and M7 stay almost empty (1.5% and 9.9% use). A trunk laid over the
partitions on M7 therefore came out 113 to 129 ps a stage at global route,
with 36 fF of detour on each net, and put the north registers at 990 ps.
The trunk now keeps to the strips: SLVT ``BUFx12f`` buffers one channel
pitch apart up the west strip and along each channel, a spine up the east
strip, a tap per region (west, east and north strips, each channel), and a
tree below each tap built by the tree builder inside its region. Delay
chains of ``BUFx2`` in front of each tap and each partition feed were set
on the global route in three rounds:

.. code-block:: text

   branch                 corner    arrival     target    error
   west                       ss      546.1      547.5     -1.4
   east                       ss      546.7      547.5     -0.9
   north                      ss      551.3      547.5      3.7
   u_slice0                   ss      393.3      377.8     15.5
   u_estimator                ss      322.4      307.4     15.0
   u_slice0                   ff      201.6      223.3    -21.7
   u_estimator                ff      214.9      184.5     30.3
   channel_u_slice0           ff      281.6      318.9    -37.4

The estimator's pin sets the latency of the whole top: its feed has the
longest route from the port, and its registers are 240 ps (SS) behind its
pin. The top's registers are therefore clocked at 547 ps (SS) and 319 ps
(FF). The balance holds within 16 ps at SS, but the delay chains are cells
and the strip wires are not, so at FF the offsets spread to 30 ps.

Reset synchronizer
------------------

Placed freely, the synchronizer stood in a south channel and ``srst_n``
reached the configuration outputs at the north pins 250 ps late (clock-tree
stage, -337 ps). Fixed in the north strip, slice 0's ``srst_n`` missed by
130 ps. It is now fixed in the west strip at 55% of the height.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold WNS
     - FF hold WNS / TNS
     - Overflow / DRC
   * - global route, after repair
     - -113.4 ps / -3.30 ns
     - +11.1 ps
     - -1.6 ps
     - 0 / -
   * - final, extracted
     - -130.0 ps / -4.05 ns
     - +7.0 ps
     - -14.9 ps / -2.85 ns
     - - / 0

The incremental global route after hold repair stopped with GRT-0229, an
edge whose usage had wrapped below zero, and the top's stage routed every
net again. Detailed routing ran past its -30 ps entry floor for this pass
and ended with no violation in 15 minutes. The design area is 41,223 um2
(78% of the core, partitions included).

The misses:

- ``cfg_out_ready`` into the response queue (``u_config.entry``), up to
  -130 ps, and ``cfg_in_data`` into its count: the queue's shift enable
  fans out to 128 flops across the north strip within the 444 ps that the
  port leaves.
- ``srst_n`` into the configuration outputs at the north pins.
- The partitions' scan chains through the top in ``func``: a partition's
  ``scan_out`` uses up to 40% of the period inside the partition, and the
  top's port budget leaves only 20% for a route that detours round the
  slices below.
- FF hold on ``out_data`` outputs (-14.9 ps): the east strip's registers are
  clocked 7.5 ps ahead of the mean at FF.
