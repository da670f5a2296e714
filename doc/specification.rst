Lofa-PJC specification
======================

The pilot-tone jitter canceller sits between the chromatic-dispersion
equalizer and the inverse transform ahead of the MIMO equalizer of a
coherent DSP. It takes overlap-save spectra of both polarizations, measures
the phase of a pilot tone, turns it into a timing estimate and rotates
every bin of the same block by a phase that grows linearly with the signed
bin index. Sampling-clock jitter is common to both polarizations, so one
estimate serves both.

The block is built in ASAP7 at 1.125 GHz (888.9 ps). The top level
``pjc_top`` holds four copies of the hardened partition ``pjc_slice``
(``u_slice0`` to ``u_slice3``) and one hardened partition ``pjc_estimator``
(``u_estimator``).

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - SRAMs
     - Starting utilization
   * - ``pjc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 24,000 each
     - 3 x ``fakeregfile_128x64``
     - 52%
   * - ``pjc_estimator``
     - ``u_estimator``
     - 48,000
     - 1 x ``fakeregfile_64x64``
     - 56%
   * - ``pjc_top``
     - 
     - 10,000 of its own
     - none
     - 

The estimator was first planned at 20,000 cells. The demixer's twelve
multipliers, the window sums and the two phase CORDICs need more than twice
that, so the plan was corrected to 48,000 after synthesis. Its units,
as synthesis maps them with the hierarchy still standing
(``reports/synth_units.txt`` of the synthesis stage, 47,817 cells after
flattening):

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Cells
   * - ``u_demixer``
     - butterfly, 12 multipliers and the constant-modulus tap update
     - 23,797
   * - ``u_window``
     - pilot-window products, carry-save window sums and the tone register
     - 12,487
   * - ``u_lanes``
     - two phase CORDICs, unwrap, lane comparison and loop filters
     - 7,428
   * - ``u_slope``
     - estimate and slope registers with the slope product
     - 1,719
   * - ``u_registers``
     - register bus, history SRAM and holding register
     - 1,443
   * - ``u_blocks``
     - block tracking, phase-step flags and event counters
     - 284
   * - the estimator's own
     - input registers and glue
     - 744

The ports, packets and registers are specified in the interface document
(Lofa-PJC interface). This document gives the arithmetic, the schedule, the
floorplan and the clocking. The reference model in ``model/`` implements
every formula below bit for bit.

Streams
-------

A block is 256 bins of both polarizations, sent as 16 beats on consecutive
cycles. Beat ``c`` carries bins ``16c`` to ``16c+15``, and bin ``k`` travels
on lane ``k mod 16``. Lane ``l`` occupies ``in_data[40l+39:40l]``:

.. list-table::
   :header-rows: 1

   * - Bits of the lane
     - Field
   * - 9:0
     - X in-phase
   * - 19:10
     - X quadrature
   * - 29:20
     - Y in-phase
   * - 39:30
     - Y quadrature

Each field is a 10-bit two's complement number with unit 2^-9. The signed
bin index is ``k`` for ``k < 128`` and ``k - 256`` otherwise, so beats 8 to
15 carry the negative frequencies. Slice ``s`` owns lanes ``4s`` to
``4s+3``, which are bits ``160s+159:160s`` of both data buses.

The output stream is the input stream delayed by exactly ``L`` cycles, with
``out_valid`` and ``out_sob`` delayed unchanged and ``out_data`` zero
whenever ``out_valid`` is low. ``out_sob`` is high only with ``out_valid``.

Blocks
~~~~~~

A block starts with a beat that has ``in_valid`` and ``in_sob`` high. It is
complete when 15 more beats follow on consecutive cycles with ``in_valid``
high and ``in_sob`` low. It is cut short when a new block starts before
that, or when ``in_valid`` is low in a cycle before that. A cut-short block
passes through with the same delay and is counted, but is not used for the
estimate. A beat with ``in_valid`` high that belongs to no block (after a
block was cut short by an idle cycle) also passes through and is ignored by
the estimator.

Each slice keeps a beat index. It is 0 on a beat with ``sob`` and one more
(modulo 16) than on the previous valid beat otherwise. The bins of a beat
with index ``c`` are ``16c`` to ``16c+15``.

After reset the top discards input beats until the first beat with
``in_valid`` and ``in_sob`` high.

Number formats
--------------

All widths are of two's complement numbers unless they are called unsigned.
A shift right is arithmetic (rounds towards minus infinity). ``sat_n(v)``
clips ``v`` to the range of an ``n``-bit number. ``wrap_n(v)`` keeps the low
``n`` bits and reads them as an ``n``-bit number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Unit
     - Range
   * - Input and output bin components
     - 10
     - 2^-9
     - -1 to 1
   * - Window coefficient ``c_i``
     - 8
     - 2^-6
     - -2 to 2
   * - Window sum (per component)
     - 21
     - 2^-15
     - exact
   * - Tone ``tx``, ``ty`` (per component)
     - 16
     - 2^-12
     - -8 to 8
   * - Demixer tap (per component)
     - 16
     - 2^-13
     - -4 to 4
   * - Demixed tone ``x'``, ``y'`` (per component)
     - 16
     - 2^-12
     - -8 to 8
   * - Raw phase of a lane
     - 16
     - 2^-16 turn
     - -0.5 to 0.5 turn
   * - Unwrapped phase, loop-filter state, estimate ``E``
     - 24
     - 2^-16 turn
     - -128 to 128 turns
   * - Slope factor ``F``
     - 16
     - 2^-15
     - -1 to 1
   * - Slope ``S``
     - 18
     - 2^-22 turn per bin
     - -1/32 to 1/32 turn per bin
   * - Ramp phase and rotator angle
     - ``PHASE_WIDTH``, unsigned
     - 2^-PHASE_WIDTH turn
     - 0 to 1 turn
   * - Timing estimate ``tr_estimate``
     - 16
     - 2^-12 turn of the pilot
     - -8 to 8 turns

A timing offset of one sample moves the phase of bin ``k`` by ``k/256``
turn, so one sample is a slope of 2^14 in the units of ``S`` and the slope
range covers plus or minus 8 samples.

Estimator arithmetic
--------------------

Every setting that a block's estimate uses (window position, coefficients,
``MU_SHIFT``, ``KP_SHIFT``, ``KI_SHIFT``, ``SLOPE_FACTOR``) is the value that
was active at that block's beat 0, even in pipeline stages that run after
the next block has started with new settings.

Pilot window
~~~~~~~~~~~~

The window holds the 8 bins ``(p + i) mod 256`` for ``i = 0`` to 7, where
``p`` is the window start. Window position ``i`` is weighted by coefficient
``c_i``. A coefficient of 0 leaves a bin out. The window spans at most two
beats, which may be beat 15 and beat 0 of the same block.

For a complete block, each component of the tones is

- ``acc = sum over i of c_i * b_i`` (exact, 21 bits), where ``b_i`` is the
  matching component of window bin ``i``
- ``t = sat_16((acc + 4) >> 3)``

which gives ``tx`` from the X fields and ``ty`` from the Y fields.

Demixer
~~~~~~~

The butterfly follows equation 1 of the reference paper on digital
equalisation at 40 Gbit/s per wavelength, with one complex tap per path.
With complex products written out,

- ``x' = sat_16((hxx * tx + hxy * ty + 2^12) >> 13)``
- ``y' = sat_16((hyx * tx + hyy * ty + 2^12) >> 13)``

where the rounding, shift and saturation apply to the real and the
imaginary sums separately, each formed exactly from four products.

The taps reset to ``hxx = hyy = 8192`` (1.0) and ``hxy = hyx = 0``.

Constant-modulus update
~~~~~~~~~~~~~~~~~~~~~~~

The update follows equation 2 of the same paper. For the x row, with
``m = MU_SHIFT``:

- ``px = re(x')^2 + im(x')^2`` (unsigned, 32 bits, unit 2^-24)
- ``ex = sat_16((2^24 - px + 2^11) >> 12)``, the error ``1 - |x'|^2``
- ``gx = sat_16((ex * x' + 2^11) >> 12)``, per component
- for ``b`` in ``x`` and ``y``: ``d = gx * conj(tb)``, exact per component
  (``re = re(gx) re(tb) + im(gx) im(tb)``, ``im = im(gx) re(tb) - re(gx) im(tb)``)
- ``hxb = sat_16(hxb + ((d + 2^(10+m)) >> (11+m)))``, per component

The y row is the same with ``y'``, ``py``, ``ey``, ``gy`` and ``hyb``. The
step size is ``mu = 2^-m``. Both rows use the tones and taps of the same
block, so the update from block ``n`` is in place before block ``n+1`` is
demixed. The saturation flag of an update is set when any of the 16 tap
components was clipped.

Phase lanes
~~~~~~~~~~~

Each demixed tone has a phase lane. The raw phase comes from a CORDIC in
vectoring mode, defined exactly as follows for input ``(u, v)`` = ``x'`` or
``y'``:

1. ``u = 4 re``, ``v = 4 im``, ``z = 0``. If ``u < 0``, negate both and set
   ``z = 2^15`` (half a turn).
2. For ``i = 0`` to 13: if ``v >= 0`` then ``u, v, z = u + (v >> i),
   v - (u >> i), z + A_i``, else ``u, v, z = u - (v >> i), v + (u >> i),
   z - A_i``, with ``A_i = round(2^16 atan(2^-i) / (2 pi))``.
3. The raw phase is ``wrap_16(z)``.

Unwrap keeps a 24-bit reference per lane, ``U``:
``U = wrap_24(U + wrap_16(phase - U))``.

The two lanes are then compared. ``D = Ux - Uy``. If ``D > 2^15`` or
``D < -2^15`` (more than half a turn apart), ``k = (D + 2^15) >> 16`` whole
turns are taken out of the weaker lane: if ``px < py``, ``Ux`` and ``Ex``
each lose ``k * 2^16``; otherwise ``Uy`` and ``Ey`` each gain ``k * 2^16``.
This stops a lane whose tone faded and slipped a turn from pulling the
estimate off by half a turn for good.

Each lane then runs a proportional-integral loop filter with state ``E``
(estimate) and ``I`` (integrator), using the values after the comparison:

- ``err = wrap_24(U - E)``
- ``I = wrap_24(I + (err >> KI_SHIFT))``
- ``E = wrap_24(E + (err >> KP_SHIFT) + I)``, with the new ``I``

The combined estimate is ``Ec = (Ex + Ey) >> 1`` (25-bit sum), and

- ``tr_estimate = sat_16(Ec >> 4)``
- ``S = sat_18((Ec * F + 2^8) >> 9)``, with ``F = SLOPE_FACTOR``

``U``, ``E``, ``I``, the estimate and ``S`` reset to 0. Software sets ``F``
to ``1/k_p`` for the signed index ``k_p`` of the pilot bin, so that the
pilot is rotated back by its own phase.

Loop performance
~~~~~~~~~~~~~~~~

The algorithm check (``python3 model/check_loop.py``) runs the bit-exact
model on spectra with a pilot at bin 24 of amplitude 0.5 in both
polarizations, data of RMS 0.06 in every bin but the pilot's, noise of 0.01, a fixed
unitary polarization rotation and 10-bit quantization. A timing offset of
``tau`` samples multiplies bin ``k`` by ``exp(-j 2 pi k tau / 256)``. The
settings are those a user would choose for that pilot: ``WINDOW_START`` 21,
coefficients 0, 0, 16, 127, 16, 0, 0, 0, ``MU_SHIFT`` 8, ``KP_SHIFT`` 1,
``KI_SHIFT`` 4 and ``SLOPE_FACTOR`` 1365 (``2^15 / 24``).

.. list-table:: Residual timing error, RMS in samples (commit ``b13e85b``, PHASE_WIDTH 10)
   :header-rows: 1

   * - Case
     - Blocks
     - From the slope
     - From the output pilot
   * - step of 0.75 sample
     - uncorrected
     - 0.750
     - 0.750
   * - step of 0.75 sample
     - 60 to 199 after the step
     - 0.027
     - 0.028
   * - sinusoidal jitter, 0.5 sample, period 160 blocks
     - uncorrected
     - 0.354
     - 0.354
   * - sinusoidal jitter, 0.5 sample, period 160 blocks
     - 160 to 479
     - 0.031
     - 0.031
   * - lane slip, pilot at bin 64
     - last 30
     - 0.009
     - 0.008

The step settles within 15 blocks, and the jitter is suppressed by 21.1 dB
with a loop bandwidth of 0.15 cycles per block. The polarization rotation
leaves a fixed offset in the estimate (0.752 sample against 0.755
predicted), which is taken out before the residuals. In the lane-slip case
the faded x tone walks a full turn while y holds, the estimate peaks at
0.28 turn and comes back to 0.005 turn. Without the lane
comparison it stays at 0.5 turn, which is a slope error of 2 samples.

Slice arithmetic
----------------

Each slice samples the broadcast slope ``S`` at its read-side block start
and holds it for all 16 beats of that block. For every bin, with signed
index ``k`` and ``W = PHASE_WIDTH``:

- ramp phase ``r = ((S * k + 2^(21-W)) >> (22-W)) mod 2^W``
- rotation angle ``a = (2^W - r) mod 2^W``, so the bin is rotated by ``-r``
- ``q' = (a + 2^(W-3)) >> (W-2)``, ``q = q' mod 4``, residual
  ``z = a - q' * 2^(W-2)``

Both polarizations of the bin are rotated by the same angle. For each, with
input ``(I, Q)``:

1. Multiply by ``j^q``: ``(I, Q)``, ``(-Q, I)``, ``(-I, -Q)`` or ``(Q, -I)``
   for ``q`` = 0 to 3. Then ``x = 8 I'``, ``y = 8 Q'`` and ``z = 4 z``.
2. For ``i = 0`` to ``W-1``: if ``z >= 0`` then ``x, y, z = x - (y >> i),
   y + (x >> i), z - B_i``, else ``x, y, z = x + (y >> i), y - (x >> i),
   z + B_i``, with ``B_i = round(2^(W+2) atan(2^-i) / (2 pi))``.
3. ``I_out = sat_10((622 x + 2^12) >> 13)`` and
   ``Q_out = sat_10((622 y + 2^12) >> 13)``. 622 is ``1024/K`` rounded, with
   ``K`` the CORDIC gain.

``round`` rounds half away from zero. The tables ``A_i`` and ``B_i`` are
constants of the RTL and the model, computed the same way.

Slope of each block
~~~~~~~~~~~~~~~~~~~

A complete block is rotated with the slope from its own tones. A block that
is cut short, and a beat outside any block, is rotated with the slope of
the last complete block that started before it, or with 0 if there was none
since reset.

Phase-step flags
----------------

Every cycle in which ``tr_step`` is high is one strobe. A strobe on
``tr_step`` in cycle ``t`` belongs to the block in progress in
that cycle, that is, a block whose beat 0 came in cycle ``t`` or earlier and
whose last beat (beat 15, or the last beat before it was cut short) comes in
cycle ``t`` or later. A strobe in a cycle with no block in progress belongs
to the next block to start.

Every block carries two flags from its start: its own (a strobe belongs to
it) and the previous block's own flag, whether that block was complete or
cut short. The flags of each complete block travel with it to the tap
commit, where they are written into the status register beside the
saturation flag. The first block after reset has a previous flag of 0,
and a strobe from before the reset belongs to no block.

In the A-step the flags are read and counted but freeze nothing. The B-step
gates the tap commit and the phase-lane commit of a block with the OR of its
two flags, so the block in which a strobe arrives and the block after it
leave the taps and the estimate as they were. A frozen block is still
counted, writes the status register and the history, and updates
``ESTIMATE`` and ``SLOPE`` with a strobe on ``tr_estimate_valid``. The
combined estimate is formed from the lanes as they were, and the slope uses
the block's own ``SLOPE_FACTOR``. Its status keeps the saturation flag of the
update that was not applied, while the sticky bit is set only by an update
that was applied.

Schedule and latency
--------------------

Cycle 0 is the cycle in which beat 0 of block ``n`` is at the input pins.
"Edge ``e``" is the rising clock edge at the end of cycle ``e``. The
estimator waits for the block's last beat whatever the pilot position, so
the schedule is fixed. No stage of the estimator holds more than about two
20-bit adders, or one 16 x 8 multiply and an adder.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - top input register (west strip)
   * - 1
     - slice input register; top second stage, where the top's window start
       is taken over from its shadow
   * - 2
     - delay-line write (all three SRAMs, one 192-bit word); pilot selector
       register (``pw_`` outputs of the top)
   * - 3
     - estimator ``pw_`` input; estimator settings taken over from their
       shadows on beat 0
   * - 4 to 19
     - window products of each beat, one edge after its ``pw_`` input
   * - 5 to 20
     - window sums accumulated
   * - 21
     - window sums rounded into the tone register
   * - 22, 23
     - demixer products
   * - 24
     - demixer sums, each formed exactly from four products
   * - 25
     - ``x'`` and ``y'`` rounded and saturated
   * - 26
     - tone history write (``HIST_PTR`` advances); ``|x'|^2`` and ``|y'|^2``
       products (26, 27); phase CORDIC (26 to 32, two iterations an edge,
       with the half-turn step in the first edge)
   * - 28
     - ``ex`` and ``ey``
   * - 29, 30, 31
     - ``gx`` and ``gy`` products (29, 30); ``gx`` and ``gy`` rounded (31)
   * - 32, 33
     - tap-update products
   * - 33
     - unwrap of the raw phase from edge 32
   * - 34
     - tap-update terms shifted and rounded; lane difference and turn count;
       loop-filter error
   * - 35
     - tap commit (all taps added and saturated, one enable); status flags;
       ``BLOCK_COUNT``; integrator and partial estimate
       ``E + (err >> KP_SHIFT)``
   * - 36
     - phase-lane commit (``U``, ``E``, ``I`` of both lanes, one enable)
   * - 37
     - combined estimate
   * - 38
     - estimator ``estimate`` output register; slope partial products
   * - 39
     - estimator ``slope`` output register; ``tr_estimate`` register at the
       north pins
   * - 40
     - slope register in the channel beside each slice; delay-line read
       address of beat 0 (38 words behind the write)
   * - 41
     - delay-line read register; slope sampled at the read-side block start
   * - 42, 43
     - ramp products; ramp rounding, quarter-turn step and residual
   * - 44 to 43 + C
     - rotator, two CORDIC iterations an edge, ``C = ceil(PHASE_WIDTH/2)``
   * - 44 + C
     - gain products
   * - 45 + C
     - rounding and saturation, slice output register
   * - 46 + C
     - top output register (east strip)

So ``L = 47 + C`` cycles, 52 with ``PHASE_WIDTH = 10`` as built and at most
54 with 14, against the limit of 56. ``tr_estimate_valid`` is high in cycle 40 of
every complete block.

The loop-filter error is formed in the same edge as the lane comparison,
because taking the same whole turns out of ``U`` and ``E`` of the weaker
lane leaves ``U - E`` unchanged.

The next block can start in cycle 16. Its demixer products start at edge
38, after the tap commit of edge 35, and its unwrap at edge 49 comes after
the phase-lane commit of edge 36, so back-to-back blocks see every update.
Its slope reaches the channel register at edge 56, after the read of this
block's slope at edge 41. The multipliers of the demixer (edges 22 and 23)
also serve the tap update (32 and 33), and the four multipliers of
``|x'|^2`` and ``|y'|^2`` (26 and 27) also serve ``gx`` and ``gy`` (29 and
30). Neither pair overlaps for blocks 16 cycles apart.

Delay line
~~~~~~~~~~

Each slice writes one 192-bit word per cycle into its three SRAMs: the 160
data bits, ``valid``, ``sob`` and 30 unused bits that are written as 0. The
write address advances every cycle, and the read address trails it by 38
words. 128 words hold eight blocks, more than the 38 the latency needs.

A fill count, cleared by reset, holds the read-side ``valid`` and ``sob``
low until the first word written after the slice's reset ended is read
back, so nothing from before a reset, and no unwritten word, reaches the
outputs.

Floorplan
---------

.. code-block:: text

                     north: cfg_*, tr_*, rst_n
      +---+---------------------------------------+---+
      |   | top: config decoder, TR registers      |   |
      | W +---------------------------------------+ E |
      | e | u_estimator                           | a |
      | s +---------------------------------------+ s |
      | t | u_slice3                              | t |
      |   +---------------------------------------+   |
      | s | u_slice2                              | s |
      | t +---------------------------------------+ t |
      | a | u_slice1                              | a |
      | g +---------------------------------------+ g |
      | e | u_slice0                              | e |
      +---+---------------------------------------+---+
                     south: clk, scan_*

- The slices are stacked north to south with slice 0 at the south, so each
  slice's 160-bit share enters at its own west edge and leaves at its own
  east edge, and no spectrum bus crosses another partition.
- Inside a slice the data flows west to east: input registers, the three
  SRAMs in a row across the middle with their pin edge facing the logic,
  the four lanes, and the output registers at the east edge. The slope pins
  are on the north edge.
- The estimator is as wide as the slices and sits north of them, below the
  top's north strip and next to the pilot selector at the north end of the
  west strip.
- The slope leaves the estimator's south edge and runs over the slices on
  M7 to a register in the channel beside each slice's slope pins. The
  global router closes its top layer over a block that obstructs the layer
  below, so the top's global routes end on M8 held at zero capacity, which
  keeps M7 open over the partitions.
- Channels between partitions are at most 12 um wide.
- The SRAM pins are M4 stubs on the west edge, so the macros are placed at
  R0 or MY with that edge facing the logic it serves.
- Signals route from M2 upward at every level. M1 carries only the cells'
  own shapes and the rails, so a metal-only change never touches it.
  Partitions route on M1 to M6 and the top on M1 to M7.

Sizes and margins
~~~~~~~~~~~~~~~~~

Both partitions are 150.12 um wide, so they stack with their west and east
edges in line. The core is inset by 1.08 um (four rows), and its height
follows from the starting utilization, counted as standard-cell area over
the core less the SRAMs themselves:

``core height = (cell area / utilization + SRAM area) / 147.96 um``, rounded
up to whole rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Cell area (um2)
     - SRAM area (um2)
     - Utilization
     - Die (um)
   * - ``pjc_slice``
     - 26,025
     - 3,101.4
     - 842.7
     - 52%
     - 150.12 x 48.33
   * - ``pjc_estimator``
     - 47,710
     - 5,258.6
     - 234.1
     - 56%
     - 150.12 x 67.23

The figures are from ``make place`` at commit ``012d6dc`` with
``PHASE_WIDTH = 10``. The estimator is above its minimum height of 32 um
(its 28 um SRAM with halos). Its retimed RTL later grew it to 67.50 um.
The outlines are fixed at RTL freeze (below).

Each SRAM keeps a 2 um halo and the slice leaves a 10 um channel in front of
each SRAM's pin edge for the hold buffers its pins need. The top is 174.96 by 309.96 um. Its channels between partitions are 7.83 um
wide and the south channel 7.56 um, under the 12 um limit, and its west,
east and north strips are 16.2, 6.5 and 8.1 um wide.

Port budgets at the top are the specification's (``in_`` 400 ps, ``out_``
356 ps, ``cfg_`` 444 ps, ``tr_`` 578 ps outside the block). The
timing-recovery ports leave 311 ps inside, which is one port buffer and one
flop. Every partition port leaves 60% of the period (533.3 ps) outside and
40% (355.6 ps) inside, and every partition output comes from a register.

The static drop of 3% per rail is shared as 2% inside each partition and 1%
in the top, with each SRAM taken at 2 mW.

Spares take 2.5% of the cell area of each level. A cluster holds one each
of the seven spare types and a tie cell (0.83 um2), so the slice takes 103
clusters and the estimator 182. They stand on a grid of about 8 by 7 um,
much finer than the 35 um pitch at which every cell would still lie within
25 um of each type.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that adds this section. The last changes
before it came from the top's sign-off run 11 and the first global route of
run 12: the response queue became a ring, so that ``cfg_out_ready`` reaches only its pointers, and each
partition chain gained a start and an end flop in the top. A later RTL change needs a
reason from a report, a review or a failing test. The outlines are fixed
with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``pjc_slice``
     - 150.12 x 48.33
     - 7,255
     - 147.96 x 46.17
     - 6,831
   * - ``pjc_estimator``
     - 150.12 x 67.50
     - 10,133
     - 147.96 x 65.34
     - 9,668
   * - ``pjc_top``
     - 174.96 x 309.96
     - 54,231
     - 172.80 x 307.80
     - 53,188

From then on the floorplan scripts take these outlines as fixed numbers, and
the derivation above from the starting utilization stands only as their
origin, so a later RTL change can't move an outline. Each floorplan stage
reports the starting utilization that the frozen core then gives
(``utilization_pct`` in its floorplan report). The history holding register
(Design review, R19) was added after freeze.

Clocking and reset
------------------

There is one clock, ``clk``, entering at the middle of the south edge.
Mode ``func`` times it at 888.9 ps and mode ``shift`` at 10 ns with
``scan_en`` held at 1. Uncertainty is 27 ps for setup and 8 ps for hold in
both, with 5% derates. Setup is timed at SS, hold at SS and FF.

The top's tree reaches each partition's clock pin earlier than its own
registers by that partition's measured insertion delay, so the registers on
both sides of every boundary are clocked at the common mean. Partition ports
are registered on the driving side, and each input reaches its first flop
within 40% of the period.

``rst_n`` comes from a register on ``clk`` in the chip. It passes a
two-flop synchronizer in the top, which asserts at once and releases after
two edges, and is then distributed as the synchronous ``srst_n``, registered
once more inside each partition. A second synchronizer beside the
configuration pins gates ``cfg_in_ready`` and ``cfg_out_valid``, so the
fall of ``rst_n`` reaches them over a short path. The two synchronizers
may take a rise of ``rst_n`` one edge apart, since the release has no
removal check, so ``cfg_in_ready`` is also gated by the first
synchronizer's output and ``cfg_out_valid`` by a register that follows
it.
Control state and the estimator's feedback registers are reset, datapath
registers are not.

Every flop except the reset synchronizers' is a scan flop. Each partition chain
starts and ends in a flop of the top beside the south pins, whose scan
input is tied to its data input. The route between the south pins and a
partition then has a whole cycle in ``func``, where it would otherwise share
with the partition the 40% of the period that ``scan_in`` and ``scan_out``
leave inside. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable driven by
``scan_en`` and the reset in the enable, so a reset reaches a gated register
without a scheduled update. The estimator's per-block registers and the
configuration registers are gated. A register that loads straight from a
partition input is not gated, because its enable would arrive from the
port at a clock gate that the tree clocks well ahead of the registers. The
estimator's beat register therefore loads every cycle (the window reads a
position only under its mask bit), and its active settings load through an
enable at each register's input.
