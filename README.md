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

*`pjc_top` after routing and fill (run 12): slices 0 to 3 from the south,
the estimator on top, staging registers in the west and east strips.*

## Targets and results

Figures come from runs 09, 10 and 12, made with the flow of commit
`48b97d8` (the top) and earlier commits for the partitions, and judged
with the sign-off configuration and pending list of the commit that adds
this table, each row naming its run. Timing is sign-off's, with extracted
parasitics, 5% OCV and 27 ps of setup uncertainty. The slice and the
estimator give SIGNOFF PASS. The top's sign-off run gives SIGNOFF OPEN:
27 checks pass, and hold on input ports and the IR drop stay open, each a
row of `signoff/pending` (see Open below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| `pjc_slice` sign-off | SIGNOFF PASS | PASS: setup +26.3 ps, hold +4.5 ps, IR drop 1.40%, 42.5 mW | `signoff run signoff/pjc_slice.toml`, run 10, repeated in run 12 |
| `pjc_estimator` sign-off | SIGNOFF PASS | PASS: setup +7.3 ps, hold +5.1 ps, IR drop 0.69%, 18.4 mW | `signoff run signoff/pjc_estimator.toml`, run 09, repeated in run 12 |
| `pjc_top` setup, `func` at SS | slack at least 0 | +23.0 ps (every mode and corner meets: `shift` +5,584 ps, FF +170 ps) | `signoff run signoff/pjc_top.toml`, run 12 |
| `pjc_top` hold | slack at least 0 at SS and FF | -24.7 ps SS (`in_data` into the input register, 17 endpoints), -17.2 ps FF (`tr_step` into `u_timing.step_pin`, 125 endpoints in all) | same run |
| `pjc_top` clocks and electrical | clock slew at most 60 ps (TT), port registers within 44.4 ps, Liberty slew and load | pass: clock slew 48.0 ps, port skew 37.2 ps | same run |
| `pjc_top` static IR drop | at most 1% in the top, 3% in all | sign-off 2.49% VDD, 2.90% VSS at the partitions' centre nodes; own cells 2.41% VDD (one channel row, see Open) and 0.94% VSS, 3.81% and 1.86% with the slice | same run, `scripts/check_ir.py` |
| `pjc_top` DRC, LVS | no error beyond a stock block's | pass, pass (the deck ran on 112 of the die's 558 windows) | same run |
| `pjc_top` power | | 202.9 mW with the partitions (workload activity) | same run |
| Flat timing, whole top | slack at least 0 | setup +19.0 ps; hold -14.1 ps SS, -4.8 ps FF; boundary paths +146.5 ps setup, +30.5 ps (SS) and +16.7 ps (FF) hold | `make flat-timing`, run 12 |
| Cells, `pjc_slice` | about 24,000 | 26,022 (PHASE_WIDTH 10) | synthesis, run 10 |
| Cells, `pjc_estimator` | about 20,000 | 47,761 | synthesis, run 09 |
| Cells, `pjc_top` own | about 10,000 | 9,389 | synthesis, run 12 |
| Starting utilization | slice 52%, estimator 56% | 52.0%, 56.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 7.83 um | `scripts/check_targets.tcl`, run 12 |
| SLVT share | at most 35% of cells | slice 1.8%, estimator 6.7%, top 1.24% | `scripts/check_targets.tcl` |
| Spare cells | 2.5% of cell area, every cell within 25 um of each type | slice 2.93%, estimator 2.84%, top 3.11%, every cell within 19.3 um of each type | `scripts/check_targets.tcl` |
| Port-register clock offset | within 27 ps of the mean | slice -11.9 to +24.1 ps, estimator -15.8 to +23.8 ps; top -33.7 to +21.5 ps (43 port registers in the north strip beyond 27 ps) | `scripts/check_clock.tcl` at SS |
| Scan chains | at most about 1,000 flops | top 24 chains (4 own, 20 through the partitions with a top flop at each end), each shifted bit for bit | `scripts/scan_shift.sh pjc_top`, run 12 |
| Four-state simulation | no unknown control output after reset | pass | `scripts/fourstate.sh`, run 12 |
| Mutants | signoff bars | every level passes; the survivors are answered in `tests/README.rst` | `signoff run`, runs 09, 10, 12 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run`, runs 09, 10, 12 |

<img src="doc/images/pjc_slice_final.png" width="420" alt="pjc_slice after routing and fill: three SRAMs in a row on the west half, rotator lanes to the east">

*`pjc_slice` after routing and fill (run 06), with the spare clusters marked.*

## What is closed and what is open

RTL freeze is declared at commit `97c2ac8`: the RTL of every level is
frozen, and a later change needs a reason from a report, a review or a
failing test. The outlines at freeze are in the specification (section RTL
freeze): slice 150.12 x 48.33 um, estimator 150.12 x 67.50 um, top
174.96 x 309.96 um.

Closed:

- The specification, the interface and the design review (R1 to R16).
- Full-size RTL of every level, the bit-exact cycle model and the algorithm
  check.
- The self-checking testbench of eleven runs. Every run passes at every
  level, with full coverage.
- Constraints for `func` and `shift` at every level, sign-off
  configurations, and the flow from RTL to GDS at every level, with a
  scripted ECO stage on every routed level.
- The slice and the estimator: SIGNOFF PASS (runs 10 and 09, repeated on
  the same databases in run 12), scan shift through every chain, and the
  project's own target checks pass.
- The top: routed to GDS on the partitions' final views. Setup meets in
  every mode and corner, and clocks, electrical rules, DRC, LVS,
  equivalence, crossings and the gate-level bench pass. All 24 scan chains
  shift bit for bit.

Open (each failing sign-off item is a row in `signoff/pending`):

- Top hold on input ports: -24.7 ps at SS (`in_data` into the input
  register, 17 endpoints) and -17.2 ps at FF (`tr_step` into
  `u_timing.step_pin`, 125 endpoints). The flow's sessions load both
  corners and refer the inputs to a register 31 ps off the slow corner's
  mean, where sign-off takes each corner's own, so the ECO stage saw these
  paths at +6.2 ps. An ECO against inputs 35 ps early closed `in_data` but
  left `tr_step` at -19.4 ps at FF, as its 578 ps input budget leaves no
  setup room for delay, and was withdrawn (run 12). Port timing referred
  per corner in the flow, and the clock balance set at FF as well as SS on
  extracted wires, are the next steps.
- Top IR drop. The top's own cells drop 2.41% on VDD against 1% at a
  clock buffer in the estimator's channel, where one row's rail falls from
  0.6900 V to 0.6832 V over 25 um without a strap joining it, and 0.94% on
  VSS (`scripts/check_ir.py`, run 12). The rail's connection to the grid in
  the channels is the next fix. Sign-off's own figure (2.49% VDD, 2.90%
  VSS) is read at the node where it puts each partition's whole current at
  the partition's centre, 17.4 mV for every slice alike, a tool limit seen
  in run 11 and again with sign-off 1.6d.
- The top's own target checks: SLVT, spares, channels and utilization pass
  (`make check-targets LEVEL=pjc_top`, run 12). The clock check fails: 43
  port registers of the north strip sit up to 33.7 ps ahead of the mean at
  SS, against the own target of 27 ps (sign-off's port skew bar of 44.4 ps
  passes), and slice 0's registers are 29.6 ps after the mean at SS, the
  estimator's 30.4 ps at FF. The clock balance is set on the clock stage's
  global route, which is about 50 ps slower than the extracted tree (mean
  554 ps there, 504 ps at sign-off), so the bands with long chains of
  delay cells come out late and those at the far end of the spines early.
- Flat timing (`make flat-timing`, run 12) fails on hold, -14.1 ps at SS
  and -4.8 ps at FF, outside the boundary groups. Boundary paths meet
  (+146.5 ps setup, +30.5 ps and +16.7 ps hold). The script still times
  scan inputs into scan flops in `func`, which sign-off does not.
- `make signoff` has not been run from a clean checkout since these
  changes. The partitions were not rebuilt in run 12, and their sign-off
  was repeated on their existing databases.
- The B-step is specified and modelled, but not built.
- The estimator stays at 47,761 cells against its estimate of 20,000 and
  above the 40,000 that its limits file calls a ceiling (sign-off's size bar
  of 1.5 times that passes). The slice is 8% over its estimate.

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
| `make signoff` | every level to GDS with its whole sign-off run and scan shift simulation, then the target checks, the four-state simulation and flat timing |
| `make gds LEVEL=pjc_top` | the partitions' views, then the top from RTL to GDS, with its ECO stage |
| `make check-targets LEVEL=...` | the project's own target checks on a level's final database |
| `make flat-timing` | the whole top timed flat in both modes at SS and FF |
| `make gds LEVEL=pjc_slice` | the slice from RTL to GDS |
| `tests/run_bench.sh` | the eleven testbench runs in Verilator |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `scripts/fourstate.sh` | four-state simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift simulation through every chain of a stitched level |

Stages rerun when the content of their inputs changes. `make
NUM_THREADS=4` pins the thread count.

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
