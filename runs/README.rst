Runs
====

Each row is one run of the flow that decided something. Timing is setup at
SS with ideal clocks unless the row says otherwise. Hold, overflow and DRC
are given from the stage that measures them on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - ``b064c79``
     - ``pjc_slice`` (width 12)
     - placement
     - -158.3
     - -37.9
     - not run
     - not run
     - not run
     - 3,129
   * - 02
     - ``b064c79``
     - ``pjc_estimator``
     - placement
     - -1,194.5
     - -1,009.1
     - not run
     - not run
     - not run
     - 5,757
   * - 03
     - ``b13e85b``
     - ``pjc_slice`` (width 10)
     - placement
     - 0.0 (+2.4)
     - 0.0
     - not run
     - not run
     - not run
     - 3,022
   * - 04
     - ``b13e85b``
     - ``pjc_top``
     - placement
     - 0.0 (+0.6)
     - 0.0
     - not run
     - not run
     - not run
     - 1,639
   * - 05
     - ``012d6dc``
     - ``pjc_estimator``
     - placement
     - -12.7
     - -0.6
     - not run
     - not run
     - not run
     - 6,050
   * - 05
     - ``012d6dc``
     - ``pjc_slice`` (width 10)
     - placement
     - -2.6
     - 0.0
     - not run
     - not run
     - not run
     - 3,391
   * - 05
     - ``012d6dc``
     - ``pjc_top``
     - placement
     - 0.0 (+1.2)
     - 0.0
     - not run
     - not run
     - not run
     - 1,640
   * - 06
     - ``651dcbf``
     - ``pjc_slice`` (width 10)
     - GDS, whole sign-off run
     - -11.4
     - -0.012
     - +23.6 SS, +10.6 FF
     - 0
     - 0
     - 3,606
   * - 07
     - trial, not committed
     - ``pjc_top``
     - clock tree, global route stopped
     - -468.0 (global route)
     - -107.3
     - -364.7 SS, -358.5 FF
     - 0
     - not run
     - 
   * - 08
     - ``4bbe128``
     - ``pjc_slice`` (width 10)
     - GDS, SIGNOFF PASS
     - +15.6
     - 0.0
     - +11.4
     - 0
     - 0
     - 3,578
   * - 09
     - ``7ab5601``
     - ``pjc_estimator``
     - GDS, SIGNOFF PASS
     - +12.7 (sign-off +7.3)
     - 0.0
     - +20.7 SS, +1.8 FF (sign-off +5.1)
     - 2
     - 0
     - 6,539
   * - 10
     - ``7ab5601``
     - ``pjc_slice`` (width 10)
     - GDS, SIGNOFF PASS
     - +17.8 (sign-off +26.3)
     - 0.0
     - +20.7 SS, +4.5 FF (sign-off +4.5)
     - 0
     - 0
     - 3,597
   * - 11
     - ``61f2418``
     - ``pjc_top``
     - GDS, whole sign-off run
     - -130.0
     - -4.05
     - +7.0 SS, -14.9 FF
     - 0
     - 0
     - 41,223 (with partitions)
   * - 12
     - ``48b97d8``
     - ``pjc_top``
     - GDS, whole sign-off run
     - +23.0
     - 0
     - -24.7 SS, -17.2 FF
     - 0
     - 0
     - 41,224 (with partitions)
   * - 13
     - ``2e61977`` (before the chain trim)
     - ``pjc_top``
     - GDS; sign-off of slack, clocks, electrical, power and IR only
     - +9.5
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 41,280 (with partitions)
   * - 14
     - ``2e61977``
     - ``pjc_top``
     - GDS, whole sign-off run (SIGNOFF OPEN on the IR tool row)
     - +13.5
     - 0
     - +22.6 SS, +5.1 FF
     - 0
     - 0
     - 41,279 (with partitions)
   * - 15
     - ``3e586f3``
     - ``pjc_slice``, ``pjc_estimator``
     - GDS, whole sign-off runs, from a clean checkout (SIGNOFF PASS both)
     - +23.5, +5.8
     - 0
     - +4.2 FF, +10.3 FF
     - 0, 2
     - 0
     - 3,597, 6,540
   * - 15
     - ``3e586f3``
     - ``pjc_top`` on the rebuilt partitions
     - ECO stage, not closed (no GDS, no sign-off run)
     - +9.3
     - 0
     - +25.8 SS, -0.4 FF
     - 0
     - 0
     - not measured
   * - 16
     - ``29421e7``
     - ``pjc_top`` on run 15's partitions, ``make signoff`` in one call
     - GDS, whole sign-off runs of every level (PASS, PASS, top OPEN on the
       IR ``tool:`` row), target checks, four-state, flat timing
     - +9.3 (flat +9.2)
     - 0
     - +25.8 SS, +3.8 FF (flat +1.9 FF)
     - 0
     - 0
     - 1,981
   * - 17
     - ``f9100c5``
     - every level, one ``make signoff`` from an empty build folder
     - GDS and whole sign-off runs (PASS, PASS, top OPEN on the IR
       ``tool:`` row), target checks (IR split fails), four-state, flat
       timing, 4 h 10 min
     - +26.3, +6.5, +4.5 (flat +4.5)
     - 0
     - +4.5 FF, +6.5 FF, +5.6 FF (flat +4.5 FF)
     - 0
     - 0
     - 3,597, 6,596, 1,986
   * - 18
     - ``42fd6cc``
     - every level, one ``make signoff`` from an empty build folder
     - as run 17, 1 h 32 min
     - +24.8, +7.0, +8.9 (flat +6.4)
     - 0
     - +3.1 FF, +6.9 FF, +4.5 FF (flat +3.1 FF)
     - 0
     - 0
     - 3,597, 6,596, 1,978
   * - 19
     - ``cedad3b``
     - ``pjc_estimator`` B-step (spare-cell ECO on run 18's database)
     - GDS and B-step sign-off run (FAIL on slack, frozen and record)
     - -36.1
     - -0.04
     - +26.5 SS, +6.7 FF
     - 0
     - 0
     - not read
   * - 20
     - ``74ad6d0``
     - every level, one ``make signoff`` from an empty build folder
     - as run 17, 1 h 43 min, figures equal to run 18's
     - +24.8, +7.0, +8.9 (flat +6.4)
     - 0
     - +3.1 FF, +6.9 FF, +4.5 FF (flat +3.1 FF)
     - 0
     - 0
     - 3,597, 6,596, 1,978
   * - 21
     - ``d60367d``
     - ``pjc_estimator`` B-step (spare-cell ECO keeping M1, on run 20's database)
     - GDS and B-step sign-off run (FAIL on routing, electrical and slack)
     - -263.8
     - -0.26
     - +27.1 SS, +6.3 FF
     - 0
     - 2 (M2 corner spacing, minimum area)
     - not read
   * - 24
     - ``311f538``
     - every level, one ``make signoff`` from an empty build folder
     - slice signed off; estimator stopped before detailed routing
     - slice +3.4; estimator -44.3 at global route
     - estimator -0.79 at global route
     - slice +11.4 FF
     - 0
     - 0
     - not read
   * - 25
     - ``311f538``
     - slice to GDS, estimator to global route, from an empty build folder
     - as run 24, every DEF, database, netlist, SPEF and GDS equal to run 24's
     - as run 24
     - as run 24
     - as run 24
     - 0
     - 0
     - not read
   * - 26
     - ``124e530``
     - every level, one ``make signoff`` from an empty build folder
     - A-step sign-off of every level (top FAIL on slack and slew)
     - +3.4, +11.3, -52.6
     - top -0.86
     - +11.4 FF, +7.2 FF, +0.2 FF
     - 0
     - 0
     - not read
   * - 27
     - ``124e530``
     - slice to GDS, estimator to global route, from an empty build folder
     - as run 26, every compared DEF, database, netlist, SPEF and GDS equal
     - as run 26
     - as run 26
     - as run 26
     - 0
     - 0
     - not read
   * - 28
     - ``bb5d2bb``
     - every level, one ``make signoff`` from an empty build folder
     - A-step sign-off of every level (top FAIL on two stale pending rows
       alone); its remaining steps then run on its build, B-step ECO stopped
       for memory
     - +3.4, +11.3, +2.8
     - 0
     - +11.4 FF, +10.8 FF, +6.2 FF
     - 0
     - 0
     - not read
   * - 30
     - ``ab9195f``
     - both revisions, one ``make signoff`` from an empty build folder
     - revision a signed off and handed off, equal to run 28 in 71 files;
       B-step estimator FAIL (rtl, routing, LVS)
     - +3.4, +11.3, +2.8; B-step +6.9
     - 0
     - +11.4 FF, +10.8 FF, +6.2 FF
     - 0
     - B-step route: 3 M2 shorts
     - not read
   * - 31
     - ``ab9195f``
     - revision a, ``make signoff`` from an empty build folder beside run
       30, stopped where the B-step starts
     - as run 30, all 57 compared files equal
     - as run 30
     - as run 30
     - as run 30
     - 0
     - 0
     - not read
   * - 32
     - ``cc1b82f``
     - B-step estimator ECO and sign-off on run 30's revision a hand-off
     - route clean in two attempts; sign-off FAIL on rtl alone
     - B-step +6.9
     - 0
     - +10.8 FF
     - 0
     - 0
     - not read
   * - 33
     - ``c807738``
     - both revisions, ``make signoff`` from an empty build folder, the
       B-step steps by hand after the hand-off's SDC check was mended
     - slice, estimator PASS; tops OPEN on IR ``tool:`` rows; B-step
       estimator OPEN on rtl; both revisions handed off
     - +3.4, +6.3, +9.0; B-step +6.3
     - 0
     - +11.4 FF, +6.8 FF, +0.8 FF
     - 0
     - 0
     - not read
   * - 34
     - ``bf066a0``
     - both revisions, one call of ``make signoff`` from an empty build
       folder, to both hand-offs
     - slice, estimator PASS; tops OPEN on IR ``tool:`` rows; B-step
       estimator OPEN on rtl; both revisions handed off
     - +3.4, +6.3, +11.5; B-step +6.3
     - 0
     - +11.4 FF, +6.8 FF, +2.6 FF
     - 0
     - 0
     - not read

Records:

- ``01_slice_first_place.rst``: the rotator's angle path and its fix.
- ``02_estimator_first_place.rst``: the estimator's first schedule and the
  move by three cycles.
- ``03_slice_width10.rst``: the carry-save rotator, the choice of
  PHASE_WIDTH and the utilization definition.
- ``04_top_first_place.rst``: the top on partition views.
- ``05_estimator_retimed.rst``: per-module mapping and SLVT in repair.
- ``06_slice_backend.rst``: the slice to GDS and its first whole sign-off run.
- ``07_top_backend_attempt.rst``: the top's clock tree and why it did not route.
- ``08_slice_signoff_pass.rst``: scan flops resized in repair, the slice signs off.
- ``09_estimator_backend.rst``: pilot-window inputs on plain flops, the
  estimator routes and signs off.
- ``10_slice_spares.rst``: spares sized for growth, the slice signs off
  again.
- ``11_top_backend.rst``: the top's own clock trunk, routed to GDS with
  timing misses.
- ``12_top_closure.rst``: chain stage flops, the ring queue, M7 opened over
  the partitions, banded side strips and the top's ECO; setup met, input
  hold open.
- ``13_top_reference_rails.rst``: the port reference read before any wire,
  the channel rails without straps, the clock balance at both corners and
  the chain trim after routing; repeatability of the stages.
- ``14_top_signoff.rst``: the top from RTL to GDS on that flow, every slack
  met, open only on sign-off's IR reading at the partitions' centre nodes;
  the slice rebuilt from a clean checkout.
- ``15_clean_rebuild.rst``: every level rebuilt from a clean checkout on a
  new machine; both partitions sign off, the estimator's ECO round and what
  it cost, and the top's ECO stopped 0.4 ps short of FF hold.
- ``16_make_signoff.rst``: the flat path that missed by 4.0 ps and the
  input delay cells trimmed in the top's ECO; ``make signoff`` to its end in
  one call, with the figures of every level.
- ``17_clean_closure.rst``: one clean ``make signoff`` in 4 h 10 min with
  its stage times; the held ECO route and its whole-die fallback at the
  top; the IR split.
- ``18_clean_rerun.rst``: the same clean ``make signoff`` in 1 h 32 min at
  commit ``42fd6cc``; the held ECO route's recheck finds a real short
  against a held clock net at the top and falls back to a whole-die route.
- ``19_bstep_eco.rst``: the first B-step metal-only ECO on run 18's
  estimator (3 and 17 spares, equiv and rtl pass); setup at SS misses by
  36 ps, and M1 differs where new VIA12s land on pins.
- ``20_clean_run.rst``: the same clean ``make signoff`` at ``74ad6d0`` on a
  new machine in 1 h 43 min with its stage table; every figure equals run
  18's.
- ``21_bstep_m1.rst``: the B-step ECO lands every changed net on its
  A-step vias and keeps M1 (XOR empty, frozen passes); setup at SS falls to
  -263.8 ps through a decode spread over five clusters.
- ``22_release.rst``: the release run, one clean ``make signoff`` of both
  revisions at ``3e31161`` in 2 h 34 min with its stage table; the B-step
  estimator meets every slack and slew and fails only on three M2 corner
  spacings of its ECO route; revision a handed off.
- ``23_release.rst``: the release run, one clean ``make signoff`` of both
  revisions at ``1795358`` in 2 h 3.5 min with its stage table; every level
  of both revisions passes sign-off but the top's IR ``tool:`` row, the
  project's IR check passes, and both revisions are handed off.
- ``24_release.rst``: the first release run with every database written
  from its DEF; the estimator's input paths padded for hold at FF miss
  setup at global route, and where two builds part.
- ``25_repeat.rst``: a second clean build of run 24's commit equals it in
  all 45 compared files.
- ``26_release.rst``: the hold buffer trim closes the estimator; the top's
  ECO reads +11.2 ps where its final stage reads -52.6 ps on one
  database; the release-view check stops a B-step ECO on a changed view.
- ``27_repeat.rst``: a second clean build of run 26's commit equals it in
  all 45 compared files.
- ``28_release.rst``: the release run of ``bb5d2bb``; with the layer
  resistances kept, the top's ECO repairs -55.0 ps to +2.8 ps and every
  level meets timing, but the top fails on two pending rows that no longer
  fail, which stops the B-step.
- ``30_release.rst``: the release run of ``ab9195f`` in 2 h 58 min;
  revision a signs off (the top open on its IR ``tool:`` row alone) and
  equals run 28 in all 71 files that both hold; the B-step ECO's route
  leaves three M2 shorts and the B-step estimator's rtl check fails, so
  release 1.0.1 is not made.
- ``31_repeat.rst``: a second clean build of ``ab9195f`` beside run 30,
  stopped where the B-step starts; all 57 files that it built equal run
  30's, every level's final views and the revision a hand-off.
- ``32_bstep_trial.rst``: the B-step ECO lengthens a landing pad that the
  recheck marks for M2's minimum area; on run 30's hand-off it routes clean
  in two attempts, and the B-step estimator fails sign-off on the rtl check
  alone.
- ``33_release.rst``: a new layout of both revisions with the history write
  at reset mended, ``rst_n`` timed through the synchronizers' clear arcs to
  the configuration outputs (+34.6 ps at SS) and every level shifted on its
  final database; every level passes or is open on pending rows alone, the
  B-step ECO routes clean in one attempt, and both revisions are handed off.
- ``34_release.rst``: a new layout of both revisions in one call of
  ``make signoff`` (2 h 49.5 min); the handshake outputs wait for the core
  reset synchronizer (the reset release check fails on run 33's layout and
  passes on this one), the partitions equal run 33's in all 73 files, and
  the cause of the B-step estimator's rtl result is found in synthesis's
  register names.
