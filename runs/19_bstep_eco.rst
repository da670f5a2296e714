Run 19: first B-step metal-only ECO on the routed estimator
===========================================================

What was run
------------

On run 18's A-step estimator (``build/pjc_estimator/11_final.odb`` of the
clean run at ``42fd6cc``), in the working tree after commit ``70ea35d`` with
the script as committed with this record:

- ``make LEVEL=pjc_estimator bstep-synth``: the estimator's synthesis script
  on the patched RTL (47,970 cells, against 47,816 for the A-step RTL).
- ``make LEVEL=pjc_estimator bstep-final``: ``flow/bstep_eco.tcl`` (spare
  cells wired into the two changes, the changed nets rerouted from M2 up,
  11 threads), then the final stage (fill, extraction, GDS).
- ``signoff run signoff/pjc_estimator_b.toml`` and ``make bstep-xor``.

The B-step top, its flat timing and scan shift, and the hand-off of
revision b were not run.

Attempts
--------

Three ECO runs were made, each fixing what the one before showed:

1. The edits were made before ``global_route -start_incremental``, so the
   17 new nets got no guides and no wires (the final stage stopped on "17
   nets without wires"). The script now starts incremental global routing
   before its edits and fails on any changed net left without wires.
2. Routed clean (1,020 s, then 851 s), but the saturation flag, which ends
   the demixer's clipping logic, went through three spare gates before the
   spare flop: setup at SS -153.7 ps. Sign-off's ``equiv`` also found
   ``u_registers.response_value[3]`` different, because the read-back term
   used the decoded read, while the RTL loads the STATUS word whenever the
   request register holds its address. The flag now enters the last gate
   ahead of the flop, both taken near its driver, and the read-back term
   uses the address alone.
3. The run whose figures follow (ECO 878 s, final 116 s).

Spares (``reports/bstep_spares.txt``, checked by
``scripts/check_eco_spares.py``): the freeze takes 3 gates, the sticky bit
17 (16 gates and one spare flop). The flop keeps its clock, scan enable and
place in its chain; the final stage traced all 3,813 scan flops on the
A-step's chains. The inverter that fed the phase-lane gate's enable is left
with its output unconnected, and its net deleted.

Sign-off of the B-step estimator (run 3)
----------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.036133 ns (at least 0), u_registers.request_addr[1]$_DFF_P_/QN to spare_121_sdfhx1/D; 1 of 7481 endpoints miss
   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 164 changes: _00000_ (VIA12 new at 71.577 36.837), _00021_ (VIA12 new at 70.929 50.139), ...

The verdict line: ``SIGNOFF FAIL pjc_estimator_b (not signed off): 27
passed; failed: frozen, slack, record``. Goals (0 cells added, removed and
moved), DRC, routing, power, IR and mutants pass. The three failures stand
in ``signoff/pending``.

The final stage's own timing: SS setup -36.1 ps (one endpoint), hold
+26.5 ps; FF setup +122.8 ps, hold +6.7 ps. Run 2's sign-off, for the
checks that run 3 repeats: goals (0 cells added, removed, moved) pass,
placement, grid, DRC, LVS, routing, power, IR, gatesim and mutants pass;
``rtl`` failed there on 460 registers (198 tap registers unmatched, the
demixer's step registers and ``u_registers.active[2]`` differing) and
passes on run 3's netlist; why run 2's read-back fault gave those items was
not looked into.

Base-layer XOR (``scripts/xor_base.py``, A-step against B-step GDS):

.. code-block:: text

   19/0      M1             836416     836434      175     0.033598
   XOR FAIL pjc_estimator: 1 problem

Every front-end layer is equal; M1 differs in 175 polygons.

What is open
------------

- M1. Every cell pin of the kit is on M1, so each new connection puts a
  VIA12 with its M1 enclosure on a pin, and nets whose wiring was destroyed
  and rerouted get their vias at other access points. A metal-only change
  that keeps M1 must reuse the existing access vias: keep the wiring of the
  nets that only gain or lose a load and add branches from M2 up, and land
  the spares' new nets on the vias of their old tie wiring. The spare
  outputs have no via yet, so a fully unchanged M1 needs a via or stub on
  each spare output in the A-step.
- Setup: the read decode runs through spares of four clusters with
  NOR2xp33 cells driving long wires (slews up to 257 ps). The decode must
  take its gates from one or two clusters near the request register.
- The B-step top, its flat timing and scan shift, the hand-off of revision
  b, and ``make signoff`` building both revisions.
