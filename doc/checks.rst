Target checks
=============

Sign-off judges timing, layout, power and IR drop against each level's own
limits. A few targets of the design lie between the levels or are not
measured there at all: the SLVT share, the spare cells, the channel widths,
the clock arrival at the ports and at the partition boundaries, and the
IR drop summed over the hierarchy. Three scripts of the project's
own hold them, run on a level's final database.

.. list-table::
   :header-rows: 1

   * - Script
     - Tool
     - Targets
   * - ``scripts/check_targets.tcl``
     - ``openroad``
     - SLVT share, spare area, types, reach and connection, final
       utilization, channel widths
   * - ``scripts/check_clock.tcl``
     - ``openroad`` (OpenSTA)
     - register insertion delay, port register offset, partition boundary
       offset
   * - ``scripts/check_ir.py`` with ``scripts/ir_pins.tcl``
     - ``python3``, ``openroad``
     - static IR drop per rail, of the top's own cells and of each partition
       instance with the top's drop at its pins added

Each script prints one line per figure, a ``FAIL`` line per problem and a
last line ending in ``CHECK PASS`` or ``CHECK FAIL``, and exits with 1 on a
failure. A missing input, an unknown level or corner, a report without the
expected line, or a database without a clock tree is a failure too.

Running the checks
------------------

``make check-targets LEVEL=pjc_slice`` runs all three on
``build/pjc_slice/11_final.odb``, the clock check once at SS and once at FF,
and fails when any of them fails. ``TARGETS_DB`` names another database.
The scripts can also be run alone from the project root:

.. code-block:: text

   CHECK_DB=build/pjc_slice/11_final.odb LEVEL=pjc_slice openroad -no_init -exit scripts/check_targets.tcl
   CHECK_DB=build/pjc_slice/11_final.odb LEVEL=pjc_slice CORNER=ss openroad -no_init -exit scripts/check_clock.tcl
   python3 scripts/check_ir.py --out build/signoff

.. list-table::
   :header-rows: 1

   * - Variable
     - Used by
     - Meaning
   * - ``CHECK_DB``
     - both Tcl checks
     - database to check (read only)
   * - ``LEVEL``
     - both Tcl checks
     - ``pjc_slice``, ``pjc_estimator`` or ``pjc_top``
   * - ``CORNER``
     - clock
     - ``ss`` (reads ``SLOW_LIBS``) or ``ff`` (reads ``FAST_LIBS``)
   * - ``VIEW_ROOT``
     - clock, top only
     - folder holding ``PARTITION/views/``, default ``build``
   * - ``CHECK_REPORT``
     - clock
     - optional file for the arrival of every register
   * - ``SIGNOFF_OUT``
     - IR
     - folder holding ``LEVEL/report.json``, default ``build/signoff``
   * - ``LIB_DIR``
     - IR
     - folder of the cells' Liberty, whose typical files the analysis along
       the pins reads

The Makefile exports ``SLOW_LIBS``, ``FAST_LIBS``, ``LIB_DIR`` and
``PLATFORM_DIR``. Run by hand, they must be set in the shell first.

Cell classes
------------

Every standard cell is counted in exactly one class.

- Physical cells are taps, fillers, decaps, end caps and antenna diodes
  (LEF classes ``CORE WELLTAP``, ``CORE SPACER``, ``CORE ANTENNACELL`` and
  ``ENDCAP``, or masters ``TAPCELL``, ``FILLER`` and ``DECAP``). They are left
  out of every share.
- Spares are the instances named ``spare_*``, as the spare scripts create
  them. Each cluster holds the seven spare types and a tie cell.
- A spare flop drives a link of a scan chain, so repair may give it a
  stronger drive. An ``SDFHx2`` named as a spare counts as the spare flop of
  its cluster. The spare gates are ``dont_touch`` and keep their size. Run
  11 showed why: 12 of the top's 60 spare flops had become ``SDFHx2``, and
  the check, which then took only ``SDFHx1``, reported 634 cells beyond
  25 um of a spare flop where every cluster still held one.
- Logic cells are all the others, tree and repair buffers and tie cells
  included.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured as
   * - SLVT share
     - at most 35%
     - instances whose master contains ``_SL``, over logic and spare
       instances (the share by area is printed too)
   * - Spare area
     - at least 2.5%
     - area of the seven spare types over the logic cell area
   * - Spare types
     - all seven present
     - ``INVx1``, ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5``,
       ``XOR2xp5``, ``SDFHx1``
   * - Spare reach
     - 25 um
     - Euclidean distance, centre to centre, from every logic cell to the
       nearest spare of each type, with the worst per type printed
   * - Spare flops
     - on a clock leaf and a scan chain
     - clock pin on a net that a tree buffer drives, not on the clock port
       net, SI driven by something other than a tie cell, and QN loaded
   * - Final utilization
     - figure only
     - logic and spare area over the core less macros and partitions
   * - Channels (top)
     - at most 12 um
     - gap below each partition to the next partition under it, or to the
       core's south edge
   * - Port register offset
     - within 27 ps of the mean
     - clock arrival of each port register against the mean of all
       registers of the level
   * - Boundary offset (top)
     - within 27 ps of the mean
     - arrival at a partition's clock pin plus that partition's mean
       insertion delay, against the top's mean
   * - Static IR drop
     - at most 3% per rail
     - each partition instance's own drop plus the top grid's drop at its
       pins on the same rail, and the top's own cells at most 1%

The spare share counts the gates and flops only. The tie cell of a cluster
feeds the spares' inputs and is no spare itself, and the share with ties is
printed beside it for comparison. The spare flops' clock is judged only once
a buffer or inverter hangs on the clock port net, because before the tree
every flop sits on the root net.

The west, east and north strips of the top hold its own logic and are
printed but not judged. Only the channels between partitions and the south
channel are channels in the sense of the 12 um limit.

Clock arrival
-------------

The clock check reads the level's database, its ``11_final.spef`` when the
database has one beside it (same name, ``.spef``), and the func SDC after
``::clock_tree_built`` is set, so the clock is propagated. Only the chosen
corner's Liberty is loaded, and for the top the partitions' timing views of
that corner. Without a SPEF, wires are estimated from placement and the
figures are estimates.

The arrival of a register is the rising clock at its clock pin, midway
between the early and the late path, so the 5% derates cancel. SRAMs and
partitions are left out of the register set. The port registers of an input
are those whose data pins it reaches through buffers and inverters only. The
port register of an output is the register that drives it the same way.
``clk`` and ``scan_en`` are left out, the latter because case analysis holds
it in func mode. Ports that reach no register directly are listed as a
note.

At the top, each partition's own mean is read from its timing view report,
``build/PARTITION/views/reports/PARTITION_CORNER.txt``, on a line of the form
``mean_clock_arrival 168.7`` (ps, same corner, measured the same way on the
partition's final database). A report without that line fails the check.

The limit of 27 ps follows from the constraints. Every port budget is stated
from the mean register arrival, and the setup uncertainty of 27 ps is the
margin each path keeps for the clock between launch and capture. A port
register or a whole partition that is clocked within 27 ps of the mean moves
the split of the period at that port by no more than this margin, so the
registers on both sides of every boundary are taken as clocked at the
common mean. The hold uncertainty is only 8 ps. An offset between 8 and
27 ps is not covered by that margin for hold, and rests on the hold slack
that each level's own timing and the flat timing across the hierarchy show.

IR drop
-------

``check_ir.py`` takes the drop of each supply net from the ``ir`` check of
each level's sign-off report (``build/signoff/LEVEL/report.json``, items
``drop/VDD`` and ``drop/VSS``). The shares of 2% in each partition and 1%
in the top are printed beside each figure and judged by sign-off itself.

A partition's cells see the top grid's drop at the partition's supply pins
and, beyond the pins, the partition's own drop. The partition's own run
feeds its grid over its pin shapes as ideal supplies, so the resistance of
the pin stripes themselves is the top's to count. Sign-off's map of the
top has one node for each partition instance, near its centre, and puts
the partition's whole current there: the current then runs along the
middle of each M6 pin stripe to the nearest M7 strap (5.26 mA on each M6
segment at x 90.12 to 92.34 um in run 16's current map). That node's drop
is printed as ``signoff_node_drop_pct`` and not judged.

The figure that is judged comes from an analysis of the project's own,
``scripts/ir_pins.tcl``, which the script runs in two OpenROAD sessions
(4 threads) in ``build/pjc_top/ir_pins/``, emptied first:

- ``taps``: on a copy of the top's final database in that session, a tap
  (a 54 nm cell with one supply pin on the pin shape's layer) every 1 um
  along every VDD and VSS pin shape of every partition instance, 1,332 per
  rail on a slice and 1,776 (VDD) and 1,924 (VSS) on the estimator.
- ``solve``: the typical corner's Liberty, the partitions' typical views,
  the func SDC and the top's SPEF; each tap draws an even share of its
  partition's power, ``power_mw`` of the partition's own sign-off report;
  the partition instances draw nothing of their own and the top's own
  cells draw what the timer gives them; ``analyze_power_grid`` of each rail
  with its default sources and the supply of sign-off's map
  (``ir/VDD.log``).

Spreading the current evenly along the pin shapes stands for the
partition's own grid, which joins its pin stripes along their whole
length; it is an estimate, not a map of the partition's currents. The
worst tap of an instance and rail is the top grid's drop at its pins. It
is added to the partition's own drop from its own run, and each sum fails
above 3%.

Before that, the script compares ``macro_power_mw`` of the top's sign-off
report with the sum of the partitions' ``power_mw`` over the instances of
the floorplan report, and fails on a difference above 0.1%. The
analysis's log must name the same partition power, and each rail's map
must hold as many taps of each instance as were placed.

The top's own share is the worst drop over its own cells in sign-off's
maps, with the five partition instances left out by name, and fails above
1%. Drops are in percent of the supply, for the ground rail too.

The script prints what it read and each figure with its location. A level
without a report, a report without an ``ir`` result or without its power,
a report whose database has changed since (its SHA-256 against the current
file), a missing map, supply, database, SPEF, SDC or Liberty, a session
that exits with an error or prints one, a map line that does not parse,
a missing floorplan report, and an instance without taps all fail the
check.

Power grid rails
----------------

The top's power grid stage runs a check of its own after the grid is built
(``check_rail_straps`` in ``flow/pjc_top/rails.tcl``): every M1 rail of VDD
and VSS must meet an M5 strap of its net at least every 12 um along its
length and within 6 um of each end, since an end is fed from one side only.
A net without M1 rails or M5 straps fails, and the stage stops on a failure.
It reads the grid's own shapes and runs no analysis of drop.

Base layers
-----------

The B-step is a metal-only change. It must leave every layer up to M1 as
the A-step drew it, so that both revisions share their base masks.
``scripts/xor_base.py`` compares two GDS files of the same cell on those
layers. It runs in KLayout's Python or in KLayout itself:

.. code-block:: text

   $PYTHON_EXE scripts/xor_base.py build/handoff/a/pjc_top/pjc_top.gds build/handoff/b/pjc_top/pjc_top.gds --threads 4
   klayout -b -rd first=A.gds -rd second=B.gds -rd threads=4 -r scripts/xor_base.py

The layers are named in the script after the kit's layer properties
(``KLayout/asap7.lyp``) and the layer map of its technology file
(``KLayout/asap7.lyt``). The GDS numbers do not follow the stack, since M2
is 20 and V1 is 21.

.. list-table::
   :header-rows: 1

   * - Group
     - GDS layers
     - Compared
   * - Front end
     - well 1, fin 2, P_SUB 3, Gate 7, Dummy 8, GCut 10, Active 11,
       Nselect 12, Pselect 13, LIG 16, LISD 17, V0 18, V0 label 29, SDT 88,
       SLVT 97, LVT 98, SRAMDRC 99, SRAMVT 110
     - yes
   * - First metal
     - M1 19
     - yes
   * - Outlines
     - BOUNDARY 100, TEXT 101, die area 235
     - yes
   * - Upper stack
     - V1 21, M2 20, V2 25, M3 30, V3 35, M4 40, V4 45, M5 50, V5 55,
       M6 60, V6 65, M7 70, V7 75, M8 80, V8 85, M9 90, V9 95
     - no

Each datatype of a compared layer is compared on its own. The cell (the
first file's only top cell, or ``--cell``) is flattened in both files and
the XOR is taken in tiles of 20 um. The script prints the flat shape count
of each file, the XOR polygons and their area for every compared layer,
then the layers it left out, and ends with ``XOR PASS`` or ``XOR FAIL``
(exit 1). It fails on any XOR polygon, on a compared layer that has shapes
in one file only, on a cell missing from either file, on a first file with
several top cells and no ``--cell``, and on a file that can't be read.
Text labels are counted but not compared. Layers that are not in the kit's
map are listed and not compared: KLayout numbers the DEF's placement
blockages itself when the GDS is written (31/0 in the estimator).

Reset release check
-------------------

``make reset-release`` runs ``scripts/reset_release.tcl`` on the top's
final database with sign-off's parasitics, once at SS and once at FF
(``CORNER``), and keeps its output in ``build/pjc_top/reports``. It asks
whether ``cfg_in_ready`` or ``cfg_out_valid`` can open before the logic
behind them leaves reset, for every arrival of ``rst_n`` from
``RESET_EARLIEST`` (0 ps) to ``RESET_LATEST`` (the SDC's 111 ps) after the
mean clock arrival. It

- lists every flop that ``rst_n`` clears, through buffers and inverters,
  as a first stage (D tied) or a later stage of a first stage's chain, and
  fails on any other sink of ``rst_n`` or any other source of such a
  flop's D;
- times each first stage with ``rst_n`` given the window as its input
  delay, in place of the SDC's bound and hold false path on ``rst_n``, and
  prints the recovery slack at the latest arrival and the removal slack at
  the earliest. A first stage that meets both takes the release at one
  edge for every arrival; the first stages agree when there is one of
  them or all meet both;
- sets each chain's last stage to its reset state, and where that is not
  enough, each register without a clear whose D comes through buffers from
  that stage to what it holds one edge later, and reads by the timer's
  constant propagation whether each handshake output is then held low.

It passes when each output is held low by every chain, or when the first
stages agree and each output is held low by one. It prints ``RESET
RELEASE PASS`` or ``RESET RELEASE FAIL`` with the reason and exits with 1
on a failure, a missing file, an SDC without the two ``rst_n`` lines it
replaces, or an output that is constant with no chain held.

Hand-off checks
---------------

``make handoff`` checks two things of its own. Every SDC written for the
chip is read back as text, and a command that is not an SDC command, an
object query that is not one of the SDC's, or a ``$`` outside a braced
name fails it, so the file needs no project or tool file to be read. Each
level's sign-off report is copied only when its verdict is ``PASS`` or
``OPEN``, its equivalence check passed, and the SHA-256 of the handed-off
GDS and database are among its inputs.

Release comparison
------------------

Two builds of one commit are compared by their SHA-256 sums.
``scripts/compare_builds.py sums BUILD`` lists the sums of every level's
final DEF, Verilog netlist, GDS, database and SPEF, of the B-step
estimator's and B-step top's, and of every hand-off file but the sign-off
reports, the equivalence results and ``SHA256SUMS``, which record run
times. A file that is missing is listed as such and makes the script exit
with 1. ``compare_builds.py compare FIRST SECOND`` counts the equal files,
names every file that differs or is missing on one side, and ends with
``BUILDS EQUAL`` or ``BUILDS DIFFER`` (exit 1).

Every B-step stage reads the A-step through ``scripts/take_release.py``,
which copies a view of revision a's hand-off only when its SHA-256 equals
the one that the hand-off's ``SHA256SUMS`` records, and fails on a view
that differs, is not listed, or is listed twice.

Failing inputs
--------------

Each script was run once on a copy of a good input that was broken on
purpose, and failed:

- ``scan_shift.sh pjc_slice`` on a build folder without the slice's final
  database: "scan_shift: .../pjc_slice/11_final.odb missing" and ``FAIL``,
  exit status 1. It takes no earlier database in its place.
- ``reset_paths.tcl`` on run 33's top with the clear-arc setting taken out
  of a copy of the SDC: "no path from rst_n to cfg_in_ready". On a build
  folder without the Liberty files it stops on the missing files.
- ``reset_release.tcl`` on run 33's top with that run's SDC: at SS the
  handshake synchronizer's first flop misses removal by 86.3 ps at 0 ps
  and the core's by 23.5 ps, so they may take the release one edge apart,
  and ``cfg_in_ready`` and ``cfg_out_valid`` are held low by the handshake
  synchronizer alone: ``RESET RELEASE FAIL``, exit status 1. At FF the
  removal misses are 53.3 and 14.6 ps, with the same verdict.
- The testbench run ``history_reset`` on the RTL before the history write
  took the reset: four ``cfg_out_data`` mismatches at the read after the
  reset in cycle 25 of a block (expected 0x203108dd, read 0x2031fa46) and
  ``BENCH FAIL``.

- ``check_targets.tcl`` on a slice with its western spare XOR gates removed
  and one spare flop's SI tied off: "5850 cells lie more than 25 um from a
  spare XOR2xp5" and "spare flop spare_0_sdfhx1 has SI tied off".
- ``check_clock.tcl`` on a slice with one input register moved to the
  clock root: "port register input_data[0]$_DFF_P_ (in_data[0]) is
  clocked -180.4 ps off the mean".
- ``check_rail_straps`` on the top's grid of run 12, where the core grid
  stopped 1.08 um from each partition: "VDD rail at y 226.521 um, x 1.08 to
  173.88 um: 4 straps, 156.6 um without one", 4 VDD and 6 VSS rails in all,
  the first and last row of every channel. On run 13's grid it passes.
- ``check_ir.py`` on copies of run 22's sign-off reports, on which it
  passes. With ``power_mw`` taken out of the slice's report it fails with
  "gives no power_mw for pjc_slice", the power comparison and "no drop of
  the top grid at its pins" for each instance and rail. With the slice's
  ``power_mw`` raised 20 times it fails the power comparison and every
  slice's sum, "VDD drops 6.179% from the top's pins to the cells of
  u_slice0, more than 3%" (the top's share at the pins reads 4.778%, 20
  times 0.239%). Without ``openroad`` on the path it fails with "taps did
  not run to its end", and with an empty Liberty folder with "solve failed
  (exit 1)".
- ``xor_base.py`` on run 16's estimator GDS against a copy with one
  ``NAND2xp5_ASAP7_75t_R`` moved east by one site (54 nm): 13 layers
  differ, M1 with "19/0 M1: 5 polygons differ, the first within
  (77.508,33.507;77.742,33.723) um". A copy without SLVT fails with "97/0
  SLVT has no shapes in" that copy, a copy cut short at 20 MB with "can't
  be read: Unexpected end-of-file", and ``--cell pjc_slice`` with "holds
  no cell pjc_slice". Against an identical copy it passes, in 2 min 47 s
  on the estimator and 11 min 6 s on the top, at 2 threads.
- The plain-SDC check of ``make handoff`` on the estimator's own func SDC:
  13 lines fail, among them "source is no SDC command", "[at_mean_arrival]
  is no SDC object command" and "variable in create_clock -name clk
  -period $period". A file with ``set sta_preset_clear_arcs_enabled 1``,
  the one setting it allows, and another ``set`` fails on the second with
  "set is no SDC command", and passes without it.
- ``compare_builds.py compare`` on a copy of a sums file with one sum
  changed: "differs pjc_slice/11_final.v", ``BUILDS DIFFER``. This runs in
  ``make ci``, beside the same comparison of two equal files, which passes.
- ``take_release.py`` on a hand-off folder whose DEF was changed after its
  ``SHA256SUMS`` was written: "RELEASE CHECK FAIL
  pjc_estimator/pjc_estimator.def: SHA256 ..., the hand-off recorded ...".
  This runs in ``make ci`` too, beside the unchanged folder, which passes.
- ``gds_dates.py`` on a file that holds no GDS stream: "no ENDLIB record",
  in ``make ci``.
- ``handoff_report.py`` on the slice's report given as the estimator's:
  "is the report of pjc_slice, not pjc_estimator" and "SHA-256 not among
  its inputs" for the GDS and the database. A copy of the estimator's
  report with its verdict set to FAIL and its equivalence to fail fails on
  both, and the estimator's own report with the moved-cell GDS fails on
  that GDS.

Known limits
------------

- The top's clock check times the partitions through their Liberty views,
  so the arrival at a partition pin is only as good as that view's clock
  pin model.
- The scan chain test of a spare flop is local (SI not tied, QN loaded).
  The full chain order is traced by the final stage of the flow.
- The IR check spreads each partition's current evenly along its pin
  shapes. A partition whose current is bunched under one end of its pins
  would see more of the top's drop there than the figure says.
