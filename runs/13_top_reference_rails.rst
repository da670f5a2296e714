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
tree database wrote the same DEF, the same 132,532 guides and the same
slacks, and databases 6.3 MB apart in their bytes. The detailed router
reads the database's internal order: a rebuild of the slice from a clean
checkout (commit ``14faedb``) matched the signed-off slice through global
route and parted at track assignment. It reached flow setup +16.4 ps for
+17.8 and FF hold +2.7 ps for +4.5, and its sign-off run gave SIGNOFF PASS
(setup +25.4 ps, hold +2.7 ps). A rebuild therefore repeats the verdict,
not the layout bit for bit.
