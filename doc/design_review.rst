Design review
=============

The plan was read by engineers who had no part in it, each working concrete
cases through it: ordinary operation, limits and mode changes, and the
timing, area and power budgets. A second reading of the plan added R15 to
R19. R1 to R16 were fixed in the plan before the RTL was written. R17 and
R18 needed no change and are covered by a run of their own. R19 was fixed in
the RTL after freeze, which is the reason for that change. A reading of the
plan after release 1.0, with a clean sign-off build of that release, added
R20 to R22, which concern the flow and the hand-off and are covered by
release runs rather than testbench runs. Each finding
names the testbench run or check that covers it. Runs are the ``+test=``
names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The delay-line read trails the write by 38 words, so the first reads
       after a reset return words that the reset never wrote: unknown at
       power-up, or beats from before a mid-traffic reset with ``valid`` and
       ``sob`` set.
     - serious
     - A fill count, cleared by reset, holds the read-side ``valid`` and
       ``sob`` low until the first word written after reset comes back. The
       top drops input beats after reset until the first beat 0.
     - ``reset``; four-state simulation; gate simulation from all ones
   * - R2
     - A reset inside a multi-word packet leaves the decoder out of step, so
       the master's next data word is taken as a header and every later
       packet is shifted.
     - serious
     - Every packet and every response is one 32-bit word. Responses carry
       the address and keep request order.
     - ``reset``, ``config``
   * - R3
     - Top-level cells in the channels had no spare cell within 25 um,
       because spares were kept out of the channels and the strips are up to
       75 um away.
     - serious
     - One single-row cluster of the seven spare types at least every 40 um
       along each channel.
     - spare-distance check on ``pjc_top`` at placement
   * - R4
     - A tap update written with ``x'`` for all four taps never adapts the y
       row. With ``tx = 1`` and ``ty = 0.5j``, ``y'`` stays at modulus 0.5.
     - minor
     - Both rows are updated, the y row with ``y'``.
     - ``unequal``
   * - R5
     - Window bins held until cycles 19 and 20 are overwritten by beat 0 of a
       back-to-back block.
     - minor
     - Window bins are weighted and summed as their beat arrives, and the
       sums move to the tone register at the last beat.
     - ``pilot_edges``, ``workload``
   * - R6
     - Related settings written by separate packets take effect on different
       blocks. Moving the pilot from bin 40 to 24 with the old slope factor
       gives about 38 degrees of error at bin 127.
     - minor
     - Shadow registers, applied together at the next block start after a
       commit, passed to the estimator with that block's beat 0.
     - ``commit``
   * - R7
     - The platform's SRAM models have other ports than the LEF and OR new
       data into old, so the delay line cannot be simulated with them.
     - minor
     - The project's own models with the LEF's pins, a registered read and a
       plain write.
     - every run; the ``signoff`` macros check
   * - R8
     - A sticky bit cleared by a separate write loses an event set between
       the read and the clear, and a level-set bit cannot be cleared while
       the flag holds.
     - serious
     - The sticky bit is set by the saturation flag with the tap commit and
       cleared by the read that returns it. A set in that cycle wins.
     - B-step testbench (the B-step is not built yet)
   * - R9
     - The per-block phase-step flag has no reader in the A-step, so
       synthesis removes it and the B-step would need three spare flops and
       about 19 gates.
     - minor
     - The flags of the last committed block and of the block before it are
       readable in ``STATUS`` and travel with each block to the commits.
     - ``steps``
   * - R10
     - A synchronous reset never reaches clock-gated tap and loop-filter
       registers, because their enable is low during reset. The taps stay
       at zero, which the update never leaves.
     - minor
     - The reset is part of every clock gate's enable.
     - ``reset`` (taps read back at identity); four-state simulation
   * - R11
     - Partition clock insertion (about 90 ps at FF) behind a pin balanced
       to the top's registers turns every boundary path into a hold repair,
       about 1,100 endpoints.
     - minor
     - The top's tree reaches each partition clock pin early by that
       partition's insertion delay.
     - flat timing of the top, boundary hold at FF
   * - R12
     - "No logic between pin and flop" on the timing-recovery port fails the
       port-buffer rule of sign-off.
     - minor
     - One port buffer and one flop at each timing-recovery pin, about 35 ps
       for the buffer.
     - ``signoff`` electrical and port budgets on ``pjc_top``
   * - R13
     - An estimator outline of 150 by 33 um leaves about 10% area margin
       before its 28 um SRAM no longer fits.
     - minor
     - The estimator is at least 32 um tall, with its width from its area.
     - estimator floorplan script; CI floorplan check
   * - R14
     - Signal routes on M1 could change in a metal-only change and make the
       base-layer XOR non-empty.
     - minor
     - Signals route from M2 upward at every level. M1 holds only the cells
       and rails.
     - CI floorplan check (routing layers); B-step XOR and the ``signoff``
       frozen check
   * - R15
     - Each phase lane unwraps alone. With the pilot at bin 64, a fading x
       tone whose phase walks 0, 0.4 and 0.8 turn while y stays at 0 is
       unwrapped to 1.0 turn when it recovers. The averaged estimate settles
       at 0.5 turn, a slope of 1/128 turn per bin (2 samples), and stays
       there until a reset.
     - serious
     - The lanes are compared every block after unwrapping. When they are
       more than half a turn apart, the weaker lane's unwrap reference and
       loop-filter estimate move by whole turns towards the stronger lane.
     - ``lane_slip``; algorithm check (lane slip)
   * - R16
     - A phase-step strobe in a block that is cut short, or in an idle cycle,
       belongs to no committed block, so its flag is lost and the B-step's
       freeze of the block after the strobe has nothing to act on. The
       B-step has too few spare gates to repair that.
     - serious
     - Every block carries its own flag and the previous block's, complete
       or cut short, from its start. A strobe in a gap counts for the next
       block.
     - ``steps``
   * - R17
     - A commit between back-to-back blocks could reach one stage of block
       n early, so that block n is windowed, rotated, filtered or sloped
       partly with the new settings.
     - serious
     - None needed. Each stage takes its settings with its own block, and
       the commit acts at the next block boundary only.
     - ``review`` (part 1): one commit changes the window, ``MU_SHIFT``,
       ``KP_SHIFT``, ``KI_SHIFT`` and ``SLOPE_FACTOR`` between block n and
       n+1. The case generator also proves that block n matches a run
       without the commit and that each changed setting shows in block n+1
       or n+2.
   * - R18
     - A read in every cycle against a stalled ``cfg_out`` could overrun the
       response queue or accept a read that has no entry left.
     - serious
     - None needed. ``cfg_in_ready`` is low while four reads are held, and
       responses leave in order.
     - ``review`` (part 2): 40 reads of top and estimator registers
       (``STATUS`` among them) back to back, ``cfg_out_ready`` low for 20
       cycles and then toggling. The generator checks one response for
       every accepted read, in order.
   * - R19
     - A history word is read in four parts. A complete block that rewrites
       the entry between the first and the last part mixes two blocks in
       one word.
     - serious
     - ``HIST_DATA0`` copies the word into a holding register that serves
       ``HIST_DATA1`` to ``HIST_DATA3``. Only ``HIST_DATA0`` reads the
       memory.
     - ``review`` (part 3): the entry is rewritten between the parts, a
       ``HIST_DATA0`` read meets the write of the same entry in one cycle,
       a part is read before any ``HIST_DATA0`` read after reset, and parts
       are read out of order
   * - R20
     - Any flow change, the repeatability fix included, routes a new
       A-step. An ECO whose slack lands differently adds other cells, so
       release 1.0's B-step does not belong to a rebuilt A-step.
     - serious
     - Release 1.0.1's A-step supersedes release 1.0's and is handed off
       with its own B-step. Every revision a hand-off holds each level's
       routed DEF and final database, and the integration notes say that a
       B-step belongs to the A-step of its own release.
     - Run 30 handed off revision a with each level's routed DEF, database
       and chain order and built its B-step from that hand-off; the B-step
       estimator did not sign off, so release 1.0.1 is not made yet
   * - R21
     - The B-step top copied the A-step top and the slices' GDS from
       ``build/``, and the XOR, the LEF comparison and the ``[frozen]``
       starts read ``build/`` too, so a B-step made after a rebuild was
       checked against the rebuild and not against the handed-off A-step.
     - serious
     - Every B-step stage takes its A-step from revision a's hand-off of
       the same release, each view checked against the hand-off's
       ``SHA256SUMS`` before use (``scripts/take_release.py``).
     - Run 26's record: a B-step ECO started against a hand-off whose
       database was changed stops on that check, and the unchanged
       hand-off gives a B-step whose base layers equal the A-step's. In
       run 30 the B-step took every A-step view from its own run's
       hand-off, and both base-layer XORs passed
   * - R22
     - GDS carried library and structure dates, SPEF a ``*DATE`` line, and
       the hand-off sums covered reports with run times, so two identical
       layouts never gave equal sums.
     - serious
     - GDS dates are cleared (``scripts/gds_dates.py``) and the SPEF date
       is fixed. Sign-off reports are left out of the comparison
       (``scripts/compare_builds.py``).
     - Runs 24 and 25, two clean builds of one commit: 45 of 45 files
       equal, the slice from floorplan to GDS and the estimator through
       global route. Runs 28 and 30, two clean builds of revision a's
       inputs: 71 of 71 files that both hold equal, every level's final
       views and the whole revision a hand-off; run 31, a second clean
       build of run 30's commit to its revision a hand-off: 57 of 57
       files equal
