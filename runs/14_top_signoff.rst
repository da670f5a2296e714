Top: whole run from RTL to GDS on the flow of run 13
=====================================================

The top was built from synthesis to GDS in an empty build folder with the
flow of commit ``2e61977`` (``make gds LEVEL=pjc_top``, 8 threads), on the
partitions' views of runs 09 and 10, and signed off with
``signoff run signoff/pjc_top.toml --record``.

Stages
------

.. code-block:: text

   stage                       ss setup   ss hold   ff setup   ff hold   slew   DRC
   global route, repaired        +10.1     +15.5     +155.2      +7.4      -     -
   routed, trimmed, extracted    -40.8     +16.1     +157.0      +0.7    121     -
   ECO round 1                   +13.5     +21.5     +157.0      +5.1      0     0
   final (flow)                  +13.5     +21.5     +157.0      +5.1      -     -

The ECO's port reference sat 0.1 ps off each corner's mean, so its margins
were 0.5 ps. Its one round split the output stage's valid net (162 loads)
and changed 53 cells on 111 nets, in 995 s.

Clock trim (``eco_clock_trim.txt``), offsets from the register mean
without derates:

.. code-block:: text

   branch               cells  LVT  RVT   ss before  ss after  ff before  ff after
   north                    7    0    7     -35.6      -5.3     -18.4      -8.7
   channel_u_estimator     10    1    8     -33.8      +2.3     -10.6      +0.9
   channel_u_slice0        31    0    0     +26.3      +3.8      +9.4      +2.2
   u_slice0                25    0    0     +40.3     +17.7     +11.9      +4.8
   u_estimator              1    0    1      +2.8     -11.0      +0.4      -3.8
   register mean                             486.9     509.4      309.4     316.6

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed      (112 of 558 windows)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.4876 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697)  [open: tool: ...]
         fail drop/VSS: 2.8969 % (at most 1), 20.3 mV at u_slice3 (92.34, 200.313)  [open: tool: ...]
   figures: setup_slack_ns=0.013517 hold_slack_ns=0.005067 power_mw=204.48 wire_length_um=1.4952e+05
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir

By mode and corner (ps): ``func`` setup SS +13.5, TT +121.2, FF +156.9;
hold SS +22.6, TT +18.0, FF +5.1; ``shift`` setup SS +5,542.6, hold as
``func``. Clock slew 46.9 ps at TT, port skew 14.5 ps, latency 523.3 ps at
SS.

The pending row for slack was removed before this run, since run 13's
database already passed every slack item. The IR row is a ``tool:`` row
again: sign-off still reads each slice's whole current at its centre node,
the same 17.4 mV for every slice, and the project's own check on this run
passes (below).

Project checks on the same database
-----------------------------------

.. code-block:: text

   make check-targets LEVEL=pjc_top
     slvt_share_pct 3.37, spare_share_pct 3.02, spare reach 19.28 um worst,
     channels 7.56 to 7.83 um                              TARGETS CHECK PASS
     SS: port registers -7.4 to +7.1 ps, partitions -14.7 to +17.3 ps   CLOCK CHECK PASS
     FF: port registers -12.0 to +5.4 ps, partitions -7.0 to +4.6 ps    CLOCK CHECK PASS
     pjc_top VDD own_cells_drop_pct 0.789, VSS 0.934
     VDD total 2.192 (slice 1.403 + top 0.789), VSS total 1.858     IR CHECK PASS
   scripts/scan_shift.sh pjc_top                           SCAN PASS (24 chains)
   make flat-timing
     func_ss  setup +13.5  hold +20.7  boundary setup +142.5 hold +38.5
     func_ff               hold  +4.5  boundary hold +5.2
     shift_ss setup +5,534.3 hold +20.7; shift_ff hold +4.5   all four sessions pass

The SLVT share rose from 1.24% to 3.37% with the SLVT delay chains.

Rebuild from a clean checkout
-----------------------------

A clone of commit ``14faedb`` with an empty build folder and an empty HOME
ran ``make signoff-pjc_slice`` and ``make signoff-pjc_estimator``
(4 threads each). The slice matched the signed-off one through global route
and parted from it at the detailed router's track assignment (see run 13),
and signed off: SIGNOFF PASS, setup +25.4 ps, hold +2.7 ps (the
signed-off slice: +26.3 ps, +4.5 ps). The estimator signed off too:
SIGNOFF PASS, setup +10.5 ps, hold +4.8 ps (the signed-off estimator:
+7.3 ps, +5.1 ps). This run rebuilt the top from synthesis in the
project's own build folder on the existing partition views.

Not run here: the partitions were not rebuilt from the new flow (their
flow is unchanged), and the B-step was not built.
