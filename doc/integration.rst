Lofa-PJC integration notes
==========================

``pjc_top`` is a hard block of 174.96 by 309.96 um in ASAP7, clocked at
1.125 GHz (888.9 ps). It holds four copies of the partition ``pjc_slice``
and one ``pjc_estimator``, which the chip sees only through the top.

The block's function, packets and registers are in the interface document
(Lofa-PJC interface). Every figure of these notes comes from run 34,
the layout of both revisions with the current RTL and constraints, and is
read from that run's build folder by ``scripts/integration_figures.py``
(see Rebuilding). In that run revision a is signed off but for the top's
IR ``tool:`` row, and the B-step estimator is open on its rtl row.

.. include:: integration_figures.rst
   :start-after: .. figures release start
   :end-before: .. figures release end

.. include:: integration_figures.rst
   :start-after: .. figures substitutions start
   :end-before: .. figures substitutions end

Ports
-----

Signal pins sit on the die edge, on M4 at the west and east edges and on
M5 at the north and south edges.

.. include:: integration_figures.rst
   :start-after: .. figures ports start
   :end-before: .. figures ports end

Each bit of ``in_data`` and ``out_data`` lies on the row of the slice pin
it feeds or is fed by, so slice ``s`` takes bits ``160s`` to ``160s+159``
on its own rows, slice 0 to the south. ``in_valid``, ``in_sob``,
``out_valid`` and ``out_sob`` lie just south of slice 0's bits. The
configuration pins are spread over the west 40% of the estimator's width.
``tr_estimate`` and ``tr_estimate_valid`` lie straight above the
estimator's own estimate pins, with ``tr_step`` just west of them.

Budgets
~~~~~~~

A budget is the part of the period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. The
rest is the block's, and it also covers the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside (ps)
     - Inside (ps)
   * - ``in_*``
     - func
     - 400
     - 488.9
   * - ``out_*``
     - func
     - 356
     - 532.9
   * - ``cfg_*``, both directions
     - func
     - 444
     - 444.9
   * - ``tr_*``, both directions
     - func
     - 578
     - 310.9
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 355.6 (40%)
     - 533.3
   * - ``rst_n``
     - func
     - 111
     - 777.9
   * - every port but ``clk``
     - shift
     - 4,000 (40% of 10 ns)
     - 6,000

The timing-recovery budget leaves one port buffer and one flop inside.
Every minimum input and output delay is 0 ps. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs load 4 fF in every constraint and
sign-off run, and the design has a slew limit of 320 ps. ``scan_en`` is
held at 0 by case analysis in func, so its func budget is not used.

The top's slack is taken from its sign-off runs and from the flat runs of
the whole hierarchy (``make flat-timing`` for revision a and the B-step's
flat run for revision b), which time every netlist with its own SPEF.

.. include:: integration_figures.rst
   :start-after: .. figures timing start
   :end-before: .. figures timing end

Clock
-----

``clk`` is the only clock. Mode ``func`` runs it at 888.9 ps and mode
``shift`` at 10 ns. Uncertainty is 27 ps for setup and 8 ps for hold, with
derates of 5% each way. The tree is built and balanced inside the block,
and the partitions' clock pins are reached early by each partition's own
insertion delay, so every register of the block is clocked at one mean.

.. include:: integration_figures.rst
   :start-after: .. figures clock start
   :end-before: .. figures clock end

The insertion delays count from an ideal edge at the driver of ``clk``,
a ``BUFx2_ASAP7_75t_R`` as in the constraints. SS and FF are from the
final stage's port reference report (``final_port_reference.txt``), TT
from the sign-off run. The port and boundary figures are the target
checks' (``make check-targets``, which keeps them in the top's reports as
``check_clock_ss.txt`` and ``check_clock_ff.txt``), with a limit of 27 ps.
A partition boundary is the partition's clock pin plus its own mean
insertion delay at the same corner.

The budgets count from the mean arrival, so the chip's registers that
talk to these ports should be clocked at that mean. Its tree should reach
``clk`` one insertion delay ahead of them, |insertion ss| at SS. Any offset
between the chip's registers and the block's mean is taken from the
outside share of the budget for setup, and from the 0 ps minimum delay for
hold.

Reset
-----

``rst_n`` is active low and must be driven by a register clocked by
``clk``, at most 111 ps after the mean clock arrival, because its fall
reaches ``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_data`` through
gates in the same cycle. It has no minimum delay. Its pin is on the north
edge beside the configuration pins, and the register must stand close to
it.
It passes a two-flop synchronizer in the top, which asserts at once and
releases after two edges, and is then distributed as a synchronous reset,
registered once more in each partition. A second synchronizer beside the
configuration pins gates the handshake outputs, so that the fall reaches
them over a short path. With ``rst_n`` high from cycle ``r`` on, the top
runs from edge ``r+2`` and the partitions from edge ``r+3``, and
``cfg_in_ready`` can be high again from cycle ``r+2`` (Lofa-PJC interface,
Reset).

The constraints bound every path from ``rst_n`` to what its budget leaves
of the period (777.9 ps), clock latency ignored: the recovery at both
synchronizers, and through their clear arcs the registers that take the
reset and the configuration outputs, which keep 333.9 ps beyond their
444 ps output delay. There is no removal check on ``rst_n``. A rise that
comes as a synchronizer's first flop is clocked is taken at that edge or
the next, and the two synchronizers may then release one edge apart.
``cfg_in_ready`` is therefore gated by both, and ``cfg_out_valid`` by the
second and by a register that follows the first, so neither opens before
the logic behind it leaves reset, for any arrival of ``rst_n``.
``scripts/reset_release.tcl`` checks this on the final layout.

Scan
----

Every flop but the four of the two reset synchronizers is a scan flop. The
block has 24 chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifted
with ``scan_en`` high in mode ``shift``. Clock gates take ``scan_en`` as
their test enable, so every gated register shifts.

.. include:: integration_figures.rst
   :start-after: .. figures scan start
   :end-before: .. figures scan end

A chain's flop count includes the flops of the top that it passes, and a
chain inverts when an odd number of its links invert. The chains are
stitched in the layout, so the RTL's scan ports are tied off and unused.
The shift simulation runs on each level's final database, the netlist
that is handed off with the ECO's hold cells in it.
Test patterns must come from the hand-off netlist and the chain order in
``LEVEL.chains.txt``. The equivalence of netlist and RTL is proved with
``scan_en`` at 0 only.

Supplies
--------

``VDD`` and ``VSS`` are pins on M7, in straps 0.544 um wide at a pitch of
10.8 um for each net, with each ``VSS`` strap 0.64 um from a ``VDD`` strap.
Sixteen straps of each net run over the full die height, and one more,
next to the east edge, from y 6.85 to 304.52 um. The chip connects them
from M8. The abstract obstructs M1 to M7 over the whole die and leaves M8
and M9 free, and the block has no wire on either.

The static drop is budgeted at 3% per rail from the block's M7 pins to its
cells, shared as 2% inside each partition and 1% in the top, and a
partition's cells see at most 3% in all, the top grid's drop up to the
partition's pins included. Whatever the
chip's own grid loses up to those pins comes on top of the 3% and is the
chip's to budget. Sign-off takes the pins as ideal supplies.

.. include:: integration_figures.rst
   :start-after: .. figures drop start
   :end-before: .. figures drop end

The partitions' own drops are their sign-off runs'. The top's own cells
are read in the top's sign-off map. The drop of the top grid at a
partition's pins comes from the project's IR check
(``scripts/check_ir.py`` with ``scripts/ir_pins.tcl``), which spreads each
partition's power evenly along its supply pin shapes, one tap every 1 um,
and solves the top grid with the typical corner's power. That spreading
stands for the partition's grid, which joins its pin stripes along their
whole length; it is an estimate, not a map of the partition's currents.
Sign-off's map of the top instead puts each partition's whole current on
one node at its centre and reads up to |node drop vdd| (VDD) and
|node drop vss| (VSS) there at a slice. That item stays open as a
``tool:`` row and is not signed off.

Power
~~~~~

Power is each level's sign-off figure at TT, with the activity of the
bench's workload test. The top's run counts each partition with the power
of the partition's own run, so the top's own cells are the difference.

.. include:: integration_figures.rst
   :start-after: .. figures power start
   :end-before: .. figures power end

Views
-----

``make handoff`` writes every level's views into
``build/handoff/REVISION/LEVEL/``. The chip needs ``pjc_top``'s. The
partitions' are there for flat timing and for review.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.def``
     - routed layout as DEF
   * - ``LEVEL.odb``
     - final database
   * - ``LEVEL.chains.txt``
     - scan chain order, one flop a line
   * - ``LEVEL.lef``
     - abstract, with every routing layer of the level obstructed over the
       die
   * - ``LEVEL.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - timing model, one corner a file
   * - ``LEVEL.v``
     - final netlist, without fill, tap and decap cells
   * - ``LEVEL.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - extracted wires
   * - ``LEVEL.func.sdc``, ``.shift.sdc``
     - constraints of each mode, written by OpenSTA
   * - ``LEVEL.signoff.json``, ``.signoff.txt``
     - the level's sign-off report and its summary
   * - ``LEVEL.equiv.txt``
     - equivalence of the final netlist with the synthesised one
   * - ``SHA256SUMS``
     - checksums of every other file of the folder

Each timing model is written in a session of its own corner, from the
func SDC with the driving cell taken off ``clk``. The model therefore
carries the clock tree path for an ideal edge at the pin, without the
driver's delay that the figures under Clock include. It states that path
as a minimum and a maximum over the level's clock pins, and the partitions'
clock pins, which are reached early, set the minimum.

.. include:: integration_figures.rst
   :start-after: .. figures views start
   :end-before: .. figures views end

Note that the TT and FF maxima lie below the mean insertion delays of the
Clock section (by about 100 ps at FF), while the SS maximum lies above
them. The cause is not found, so the TT and FF models' clock tree
path must not be used to place the chip's registers. The insertion delays
under Clock come from the timed layout and stand.

The SDCs hold plain commands only, with every variable and procedure
resolved. The top's also hold ``set sta_preset_clear_arcs_enabled 1``,
which makes OpenSTA follow the reset synchronizers' clear arcs to the
configuration outputs; another timer needs its own switch for such arcs.
Each SDC refers its port delays to one register of the level,
the one nearest the mean arrival at all three corners. The hand-off writes
them in a session that loads all three corners, while sign-off picks the
reference at each corner alone, so the figures differ a little.

.. include:: integration_figures.rst
   :start-after: .. figures handoff start
   :end-before: .. figures handoff end

These caveats hold for every view:

- The SRAMs (``fakeregfile_128x64`` in each slice, ``fakeregfile_64x64``
  in the estimator) have a typical timing model only. It is read at every
  corner and derated by 10% each way, so every SS and FF figure through an
  SRAM, and the partitions' SS and FF models, are estimates. Their power
  is what that model states, so power and drop are estimates too.
- The kit has no layout for the SRAMs. They stay empty cells in the GDS.
- The kit's extraction rules hold one corner, so the three SPEF files of a
  level carry the same extraction.
- A timing model holds the level's boundary paths only. The paths inside
  were signed off at each level. The netlists and SPEF files serve a flat
  run, with each partition's SPEF read under its instance.
- In ``shift``, OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so the registers behind a gate read as
  unclocked. The project's flat run and constraint check hold that pin at
  0 on every gate, and the chip's timing of the shift SDC must do the
  same.
- Sign-off's DRC deck ran on |drc windows|. The kit has no
  LVS deck (the GDS's metal and vias were traced to the cells' pins) and
  no antenna rules.

Layout
------

.. figure:: images/pjc_slice_final.png

   ``pjc_slice`` after its final stage in the release run (|release run|).

.. figure:: images/pjc_estimator_final.png

   ``pjc_estimator`` after its final stage in the release run (|release run|).

B-step
------

The B-step adds two functions to the estimator (Lofa-PJC specification,
Phase-step flags):

- ``STATUS`` bit 3 is a sticky saturation flag, set by a tap commit that
  saturated and cleared by the read that returns it. A set in the same
  cycle wins. In the A-step the bit reads 0.
- The tap commit and the phase-lane commit of a block are frozen when a
  phase-step strobe belongs to that block or to the one before it. A
  frozen block is still counted and still writes ``STATUS``, the history,
  ``ESTIMATE`` and ``SLOPE``.

It is to be built as a metal-only change on the spare cells, with the same
pins and the same abstract as the A-step. Every layer up to M1 must equal the
A-step's (``scripts/xor_base.py``). Its timing models, netlists, SPEF and
SDC files are its own, and its port budgets, clock and supplies are as
above.

A-step of the B-step
~~~~~~~~~~~~~~~~~~~~

Every B-step stage takes its A-step from revision a's hand-off,
``build/handoff/a/`` or the folder named by ``ASTEP_RELEASE``, and never
from the A-step's build folders. ``scripts/take_release.py`` checks each
view against that hand-off's ``SHA256SUMS`` before a stage uses it and
copies it to ``build/bstep/astep/LEVEL/``. This holds for:

- the start of the estimator's ECO (``pjc_estimator.odb`` and its chain
  order),
- the top's GDS merge, which takes the slice's abstract and GDS from there,
- the XOR of the base layers, against the released estimator's and top's
  GDS,
- the start of each B-step sign-off's frozen table (the estimator's
  database and the top's DEF),
- the comparison of the B-step estimator's abstract with the A-step's,
- the slice of the B-step top, which ``make bstep-top`` links from the
  released slice's views under the names of a build.

``make signoff`` therefore hands off revision a as soon as every A-step
level is signed off, then builds the B-step from that hand-off, and last
hands off revision b.

A B-step belongs to the A-step of its own release. Release 1.0.1's A-step
supersedes release 1.0's: the two share their RTL but differ in layout.
Release 1.0's B-step GDS must therefore never be paired with release
1.0.1's A-step, and a B-step is built again from each new A-step hand-off.

B-step top
~~~~~~~~~~

The B-step top is the released A-step top's final database, unchanged. The
estimator changes inside its abstract only, so the top keeps its pins,
placement, clock tree and wires, and revision b has the same pins and the
same LEF as revision a. Two things are written again:

- the estimator's abstract, GDS and timing models at SS, TT and FF, from
  its B-step database (``build/bstep/pjc_estimator/views/``),
- the top's GDS, merged by the A-step's own merge from the released
  A-step DEF, with the B-step estimator's GDS in place of the A-step's
  (``build/bstep/pjc_top/pjc_top.gds``).

The top was routed against the A-step estimator's abstract, so the B-step
abstract must be the same file. The view rule fails on any difference, and
the hand-off of revision b compares every level's LEF with revision a's in
the same way.

The B-step top is signed off as ``pjc_top_b`` under the A-step top's
limits. Its frozen table holds the ports, netlist, placement, base layers,
pins, pin order, outline, clock tree and every layer from M1 to M7 against
the A-step's layout, and allows no cell to be added, removed or moved. The
start is the released A-step top's DEF, because sign-off refuses a start
that equals the final database. The levels check reads the estimator's
B-step run (``pjc_estimator_b``), so the top can only be signed off once
that run passes. The B-step top's results are in the tables above, under
revision b.

Rebuilding
----------

``make signoff`` builds both revisions from an empty build folder in one
call: the A-step from RTL to GDS at every level with each level's sign-off
and the project's scripts, then ``make handoff`` of revision a, which
writes ``build/handoff/a/``, then the B-step ECO and every B-step check
from that hand-off, and last ``make handoff`` of revision b into
``build/handoff/b/``. The hand-off takes the final databases, GDS and
sign-off reports under ``build/`` as they are, and fails when one is
missing, when a report belongs to another GDS or database, or when a
report's verdict is neither PASS nor OPEN.

Revision b can also be rebuilt alone. It starts from revision a's
hand-off, ``build/handoff/a/`` unless ``ASTEP_RELEASE`` names another
folder, which must exist:

.. code-block:: text

   make LEVEL=pjc_estimator bstep-synth
   make LEVEL=pjc_estimator bstep-final
   make bstep-checks
   make handoff REVISION=b

``make bstep-checks`` takes the ECO's outputs as they stand and never
starts the ECO. It runs the estimator's sign-off and XOR, the top's views,
GDS and XOR, flat timing and the scan shift side by side on at most 13
threads, then the top's sign-off on 13. Every step runs even when another
fails, and the target fails at the end, naming the failed steps. The
hand-off of revision b reads the levels from ``build/bstep/levels/``, which
``make bstep-top`` links (the slice to the released slice in
``build/bstep/astep/pjc_slice/``), and the reports of ``pjc_slice``,
``pjc_estimator_b`` and ``pjc_top_b``.

The figures of these notes are written again from a finished build folder
in a few minutes. ``make check-targets`` must have run on the top's final
database first, since the clock and IR checks' outputs are read from the
top's reports:

.. code-block:: text

   make LEVEL=pjc_top check-targets
   python3 scripts/integration_figures.py build "run NN"

The layout pictures are copies of ``build/pjc_slice/reports/final.png`` and
``build/pjc_estimator/reports/final.png``.

Comparing a rebuild
~~~~~~~~~~~~~~~~~~~

A rebuild can be compared with another build file by file:

.. code-block:: text

   python3 scripts/compare_builds.py sums build > mine.sums
   python3 scripts/compare_builds.py compare mine.sums theirs.sums

Release 1.0 predates this comparison, and its layout does not repeat.
The sums of run 30, the first complete release run of the current flow,
are kept in its record (``runs/30_release/``) beside those of two other
clean builds of the same revision a inputs (runs 28 and 31), and those of
runs 33 and 34 in ``runs/33_release/`` and ``runs/34_release/``. Run 34's
slice, estimator and B-step estimator equal run 33's in all 73 files.

The sums cover every level's final DEF, Verilog, GDS, database and SPEF of
the A-step and the B-step, and every hand-off file except the reports that
record run times (``*.signoff.json``, ``*.signoff.txt``, ``*.equiv.txt``
and ``SHA256SUMS``).
