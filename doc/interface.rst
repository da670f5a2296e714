Lofa-PJC interface
==================

This document gives what is seen at the ports and registers of
``pjc_top`` and its partitions, with the cycle in which each effect shows,
so that a testbench can check every output in every cycle. Cycle ``t`` is
the cycle in which a transfer is at the pins, and "edge ``t``" is the rising
edge of ``clk`` at its end. The arithmetic and the schedule are in the
specification (Lofa-PJC specification).

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, driven by a register on ``clk``
   * - ``in_valid``, ``in_sob``
     - in
     - 1, 1
     - west
     - beat valid, beat 0 of a block
   * - ``in_data``
     - in
     - 640
     - west
     - 16 lanes of X and Y bins
   * - ``out_valid``, ``out_sob``
     - out
     - 1, 1
     - east
     - ``in_valid``, ``in_sob`` delayed by ``L``. ``out_sob`` is high only
       with ``out_valid``.
   * - ``out_data``
     - out
     - 640
     - east
     - corrected bins, zero when ``out_valid`` is low
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 32
     - north
     - configuration packet
   * - ``cfg_in_ready``
     - out
     - 1
     - north
     - packet accepted when high together with ``cfg_in_valid``
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 32
     - north
     - read response, ``cfg_out_data`` zero when not valid
   * - ``cfg_out_ready``
     - in
     - 1
     - north
     - response taken when high together with ``cfg_out_valid``
   * - ``tr_step``
     - in
     - 1
     - north
     - phase-step strobe from timing recovery
   * - ``tr_estimate``, ``tr_estimate_valid``
     - out
     - 16, 1
     - north
     - timing estimate, high for one cycle per complete block
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - south
     - one bit per scan chain

Scan chains 0 to 3 are the top's own, 4 to 7 the estimator's and
``8 + 4s`` to ``11 + 4s`` those of slice ``s``. Each partition chain starts
in one flop of the top behind its ``scan_in`` pin (``scan_in_stage``) and
ends in one ahead of its ``scan_out`` pin (``scan_out_stage``), so it is two
flops longer than inside the partition and has the same parity. In
the RTL every ``scan_out`` bit is 0 from the first clock edge on, and
``scan_in`` is unused. Every chain is stitched in the layout.

Partition ports
~~~~~~~~~~~~~~~

Every partition has ``clk``, ``srst_n`` (synchronous reset, active low, from
the top's synchronizer), ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.
Every partition output is driven by a register.

.. list-table:: ``pjc_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``slice_id``
     - in
     - 2
     - slice number, tied per instance; gives the lanes ``4 slice_id`` to ``4 slice_id + 3``
   * - ``in_valid``, ``in_sob``, ``in_data``
     - in
     - 1, 1, 160
     - the slice's share of the staged input
   * - ``slope``
     - in
     - 18
     - broadcast slope ``S``
   * - ``out_valid``, ``out_sob``, ``out_data``
     - out
     - 1, 1, 160
     - corrected share, ``out_data`` zero when not valid

.. list-table:: ``pjc_estimator``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``pw_valid``, ``pw_sob``
     - in
     - 1, 1
     - valid and beat 0 of every staged beat
   * - ``pw_commit``
     - in
     - 1
     - with ``pw_sob``: new settings apply from this block
   * - ``pw_mask``
     - in
     - 8
     - window position ``i`` is in this beat
   * - ``pw_data``
     - in
     - 320
     - lane ``i`` (bits ``40i+39:40i``) carries window bin ``i``, laid out as an input lane
   * - ``step``
     - in
     - 1
     - ``tr_step`` after the top's pin register and one more register
   * - ``reg_valid``, ``reg_write``
     - in
     - 1, 1
     - register access, write when high, read when low
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 6, 16
     - register address (low six bits of the packet's) and write data
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 16
     - read data, in the third cycle after the access is at the estimator's ports
   * - ``slope``
     - out
     - 18
     - slope ``S``
   * - ``estimate``, ``estimate_valid``
     - out
     - 16, 1
     - ``tr_estimate`` value and its strobe, one cycle ahead of the top's pins

Spectrum streams
----------------

A beat at the input pins in cycle ``t`` appears at the output pins in cycle
``t + L``, with ``L = 47 + ceil(PHASE_WIDTH/2)`` (52 as built, with ``PHASE_WIDTH = 10``). Blocks may
follow each other back to back or with idle cycles. There is no
backpressure. The rules for complete and cut-short blocks are in the
specification.

Configuration packets
---------------------

Every packet is one 32-bit word, so a reset can never leave the decoder out
of step with its master.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: 1 write, 2 read, any other value is taken and ignored
   * - 27:24
     - unused
   * - 23:16
     - register address
   * - 15:0
     - write data

A read returns one response word on ``cfg_out_data``, with 2 in bits 31:28,
0 in bits 27:24, the address in bits 23:16 and the register's value in bits
15:0. Responses come in the order of the reads. Writes have no response.

Flow control
~~~~~~~~~~~~

The response queue has four entries, and a read holds one from the cycle it
is taken until its response is taken on ``cfg_out``. With ``count`` the
number of held entries at the start of a cycle:

- ``cfg_in_ready`` is high when the top is out of reset and ``count < 4``.
  It depends on no input in the same cycle.
- A packet is taken in a cycle with ``cfg_in_valid`` and ``cfg_in_ready``
  high. Writes and ignored opcodes are taken under the same rule.
- The response to a read taken in cycle ``t`` is presented in cycle
  ``t + 6``, or, if an earlier response is still waiting, in the cycle after
  the last earlier response is taken.
- ``cfg_out_valid`` does not depend on ``cfg_out_ready`` in the same cycle.

Register map
------------

Addresses 0x00 to 0x0F are in the top, 0x10 to 0x3F in the estimator.
Reads of other addresses return 0, and writes to them and to read-only
registers are ignored. Unused bits read as 0. Settings marked "shadow" are
written to a shadow register, read back from it, and take effect together
at the next block start after a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x0A01
     - design identifier
   * - 0x01
     - ``CONTROL``
     - write, read
     - 0
     - write 1 to bit 0 to commit the shadow settings, a write of 0 changes
       nothing; bit 0 reads as commit pending
   * - 0x02
     - ``WINDOW_START``
     - shadow
     - 0
     - first bin of the pilot window, bits 7:0
   * - 0x10 to 0x17
     - ``COEF0`` to ``COEF7``
     - shadow
     - 0
     - window coefficients ``c_0`` to ``c_7``, bits 7:0, signed
   * - 0x18
     - ``MU_SHIFT``
     - shadow
     - 8
     - step size ``2^-MU_SHIFT``, bits 3:0
   * - 0x19
     - ``KP_SHIFT``
     - shadow
     - 1
     - proportional gain ``2^-KP_SHIFT``, bits 3:0
   * - 0x1A
     - ``KI_SHIFT``
     - shadow
     - 4
     - integral gain ``2^-KI_SHIFT``, bits 3:0
   * - 0x1B
     - ``SLOPE_FACTOR``
     - shadow
     - 0
     - ``F``, bits 15:0, signed
   * - 0x20
     - ``STATUS``
     - read
     - 0
     - bit 0 saturation flag of the last tap commit, bit 1 own step flag of
       the last committed block, bit 2 that block's previous-block flag,
       bit 3 sticky saturation (B-step, 0 in the A-step)
   * - 0x21
     - ``STEP_COUNT``
     - read
     - 0
     - strobes on ``tr_step``, wraps at 2^16
   * - 0x22
     - ``CUT_COUNT``
     - read
     - 0
     - cut-short blocks, wraps at 2^16
   * - 0x23
     - ``BLOCK_COUNT``
     - read
     - 0
     - complete blocks, wraps at 2^16
   * - 0x24
     - ``ESTIMATE``
     - read
     - 0
     - the value of ``tr_estimate``
   * - 0x25
     - ``SLOPE``
     - read
     - 0
     - ``S >> 2``
   * - 0x28 to 0x2F
     - ``TAP``
     - read
     - identity
     - ``hxx``, ``hxy``, ``hyx``, ``hyy``, real part then imaginary part of each
   * - 0x30
     - ``HIST_ADDR``
     - write, read
     - 0
     - tone-history word to read, bits 5:0
   * - 0x31
     - ``HIST_DATA0``
     - read
     - 
     - bits 15:0 of the history word at ``HIST_ADDR``, whose 64 bits are
       copied into the history holding register
   * - 0x32 to 0x34
     - ``HIST_DATA1`` to ``HIST_DATA3``
     - read
     - 0
     - bits ``16j+15:16j`` of the history holding register
   * - 0x35
     - ``HIST_PTR``
     - read
     - 0
     - address of the next history write, bits 5:0

A history word holds ``re(x')``, ``im(x')``, ``re(y')`` and ``im(y')`` of one
complete block in bits 15:0 to 63:48. One word is written per complete
block, at ``HIST_PTR``, which then advances modulo 64. A word not written
since power-up reads as undefined.

A word is read in four parts, ``HIST_DATA0`` first. The read of
``HIST_DATA0`` returns bits 15:0 and copies the word into a holding
register, which serves the reads of ``HIST_DATA1`` to ``HIST_DATA3``. Bits
15:0 are not read again, so the register holds bits 63:16. The four parts then always come from one word, even when a
block rewrites the entry between the first and the last part, and only
``HIST_DATA0`` reads the memory. The holding register is cleared by reset
and changes only on a read of ``HIST_DATA0``, so a part read before any
``HIST_DATA0`` read returns 0, and one read later returns the word of the
latest ``HIST_DATA0`` read, whatever ``HIST_ADDR`` holds by then.

Timing of register accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a packet taken in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
   * - write to a top register
     - the register changes at edge ``t+1``
   * - write to an estimator register
     - the register changes at edge ``t+3``
   * - read of a top register
     - returns the value held in cycle ``t+1``
   * - read of an estimator register
     - returns the value held in cycle ``t+3``
   * - read of ``HIST_DATA0``
     - returns the word stored after edge ``t+3``, at the ``HIST_ADDR`` held in
       cycle ``t+3``, and loads it into the holding register
   * - read of ``HIST_DATA1`` to ``HIST_DATA3``
     - returns the holding register as loaded by every earlier ``HIST_DATA0``
       read, including one taken in cycle ``t-1``

A read of a shadow register or ``HIST_ADDR`` that follows a write to the
same register, in the next cycle or later, returns the written value.

Estimator status changes at these edges, counted from cycle 0 of the block
(its beat 0 at the input pins):

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
   * - ``HIST_PTR`` and the history word
     - 26 of a complete block
   * - ``TAP``, ``STATUS``, ``BLOCK_COUNT``
     - 35 of a complete block
   * - ``ESTIMATE``
     - 38 of a complete block
   * - ``SLOPE``
     - 39 of a complete block
   * - ``STEP_COUNT``
     - ``t+4`` for a strobe in cycle ``t``
   * - ``CUT_COUNT``
     - ``t+4`` for a block cut short by a beat 0 or an idle cycle in cycle ``t``

Commit
~~~~~~

A commit taken in cycle ``t`` applies to the first block whose beat 0 is at
the input pins in a cycle ``s >= t+1``. That block and every later one use
the shadow values written by all packets taken before cycle ``s``. A block
whose beat 0 is in the same cycle as the commit uses the old settings, and
the commit stays pending for the next block. ``CONTROL`` bit 0 reads 1 from
edge ``t+1`` until the edge ``s+1`` at which the commit is applied. A commit
taken while one is pending changes nothing. When a pending commit is applied
by a block whose beat 0 is in the cycle of a new commit, the new commit stays
pending for the next block, because the set and the clear of ``CONTROL`` bit
0 meet at edge ``s+1`` and the set wins.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write and read of one register
     - Only one packet is taken per cycle. A read taken after a write
       returns the written value, and a read taken before it the old one.
   * - Commit write and block start in one cycle
     - The block uses the old settings, and the commit applies to the next
       block.
   * - Shadow write and block start in one cycle
     - The write is not part of that block's settings, even with a commit
       pending. It joins the next commit.
   * - ``HIST_DATA0`` read while that word is written
     - The read returns the newly written word and loads it into the
       holding register. The estimator forwards the write data, so the
       result does not depend on the memory's own behaviour.
   * - Block writes the entry between ``HIST_DATA0`` and a later part
     - The later part comes from the holding register, so it belongs to the
       same word as ``HIST_DATA0`` (Design review, R19).
   * - Backpressure on ``cfg_out``
     - Responses wait in the queue in order. Once four reads are held,
       ``cfg_in_ready`` is low and no packet of any kind is taken.
   * - ``STATUS`` read and saturation flag in one cycle
     - A read returns the value held in cycle ``t+3``. A tap commit at edge
       ``t+3`` or later is seen by the next read. In the B-step the sticky
       bit is cleared by the read that returns it, and a set at the same
       edge wins, so no event is lost.
   * - Strobe and block boundary in one cycle
     - A strobe in the cycle of a beat 0 belongs to the new block. A strobe
       in the cycle of beat 15 belongs to the ending block. A strobe in an
       idle cycle belongs to the next block.
   * - Counter update and read in one cycle
     - The read returns the value held in cycle ``t+3``, so an update at
       edge ``t+3`` shows in the next read.

B-step
------

The B-step keeps every pin, port budget and register address of the A-step.
Two things differ, as the specification gives them (section Phase-step
flags):

- A block that carries its own step flag or the previous block's does not
  commit its taps or its phase lanes. ``TAP``, the lanes and so the
  estimate's loop state stay as they were over the block in which a strobe
  arrives and the block after it. ``STATUS`` bits 2:0, the counters, the
  history, ``ESTIMATE``, ``SLOPE`` and ``tr_estimate_valid`` update as in
  the A-step.
- ``STATUS`` bit 3 is the sticky saturation bit. Reset value 0; it is
  cleared by the synchronous reset like the other status bits. It is set at
  the edge of a tap commit that is applied (not frozen) and whose
  saturation flag is 1. A read of ``STATUS`` accepted in cycle ``t``
  returns the bit as held in cycle ``t+3`` and clears it at edge ``t+3``;
  a set at that same edge wins, so the next read returns 1 again. A
  saturating update of a frozen block leaves the bit as it was, while bit 0
  still shows that update's flag. In the A-step bit 3 reads 0.

Reset
-----

There is one clock domain and one reset. Let ``rst_n(c)`` be the level of
``rst_n`` at edge ``c``. The synchronizer's output asserts at once and
releases after two edges, so it is high in cycle ``c`` exactly when
``rst_n`` is high in cycles ``c-2``, ``c-1`` and ``c``. The top's registers
are reset at every edge ``c`` at which the synchronizer's output is low, and
the partitions, which register it once more, at every edge ``c`` at which it
was low in cycle ``c-1``. With ``rst_n`` high from cycle ``r`` on, the top's
logic runs from edge ``r+2`` and the partitions' from edge ``r+3``.

The chip drives ``rst_n`` from a register clocked by ``clk``, at most
111 ps after the mean clock arrival, with no minimum. A rise of ``rst_n``
that comes as the synchronizer's first flop is clocked may be taken at the
next edge, and ``r`` is then one cycle later.

``cfg_in_ready`` and ``cfg_out_valid`` are gated by a second
synchronizer beside the configuration pins, whose clear brings them low in
the cycle in which ``rst_n`` falls, so neither handshake completes in a
cycle in which ``rst_n`` is low, and ``cfg_out_data`` is zero with them.
The two synchronizers may take a rise of ``rst_n`` one edge apart, so
``cfg_in_ready`` also waits for the first synchronizer's output, and
``cfg_out_valid`` for a register that follows it. Neither opens before the
top's logic runs, whichever edge each synchronizer takes.
``cfg_in_ready`` can be high again from cycle ``r+2``, or ``r+3`` when the
second synchronizer takes the rise one edge after the first. A packet taken
in cycle ``r+2`` reaches the estimator at edge ``r+4``, after the
estimator's reset has ended. ``out_valid``, ``out_sob``,
``out_data``, ``tr_estimate`` and ``tr_estimate_valid`` are registers of the
top and go to zero at the first reset edge.

A beat or strobe at the pins in cycle ``t`` reaches the estimator only when
the synchronizer's output is high in cycles ``t`` to ``t+3``, and a beat
reaches the output pins only when it is high in cycles ``t`` to ``t+L-1``.
The register updates of a complete block, at the edges listed above, are
lost when the estimator is reset at or before their edge.

During reset:

- ``cfg_in_ready``, ``cfg_out_valid``, ``out_valid``, ``out_sob`` and
  ``tr_estimate_valid`` are low, ``cfg_out_data``, ``out_data`` and
  ``tr_estimate`` are zero.
- Input beats and strobes are ignored, and responses still queued are lost.
- Settings, shadows, the commit, taps, phase lanes, slope, estimate,
  counters and status return to their reset values.

After reset:

- The top drops input beats until the first beat with ``in_valid`` and
  ``in_sob`` high.
- Beats that were in flight at reset are lost. ``out_valid`` stays low until
  the first block taken after reset reaches the outputs, ``L`` cycles after
  its beat 0.
- The delay line's old words are never read out as valid.
- The first complete block is estimated with the reset taps and loop state,
  and blocks before its slope arrives are rotated with a slope of 0.
