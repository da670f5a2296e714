One clean make signoff at every level
=====================================

A fresh clone of commit ``f9100c5`` with an empty build folder ran ``make
signoff`` once, on this machine (15 cores, 48 GB), from RTL to GDS at every
level, with every sign-off run, the scan shift at every level, the target
checks, the four-state simulation and flat timing. The commit carries the
history holding register (Design review, R19), the review run (R17 to
R19), the outlines fixed at their frozen numbers, the ECO stage's held
route and the partitions' SDC on the routed wires, the top ECO's input
hold allowance for the flat port reference, the IR split of the project's
IR check, and ``make signoff`` as one graph with pinned thread counts
(slice 4, estimator 11, top 11; sign-off runs 4, 4 and 13).

The run took 4 h 10 min (250 minutes, under the 4.5 hours asked). It
exited with status 2, because the project's IR check fails on its new
rule (below); every other step passed.

Stage times
-----------

Minutes from the start of the call. The slice and the estimator ran side
by side, each sign-off run started when its level's GDS was written, the
partitions' views were written side by side, and the top's sign-off ran
beside its flat timing.

.. code-block:: text

   start    end  level          stage            seconds  threads
     0.1    0.7  slice          synth                 41        1
     1.5    4.0  slice          gplace               152        4
     5.2    6.7  slice          cts                   90        4
     6.7   16.8  slice          groute               609        4
    16.9   46.5  slice          route              1,779        4
    46.5   49.7  slice          eco, final           190        4
    49.7   73.4  slice          sign-off run       1,420        4
     0.1    1.2  estimator      synth                 71        1
     2.1    9.0  estimator      gplace               414       11
    11.6   27.8  estimator      cts                  971       11
    27.8   59.2  estimator      groute             1,883       11
    59.3  108.5  estimator      route              2,954       11
   108.5  113.9  estimator      eco, final           323       11
   113.9  143.5  estimator      sign-off run       1,775        4
   114.0  115.4  views          3 corners, LEF        86   1 each
   115.4  123.0  top            synth to cts         456       11
   123.0  131.1  top            groute               485       11
   131.1  160.7  top            route              1,776       11
   160.8  216.9  top            eco                3,370       11
   217.0  220.1  top            final                189       11
   220.1  ~245   top            sign-off run      about 1,500      13
   220.1  ~226   top            flat timing, 4 sessions  1,097  2 at a time
   ~245   250.0  all            target checks                  1

Against run 15's stage times at 4 threads, the estimator's detailed route
fell from 7,288 to 2,954 s and its global route from 2,304 to 1,883 s; its
clock tree stage stayed near 950 s, since its repairs run mostly on one
thread. The estimator needed no ECO round (below), where run 15's took
4,642 s. The top's ECO stage took most of the top's time (below).

Slice
-----

.. code-block:: text

   SIGNOFF PASS pjc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=26022 die_area_um2=7255.3 core_area_um2=6831.3 cell_area_um2=3596.8
            wire_length_um=95208 power_mw=42.507 setup_slack_ns=0.026256 hold_slack_ns=0.004454

``func`` setup SS +26.3, TT +124.1, FF +176.3 ps; hold SS +17.3, TT +11.8,
FF +4.5 ps. ``shift`` setup SS +3,675.9 ps, hold as ``func``. DRC 0, LVS
pass, IR 1.40% VDD and 0.92% VSS, clock slew 55.4 ps, port skew 24.1 ps.
The routed slice met every margin, so the ECO stage made no round. Scan
shift: 4 chains of 691 to 692 flops, 0 bits wrong. The floorplan stage
reports a starting utilization of 51.8% on the frozen core.

Estimator
---------

.. code-block:: text

   SIGNOFF PASS pjc_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   stage                  ss setup   ss hold   ff setup   ff hold   overflow
   global route, repaired     +2.5     +30.7     +133.7      +3.5          0
   routed, extracted          +6.5     +22.0     +124.9      +6.8          -
   ECO                    none: every slack met its margin of 0

``func`` setup SS +6.5, TT +87.5, FF +124.6 ps; hold SS +22.0, TT +18.1,
FF +6.5 ps. ``shift`` setup SS +3,650.9 ps, hold as ``func``. DRC 0, LVS
pass, IR 0.69%, 18.3 mW, clock slew 26.7 ps, port skew 14.6 ps. 47,816
cells after synthesis (sign-off's count), 58,854 placed. Scan shift: 4
chains of 953 to 954 flops, 0 bits wrong. Starting utilization 55.9% on the
frozen core. The ECO stage now reads the SDC on the extracted routed wires;
its port reference register lay within 0.1 ps of the mean.

Top
---

.. code-block:: text

   stage                        ss setup   ss hold   ff setup   ff hold   slew
   routed, trimmed, extracted      -25.5     -42.8     +148.9     -32.7    177
   ECO round 1                      +4.5     +27.5     +148.5      +5.6      0
   final stage                      +4.5     +27.4     +148.3      +5.6      -

   round 1: 10 neighbouring nets freed and routed in 3 attempts
   round 1: 36 cells changed, 79 nets routed over the whole die, route 1855 s (3205 s with its sessions)
   round 1: the held route did not clear, so the whole die was routed and other wires moved:
            untouched signal nets compared 15124, with wires 15117, differ 59

The held route of the top's round routed its 79 nets in each of three
attempts without a router violation, but the recheck with every net
regular kept two corner-spacing marks, each between two of the routed nets
(``_05407_`` and ``net2128``, ``eco_split_net_45553`` and
``eco_split_net_105559``), through all three. The stage then fell back to
a whole-die route, as it is written to and as its report says, which took
1,855 s and moved 59 untouched nets. The session's router had checked
those pairs with every rule, since both nets were regular there, so the
recheck now counts only marks between a routed net and a held one (commit
``b7cbc9c``, after this run, not yet run in a build). On run 16's routed
top the same held route cleared on its first attempt in 212 s with 0
untouched nets changed, and sign-off's routing check passed on it; on run
16's estimator a forced round of 32 nets routed in 182 s with 57,185
untouched nets unchanged and sign-off's slack, routing and DRC passed.

.. code-block:: text

   SIGNOFF OPEN pjc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   fail drop/VDD: 2.4876 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697) [open: tool: ...]
   fail drop/VSS: 2.8969 % (at most 1), 20.3 mV at u_slice3 (92.34, 200.313) [open: tool: ...]

``func`` setup SS +4.5, TT +106.4, FF +148.2 ps; hold SS +27.4, TT +18.6,
FF +5.6 ps. ``shift`` setup SS +5,542.7 ps, hold as ``func``. DRC 0, LVS
pass, 204.4 mW, clock slew 42.5 ps, port skew 9.3 ps, 9,389 own cells after
synthesis. Only the IR item is open, on the same node and the same 17.4 mV
as in runs 11 to 16.

Flat timing
-----------

.. code-block:: text

   session   status setup_wns  hold_wns bnd_setup  bnd_hold int_setup  int_hold
   func_ss   pass         4.5      20.7      60.7      35.6      21.7      20.7
   func_ff   pass   unchecked       4.5         -       5.1         -       4.5
   shift_ss  pass      5533.3      20.7    9171.8      35.6    9132.8      20.7
   shift_ff  pass   unchecked       4.5         -       5.1         -       4.5

The worst SS setup path is the top's own (``u_pilot_select.window_start[3]``
into ``u_pilot_select.pw_data[20]``, +4.5 ps). The worst FF hold path is
inside the slices (+4.5 ps, as in the slice's own run). Input hold against
the flat port reference: the ECO took the FF offset as 2.0 ps (flat mean
322.9 ps, reference register 324.7 ps).

Four-state simulation: 525 cycles, 92 responses, 0 errors, FOURSTATE PASS.

Target checks
-------------

``scripts/check_targets.tcl`` passed at every level, and
``scripts/check_clock.tcl`` at SS and FF at every level. The IR check
(``scripts/check_ir.py``) failed with 9 problems, the same as on run 16's
maps: with the top grid's drop at the slices' pins taken from sign-off's
single node, each slice sums to 3.891% on VDD and 3.821% on VSS against 3%,
and no node of the map lies on the estimator's 12 VDD pin shapes. This
stands in ``signoff/pending`` as ``ir_split``. The cause lies in the map,
which holds one node for each partition at the middle of its pin stripes.

What was not run
----------------

- The B-step is not built: its tests, XOR script and hand-off rules exist,
  its RTL patch and spare-cell ECO do not yet.
- The held route's recheck filter of ``b7cbc9c`` has not run in a build.
