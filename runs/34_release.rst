Run 34: new layout of both revisions with the handshake outputs held until the core synchronizer releases
======================================================================================================

What was run
------------

One call of ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``6b4fdc9`` with an empty build folder, on this machine (15 cores,
48 GB). It ran to its end with exit status 0 in 2 h 49.5 min (10,170 s),
through both hand-offs. The clone was moved forward three times before the
top's synthesis, the first stage that reads a changed file: to ``9c86ce3``
(the kept nets and ``response_open``), ``f8be0d8`` (the comment of the new
false path) and ``bf066a0`` (RTL comments). Every layout of this run is
therefore that of ``bf066a0``. The stage table is in
``34_release/stage_times.txt``.

The reset release check and the slack script of ``rst_n`` ran by hand on
the same build after the call, from ``be8a0e0``, which adds
``make reset-release`` to ``make signoff`` and changes no stage's input.

The slice and the estimator read no file that changed since run 33. All 73
of their files and of the B-step estimator's, from the final DEF to both
hand-offs, equal run 33's. The 34 files that differ are all the top's
(``34_release/compare_33_34.txt``). This is the second build of run 33's
partitions from an empty folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pjc_slice: 28 passed
   SIGNOFF PASS pjc_estimator: 28 passed
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: ir
   SIGNOFF OPEN pjc_estimator_b (not signed off): 28 passed; open: rtl
   SIGNOFF OPEN pjc_top_b (not signed off): 28 passed; open: ir, levels

Scan shift passed at every level of both revisions on its final database,
the four-state simulation, ``history_reset``, the target, clock, spare and
IR checks passed, both base-layer XORs are empty, and flat timing passed at
both tops (``34_release/verdicts.txt``). Both revisions are handed off
(``34_release/handoff_a_SHA256SUMS.txt``, ``handoff_b_SHA256SUMS.txt``).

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
     - +11.5
     - +104.7
     - +148.8
     - +18.4
     - +9.1
     - +2.6
   * - ``pjc_estimator_b``
     - +6.3
     - +106.0
     - +138.5
     - +26.6
     - +19.6
     - +6.9

Shift hold equals func hold at every level, and shift setup passes by
more than 1.6 ns (the top's worst shift path is ``rst_n`` into
``cfg_out_data``, +1,696.5 ps). The B-step top reads the A-step top's
figures. Flat timing gives setup +10.0 ps and hold +18.4 ps (SS) and
+2.6 ps (FF), with ``rst_n`` into slice 0's ``srst_n_q`` at +92.1 ps
(``34_release/flat_summary.txt``).

Reset release
-------------

In run 33 the two reset synchronizers could take the rise of ``rst_n`` at
different edges, because ``rst_n`` has no removal check, and
``cfg_in_ready`` and ``cfg_out_valid`` were gated by the handshake
synchronizer alone. A packet could then be taken while the decoder was
still in reset. We mended it in the RTL with the release behaviour of
equal synchronizers unchanged, so the locked vectors still hold.

- ``cfg_in_ready`` is gated by the core synchronizer's ``srst_n`` as well.
  The ``srst_n`` term is a kept net, so that the handshake synchronizer
  stays in the last gate and the fall of ``rst_n`` keeps its short path.
- ``cfg_out_valid`` is gated by ``response_open``, a register that follows
  ``srst_n``. ``srst_n`` in that gate read -128.5 ps at the floorplan on its
  route to the 32 output pins. A response needs a read taken at least six
  cycles before, so the register holds none back.
- The path from ``rst_n`` through the core synchronizer's clear arc to
  ``cfg_in_ready`` is false (its fall can only bring the pin low sooner
  than the handshake synchronizer does). The release through ``srst_n`` is
  timed.

``scripts/reset_release.tcl`` asks whether a handshake output can open
before the core synchronizer releases, for ``rst_n`` arriving 0 to 111 ps
after the mean clock arrival.

.. list-table:: Reset release check (ps)
   :header-rows: 1

   * - Layout
     - Corner
     - Removal at 0 ps, handshake / core first flop
     - Recovery at 111 ps, handshake / core
     - Outputs held by
     - Verdict
   * - run 33
     - SS
     - -86.3 / -23.5
     - +658.1 / +586.5
     - handshake synchronizer only
     - FAIL
   * - run 33
     - FF
     - -53.3 / -14.6
     - +691.3 / +652.9
     - handshake synchronizer only
     - FAIL
   * - run 34
     - SS
     - -99.7 / -26.3
     - +672.3 / +593.1
     - both synchronizers
     - PASS
   * - run 34
     - FF
     - -63.0 / -9.2
     - +703.2 / +645.3
     - both synchronizers
     - PASS

The removal misses show that the two first flops can still take a rise at
the edge of its launch or the next one. That no longer matters, and the
documents give ``rst_n`` no minimum delay. The release paths from
``srst_n`` have +70.7 ps (SS) and +236.6 ps (FF) into ``cfg_in_ready`` and
+357.8 ps (SS) into ``response_open``
(``34_release/srst_n_release_paths.txt``). ``scripts/reset_paths.tcl``
gives the fall of ``rst_n`` into each output (``34_release/reset_paths.txt``):

.. list-table:: Slack from rst_n (ps)
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - ``cfg_in_ready``
     - +39.9
     - +133.0
     - +184.5
   * - ``cfg_out_valid``
     - +50.0
     - +137.7
     - +186.3
   * - ``cfg_out_data``
     - +30.4
     - +121.0
     - +171.1

Sign-off's recovery of ``rst_n`` at the core synchronizer's first flop is
+701.2 ps at SS. The script lists the four synchronizer flops as the only
flops that ``rst_n`` clears. The other copies of the reset
(``srst_n_q`` in each partition, ``u_timing.srst_n_delayed`` and
``response_open``) are plain registers on ``srst_n``, whose paths from
``srst_n`` are timed, so they follow it by one edge in every cycle.

The top's ECO
-------------

The top's ECO round repaired setup from -32.2 ps to +11.5 ps with 22
changed cells. Its held route left one violation after three attempts,
with ten neighbouring nets freed, and the stage fell back to a whole-die
route (587 s), which moved 66 other signal nets. This is the fallback of
runs 17, 18 and 20; runs 22 to 33 did not need it.

The B-step
----------

The B-step ECO took every A-step view from this run's revision a
hand-off and equals run 33's: 4 spares for the freeze, 21 for the sticky
bit, ten landings lengthened, 54 nets routed with no violation in the
first attempt and nothing marked by the recheck. The B-step top's rtl
check proves all 2,691 of its registers on the new top.

The B-step estimator's rtl check gives run 33's result (460 of 3,941
registers, the same ``points.txt``). Its cause is now found. Synthesis
infers 19 register arrays of the estimator (``u_demixer.step``,
``u_window.sum``, ``carry``, ``group_sum``, ``group_carry``,
``u_registers.active`` and others) as memories and maps them back to flops
named after widened words. Their names do not match the RTL's, and some
names exist in both designs for different bits (the netlist's
``u_demixer.step[1][0]`` to ``[22]`` hold the RTL's ``step[4]``). Where
names differ, the check pairs registers by sampled behaviour, so its
verdict depends on its draw. With ``--only rtl`` runs on run 33's
databases (each with its own ``--out``):

.. list-table:: rtl check by seed, run 33's databases
   :header-rows: 1

   * - Netlist
     - Passes at
     - Fails at
   * - B-step final
     - ``--seed 2`` (3,866 of 3,866)
     - default, 1, 3, 4, 5 (460 or 729)
   * - A-step final
     - default, 1
     - 2, 3, 4 (459)
   * - B-step final, array flops renamed to the RTL's names
     - default, 1, 3
     - none tried

The renamed copy fails ``frozen`` (a renamed instance counts as removed
and added), so it is no way to close the B-step. Mapping the memories
right after ``proc`` in synthesis keeps the RTL's names, and the B-step
RTL synthesised so passes the check at the default seed and at seed 2, at
0.46% more area. That needs a new estimator layout and is not part of this
run. The A-step estimator's rtl PASS in this run rests on the same draw.

What failed or was not run
--------------------------

- ``pjc_estimator_b:rtl`` (above) and therefore ``pjc_top_b:levels``.
- The top's IR drop in sign-off, the ``tool:`` rows (2.486% VDD and
  2.895% VSS at the partitions' single nodes). The project's IR check
  reads 0.721% and 0.891% at the top's own cells and at most 1.270% in
  all at each slice.
- The top's ECO fell back to the whole-die route (above).
- The reset release check and ``reset_paths.tcl`` ran by hand after the
  call, since ``make reset-release`` came later than the clone's commit.
- The seed table above rests on eleven draws, and release 1.0's B-step was
  not rerun.
