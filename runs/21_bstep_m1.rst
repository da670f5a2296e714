Run 21: B-step ECO that keeps M1
================================

What was run
------------

On run 20's A-step estimator (``build/pjc_estimator/11_final.odb`` of the
clean run at ``74ad6d0``), with the scripts of commit ``d60367d``:

- ``flow/bstep_eco.tcl`` (8 threads) in a scratch folder, then its
  database copied to ``build/bstep/pjc_estimator`` with the stage's stamp;
- ``make LEVEL=pjc_estimator bstep-synth bstep-final``;
- ``make bstep-checks``: the B-step estimator's sign-off, the base-layer
  XOR, the B-step top's views and GDS, its XOR, flat timing and scan shift,
  and the B-step top's sign-off.

The release run (``make signoff`` building both revisions in a fresh
clone) was not made.

Cause and fix
-------------

Run 19 destroyed and rerouted every changed net, so the router put new
VIA12s on the pins (164 changes on M1). Every cell pin of the kit is on
M1 and sign-off's frozen check compares shapes, not nets (a net renamed or
a pin moved to another net with the same wires gives 0 changes), so a pin
keeps M1 only if its via stays where it was. The ECO now:

- takes each changed net's A-step VIA12s as landings and routes the
  changed nets in a session of their own, where every other net is held
  and each landing's M2 pad is a block pin, so the router works on M2 and
  above only;
- places one new VIA12 on each used spare's output, which has none in the
  A-step, on an M2 track where its M1 enclosure lies inside the pin and
  clear of vias, wires and the scan flops' M2 obstructions;
- takes no spare whose inputs' tie pads stand closer than 72 nm on one
  track to a pad that would go to another net (54 nm pads of one cell, tied
  together in the A-step, broke end-of-line spacing in the first tries);
- frees the held nets near a remaining violation or a recheck marker, which
  then keep their own vias the same way, five attempts at most;
- runs the whole-die recheck in a session of its own, since it held about
  35 GB and, beside the next route session, the kernel stopped the ECO.

.. code-block:: text

   route attempt 1: 53 nets, 1 violations
   route attempt 2: 63 nets, 0 violations
   route attempt 2: the recheck marks 1 spots between routed and held nets
   route attempt 3: 79 nets, 0 violations
   route attempt 4: 86 nets, 0 violations
   route attempt 5: 95 nets, 0 violations
   route attempt 5: the recheck marks 0 spots between routed and held nets
   95 nets routed in 1518 s, 4 rounds of freed neighbours
   changed nets: 53, VIA12 kept 285, new 22
   SPARES CHECK PASS   (freeze 4, sticky 19: 18 gates and one spare flop)
   XOR PASS pjc_estimator: base layers equal

Each attempt's corner-spacing marker moved to the next neighbour, because
the route session does not hold routed wires to corner spacing against
held ones; the fifth attempt ended clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 21
   * - M1 (base-layer XOR)
     - 175 polygons differ
     - equal
   * - Spares (freeze, sticky)
     - 3, 17
     - 4, 19
   * - SS setup (final stage)
     - -36.1 ps
     - -263.8 ps
   * - ECO time
     - 878 s
     - 1,554 s

Setup got worse. The spares' constraints pushed the read decode over five
clusters (``spare_181`` to ``spare_205``, up to 13 um from the request
register), and its NOR2xp33 cells drive those wires with slews up to
290 ps. The worst path runs from ``u_registers.request_addr[4]`` through
ten spare gates into the spare flop ``spare_121_sdfhx1`` (arrival 1,385 ps
against 1,122 ps required). The next fix is to take the flop and its last
gates near the request register, so that only the saturation flag and the
applied commit cross the block, or to decode with fewer levels.

Sign-off of the B-step estimator
--------------------------------

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 118 s
           fail pending/*: nothing fails under the pending row pjc_estimator_b:frozen: remove the row
   FAIL  electrical   11 of 13 items passed, 166 s
           fail slew/func/SS: 2 pins over; worst spare_163_nand2xp5/A 0.3944 ns (at most 0.32), spare_205_nand2xp5/A 0.394 ns (at most 0.32)
           fail setup/func/SS: -0.26376 ns (at least 0), u_registers.request_addr[4]$_DFF_P_/QN to spare_121_sdfhx1/D; 1 of 7481 endpoints miss
   FAIL  routing      5 of 7 items passed, 539 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: bstep_spare_163_invx1 and bstep_spare_163_nand2xp5 at 64.575 43.299 um
           fail rules/Min_Area/M2: 1 in .../routing/violations.txt: _29105_ at 41.373 53.811 um
   SIGNOFF FAIL pjc_estimator_b (not signed off): 25 passed; failed: frozen, routing, electrical; open: slack, record; not applicable: antenna, rebuilt, levels, faults

The frozen check now passes on every item (ports, placement, base layers,
pins, pin order, outline, clock tree, layer M1 with the 22 new output vias
under its written exception); it failed only because the pending row of
run 19 still stood, and that row is removed. The goals of 0 cells added,
removed and moved pass. Equivalence, rtl, bench, gatesim, DRC and LVS
pass. Open: setup (-263.8 ps), two slews of 394 ps on spare inputs, one
corner spacing between two routed nets of the change, which the ECO's
recheck does not count, and one M2 minimum area on a freed neighbour.

B-step top and scan
-------------------

.. code-block:: text

   XOR PASS pjc_estimator: base layers equal
   SCAN PASS   (B-step top, every chain)
   func_ss   FAIL      -263.8       -263.8      19.3          0.0     143.4      34.4    -263.8      19.3

Flat timing of the B-step top fails only on the estimator's own sticky-bit
path; its boundary paths and hold pass.

.. code-block:: text

   XOR PASS pjc_top: base layers equal
   SIGNOFF FAIL pjc_top_b (not signed off): 28 passed; failed: levels, record; open: ir; not applicable: antenna, rebuilt, faults
           fail pjc_estimator: build/signoff/pjc_estimator_b/report.json says FAIL

The B-step top passes every check of its own but the IR ``tool:`` row:
frozen 21 of 21 (the top's layout unchanged on every layer), slack, DRC
and LVS. It fails only on the levels check, which reads the B-step
estimator's failing run, and on the missing record row. ``make handoff
REVISION=b`` was not run on these databases.
