Run 33: new layout of both revisions with the history write at reset mended and rst_n timed to the configuration outputs
=========================================================================================================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``3f59dba`` with an empty build folder, on this machine (15 cores,
48 GB). The clone was moved forward while it ran, each time before the
first stage that reads a changed file: to ``8c1e1af`` before the top's
floorplan (the handshake synchronizer's placement), to ``30b7e79`` before
the top's synthesis (the 111 ps budget of ``rst_n``) and to ``8711779``
before the first sign-off run (the second bench and the pending list).
No stage of the slice or the estimator reads a file that changed between
``3f59dba`` and ``c807738``, so every layout of this run is that of
``c807738``.

The call built every level of revision a from RTL to GDS and ran every
sign-off run, the scan shift at every level, the target and clock checks,
the project's IR check, the four-state simulation and flat timing. It
ended after 2 h 6.9 min (7,616 s) with exit status 2 at revision a's
hand-off, whose plain-SDC check refused the line
``set sta_preset_clear_arcs_enabled 1`` that OpenSTA's ``write_sdc`` puts
into the top's SDC. Commit ``c807738`` allows that one setting. The rest
of the run's steps then ran by hand on the same build, as ``make signoff``
runs them: the revision a hand-off (130 s), the B-step synthesis and ECO
(573 s), ``make bstep-checks`` (29 min) and, after the B-step sign-off runs
were repeated with ``--record`` (below), the revision b hand-off. The stage
table is in ``33_release/stage_times.txt``.

``make bstep-checks`` was called without ``SIGNOFF_FLAGS=--record``, so its
two sign-off runs compared their figures with the old ``runs/signoff.csv``,
and ``pjc_top_b`` failed its record check on the two figures that the new
reset constraint moves (3,016 excepted endpoints against 8, 6.7779 ns of
maximum delays against 10.889 ns). Both runs were repeated with ``--record``
(7 and 11 min), and ``make -j 4 REVISION=b handoff`` then handed off
revision b.

The slice's inputs are those of run 30, and all 35 of its files in the
build, from its final DEF to both hand-offs, equal run 30's
(``33_release/run33_sums.txt`` against ``30_release/run30_sums.txt``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir
   SIGNOFF OPEN pjc_estimator_b (not signed off): 28 passed; open: rtl
   SIGNOFF OPEN pjc_top_b (not signed off): 28 passed; open: ir, levels

Scan shift passed at every level of both revisions, each on its final
database, the four-state simulation passed (525 cycles, 92 responses, 0
errors), the target checks, the clock checks at SS and FF and the
project's IR check passed at every level, both base-layer XORs found the
base layers equal, and flat timing passed at both tops
(``33_release/flat_summary.txt``, ``33_release/bstep_flat_summary.txt``).
``tests/run_bench.sh history_reset`` passed on the clone
(``33_release/history_reset.txt``). Both revisions are handed off; the
SHA256 of every view is in ``33_release/handoff_a_SHA256SUMS.txt`` and
``33_release/handoff_b_SHA256SUMS.txt``.

.. list-table:: Sign-off slack, func (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``pjc_slice``
     - +3.4
     - +111.3
     - +166.0
     - +23.0
     - +17.0
     - +11.4
   * - ``pjc_estimator``
     - +6.3
     - +106.0
     - +138.5
     - +17.4
     - +14.8
     - +6.8
   * - ``pjc_top``
     - +9.0
     - +107.4
     - +149.3
     - +19.6
     - +10.3
     - +0.8
   * - ``pjc_estimator_b``
     - +6.3
     - +106.0
     - +138.5
     - +26.6
     - +19.6
     - +6.9

Shift setup passes by more than 1.7 ns at every level (the top's worst
shift path is ``rst_n`` into ``cfg_out_data``), and shift hold equals func
hold. The B-step top reads the A-step top's figures. The top's FF hold of
+0.8 ps is a path between two spare flops of the top's own chain
(``spare_4_sdfhx1`` into ``spare_0_sdfhx1``), the same figure in flat
timing.

History write at reset
----------------------

The history macro's write enable now takes the estimator's reset, as the
pointer does. ``history_reset`` resets the estimator at edges 25, 26 and
27 of a complete block. On the RTL before the mend it fails at the read
after the reset at offset 25 (``cfg_out_data`` expected 0x203108dd, read
0x2031fa46, the block's own word), and on this commit it passes, in 1,359
cycles. The reference model had the same fault and was mended with it.
Sign-off takes at most twelve runs of a bench, so this run is a second
bench there (coverage and mutants) and is judged by ``make ci`` and
``make signoff``.

No other macro write or visible register in the estimator loads from the
schedule without the reset. The registers that do (the demixer's x' and
y', the settings' block copies, the second copy of ``SLOPE_FACTOR``, the
phase lanes' and slope's pipeline registers) are read only by later stages
of the same block, which the reset clears.

Reset to the configuration outputs
----------------------------------

``rst_n`` now enters at the north edge beside the configuration pins, a
second synchronizer fixed under it gates ``cfg_in_ready`` and
``cfg_out_valid``, and both SDCs make the timer follow clear arcs and bound
every path from ``rst_n`` to the period less its 111 ps outside budget. A
first try with 222 ps left 222.9 ps inside, and the top's placement read
314 ps on that path. Sign-off's worst path at SS
(``33_release/rst_n_cfg_out_ss.rpt``):

.. code-block:: text

     0.0084 v rst_n (in)
     0.1324 ^ u_handshake_reset_sync.srst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
     0.2993 v cfg_out_data[5] (out)
     0.7779   max_delay
    -0.4440   output external delay
     0.0346   slack (MET)

``scripts/reset_paths.tcl`` gives each output's worst path at each corner
on the top's final database with sign-off's parasitics
(``33_release/reset_paths.txt``):

.. list-table:: Slack from rst_n (ps)
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - ``cfg_in_ready``
     - +76.5
     - +160.3
     - +206.4
   * - ``cfg_out_valid``
     - +45.0
     - +134.8
     - +183.9
   * - ``cfg_out_data``
     - +34.6
     - +124.7
     - +173.9

With the clear-arc setting taken out of the SDC, the same script finds no
path from ``rst_n`` to ``cfg_in_ready`` and stops. Through the main
synchronizer, flat timing reads ``rst_n`` into slice 0's ``srst_n`` flop at
+11.4 ps. The top's port registers lie -7.9 to +8.0 ps off their mean at
SS and -7.6 to +9.6 ps at FF.

The B-step
----------

The B-step ECO took every A-step view from the revision a hand-off of this
run. It used 4 spare gates for the freeze and 21 for the sticky bit and
lengthened 10 landing pads along their tracks, clear of other nets'
corners. Its first attempt routed the 54 changed nets with no violation,
and the whole-die recheck marked nothing. Routing, LVS, DRC, frozen, equiv,
bench, gatesim and mutants pass in the B-step estimator's sign-off.

Its rtl check gives the result of run 30 on a different layout: 460 of
3,941 registers' next states differ from the B-step RTL. The check's
``points.txt`` (first lines in ``33_release/bstep_rtl_points_head.txt``)
lists 262 registers that differ, 198 unmatched and 138 found in one design
only, among them ``u_demixer.step[0][23]`` to ``[41]`` only in the final
netlist, while the RTL's ``u_demixer.step[1][0]`` to ``[22]`` differ, and
``u_registers.sticky`` only in the RTL. The A-step estimator's rtl check
proves all 3,866 of its registers. The cause is not found, and
the row stays pending.

What failed or was not run
--------------------------

- The revision a hand-off stopped the call (above), and the B-step steps
  ran by hand on the same build.
- ``pjc_estimator_b:rtl`` (above) and therefore ``pjc_top_b:levels``.
- The top's IR drop in sign-off, the ``tool:`` rows (2.49% VDD and 2.89%
  VSS at the partitions' single nodes); the project's IR check reads
  0.782% and 0.871% at the top's own cells and at most 1.270% in all at
  each slice.
- No second build of this commit was made.
