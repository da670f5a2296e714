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

Sign-off and the project's own checks
-------------------------------------

``signoff run signoff/pjc_top.toml`` on this database passes placement,
grid, routing, macros, LVS, DRC (on 112 of the die's 558 windows, with
42,718 markers in rules that stock blocks break too), equivalence,
crossings, gate simulation, power (201.6 mW with the partitions), levels,
bench, mutants and coverage. It fails on:

.. code-block:: text

   fail output_setup/func/SS: -0.15318 ns, u_slice3/scan_out[3] to scan_out[23]; 19 of 710 endpoints miss
   fail setup/func/SS: -0.080946 ns, cfg_out_ready to u_config.entry[2][12]$_DFFE_PP_/D; 29 of 6360 endpoints miss
   fail hold/func/SS: -0.030021 ns, in_data[50] to u_input_stage.beat_data[50]$_DFF_P_/D; 7 of 6360 endpoints miss
   fail hold/func/FF: -0.02114 ns, in_data[50] to u_input_stage.beat_data[50]$_DFF_P_/D; 214 of 6360 endpoints miss
   fail drop/VDD: 2.4876 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697)
   fail drop/VSS: 2.8969 % (at most 1), 20.3 mV at u_slice3 (92.34, 200.313)
   fail port_skew/func/SS/clk: 0.044743 ns (at most 0.044445); 2 of 1441 port registers over
   fail slew/func/TT: 77.985 ps (at most 60), u_output_stage.out_data[425]$_SDFF_PN0_/CLK; 35 of 2660 pins over
   fail slew/func/SS: 4 pins over; worst _11339_/A2 0.3849 ns (at most 0.32)

The first run also listed seven constant bits of ``cfg_out_data`` and four
unread bits of ``cfg_in_data``. They are the response word's fixed fields
and the packet's unused field, and now stand under ``[[allow]]`` with that
reason.

``scripts/scan_shift.sh pjc_top`` shifts all 24 chains (4 of the top's own,
20 through the partitions) bit for bit, and ``scripts/fourstate.sh``
passes. ``make check-targets LEVEL=pjc_top`` fails: the top's spares are
2.42% of its cell area and 634 cells (the delay chains among them) stand
more than 25 um from a spare flop; the east strip's output registers are
clocked up to 44.7 ps ahead of the mean; slice 0's registers are 28.3 ps
after the top's mean.

Sign-off's voltage map of the top shows where its IR figure comes from:
every partition has one node at its centre that carries its whole current,
and the four slices' nodes sit at exactly the same voltage, while the
nodes at the partitions' pins drop at most 0.07%:

.. code-block:: text

   u_slice3      M1 92.3400 200.6970 0.682587
   u_slice2      M1 92.3400 144.5370 0.682587
   u_slice0      M1 92.3400  32.2170 0.682587
   u_slice0_12   M1 90.4770   7.2900 0.699538
   output3577    M1 173.6370 188.1900 0.694254   (worst cell of the top)

The drop at that node stands in for the partition's inside, which the
partition's own run measures, so the top's 1% is judged wrongly there and
the item is a ``tool:`` row. ``scripts/check_ir.py`` now takes the top's
share over its own cells: 0.82% on VDD and 0.89% on VSS, and 2.22% and
1.82% with the slice's own drop, against 3%.

``make flat-timing`` (four sessions, 3 to 4 minutes and 2.5 GB each):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Boundary setup / hold
     - Inside partitions setup / hold
   * - func SS
     - -209.1 ps
     - -12.8 ps
     - -209.1 / +42.7 ps
     - +19.0 / +20.7 ps
   * - func FF
     - not timed
     - -10.3 ps
     - - / +18.5 ps
     - - / +4.5 ps
   * - shift SS
     - +5,256 ps
     - -11.8 ps
     - - / +43.7 ps
     - - / +20.7 ps
   * - shift FF
     - not timed
     - -12.2 ps
     - - / +18.5 ps
     - - / +4.5 ps

Every boundary path between a top register and a partition register meets
setup (worst +67.2 ps into slice 0) and hold (worst +18.5 ps at FF into
slice 3). The negative setup figures are scan inputs timed into scan flops
in ``func``, which sign-off does not time, because ``scan_en`` is held at 0
there. The flat script does not yet leave those checks out.
