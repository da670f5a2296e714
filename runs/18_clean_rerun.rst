Run 18: clean make signoff again, recheck of the held ECO route
===============================================================

What was run
------------

One call of ``make signoff`` in a fresh clone of commit ``42fd6cc`` with an
empty build folder, on a machine of the same size as run 17's (15 cores,
48 GB), from 11:30:48 to 13:02:22: 91 minutes, exit status 2. The commit
differs from run 17's (``f9100c5``) in the held ECO route's recheck, which
counts only markers between a routed net and a held one (``b7cbc9c``), and
in tests, scripts and documents that the build does not use.

The stage tables of run 17 were not made again for this run. The whole
call took 1 h 32 min against 4 h 10 min in run 17 with the same thread
counts. The partitions' databases give the same figures as run 17, so the
difference lies in the machine, not in the work done.

Verdicts (the tools' own lines)
-------------------------------

.. code-block:: text

   SCAN PASS
   SIGNOFF PASS pjc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS
   SIGNOFF PASS pjc_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS
   SIGNOFF OPEN pjc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   TARGETS CHECK PASS   (three levels)
   CLOCK CHECK PASS     (six lines)
   FOURSTATE PASS
   IR CHECK FAIL (9 problems)   (three lines, one for each level's target run)

The exit status 2 comes from the project's IR check alone (row ``ir_split``):
VDD drops 3.887% and VSS 3.820% from the top's pins to the cells of each
slice, more than 3%, and no node of sign-off's voltage map lies on the
estimator's 12 VDD pin shapes.

Figures by level, mode and corner (sign-off, ps)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - func setup SS / TT / FF
     - func hold SS / TT / FF
     - shift setup SS
     - IR, power
   * - ``pjc_slice``
     - +24.8 / +125.3 / +177.5
     - +19.3 / +10.4 / +3.1
     - +3,675.4
     - 1.40%, 42.5 mW
   * - ``pjc_estimator``
     - +7.0 / +84.4 / +123.3
     - +23.0 / +18.9 / +6.9
     - +3,651.5
     - 0.69%, 18.3 mW
   * - ``pjc_top``
     - +8.9 / +103.2 / +152.7
     - +22.0 / +12.7 / +4.5
     - +5,545.0
     - 2.90% (open, ``tool:``), 204.3 mW

Hold in ``shift`` equals hold in ``func`` at every level and corner. DRC 0
and LVS pass at every level. Clock slew 55.5, 26.2 and 47.8 ps; port skew
24.3, 14.3 and 8.0 ps (slice, estimator, top). Cells: slice 26,022,
estimator 47,816, top's own 9,389 (synthesis).

Flat timing (``build/flat/summary.txt``)
----------------------------------------

.. code-block:: text

   session   status setup_wns    setup_tns  hold_wns     hold_tns bnd_setup  bnd_hold int_setup  int_hold
   func_ss   pass         6.4          0.0      19.3          0.0     143.4      34.4      22.9      19.3
   func_ff   pass   unchecked    unchecked       3.1          0.0         -       4.7         -       3.1
   shift_ss  pass      5541.3          0.0      19.3          0.0    9254.5      34.4    9134.0      19.3
   shift_ff  pass   unchecked    unchecked       3.1          0.0         -       4.7         -       3.1

The worst setup path is ``cfg_in_valid`` into ``u_config.count[2]`` (+6.4 ps).

Held ECO route at the top
-------------------------

From ``build/pjc_top/reports/eco.txt`` and ``eco_route_1_1_drc.rpt``:

.. code-block:: text

   held route of round 1: 1 violations and no neighbouring net to free, the whole die is routed
   round 1: 24 cells changed, 39 nets routed over the whole die, route 480 s (747 s with its sessions), 772 s in all
   round 1: the held route did not clear, so the whole die was routed and other wires moved: untouched signal nets compared 15119, with wires 15112, differ 72; routed or changed and left out 39
   violation type: Short
        srcs: net:clknet_3_3__leaf_clknet_tap_east_4 net:eco_split_net_115495
        bbox = (169.9870, 217.5660) - (170.0510, 217.5840) on Layer M2

With the recheck of ``b7cbc9c`` the held route's copy showed one real
short, between a routed net and a held clock net, which no neighbour could
free, since a clock net is not freed. The round therefore routed the whole
die as in run 17, and 72 untouched nets moved. The held route at the top
stays open: a held net that blocks a routed one must be freed even when it
is a clock net, or the routed net must get another access.

What was not run
----------------

The B-step stages (spare-cell ECO, B-step sign-off, B-step top, XOR of real
A and B GDS) are not in this commit's ``make signoff`` and were not run.
