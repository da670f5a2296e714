Top: chain stage flops, ring queue, M7 over the partitions, banded strips
=========================================================================

The top of run 11 missed setup on the partitions' scan chains to
``scan_out`` (-153 ps) and on ``cfg_out_ready`` into the response queue
(-81 ps), hold on ``in_data`` (-30 ps), the clock slew in the east strip
and port skew. This run took the top through five passes of ``make gds
LEVEL=pjc_top NUM_THREADS=8`` (the last two in a second build folder from
the floorplan on), each started from the stage that the previous fix
changed. The partitions are those of runs 09 and 10, unchanged.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Result
   * - 1
     - Ring response queue, a top flop at the end of each partition chain,
       spares at 3.5%, leaf clusters of 16 flops within 25 um
     - Stopped at the clock tree stage: the placer put the estimator's end
       flop in the estimator's own channel, and its route down to the
       ``scan_out`` pin took 740 ps (-322 ps)
   * - 2
     - End flops fixed beside the south pins
     - Global route after repair: -137.6 ps on ``scan_in[4]`` into the
       estimator, with 562 ps of slew at its pin; ``cfg_out_ready`` no
       longer among the worst paths
   * - 3
     - A top flop at the start of each partition chain, also fixed beside
       the south pins; ``set_max_transition 320`` on the top
     - Global route: -64.7 ps (``srst_n`` into slice 0), -60.7 ps
       (``cfg_in_data`` into the queue's count), hold -53.8 ps at SS on
       ``cfg_in_data``. M7 carried 10.2% and nothing over a partition
   * - 4
     - Global routes end on M8 at zero capacity (below)
     - Global route: -20.4 ps (``in_data`` after hold buffers), hold
       -39.4 ps SS and -35.4 ps FF; wire length 195,816 to 174,994 um.
       Routed and extracted: +10.8 ps setup, hold -18.3 ps SS and -23.6 ps
       FF, 107 slew violations
   * - 5
     - Side strips cut into six bands, each with its own tap and delay
       chain
     - Global route: +9.3 ps setup, hold -1.1 ps SS and -8.7 ps FF

Why no wire crossed a partition
-------------------------------

The global router copies a block's obstruction on the layer below its top
layer onto the top layer itself. The partitions' abstracts obstruct M1 to
M6, and the top routed up to M7, so every M7 GCell over a partition had 0
of its 8.9 tracks. With M8 in the range at zero capacity, M7 opened over
the partitions (about 3.5 tracks per GCell, half the strips' figure, as
VIA67's landing is wide against the M7 pitch):

.. code-block:: text

   layer   usage before   usage after (first global route of run 11's tree)
   M2          21.68%         12.73%
   M5          17.73%         16.10%
   M7           9.31%          8.13% of 547,878 (was 238,946)
   wire length 187,609 um -> 166,316 um, setup -505.9 -> -121.7 ps before repair

A guide check in the global route stage fails if any guide lies above M7.
161 nets then ran over a partition on M7, and a detailed route of that
first pass ended with no violation.

Clock bands
-----------

With one tap for each side strip the registers of a strip were clocked
over 100 ps (487.6 to 587.7 ps at SS, placement estimate), and the input
registers came out up to 59 ps ahead of the mean. Cut into six bands, each
band settled within 15 ps of the common mean at SS and 21 ps at FF on the
clock tree stage's global route.

Design rules after routing
--------------------------

The routed top of pass 5 had 118 slew violations on the nets that carry
each slice's valid bit to its 160 output gates (a ``BUFx5`` with 162 loads,
446 ps). Repair on the global route had passed them. The ECO stage's
repair, which sees no wire on the nets it may change, then put in 92
buffers on 79 nets, and the new buffers' own wires cost 93 ps of setup:

.. code-block:: text

             ss setup wns tns   ss hold wns tns  ff setup wns tns   ff hold wns tns  slew
   routed        8.0      0.0     -9.9    -15.9    162.8      0.0      4.8      0.0   118
   round 1     -93.2   -302.6      5.4      0.0    149.8      0.0      6.3      0.0     5
   round 2     -51.1    -62.4      5.3      0.0    149.8      0.0      6.3      0.0     2

The top's global route stage now repairs to 80% of the slew and capacitance
limits (17 buffers on 9 nets where it had put in 2), and its ECO stage
repairs on the global route's estimate with the same margins, which on the
same database found 9 nets and mended them with 15 buffers.

With both, one ECO round split the two nets (162 and 123 loads, 7 and 6
buffers) and mended the hold misses:

.. code-block:: text

             ss setup wns tns   ss hold wns tns  ff setup wns tns   ff hold wns tns  slew
   routed       14.2      0.0    -10.4    -16.1    163.2      0.0      4.3      0.0   153
   round 1      13.9      0.0      6.2      0.0    150.4      0.0      6.4      0.0     0

Sign-off of that database
-------------------------

``signoff run signoff/pjc_top.toml --record`` passed setup in every mode
and corner (+23.0 ps at SS in ``func``), clocks (clock slew 48.0 ps at TT,
port skew 37.2 ps against 44.4 ps), electrical, DRC (112 of 558 windows, no
judged marker), LVS, equivalence, crossings, the gate-level bench, mutants
and coverage. It failed:

.. code-block:: text

   fail hold/func/SS: -0.024725 ns, in_data[26] to u_input_stage.beat_data[26]$_DFF_P_/D; 17 of 6454 endpoints miss
   fail hold/func/FF: -0.017204 ns, tr_step to u_timing.step_pin$_DFF_P_/D; 125 of 6454 endpoints miss
   fail drop/VDD: 2.4876 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697)          [tool: row]
   fail levels: the partitions' reports predate the top's RTL change

The pending rows for clocks and electrical no longer covered a failure and
were removed. The partitions' sign-off runs were repeated on their
unchanged databases to bring their reports up to date.

Sign-off refers the inputs to the register whose clock arrival is nearest
the mean at each corner on its own (504 ps at SS). The ECO session loads
both corners, and the register it picked sat 31 ps off the slow corner's
mean, so the same path read +6.2 ps there and -24.7 ps at sign-off. The
top's ECO stage now repairs input hold against inputs 35 ps early, which
adds 217 endpoints to its hold repair.

An ECO against inputs 35 ps early (commit ``20e5161``) put 476 cells on
the routed top in two rounds. It closed ``in_data`` but not ``tr_step``:

.. code-block:: text

             ss setup wns tns   ss hold wns tns  ff setup wns tns   ff hold wns tns  slew
   routed       14.2      0.0    -45.4   -360.2    163.2      0.0    -30.7   -741.4   153
   round 1       1.0      0.0      2.4      0.0    150.4      0.0    -19.4    -19.5     0
   round 2       5.3      0.0      5.2      0.0    150.4      0.0    -19.4    -19.5     0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (u_timing.step_pin/D)

``tr_step`` has 578 ps of its period outside, so the path into
``u_timing.step_pin`` has no setup room for a delay cell, and the north
strip's tree is 19 ps late at FF, where the balance is set at SS. The stage
failed, the margin was withdrawn (commit ``3260f76``), and the database
without it stands as run 12's.

Final sign-off
--------------

The whole run was repeated on that database with the partitions' reports
up to date and the pending list as committed:

.. code-block:: text

   OPEN  slack        30 of 36 items passed      (input hold, SS -24.7 ps, FF -17.2 ps)
   OPEN  ir           0 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed        (112 of 558 windows, 42,671 stock markers)
   PASS  levels       2 of 2 items passed
   SIGNOFF OPEN pjc_top (not signed off): 27 passed; open: ir, slack

``scripts/check_ir.py`` on the same run fails where it passed in run 11:
the top's own cells drop 2.41% on VDD at a clock buffer in the
estimator's channel (``clkbuf_2_2_0_clknet_tap_channel_u_estimator_regs``
at 111.29, 226.53 um). Sign-off's voltage map shows that row's rail falling
from 0.6900 V at x 136 um to 0.6832 V at x 111 um, so the rail there has no
strap joining it over that stretch. The pending row for IR drop no longer
starts with ``tool:``, since the top misses its 1% on its own cells too.

The project's own checks on it (``make check-targets LEVEL=pjc_top``):
SLVT 1.24%, spares 3.11% with every cell within 19.3 um of each type,
channels 7.56 to 7.83 um. The clock check fails: 43 port registers of the
north strip sit up to 33.7 ps ahead of the mean at SS (own target 27 ps),
and slice 0's registers are 29.6 ps after it at SS, the estimator's
30.4 ps at FF. The balance is set on the clock stage's global route,
about 50 ps slower than the extracted tree (mean 554 ps there, 504 ps at
sign-off). ``scripts/scan_shift.sh pjc_top`` shifts all 24 chains bit for
bit, and ``make flat-timing`` gives setup +19.0 ps and hold -14.1 ps (SS)
and -4.8 ps (FF), with every boundary group met.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold WNS
     - FF hold WNS
     - Overflow / DRC
   * - global route, after repair
     - +9.3 ps / 0
     - -1.1 ps
     - -8.7 ps
     - 0 / -
   * - routed, extracted (flow)
     - +14.2 ps / 0
     - -10.4 ps
     - +4.3 ps
     - - / 0
   * - after the ECO (flow)
     - +13.9 ps / 0
     - +6.2 ps
     - +6.4 ps
     - - / 0
   * - sign-off
     - +23.0 ps / 0
     - -24.7 ps
     - -17.2 ps
     - - / 0 judged

Not run: the partitions were not rebuilt, and ``make signoff`` was not run
from a clean checkout.
