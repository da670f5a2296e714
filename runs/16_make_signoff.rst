make signoff to the end, with the top's input delay cells trimmed
=================================================================

Run 15's top signed off every slack item, but the flat timing of the whole
block missed setup at SS by 4.0 ps. This run reads that path, changes the
top's ECO stage, and runs ``make signoff`` in one call, from RTL to GDS and
through every sign-off run and project check of every level.

Run 15's top: the rest of its sign-off run
------------------------------------------

Run 15's top sign-off run was started again on the same database and ran
to its end (``signoff run signoff/pjc_top.toml``, 8 threads, clone of
``e7eb6b8``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1722 s
         note: the deck ran on 112 of the die's 558 windows; --seed draws others
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.005093 hold_slack_ns=0.003902 power_mw=204.37 wire_length_um=1.4962e+05

The lock was not applicable there: that clone lay where no locked limits
were to hand. Run 16's clone had them, and every level's lock check passed.

The flat path
-------------

``scripts/flat_timing.tcl`` now reports the session's worst path of any
class first (``any``). On run 15's top:

.. code-block:: text

   path setup any -4.0 cfg_in_data[29] u_config.opcode[1]$_DFF_P_/D

   444.0 1007.8 v input external delay           (reference: flat mean, 563.8 ps)
    30.3 1039.5 v eco1_port_hold_05518/Y (HB1xp67)
    31.8 1071.3 v input2642/Y (BUFx2)
    33.2 1104.5 v hold_delay_0/Y (HB1xp67)
   106.4 1210.9 v hold5517/Y (HB4xp67)
   110.3 1321.2 v hold5508/Y (HB4xp67)
        1317.3   data required time               slack -4.0

Sign-off timed the same path at +5.1 ps with the port reference at
554.7 ps; the flat run refers the ports to the mean over every register of
the block, partitions included, which at SS lies 9.1 ps later. The path's
delay is almost all hold cells: ECO hold repair had filled it up to its
setup margin, and at FF its hold had +54.6 ps to spare (sign-off).

The fix (``flow/pjc_top/eco.tcl``, DELAY CELLS ON INPUT PATHS): after
hold repair, a path from an input port with less than its setup margin
plus 15 ps to spare has its delay cells (HB2 to HB4) taken down one size at
a time, the largest first, as long as every path through the cell keeps
the hold margin. Only the top's ECO stage changed; every stage before it
kept its result.

The run
-------

A clone of commit ``29421e7``, whose build folder held run 15's stage
results (built there from an empty folder), ran ``make LEVEL=pjc_top gds``
(only the ECO, final and GDS stages were redone, since only their inputs
changed) and then ``make signoff`` in one call. ``make signoff`` found every
stage of every level up to date and ran the scan shift, the whole sign-off
run and, after all three levels, the target checks, the four-state
simulation and the flat timing.

.. code-block:: text

   stage                        ss setup   ss hold   ff setup   ff hold   slew   DRC
   routed, trimmed, extracted      -19.0     -39.4     +154.7     -37.9     30     -
   ECO round 1                      +9.3     +25.8     +155.0      +3.1      0     0
   input path cfg_in_data[29] to u_config.opcode[1]: 1 delay cell smaller, setup 11.9 to 41.4 ps
   input path cfg_out_ready to u_config.head[2]: 1 delay cell smaller, setup 15.5 to 36.2 ps
   input path cfg_out_ready to u_config.head[1]: 3 delay cells smaller, setup 18.3 to 20.4 ps
   input path tr_step to u_timing.step_pin: no delay cell, setup 18.1 ps
   input path cfg_in_valid to u_config.count[2]: no delay cell, setup 20.1 ps
   round 1: 21 cells changed, 44 nets routed, 2,072 s (detailed route 31 min at 8 threads)
   final: SS setup +9.3, hold +25.8 ps; FF setup +154.9, hold +3.2 ps

(The setup figures of the trim are on global-route wires for the changed
nets, before the round's detailed route.) The top's worst setup path is
now a register path of the pilot select (``window_start[3]`` into
``pw_data[139]``), the same in both views.

``make signoff`` (commit ``29421e7``, 21:24 to 23:18, 1 h 54 min, exit 0):

.. code-block:: text

   signoff run signoff/pjc_slice.toml --out build/signoff/pjc_slice -j 4
   SIGNOFF PASS pjc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/pjc_estimator.toml --out build/signoff/pjc_estimator -j 4
   SIGNOFF PASS pjc_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/pjc_top.toml --out build/signoff/pjc_top -j 4
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed      (clock slew 29.2 ps TT, port skew 8.8 ps SS)
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.4877 % (at most 1), 17.4 mV at u_slice3 (92.34, 200.697)  [open: tool: ...]
         fail drop/VSS: 2.897 % (at most 1), 20.3 mV at u_slice3 (92.34, 200.313)  [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2521 s
   PASS  drc          3 of 3 items passed, 2651 s
         note: the deck ran on 112 of the die's 558 windows; --seed draws others
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN pjc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=9389 cell_area_um2=1981.4 wire_length_um=1.4962e+05 power_mw=204.37
            setup_slack_ns=0.00931 hold_slack_ns=0.003798

   scripts/scan_shift.sh: slice 4 chains, estimator 4 chains, top 24 chains,
   0 bits wrong in each                                                    SCAN PASS (3 levels)
   make check-targets, every level                  TARGETS, CLOCK and IR CHECK PASS (3 levels)
   scripts/fourstate.sh: 525 cycles, 92 responses, 0 errors                FOURSTATE PASS
   make flat-timing                                                         every session pass

The partitions' databases are run 15's, so their figures are run 15's
(slice setup +23.5 ps, hold +4.2 ps; estimator +5.8 ps, +10.3 ps); this
run adds the lock check, which passed at every level.

The top by mode and corner (ps): ``func`` setup SS +9.3, TT +109.9,
FF +155.7; hold SS +25.8, TT +16.3, FF +3.8 (``cfg_in_data[28]`` into
``u_config.count[1]``); ``shift`` setup SS +5,546.2, hold as ``func``.
Power 204.4 mW with the partitions. The IR row is the ``tool:`` row of
runs 11 to 15, tried again: the same node and the same 17.4 mV.

Flat timing:

.. code-block:: text

   session   status setup_wns  hold_wns bnd_setup  bnd_hold int_setup  int_hold  wall_s
   func_ss   pass         9.2      20.2     143.5      34.7      21.4      20.2     347
   func_ff   pass   unchecked       1.9         -       4.4         -       4.2     264
   shift_ss  pass      5540.7      20.2    9254.6      34.7    9132.5      20.2     309
   shift_ff  pass   unchecked       3.8         -       4.4         -       4.2     233

   func_ss   setup any    9.2 tr_step -> u_timing.step_pin$_DFF_P_/D
   func_ff   hold  any    1.9 cfg_in_data[28] -> u_config.count[1]$_SDFF_PN0_/D

The trimmed path (``cfg_in_data[29]`` into ``u_config.opcode[1]``) no
longer is the worst. The worst setup path of the flat run is the input
``tr_step`` into ``u_timing.step_pin``, +9.2 ps, which has no delay cell
to take down. The worst FF hold path, from ``cfg_in_data[28]``, is the
same in both views and keeps +1.9 ps flat against +3.8 ps in sign-off.

The top's target checks (``make check-targets LEVEL=pjc_top``): SLVT
2.88%, spares 3.03% of cell area within 19.3 um of every cell for each
type, channels 7.56 to 7.83 um, port registers -6.6 to +8.8 ps (SS) and
-6.3 to +7.8 ps (FF) off the mean, partition boundaries -7.6 to +11.6 ps
(SS) and -4.4 to -0.4 ps (FF) off it; IR: own cells 0.876% on VDD and
0.877% on VSS, with the slice 2.276% and 1.803% (pass).

The top's rows of ``runs/signoff.csv``, which sign-off's record check
compares each run with, were written again from this database by
``signoff run signoff/pjc_top.toml --only slack,power,routing,placement
--record`` (its own output folder, 8 threads): setup 0.00931 ns, hold
0.003798 ns, cell area 1,981.4 um2, wire length 149,617 um, 204.4 mW.
The partitions' rows are unchanged.

What this run shows
-------------------

- ``make signoff`` reaches its end in one call and exits 0: two
  partitions with SIGNOFF PASS, the top with SIGNOFF OPEN on the ``tool:``
  IR row only, and every project check passing.
- The stages were reused, not rebuilt: every stage up to the top's routed
  database came from run 15, which built each of them from an empty
  folder. No single call has yet built every level from an empty folder;
  run 15's wall times (slice 85 minutes, estimator about 4 hours with its
  77-minute ECO, top about 2 hours) and this run's 1 h 54 min of checks
  add up to more than one 8-hour working session.
- The top's sign-off run took the partitions' 4 threads: ``make signoff``
  called each level's sign-off without its level, so the top's thread
  count fell back to the default. The Makefile now passes the level, and
  runs the two partitions side by side.

The second call
---------------

``make signoff`` ran again in the same folder at commit ``795ff15``, with
that Makefile (23:47 to 01:03, 1 h 16 min, exit 0): the two partitions'
scan shift and sign-off runs side by side at 4 threads each (32 minutes
for both), then the top's at 8 threads, the target checks, the four-state
simulation and flat timing. No stage was redone.

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pjc_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/pjc_top.toml --out build/signoff/pjc_top -j 8
   PASS  drc          3 of 3 items passed, 1572 s
   SIGNOFF OPEN pjc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.00931 hold_slack_ns=0.003798 power_mw=204.37
   12 target, clock and IR checks: CHECK PASS; FOURSTATE PASS
   flat timing: func_ss pass 9.2 / 20.2, func_ff pass 1.9, shift_ss pass, shift_ff pass 3.8

Every verdict and figure equals the first call's; the record check now
compares with the renewed rows and passes.
