# Lofa-PJC

Lofa-PJC is the dual-polarization pilot-tone jitter canceller of a 400G
coherent DSP. It takes overlap-save spectra from the chromatic-dispersion
equalizer (256 bins per block, 16 bins per polarization per cycle), estimates
the sampling-clock timing error from a pilot tone through a 2x2
constant-modulus tone demixer and two phase-tracking loops, and rotates every
bin of the same block by a phase that grows linearly with its signed bin
index. It is built in ASAP7 at 1.125 GHz as a top level, `pjc_top`, with four
copies of the partition `pjc_slice` and one partition `pjc_estimator`, and 13
SRAMs.

<img src="doc/images/pjc_top_final.png" width="220" alt="pjc_top after routing and fill: four slices stacked north to south with the estimator above them, the top's cells in the west and east strips and the channels">

*`pjc_top` after routing and fill (run 23, written by the top's final stage as `reports/final.png`): slices 0 to 3 from the south,
the estimator on top, staging registers in the west and east strips.*

## Targets and results

Release 1.0 is commit `1795358`, and it is still the latest release. The
flow has changed since (see "Release 1.0.1, not made yet" below), so a
rebuild of the current head gives another layout than release 1.0's.
(Run 22, at `3e31161`, was an earlier release run that left the B-step
estimator unsigned.) The figures in this table come from run 23, the
release run of release 1.0: one call of `make signoff` (with `SIGNOFF_FLAGS=--record`) in a fresh
clone of that commit with an empty build folder, on this machine (15 cores,
48 GB), which built both revisions and ran every sign-off run and project
script in 2 h 3.5 min and exited with status 0. Timing is sign-off's, with
extracted parasitics, 5% OCV and 27 ps of setup uncertainty.
Revision a: the slice and the estimator give SIGNOFF PASS, the top SIGNOFF
OPEN on its IR `tool:` row alone. Revision b: the B-step estimator gives
SIGNOFF PASS, the B-step top SIGNOFF OPEN on its IR `tool:` row alone. The
project's own IR check, which stands in for that row, passes. Both
revisions are handed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| `pjc_slice` sign-off | SIGNOFF PASS | PASS: setup +26.3 ps, hold +4.5 ps, IR drop 1.40%, 42.5 mW | `signoff run signoff/pjc_slice.toml`, run 23 |
| `pjc_estimator` sign-off | SIGNOFF PASS | PASS: setup +3.1 ps, hold +5.3 ps, IR drop 0.69%, 18.3 mW | `signoff run signoff/pjc_estimator.toml`, run 23 |
| `pjc_top` setup, `func` at SS | slack at least 0 | +5.1 ps (every mode and corner meets: `shift` +5,545 ps, FF +151.0 ps) | `signoff run signoff/pjc_top.toml`, run 23 |
| `pjc_top` hold | slack at least 0 at SS and FF | +13.2 ps SS, +4.4 ps FF (both modes) | same run |
| `pjc_top` clocks and electrical | clock slew at most 60 ps (TT), port registers within 44.4 ps, Liberty slew and load | pass | same run |
| `pjc_top` static IR drop | at most 1% in the top, 3% in all | sign-off: open, 2.49% VDD and 2.90% VSS at the partitions' single nodes (`tool:` row, not signed off); project check passes: top's own cells 0.863% VDD, 0.857% VSS; each slice 1.642% and 1.125% in all (top grid at its pins 0.239% and 0.201%), the estimator 0.768% and 0.738% | same run; `scripts/check_ir.py` in `make check-targets`, run 23 |
| `pjc_top` DRC, LVS | no error beyond a stock block's | pass, pass | same run |
| `pjc_top` power | | 204.4 mW with the partitions (workload activity) | same run |
| `make signoff` from an empty build folder, both revisions | at most 5.5 hours | 2 h 3.5 min: A-step to its top's sign-off in 1 h 19 min, then the B-step ECO, every B-step check and both hand-offs | run 23, `runs/23_release.rst` |
| Flat timing, whole top | slack at least 0 | pass: setup +5.1 ps; hold +13.2 ps SS, +3.4 ps FF; boundary paths +145.4 ps setup, +37.8 ps (SS) and +3.4 ps (FF) hold | `make flat-timing`, run 23 |
| Cells, `pjc_slice` | about 24,000 | 26,022 (PHASE_WIDTH 10) | synthesis, run 23 |
| Cells, `pjc_estimator` | about 20,000 (requirements), plan corrected to 48,000 (Lofa-PJC specification) | 47,816 | synthesis, run 23 |
| Cells, `pjc_top` own | about 10,000 | 9,389 | synthesis, run 23 |
| B-step estimator sign-off | SIGNOFF PASS | PASS: setup +2.6 ps SS, hold +27.2 ps SS and +5.4 ps FF; frozen (M1 and base layers, 0 cells added, removed, resized or moved), equiv, rtl, bench, gatesim, mutants, routing, DRC and LVS pass | `signoff run signoff/pjc_estimator_b.toml`, run 23 |
| B-step spares | at most 30 gates a change | freeze 4, sticky bit 21 (20 gates and one spare flop) | `scripts/check_eco_spares.py`, run 23 |
| B-step base layers | XOR empty | estimator and top: equal on every layer through M1 | `scripts/xor_base.py`, run 23 |
| B-step top | as the A-step top (open only on the IR `tool:` row) | OPEN on the IR `tool:` row alone; levels passes; frozen 21 of 21; scan shift passes; flat timing passes (setup +5.1 ps; hold +13.2 ps SS, +3.4 ps FF) | `signoff run signoff/pjc_top_b.toml`, `make bstep-checks`, run 23 |
| Hand-off | both revisions | every view of the three levels for revisions a and b, with sign-off reports and equivalence results | `make handoff`, run 23 |
| Starting utilization | slice 52%, estimator 56% | 51.8%, 55.9% on the frozen cores | floorplan stage, run 17 |
| Channels between partitions | at most 12 um | 7.83 um (7.56 um to the core's edge) | `scripts/check_targets.tcl`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| SLVT share | at most 35% of cells | slice 1.84%, estimator 6.72%, top 2.88% | `scripts/check_targets.tcl`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| Spare cells | 2.5% of cell area, every cell within 25 um of each type | slice 2.93%, estimator 2.84%, top 3.03%; every cell within 21.9 um of each type in the slice, 14.2 um in the estimator, 19.3 um in the top | `scripts/check_targets.tcl`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| Port-register clock offset | within 27 ps of the mean | slice -11.8 to +23.9 ps (SS), -7.1 to +18.5 ps (FF); estimator -15.6 to +22.0 ps (SS), -8.1 to +21.9 ps (FF); top -6.6 to +8.8 ps (SS), -6.3 to +7.8 ps (FF), partition boundaries -7.6 to +11.6 ps | `scripts/check_clock.tcl`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| Scan chains | at most about 1,000 flops | slice and estimator 4 chains each (691 to 941 flops), top 24 chains (4 own, 20 through the partitions with a top flop at each end, up to 694 flops), each shifted bit for bit | `scripts/scan_shift.sh`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| Four-state simulation | no unknown control output after reset | pass (525 cycles, 92 responses, 0 errors) | `scripts/fourstate.sh`, run 23 |
| Mutants | signoff bars | every level passes; the survivors are answered in `tests/README.rst` | `signoff run`, run 16; passed again in runs 17 and 23, whose figures are not copied here |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run`, run 16; passed again in runs 17 and 23, whose figures are not copied here |

### Release 1.0.1, not made yet

Release 1.0.1 is to give a layout that repeats bit for bit and a B-step
tied to its own A-step. Its release run, run 30 (one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `ab9195f` with an empty
build folder, 2 h 58 min, exit status 2), signed off revision a and
handed it off, but not the B-step:

| Level | Verdict | Setup SS | Hold FF | Source |
|---|---|---|---|---|
| `pjc_slice` | SIGNOFF PASS | +3.4 ps | +11.4 ps | `signoff run`, run 30 |
| `pjc_estimator` | SIGNOFF PASS | +11.3 ps | +10.8 ps | `signoff run`, run 30 |
| `pjc_top` | SIGNOFF OPEN (IR `tool:` row alone) | +2.8 ps | +6.2 ps | `signoff run`, run 30 |
| flat timing, A-step and B-step top | pass | +2.8 ps | +6.2 ps | `make flat-timing`, run 30 |
| `pjc_estimator_b` | SIGNOFF FAIL (rtl, routing, LVS) | +6.9 ps | +10.8 ps | `signoff run`, run 30 |
| `pjc_top_b` | SIGNOFF FAIL (levels; IR open) | +2.8 ps | +6.2 ps | `signoff run`, run 30 |

In run 30 every target check, clock check (top port registers -9.5 to
+6.3 ps off their mean at SS), the project's IR check, scan shift at
every level, the four-state simulation and both base-layer XORs passed.
The B-step ECO's route left three M2 shorts after six attempts: the
recheck marked M2 minimum area on three landing pads that the router
reached from M3, and the M3 blockages that answer such a marker pushed the
wires into neighbours. Sign-off's rtl check of the B-step estimator also
fails (460 of 3,941 registers), while its equiv check against the B-step's
synthesised netlist passes; that cause is not found. Both are pending rows.
The record is `runs/30_release.rst`.

Since then (commit `cc1b82f`) the B-step ECO lengthens such a pad along its
track to M2's minimum area instead of blocking M3. Run 32 ran that ECO on
run 30's revision a hand-off: it routed clean in two attempts, and the
B-step estimator's sign-off passed every check but rtl (routing, LVS, DRC,
frozen, equiv, setup +6.9 ps, hold +10.8 ps; `runs/32_bstep_trial.rst`).
No release run of that commit has been made.

What has landed for release 1.0.1:

- Every database is written by a fresh session from its stage's DEF, with
  the LEF list, guides, dont_touch marks, supply rules and each layer's
  resistance and capacitance beside it (`flow/checkpoint.tcl`), because
  global placement and detailed routing follow a database's internal
  order. GDS dates are cleared and the SPEF date fixed. Runs 28 and 30,
  two clean builds of revision a's inputs (commits `bb5d2bb` and `ab9195f`,
  which differ only in the pending list), agree in all 71 files that both
  hold: every level's final DEF, netlist, GDS, database and SPEF, the
  whole revision a hand-off and the slice's revision b hand-off
  (`scripts/compare_builds.py`, `runs/28_release/compare_run30.txt`).
  Run 31, a second clean build of `ab9195f`, equals run 30 in all 57
  files that it built, every level's final views and the whole revision a
  hand-off; it was stopped where the B-step starts
  (`runs/31_repeat.rst`). No comparison of two complete builds of both
  revisions exists yet.
- The B-step takes its A-step from revision a's hand-off, each view checked
  against the hand-off's `SHA256SUMS` (`scripts/take_release.py`), and the
  hand-off adds each level's routed DEF, database and chain order. A B-step
  ECO against a changed view stops on that check (`runs/26_release.rst`).
- The top's clock tree joins a register left on the net above its leaf
  stage (a cluster of one, clocked 36 ps early at SS) to a leaf net of its
  tap. The partitions' ECO keeps 5 ps of hold.
- The top's ECO extracts with the platform's layer resistances (run 26
  read +11.2 ps where sign-off read -52.6 ps); in runs 28 and 30 it read
  -55.0 ps, repaired it to +2.8 ps, and sign-off read +2.8 ps.

## What is closed and what is open

RTL freeze is declared at commit `97c2ac8`: the RTL of every level is
frozen, and a later change needs a reason from a report, a review or a
failing test. The outlines at freeze are in the specification (section RTL
freeze): slice 150.12 x 48.33 um, estimator 150.12 x 67.50 um, top
174.96 x 309.96 um.

Closed:

- The specification, the interface and the design review (R1 to R19), with
  the history holding register of R19 added to the RTL after freeze.
- Full-size RTL of every level, the bit-exact cycle model and the algorithm
  check; the self-checking testbench of twelve runs, with full coverage.
- Constraints for `func` and `shift` at every level, sign-off
  configurations, and the flow from RTL to GDS with an ECO stage that
  routes only the nets it changes, with every other wire held.
- Runs 17, 18, 20, 22 and 23: one call of `make signoff` from an empty
  build folder (4 h 10 min, 1 h 32 min and 1 h 43 min for the A-step alone;
  runs 22 and 23, both revisions, 2 h 34 min and 2 h 3.5 min). In run 23,
  the release run, the slice, the estimator and the B-step estimator sign
  off (PASS), both tops pass every check but the IR `tool:` row, flat timing
  passes in both modes at SS and FF at both tops, scan shift passes at
  every level, the four-state simulation passes and the project's IR check
  passes.
- The B-step's RTL patch, tests (bench 15 of 15 and mutants under the
  B-step, in CI), and the spare-cell ECO as make stages inside `make
  signoff`. The ECO keeps M1: the base-layer XOR of the A-step and B-step
  estimator and top is empty, sign-off's frozen check passes with 0 cells
  added, removed, resized or moved, and each change takes at most 30
  spares (4 and 21). A landing pad whose corner would come within M2's
  corner spacing of another net's fixed shape is lengthened along its
  track as wire of its net; run 23's ECO route ends with no marker.
- Revisions a and b handed off (`build/handoff/a/` and `build/handoff/b/`,
  run 23).

Open (each failing item is a row in `signoff/pending`):

- Top IR drop in sign-off, a `tool:` row at the A-step and the B-step top:
  sign-off puts each partition's current on one node at its centre and
  reads 2.49% VDD and 2.90% VSS there (runs 11 to 23, signoff 1.6d). The
  project's IR check (`scripts/check_ir.py` with `scripts/ir_pins.tcl`)
  stands in: it spreads each partition's power evenly along its supply pin
  shapes, which is an estimate of how the partition's grid draws current,
  not a map of it. The top is therefore not signed off.
- The top's ECO round fell back to a whole-die route in runs 17, 18 and 20
  (a short against a held clock net with no neighbour to free); in runs 22
  and 23 it routed only its changed and freed nets. The fallback stays in
  the script and has not been removed at its cause.
- Release 1.0.1 is not made. Its release run (run 30) signed off
  revision a, but the B-step estimator fails sign-off on three M2 shorts
  of its ECO route and on the rtl check (rows `pjc_estimator_b:routing`,
  `:lvs`, `:rtl` and `pjc_top_b:levels`). The route is mended in
  `cc1b82f` (run 32, on run 30's hand-off, not in a release run); the rtl
  check's failure (460 of 3,941 registers, while equiv against the B-step's
  synthesised netlist passes) is not explained. Release 1.0 stays the
  latest signed-off layout of both revisions.
- No two complete builds of one commit have been compared for both
  revisions: runs 30 and 31 agree in all 57 files of revision a, and run
  31 stopped before the B-step.
- The slice's setup at SS is +3.4 ps in the new flow's layout (runs 24 to
  30), against +24.9 to +28.3 ps in run 23's flow; the top's is +2.8 ps.
- The timing models of the top give a clock tree path at TT and FF below
  the mean insertion delay (integration notes, Views); the cause is not
  found.

## Use

The project needs the installed `signoff` command (its sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and the algorithm check, the four-state simulation, `signoff run
--only lock,design,bench` and `--only mutants` at every level, the slice's
flow through global placement with the constraint and floorplan checks, and
`signoff run --early` at every level.

| Command | Result |
|---|---|
| `make place LEVEL=pjc_slice` | synthesis to detailed placement, `build/pjc_slice/7_place.odb` |
| `make place LEVEL=pjc_estimator` | the same for the estimator |
| `make place LEVEL=pjc_top` | partition views, then the top through placement |
| `make signoff` | every level to GDS with its whole sign-off run and scan shift simulation, the target checks, the four-state simulation and flat timing, as one graph of steps (the two partitions side by side, each sign-off run as soon as its level's GDS exists), then `make handoff` of revision a, the B-step ECO from that hand-off, every B-step check (`make bstep-checks`) and `make handoff` of revision b; `SIGNOFF_FLAGS=--record` records every run's figures |
| `python3 scripts/compare_builds.py sums build > mine.sums` | SHA-256 of every level's final DEF, netlist, GDS, database and SPEF of both revisions and of the hand-offs, without the reports that record run times; `compare_builds.py compare A B` compares two such files and fails on any difference |
| `make bstep-eco ASTEP_RELEASE=PATH` | the B-step ECO from another revision a hand-off, each view checked against its `SHA256SUMS` |
| `make gds LEVEL=pjc_top` | the partitions' views, then the top from RTL to GDS, with its clock trim and ECO stage |
| `make check-targets LEVEL=...` | the project's own target checks on a level's final database |
| `make flat-timing` | the whole top timed flat in both modes at SS and FF |
| `make gds LEVEL=pjc_slice` | the slice from RTL to GDS |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `scripts/fourstate.sh` | four-state simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift simulation through every chain of a stitched level |

Stages rerun when the content of their inputs changes. The thread count
is pinned per level (slice 4, estimator 11, top 11, as `make signoff`
shares the 15 cores of the build machine), and so is each sign-off run's
(4, 4 and 13); `make NUM_THREADS=N` overrides the first.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM simulation models |
| `tb/`, `tests/` | the testbench, the vector generator and its generated vectors |
| `model/` | the bit-exact model, its tests and the algorithm check |
| `sdc/` | constraints by level and mode |
| `flow/`, `Makefile` | synthesis and place-and-route scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review, target checks, flat timing |
| `runs/` | the table of runs and a record of each run that decided something |
