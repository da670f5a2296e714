Top: port reference, channel rails, clock balance at both corners
==================================================================

Run 12 left the top with two misses at sign-off: hold on input ports
(-24.7 ps at SS into ``u_input_stage``, -17.2 ps at FF into
``u_timing.step_pin``) and the IR drop of the top's own cells (2.41% on VDD
in the first row of the estimator's channel). The project's clock check
also failed: 43 north-strip port registers 33.7 ps ahead of the mean at SS.
This run finds the cause of each and changes the top's flow. The
partitions are those of runs 09 and 10, unchanged.

Causes
------

**Input hold.** Sign-off refers every port to the register nearest the
mean clock arrival, chosen in each corner's session on extracted wires.
The SDC chooses that register (``at_mean_arrival``) when it is read, and
the flow's ECO and final stages read it right after loading the database,
before any wire was known. On run 12's routed top this chose a register
that the extracted tree clocks 33 ps (SS) and 35 ps (FF) after the means,
so every input arrived that much later in the ECO than at sign-off. The
same session with the extracted wires read first chose a register 2.0 ps
(SS) and 2.6 ps (FF) off the means, and then read the hold of both failing
paths within 2.6 ps of sign-off:

.. code-block:: text

   SDC read before wires:  ss ref 537.0 (mean 504.1)  in_data[26] hold  +6.2 ps   tr_step (FF) +15.7 ps
   SDC read after SPEF:    ss ref 502.1 (mean 504.1)  in_data[26] hold -26.0 ps   tr_step (FF) -14.5 ps
   sign-off (run 12):                                  in_data[26] hold -24.7 ps   tr_step (FF) -17.2 ps

``tr_step`` has room for the delay: sign-off's own SS setup path from it
into ``u_timing.step_pin`` meets by +68.1 ps. Run 12's note that its input
budget left no setup room came from the ECO against inputs 35 ps early,
which asked for 52 ps of delay at FF.

The ECO and final stages of the top now extract the routed database first
and read the SDC on those wires (``load_wires_for_constraints`` in the
top's setup). The ECO writes the chosen register's offset at each corner
to ``eco_port_reference.txt`` and takes the larger offset, rounded up to
0.5 ps, as its setup and hold margin.

**Channel rails.** The core grid stopped at the partitions' halo of
1.08 um, and with partitions on the 2.16 um row step that edge falls
exactly on the rail of each channel's first and last row. pdngen ends each
M5 strap at its last via, so those rails got none and were fed only from
the strips, 57 um away in the estimator's channel. The partition grid's
halo is now 0.9 um above and below each partition, so the straps reach
both rails. A new check in the power grid stage (``check_rail_straps``)
fails when any rail runs more than 12 um without a strap of its net:

.. code-block:: text

   run 12 grid: VDD rail at y 226.521 um, x 1.08 to 173.88 um: 4 straps, 156.6 um without one
                (4 VDD and 6 VSS rails: the first and last row of every channel)
   run 13 grid: rail check VDD: 1071 rails, 0 with more than 12 um without a strap
                rail check VSS: 1071 rails, 0 with more than 12 um without a strap

**Clock offsets between corners.** Run 12's balance set each branch's
delay chain at SS only. The chains were BUFx2 RVT cells, whose delay grows
2.0 times from FF to SS, while the SLVT trunk's grows 1.5 times, so
branches delayed by chains and branches delayed by the trunk parted at
FF: on the extracted tree the north strip was -34.7 ps at SS and +2.4 ps
at FF, slice 0's channel +6.4 and -18.4 ps. The north strip's chain also
ended in a BUFx2 that drove 11.4 fF to its tap (96 ps of slew), which the
global route had read 35 ps slower than extraction. The clock stage now
uses BUFx6f SLVT chain cells (1.54 times), puts each region's chain beside
its tap so that the trunk buffer drives the long wire, and sets each branch
to cancel the mean of its SS and FF errors, each counted in chain cells of
its corner. On the clock stage's global route:

.. code-block:: text

                         run 12 (SS only)      run 13 (both corners)
   regions, SS           -13.3 to +15.3 ps     -10.1 to +14.2 ps
   regions, FF           -28.0 to +27.4 ps      -3.2 to  +8.7 ps
   partition pins, SS     -3.5 to  +8.9 ps      -1.8 to +16.1 ps
   partition pins, FF    -15.6 to +30.9 ps      -5.1 to  +0.7 ps
   delay cells                246                   445

Result of the run (build 13b)
-----------------------------

``make gds LEVEL=pjc_top`` (8 threads) from the floorplan on, with the flow
of commit ``2e61977`` less the chain trim (below), which came after, and
with one difference: its global route stage ran its repairs on one thread,
a trial that was taken out again when two global routes on one thread
still wrote different databases (see Repeatability):

.. code-block:: text

   stage                    ss setup   ss hold   ff setup   ff hold   slew
   global route, repaired     +10.1     +15.5     +155.2      +7.4      -
   routed, extracted           -7.0      +5.4     +147.9      -3.3     119
   ECO round 1                 +9.5      +7.1     +148.1      +5.3       0
   port reference (ECO)     register 0.9 ps off each corner's mean, margins 1.0 ps

``signoff run --only slack,clocks,electrical,power,ir`` on that database
(a scratch configuration naming its files, not committed):

.. code-block:: text

   PASS  electrical
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row pjc_top:slack: remove the row
   PASS  power        204.58 mW
   PASS  clocks       10 of 10 items passed
   OPEN  ir           drop/VDD 2.4876 %, drop/VSS 2.8969 % at u_slice3's centre node
   figures: setup_slack_ns=0.00946 hold_slack_ns=0.005012

Every setup and hold item passed in both modes at every corner. The IR
figures are still read at the node where sign-off puts a partition's
whole current, and ``scripts/check_ir.py`` on that run passes: the top's
own cells drop 0.797% on VDD and 0.937% on VSS, against 1%.

The project's clock check on it passes at FF (port registers -21.3 to
+12.6 ps) and fails at SS: port registers -36.7 to +28.9 ps and slice 0's
registers +40.1 ps off the mean, against 27 ps. By branch, on the
extracted tree at SS, the north strip was -34.9 ps and the estimator's
channel -38.0 ps, slice 0 +40.6 ps and its channel +26.6 ps, where the
clock stage's global route had read -10.1, -6.4, +16.1 and +14.2 ps.

Chain trim
----------

The remaining error lies between the global route and the extracted tree,
so it is mended after routing. The ECO stage now swaps delay chain cells
from SLVT to LVT or RVT on the extracted tree before it reads the SDC
(``flow/pjc_top/trim.tcl``); the footprint, pins and obstructions of
``BUFx6f`` are the same in the three flavours, so no wire changes. Tried on
the routed database of 13b (offsets from the register mean, no derates):

.. code-block:: text

   branch               ss before  ss after  ff before  ff after
   north                  -34.9      -4.6     -18.2      -8.4
   channel_u_estimator    -38.0      +1.3     -13.9      -1.4
   u_slice0               +40.6     +17.9     +12.2      +5.0
   u_estimator             -0.9     -14.8      -2.9      -7.1
   regions, all          -38.0 to +26.6   -5.9 to +4.4 (SS)

A branch can only be made later. Slice 0's chain is SLVT throughout, and
the estimator's has one cell, so the target lies midway between them.
After the trim the same database read -28.2 ps of setup at SS (a path in
the pilot selector into ``pw_data[62]``, 204 ps of slew on its last gate)
and -0.1 ps of hold at FF, which the ECO's repair then takes up.

Other changes
-------------

- The detailed route stage of the top ended with ``return`` outside a
  procedure whenever the shared entry check let it route, which it did for
  the first time here (global route setup +10.1 ps). Make then deleted the
  routed database after 21 minutes of routing. The stage now exits there.
- The top's floorplan stage no longer lists every top script among its
  inputs; each top stage names its own scripts in ``flow/top.mk``.
- Thread counts are pinned per level in the Makefile: 4 for the partitions
  and 8 for the top.

Repeatability
-------------

The stages repeat their DEF, guides and reports exactly, but not their
databases. Two stitch stages of the slice at 4 threads from one placed
database wrote the same DEF and different databases (at 1 thread, the
same), and two global route stages of the top at 8 threads from one clock
tree database, with their repairs on one thread, wrote the same DEF, the
same 132,532 guides and the same slacks, and databases 6.3 MB apart in
their bytes. Two clock tree stages of the top at 8 threads wrote the same
database. The detailed router
reads the database's internal order: a rebuild of the slice from a clean
checkout (commit ``14faedb``) matched the signed-off slice's DEF through
global route and parted at track assignment. It reached flow setup +16.4 ps for
+17.8 and FF hold +2.7 ps for +4.5, and its sign-off run gave SIGNOFF PASS
(setup +25.4 ps, hold +2.7 ps). A rebuild therefore repeats the verdict,
not the layout bit for bit.
