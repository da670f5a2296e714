Every level rebuilt from a clean checkout on a new machine
==========================================================

A clone of commit ``3e586f3`` with an empty build folder ran the steps of
``make signoff`` on a machine that held no earlier result: the two
partitions side by side (``make signoff-pjc_slice`` and
``make signoff-pjc_estimator``, 4 threads each), then
``make signoff-pjc_top`` (8 threads) on the new partitions' views, which
stopped at the top's ECO stage (below), so ``make check-targets`` ran at
the partitions only and ``scripts/fourstate.sh`` and ``make flat-timing``
were not run. ``make signoff`` runs the same targets one after the
other; here the partitions ran at the same time to save their wall time.
The flow is the flow of runs 09, 10 and 14, unchanged.

Slice
-----

.. code-block:: text

   stage                  ss setup   ss hold   ff setup   ff hold   overflow
   global route, repaired     +8.1     +23.9     +171.7      +6.5          0
   routed, extracted         +17.1     +20.5     +177.2      +4.2          -
   ECO                    none: every slack met its margin of 0
   detailed route 1,701 s at 4 threads, 0 router violations

   signoff run signoff/pjc_slice.toml
   SIGNOFF PASS pjc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=26022 cell_area_um2=3596.8 wire_length_um=95188 power_mw=42.508
            setup_slack_ns=0.023455 hold_slack_ns=0.004187 ir_drop_pct=1.400

   scripts/scan_shift.sh pjc_slice
   chain 0..3: 691 to 692 flops, inverting, 0 of 715 bits wrong

By mode and corner (ps): ``func`` setup SS +23.5, TT +124.3, FF +177.1;
hold SS +18.4, TT +11.6, FF +4.2; ``shift`` setup SS +3,676.4, hold as
``func``. The signed-off slice of run 10 gave setup +26.3 ps and hold
+4.5 ps; the rebuild of run 14 +25.4 ps and +2.7 ps. Cells, cell area and
power equal run 10's; the wire length is 0.02% shorter.

Estimator
---------

.. code-block:: text

   stage                  ss setup   ss hold   ff setup   ff hold   overflow
   global route, repaired     +4.0     +26.9     +131.0      +5.1          2
   routed, extracted         +10.6     +19.9     +138.2      -0.4          -
   ECO round 1               +10.3     +20.2     +137.9      +5.5          -
   detailed route 7,288 s at 4 threads, 0 router violations
   ECO: 16 cells added (15 delay cells HB1xp67, 1 hold buffer), 32 nets routed,
        0 router violations, 4,642 s

   signoff run signoff/pjc_estimator.toml
   SIGNOFF PASS pjc_estimator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=47761 cell_area_um2=6540.2 wire_length_um=2.0863e+05 power_mw=18.38
            setup_slack_ns=0.005838 hold_slack_ns=0.010343 ir_drop_pct=0.690

   scripts/scan_shift.sh pjc_estimator
   chain 0..3: 940 to 941 flops, 0 of 964 to 965 bits wrong         SCAN PASS

By mode and corner (ps): ``func`` setup SS +5.8, TT +93.0, FF +134.1;
hold SS +20.2, TT +15.6, FF +10.3; ``shift`` setup SS +3,650.3, hold as
``func``. Clock slew 26.9 ps, port skew 22.0 ps. The signed-off estimator
of run 09 gave setup +7.3 ps and hold +5.1 ps; the rebuild of run 14
+10.5 ps and +4.8 ps.

Unlike run 09, the routed estimator missed hold at FF by 0.4 ps on the
flow's own extraction, so the ECO stage ran one round. Its detailed route
took 77 minutes for 32 nets: the router's first iterations run over the
whole die whatever the change, and the violations it made there (233 after
the first iteration, 169 after each of the next two) cleared only in the
fourth.

Top
---

``make signoff-pjc_top`` wrote the partitions' views from the new
databases, one corner a session, and built the top from synthesis. It
stopped at the ECO stage, so the rebuilt top has no final database, no
GDS and no sign-off run.

.. code-block:: text

   stage                        ss setup   ss hold   ff setup   ff hold   slew  overflow
   clock tree (before repair)     -100.4     -72.3     +163.0     -52.7      -        -
   global route, repaired           +6.0     -50.9     +156.6     -41.8      -        0
   routed, trimmed, extracted      -19.0     -39.4     +154.7     -37.9     30        -
   ECO round 1                      +9.3     +25.8     +155.0      -0.4      0        -
   ECO round 2                    repair changed nothing, no route
   detailed route 2,660 s at 8 threads, 0 router violations
   ECO 2,114 s: 14 cells added, 4 resized, 36 nets routed, 0 router violations
   Error: eco.tcl, 112 ECO not closed after 2 rounds, see build/pjc_top/reports/eco.txt

The global route's hold misses were input paths into the configuration
decoder (``cfg_in_data[28:29]`` into ``u_config.opcode``): those flops sit
on the late leaves of the north branch, whose 253 registers hang below four
levels of buffers, while the branch's mean met its target within 0.3 ps at
the clock tree stage. The ECO's first round mended them with six hold
buffers (HB4xp67) and two delay cells (HB1xp67), split the 135 loads of
one slow net behind six buffers and swapped the Vt of four cells, and left FF hold 0.4 ps
short of 0 (its margin was 0.5 ps, from the port reference's offset). The
second round's repair changed nothing: neither hold repair nor the
delay-cell touch-up takes an endpoint with less than 50 ps of setup to
spare. In a separate session on the first round's database, with the SDC
read before the routed wires, the worst FF hold path was
``cfg_in_data[29]`` into ``u_config.count[1]`` at +0.8 ps: a counter flop
that a configuration input and its own logic both feed. That the ECO's
-0.4 ps endpoint is the same one is likely but was not shown: the session
that was to list the short paths with their pins stopped with signal 11 in
OpenROAD before it printed them.

Top: the ECO again, with a hold fix from input ports
----------------------------------------------------

The top's ECO stage gained one step (``flow/pjc_top/eco.tcl``, HOLD FROM
INPUT PORTS): after hold repair, an endpoint still short of the hold
margin with less than 50 ps of setup to spare, whose short path starts at
an input port, gets a delay cell (HB1xp67) on that port's own net. Only
the paths from that port slow down, and each has the port's setup budget
to spare. The stage ran again from the same routed database (the stages
before it were unchanged and kept):

.. code-block:: text

   stage                        ss setup   ss hold   ff setup   ff hold   slew   DRC
   routed, trimmed, extracted      -19.0     -39.4     +154.7     -37.9     30     -
   ECO round 1                      +5.3     +25.8     +155.0      +3.2      0     0
   delay cell after port cfg_in_data[29], for u_config.count[1]$_SDFF_PN0_/D
   round 1: 19 cells changed, 38 nets routed, 2,159 s

Final stage: SS setup +5.2 ps, hold +25.8 ps; FF setup +154.9 ps, hold
+3.3 ps. Scan shift through all 24 chains of the top passed, and so did
the four-state simulation.

The top's first sign-off run stopped on ``error liberty/pjc_estimator:
macro pjc_estimator: there is no file
build/pjc_estimator/views/pjc_estimator.tt.lib``: sign-off reads each
partition's typical view, which no stage of the top reads, so ``make gds
LEVEL=pjc_top`` never wrote the estimator's (the slice's had been written
by hand beside the top's synthesis). The view was written with ``make
LEVEL=pjc_top build/pjc_estimator/views/pjc_estimator.tt.lib`` and the run
started again; ``flow/top.mk`` now makes both typical views part of the
top's ``gds`` target, which a clean build has not yet run.

The second sign-off run (``signoff run signoff/pjc_top.toml``, 8 threads)
passed slack (36 of 36), clocks, electrical, power, equivalence, crossings,
the gate-level bench, coverage and the constraint checks; see the lines
below for the rest.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.4877 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697)  [open: tool: ...]
         fail drop/VSS: 2.897 % (at most 1), 20.3 mV at u_slice3 (92.34, 200.313)  [open: tool: ...]
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed

The IR row was tried again and sign-off read the same node and the same
17.4 mV as in runs 11 to 14. Its DRC check had not ended at the commit
that adds these lines; the project's target checks on the top, which read
that run's report, were not run either.

Flat timing on this top (``make flat-timing``) fails in ``func`` at SS:

.. code-block:: text

   session   status setup_wns  hold_wns bnd_setup  bnd_hold int_setup  int_hold
   func_ss   FAIL        -4.0      20.2     143.5      34.7      21.4      20.2
   func_ff   pass   unchecked       3.7         -       4.4         -       4.2
   shift_ss  pass      5540.7      20.2    9254.6      34.7    9132.5      20.2
   shift_ff  pass   unchecked       3.9         -       4.4         -       4.2

One endpoint misses setup by 4.0 ps in the flat session, outside every
class that the report lists (boundary and inside the partitions are
positive), so on a path of the top's own; sign-off, which times the
partitions by their models, passes every slack item on the same database.
The path was not read before this record was written. The FF hold of the
whole top is +3.7 ps flat.

Project checks
--------------

.. code-block:: text

   make check-targets LEVEL=pjc_slice
     slvt_share_pct 1.84, spare_share_pct 2.93, spare reach 21.85 um worst  TARGETS CHECK PASS
     SS: port registers -11.8 to +23.9 ps                                   CLOCK CHECK PASS
     FF: port registers  -7.1 to +18.5 ps                                   CLOCK CHECK PASS
     pjc_slice VDD drop_pct 1.400, VSS 0.926 (share 2)
   make check-targets LEVEL=pjc_estimator
     slvt_share_pct 6.72, spare_share_pct 2.84, spare reach 14.22 um worst  TARGETS CHECK PASS
     SS: port registers -15.6 to +22.0 ps                                   CLOCK CHECK PASS
     FF: port registers  -8.1 to +21.9 ps                                   CLOCK CHECK PASS
     pjc_estimator VDD drop_pct 0.690, VSS 0.678 (share 2)

Both runs of ``make check-targets`` exit 1 here, and rightly: the IR check
reads every level's sign-off report at once, and the top's did not exist
yet (``IR CHECK FAIL``: ``build/signoff/pjc_top/report.json is missing``).

What this run shows
-------------------

- The flow rebuilds both partitions to SIGNOFF PASS on a machine with no
  earlier result. The slack moves by a few picoseconds from run to run
  (the detailed router's result is not repeated bit for bit, run 13), and
  the verdict repeats.
- ``make signoff`` from a clean checkout does not reach the end: the
  top's ECO stage fails on 0.4 ps of FF hold, so the top's GDS, its
  sign-off run, its target checks and flat timing were not run on the
  rebuilt partitions.
- An ECO round on the estimator costs a whole detailed route (77 minutes
  at 4 threads). A metal-only B-step on the estimator will need the
  router held to the changed nets.
