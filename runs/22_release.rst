Run 22: release run of both revisions
=====================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``3e31161`` with an empty build folder, on this machine (15 cores,
48 GB). It built every level of the A-step from RTL to GDS with its whole
sign-off run and the project's scripts, then the B-step ECO on that run's
estimator, every B-step check, and the hand-off of both revisions.
``--record`` wrote every sign-off run's figures to ``runs/signoff.csv``,
which gains the rows of ``pjc_estimator_b`` and ``pjc_top_b``.

For its first 30 minutes a trial of the same ECO on run 20's estimator ran
beside it (8 threads; the kernel stopped the trial's whole-die recheck for
want of memory), and for 13 minutes after that the CI script ran in another
clone, so the first stages took longer than on an idle machine. The call
ended after 2 h 34 min (9,230 s) with exit status 2.

The ECO's changes since run 21
------------------------------

Run 21 missed setup at SS by 263.8 ps: the read of ``STATUS`` was decoded
in a chain of ten spare gates spread over five clusters, with NOR2xp33
cells driving the long wires. Commits ``5fe1b38`` and ``3e31161``:

- The sticky bit's flop and the gate in front of it are taken first,
  beside the saturation flag's driver, since the flag arrives at about
  1,040 ps at SS. The flag enters that gate alone: the flop stores the
  bit's inverse and its gate is an AOI21 (an AOI22 with B1 and B2 on one
  net), ``D = ~(saturated & applied | keep)``.
- The clear (a read of address 0x20 with the request valid) is decoded in
  four balanced levels beside the request register: three NAND2 on the
  address, read and valid terms, two NOR2, one NAND2, one NOR2 with the
  valid, and an INVx1 a sixth of the way towards the flop drives the long
  wire. ``keep = sticky & ~reset & ~clear`` is made beside the flop by a
  NAND2 and an inverter.
- The read-back NAND of ``STATUS`` bit 3 is taken half way between the
  request register and the read data register, so that a NAND2, not a
  NOR2xp33, drives the longer part of that wire.
- Two inputs whose tie pads share an M2 track closer than 90 nm (72 nm
  before) are never put on different nets: at 72 nm the route had no room
  to reach both and left a short.
- The whole-die recheck now counts every marker that names a routed net,
  also between two routed nets and a minimum area on one net. A marker
  becomes a routing blockage of the next attempt (a minimum area blocks
  the layer above, so that the wire reaches its via along the track); a
  route violation near a blockage takes that blockage away again.
- A net of more than eight pins is never freed: a freed scan-enable net
  was reached on two SE pins through new VIA12 from M1.
- The last of six attempts, or one that nothing can better, keeps its
  wiring and lists what is left in ``bstep_route_left.txt``; sign-off's
  routing check then fails on it, and every other B-step check still runs.
- ``make signoff`` hands off both revisions at its end.

Stage times
-----------

Minutes from the call's start, written by ``scripts/stage_times.py build
--start EPOCH --signoff build/signoff`` from the runtime files and sign-off
folders. The hand-off of both revisions followed, from minute 149 to 154.

.. code-block:: text

     start     end  level            stage           seconds  exit
       0.0     0.8  pjc_estimator    synth                47  0
       0.0     0.6  pjc_slice        synth                31  0
       0.6     0.7  pjc_slice        floorplan             7  0
       0.7     0.8  pjc_slice        pdn                   8  0
       0.8     1.0  pjc_slice        scan                 10  0
       0.8     1.0  pjc_estimator    floorplan            11  0
       1.0     3.0  pjc_slice        gplace              121  0
       1.0     1.2  pjc_estimator    pdn                  12  0
       1.2     1.4  pjc_estimator    scan                 10  0
       1.4     6.5  pjc_estimator    gplace              309  0
       3.0     3.2  pjc_slice        spares               15  0
       3.2     3.5  pjc_slice        place                18  0
       3.5     3.8  pjc_slice        stitch               17  0
       3.8     4.8  pjc_slice        cts                  60  0
       4.8    10.0  pjc_slice        groute              308  0
       6.5     7.0  pjc_estimator    spares               26  0
       7.0     7.7  pjc_estimator    place                47  0
       7.7     8.2  pjc_estimator    stitch               28  0
       8.2    19.0  pjc_estimator    cts                 645  0
      10.0    27.6  pjc_slice        route              1057  0
      19.0    38.7  pjc_estimator    groute             1183  0
      27.6    28.6  pjc_slice        eco                  59  0
      28.6    29.7  pjc_slice        final                65  0
      29.8    42.5  pjc_slice        sign-off run        763  0
      38.7    60.7  pjc_estimator    route              1322  0
      60.7    61.8  pjc_estimator    eco                  66  0
      61.8    63.5  pjc_estimator    final               104  0
      63.9    77.3  pjc_estimator    sign-off run        802  0
      64.2    64.3  pjc_top          synth                 5  0
      64.3    64.5  pjc_top          floorplan             8  0
      64.5    64.6  pjc_top          pdn                   7  0
      64.6    64.7  pjc_top          scan                  6  0
      64.7    66.6  pjc_top          gplace              116  0
      66.6    66.8  pjc_top          spares               10  0
      66.8    67.0  pjc_top          place                13  0
      67.0    67.2  pjc_top          stitch                9  0
      67.2    68.1  pjc_top          cts                  54  0
      68.1    70.8  pjc_top          groute              161  0
      70.8    80.7  pjc_top          route               595  0
      80.7    90.4  pjc_top          eco                 584  0
      90.4    92.3  pjc_top          final               112  0
      94.4   103.0  pjc_top          sign-off run        514  0
     103.0   103.7  b/pjc_estimator  synth                40  0
     103.1   120.1  b/pjc_estimator  bstep_eco          1023  0
     120.1   122.3  b/pjc_estimator  final               127  0
     122.3   137.6  pjc_estimator_b  sign-off run        918  0
     125.2   125.7  b/pjc_top        gds                  27  0
     137.7   148.7  pjc_top_b        sign-off run        657  0

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pjc_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL pjc_estimator_b (not signed off): 26 passed; failed: slack, electrical, record; open: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pjc_top_b (not signed off): 28 passed; failed: record; open: ir, levels; not applicable: antenna, rebuilt, faults

With ``--record`` the record check writes the figures and compares none.
The B-step runs' slack, electrical and record items failed only on
pending rows of run 21 that nothing failed under any more
(``nothing fails under the pending row ...: remove the row``); those rows
are removed. Every slack and slew of the B-step estimator is met.

.. list-table:: Sign-off slack in ps (``func``; ``shift`` setup is over 3,600 ps at every level)
   :header-rows: 1

   * - Level
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``pjc_slice``
     - +28.3
     - +136.0
     - +184.0
     - +16.6
     - +10.0
     - +2.6
   * - ``pjc_estimator``
     - +4.9
     - +80.3
     - +120.5
     - +24.7
     - +17.8
     - +6.9
   * - ``pjc_top``
     - +8.2
     - +106.6
     - +152.5
     - +36.6
     - +20.4
     - +7.5
   * - ``pjc_estimator_b``
     - +9.8
     - +80.4
     - +120.5
     - +26.6
     - +17.9
     - +6.9
   * - ``pjc_top_b``
     - +8.2
     - +106.6
     - +152.5
     - +36.6
     - +20.4
     - +7.5

The A-step figures differ from run 20's by a few picoseconds (slice
setup +28.3 against +24.8 ps, estimator +4.9 against +7.0 ps); the runs
were made on the same scripts at the same thread counts, so the routers'
results are not bit for bit repeatable on a loaded machine. DRC and LVS
pass at every level. Sign-off's IR drop: slice 1.40% VDD and 0.92% VSS,
estimator 0.69% and 0.68%, top 2.49% and 2.90% (open under its ``tool:``
row, tried again with signoff 1.6d).

The top's held ECO route
------------------------

.. code-block:: text

   held route attempt 1: 1 violations, 1 neighbouring nets freed: _01675_
   round 1: 51 cells changed, 85 nets routed with every other wire held, route 110 s (506 s with its sessions), 537 s in all

In this run the top's ECO round routed only its changed nets and one
freed neighbour; it did not fall back to a whole-die route as in runs 17,
18 and 20.

B-step ECO
----------

.. code-block:: text

   route attempt 1: 56 nets, 4 violations
   route attempt 2: 67 nets, 0 violations
   route attempt 2: the recheck marks 4 spots on routed nets
   route attempt 2: 1 blockages added, 1 in all
   route attempt 3: 89 nets, 1 violations
   route attempt 3: 1 blockages taken away, 0 left
   route attempt 4: 98 nets, 0 violations
   route attempt 4: the recheck marks 3 spots on routed nets
   route attempt 4: 0 blockages added, 0 in all
   WARNING: the route of the changed nets left 3 violations after 4 attempts
   98 nets routed in 983 s, 3 rounds of freed neighbours
   SPARES CHECK PASS   (freeze 4, sticky 21: 20 gates and one spare flop)
   XOR PASS pjc_estimator: base layers equal
   XOR PASS pjc_top: base layers equal

The three markers of attempt 4 each lie on a landing's M2 pad, where the
ECO puts no blockage, and no held net of eight pins or fewer was near
them, so the ECO kept that wiring and listed the markers. Sign-off's
routing check found the same three corner spacings on M2 (pending row
``pjc_estimator_b:routing``):

.. code-block:: text

   fail rules/Corner_Spacing/M2: 3: _30079_ and _30080_ at 37.683 62.001 um,
     block_count[14] and net13439 at 63.832 50.355 um,
     bstep_spare_163_invx1 and net13439 at 63.495 50.319 um

Two of them touch the new output VIA12 of ``spare_163_invx1``: the spot
chosen for it keeps 45 nm in x and 18 nm in y from other M2 shapes, which
does not cover corner spacing to a held wire that was rerouted round it.
The frozen check passes on every item (0 cells added, removed or moved,
layers through M1 held with the 24 new output vias under the written
exception), and equiv, rtl, bench, gatesim, mutants, DRC, LVS and goals
pass. The final stage's own timing of the B-step estimator read +5.6 ps
setup and +26.6 ps hold at SS, +6.0 ps hold at FF.

B-step top, flat timing and scan
--------------------------------

``pjc_top_b`` passes every check but the IR ``tool:`` row (open, as the
A-step top's) and levels, which reads the failing B-step estimator run
(pending row ``pjc_top_b:levels``). Its frozen check holds 21 of 21 items.
The top's base-layer XOR is empty and the scan shift passes through every
chain.

.. code-block:: text

   flat timing, A-step top
   func_ss   pass   setup 6.9   hold 19.2   boundary setup 155.4  hold 33.2
   func_ff   pass               hold 2.6    boundary hold 4.9
   flat timing, B-step top
   func_ss   pass   setup 1.8   hold 19.2   boundary setup 155.4  hold 33.2
   func_ff   pass               hold 2.6    boundary hold 4.9

The B-step top's worst flat setup path is the top's own
(``cfg_in_data[30]`` to ``u_config.count[2]``, +1.8 ps); the estimator's
sticky-bit paths pass.

Project checks
--------------

Scan shift at every level, the target and clock checks, the four-state
simulation and flat timing in both modes at SS and FF pass. The project's
IR check fails on ``ir_split`` alone (3.889% VDD and 3.821% VSS at each
slice), as in runs 17 to 20; ``make signoff`` exits 2 on it and on the two
B-step sign-off runs.

Hand-off
--------

``make handoff REVISION=a`` wrote every view of the three levels
(``build/handoff/a/``). ``make handoff REVISION=b`` wrote the slice's views
and the estimator's and top's GDS, LEF, Liberty, netlists, SPEF and SDC
files, and confirmed that each level's abstract equals revision a's, but
refused the estimator's and the top's sign-off reports, whose verdict is
FAIL: revision b is not handed off.

Report excerpts
---------------

Copied unchanged from the run's build folder into ``runs/22_release/``:
the stage table (``stage_times.txt``), the flat-timing summaries of the
A-step and B-step tops, the ECO's spare report and sign-off's routing
violations of the B-step estimator.
