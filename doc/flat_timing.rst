Flat timing across the hierarchy
================================

Each partition is signed off against its own port budgets, and the top is
built against the partitions' timing models. Neither view sees a boundary
path with the real clock arrival at both of its ends and the wires of both
levels. The flat run does. It links ``pjc_top`` with the final netlists of
``u_slice0`` to ``u_slice3`` and ``u_estimator``, reads the SPEF of every
level, and times the top's SDC in both modes.

Setup
-----

The run uses standalone OpenSTA (``sta -no_init -exit``) rather than openroad.
OpenSTA keeps the netlist hierarchy, so each partition's SPEF is read under
its instance with ``read_spef -path`` and the partition pins remain
hierarchical pins that a path can be reported through. openroad would link
the netlists into a flat database, which needs a LEF for every master and
costs memory that the timing does not use.

- One session per mode and corner: ``func`` and ``shift``, each at SS and
  FF. Setup is reported at SS, hold at SS and FF, as in the specification
  (section Clocking and reset).
- Each session reads the 15 standard-cell libraries of its corner from
  ``build/lib`` (SIMPLE, AO, OA, INVBUF and SEQ in RVT, LVT and SLVT). The
  later release of the FF SIMPLE RVT library is left out, as in the
  partitions' back end. Both corners read the typical register-file views.
- The top's SPEF is read first. A partition's SPEF then adds its side of
  each boundary net to the top's network at the shared hierarchical pin.
  Read the other way round, the top's SPEF would replace those nets.
- The top's SDC is read with ``::clock_tree_built`` set, so the port
  delays count from the mean clock arrival over all registers of the flat
  design, and every clock is propagated. The partitions' SDCs carry the
  same derates and uncertainty and are not read.
- In ``shift`` the SE pin of every clock gate is held at 0, because
  OpenSTA passes no clock edge through a gate whose SE is held at 1. The
  flow's constraint check does the same.

The sessions run one thread each, two at a time.

Inputs
~~~~~~

Every input can be replaced through an environment variable, so the script
runs on other netlists during development.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/pjc_top/11_final.v``
   * - ``FLAT_SLICE_NETLIST``
     - ``build/pjc_slice/11_final.v``
   * - ``FLAT_ESTIMATOR_NETLIST``
     - ``build/pjc_estimator/11_final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_SLICE_SPEF``, ``FLAT_ESTIMATOR_SPEF``
     - ``11_final.spef`` beside each netlist
   * - ``FLAT_ALLOW_NO_SPEF``
     - empty; a comma-separated list of levels that may run without SPEF
   * - ``FLAT_OUT_DIR``
     - ``build/flat``

A level named in ``FLAT_ALLOW_NO_SPEF`` whose SPEF is missing is timed with
pin loads only. Every session summary and the final table then say
``NOT A SIGN-OFF RESULT``.

Checks
------

A session fails on any of the following, and the run fails when a session
fails or leaves a field that does not parse:

- a missing netlist, SPEF or SDC, or fewer or more than 15 cell libraries
- a warning or error while a netlist, SPEF or SDC is read, a link error, or
  a leaf instance without a Liberty cell
- a partition instance that is missing, of the wrong module, or empty
- a loaded driver that is unannotated or partly annotated. Drivers without
  loads (spare cells, dummy clock loads, unused QN) have no wire and are
  only counted. Nets that touch a level allowed to run without SPEF are
  counted as excused.
- an unclocked register, a combinational loop or a bad generated clock
- negative setup or hold slack anywhere

Paths are reported in these classes, each as its worst path for setup and
for hold:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``any``
     - the worst path of the session, whatever its class
   * - ``into_<instance>``
     - through any input pin of the instance except ``clk``
   * - ``out_of_<instance>``
     - through any output pin of the instance
   * - ``top_to_partition``
     - from a top register or SRAM through any partition input
   * - ``partition_to_top``
     - through any partition output to a top register or SRAM
   * - ``partition_to_partition``
     - through a partition output and then a partition input
   * - ``inside_<instance>``
     - from a register or SRAM of the instance to one of the same instance

Running
-------

``make flat-timing`` runs ``scripts/flat_timing.sh``. Each session leaves
``summary.txt``, ``paths.txt`` (the worst path of every class, clock
expanded), ``annotation.txt``, ``check_setup.txt``, ``sta.log`` and
``time.txt`` in ``build/flat/<mode>_<corner>/``, and the table of all
sessions goes to ``build/flat/summary.txt``.

Development run
---------------

Only the slice is routed so far. The script ran on the slice's final
netlist and SPEF, and on netlists written from the placed databases of the
estimator and the top, with ``FLAT_ALLOW_NO_SPEF=pjc_top,pjc_estimator``.
Neither placed level has a clock tree, so ``clk`` reaches every top and
estimator register and the four slice clock pins on one unbuffered net.
The clock port alone then shows 3.7 ns, and the slacks below only show that
the classes, the checks and the table work. They say nothing about the
design.

.. list-table:: Development run, slack in ps
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Boundary setup
     - Boundary hold
     - Inside a slice (setup, hold)
     - Wall time (s)
     - Peak memory (MB)
   * - ``func`` SS
     - -4560.6
     - -3052.0
     - -4431.8
     - -2995.2
     - +15.1, +17.5
     - 184
     - 2160
   * - ``func`` FF
     - not timed
     - -1118.4
     - not timed
     - -1118.4
     - not timed, +11.3
     - 154
     - 2151
   * - ``shift`` SS
     - +2482.0
     - -3052.0
     - +3272.2
     - -2995.2
     - +9126.2, +17.5
     - 184
     - 2156
   * - ``shift`` FF
     - not timed
     - -1118.4
     - not timed
     - -1118.4
     - not timed, +11.3
     - 147
     - 2147

The flat design has 183,118 leaf instances. The four sessions took 5 min
38 s in all, two at a time, at 2.2 GB peak per session (``/usr/bin/time
-v``). The slices' internal setup slack of +15.1 ps is close to the
+15.6 ps of the slice's own final timing. Their internal hold at SS is
lower (+17.5 ps against +29.0 ps for the whole slice on its own), because
the slice's root buffer sees the slew of the unbuffered top net.

All four sessions fail as they should, on negative slack only. They found
4,692 drivers without loads, 67,878 excused drivers and no unannotated
driver of the slices. In ``shift`` the SE pin of 48 clock gates was held
at 0.

Three bad inputs were also run, and each failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure reported
   * - no final netlists or SPEF of the top and the estimator (defaults)
     - ``missing input build/pjc_top/11_final.v`` and three more
   * - top netlist with ``u_slice2`` deleted
     - ``instance u_slice2 of pjc_slice is not in the top netlist``
   * - slice SPEF with two net names changed
     - 74 SPEF warnings per slice instance (``net no_such_net_a not
       found``), and 8 loaded drivers not or only partly annotated

Run 12
~~~~~~

On the routed top of run 12 (188,053 leaf instances, 160 to 225 s and
2.5 GB a session) every boundary group meets, and the sessions fail on
hold only, on paths outside the boundary and partition groups. Sign-off
fails on hold at the input ports of the same database:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Boundary setup, hold (ps)
     - Inside the partitions, hold (ps)
   * - ``func`` SS
     - +19.0
     - -14.1
     - +146.5, +30.5
     - +20.7
   * - ``func`` FF
     - not timed
     - -4.8
     - not timed, +16.7
     - +4.5
   * - ``shift`` SS
     - +5568.0
     - -13.7
     - +9257.6, +30.5
     - +20.7
   * - ``shift`` FF
     - not timed
     - -6.3
     - not timed, +16.7
     - +4.5

Run 14
~~~~~~

On the routed top of run 14 every session passes, and ``make flat-timing``
exits 0 (159 to 203 s and 2.5 GB a session). Sign-off passes every slack
item on the same database:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Boundary setup, hold (ps)
     - Inside the partitions, hold (ps)
   * - ``func`` SS
     - +13.5
     - +20.7
     - +142.5, +38.5
     - +20.7
   * - ``func`` FF
     - not timed
     - +4.5
     - not timed, +5.2
     - +4.5
   * - ``shift`` SS
     - +5534.3
     - +20.7
     - +9253.6, +38.5
     - +20.7
   * - ``shift`` FF
     - not timed
     - +4.5
     - not timed, +5.2
     - +4.5

The worst hold at FF lies inside the slices (``slope_four[7]`` into a scan
input), where the slice's own sign-off reads +4.5 ps too. The worst
boundary hold at FF is +5.2 ps, from ``u_slice1`` into the output stage.

Runs 15 and 16
~~~~~~~~~~~~~~

On run 15's top the ``func`` SS session failed with setup -4.0 ps, where
sign-off passed every slack item on the same database. The ``any`` class
named the path: ``cfg_in_data[29]`` into ``u_config.opcode[1]``, whose
delay is almost all hold cells, at +5.1 ps in sign-off. The port
reference differs: sign-off refers the ports to the mean clock arrival at
the top's own registers, and this run to the mean over every register of
the block, partitions included, which at SS lay 9.1 ps later (563.8
against 554.7 ps at the reference register, derated), so an input path
has that much less setup here. At FF the two references differ too: the
worst input hold path of run 16 reads 1.9 ps less here than in sign-off.

On run 16's top, whose ECO stage takes down the delay cells of input paths
with less than 15 ps of setup beyond its margin, every session passes:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Boundary setup, hold (ps)
     - Inside the partitions, hold (ps)
   * - ``func`` SS
     - +9.2 (``tr_step`` into ``u_timing.step_pin``)
     - +20.2
     - +143.5, +34.7
     - +20.2
   * - ``func`` FF
     - not timed
     - +1.9 (``cfg_in_data[28]`` into ``u_config.count[1]``)
     - not timed, +4.4
     - +4.2
   * - ``shift`` SS
     - +5540.7
     - +20.2
     - +9254.6, +34.7
     - +20.2
   * - ``shift`` FF
     - not timed
     - +3.8
     - not timed, +4.4
     - +4.2

The sessions took 233 to 347 s and 2.5 GB each. The FF hold of
``cfg_in_data[28]`` into ``u_config.count[1]`` is +3.8 ps in sign-off and
+1.9 ps here: thin, and listed as open in the README.

Open points
-----------

- On the routed top (run 11) every session read all five SPEF files with
  no unannotated driver, so the parasitics join at the partition pins.
- In ``func`` the kit's scan flops keep an unconditioned setup and hold
  check on SI next to the ones conditioned on SE, so scan inputs are timed
  although ``scan_en`` is held at 0, which sign-off does not do. These paths
  gave the session its worst setup slack in run 11 (-209 ps), and meet in
  run 12, where each partition chain starts in a top flop. Disabling the
  unconditioned arcs (``sta_cond_default_arcs_enabled``) also removed the
  boundary paths from the report, so it was not kept.
- A passing run exits 0 (runs 14 and 16); a failing one exits 1 (runs 12
  and 15 and the broken inputs above).
- Holding SE at 0 in ``shift`` follows the flow's constraint check. It has
  not been compared against a flat session without it.
- The register files have a typical view only, which both corners read.
- ``partition_to_partition`` finds no path in either mode, as the slope is
  registered in the top's channel and every scan chain leaves through a top
  port.
