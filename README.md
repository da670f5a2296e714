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

*`pjc_top` after routing and fill (run 16): slices 0 to 3 from the south,
the estimator on top, staging registers in the west and east strips.*

## Targets and results

The figures come from run 16: `make signoff` at commit `29421e7`, in one
call, to its end (exit 0). Its build folder held the stage results of run
15, which built every level from a clean checkout of commit `3e586f3` on a
machine with no earlier result; only the top's ECO, final and GDS
stages, whose inputs had changed, were redone, by `make gds
LEVEL=pjc_top` just before it. The partitions' databases are run 15's. Each row names its run; all are judged with the sign-off
configuration and pending list of the commit that adds this table. Timing
is sign-off's, with extracted parasitics, 5% OCV and 27 ps of setup
uncertainty. The slice and the estimator give SIGNOFF PASS. The top's
sign-off run gives SIGNOFF OPEN: 29 checks pass, every slack among them,
and only the IR drop stays open, as a `tool:` row of `signoff/pending`:
sign-off reads it at the node where it puts each partition's whole
current, and the project's own IR check passes in its place (see Open
below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| `pjc_slice` sign-off | SIGNOFF PASS | PASS: setup +23.5 ps, hold +4.2 ps, IR drop 1.40%, 42.5 mW | `signoff run signoff/pjc_slice.toml`, run 16 on run 15's database (run 10 gave +26.3 ps, +4.5 ps) |
| `pjc_estimator` sign-off | SIGNOFF PASS | PASS: setup +5.8 ps, hold +10.3 ps, IR drop 0.69%, 18.4 mW | `signoff run signoff/pjc_estimator.toml`, run 16 on run 15's database (run 09 gave +7.3 ps, +5.1 ps) |
| `pjc_top` setup, `func` at SS | slack at least 0 | +9.3 ps (every mode and corner meets: `shift` +5,546 ps, FF +156 ps) | `signoff run signoff/pjc_top.toml`, run 16 |
| `pjc_top` hold | slack at least 0 at SS and FF | +25.8 ps SS, +3.8 ps FF (both modes) | same run |
| `pjc_top` clocks and electrical | clock slew at most 60 ps (TT), port registers within 44.4 ps, Liberty slew and load | pass: clock slew 29.2 ps, port skew 8.8 ps | same run |
| `pjc_top` static IR drop | at most 1% in the top, 3% in all | own cells 0.88% VDD, 0.88% VSS; 2.28% and 1.80% with the slice (`scripts/check_ir.py`, pass). Sign-off reads 2.49% VDD, 2.90% VSS at the partitions' centre nodes (`tool:` row) | same run, `make check-targets LEVEL=pjc_top` |
| `pjc_top` DRC, LVS | no error beyond a stock block's | pass, pass (the deck ran on 112 of the die's 558 windows) | same run |
| `pjc_top` power | | 204.4 mW with the partitions (workload activity) | same run |
| Flat timing, whole top | slack at least 0 | pass: setup +9.2 ps; hold +20.2 ps SS, +1.9 ps FF; boundary paths +143.5 ps setup, +34.7 ps (SS) and +4.4 ps (FF) hold | `make flat-timing`, run 16 |
| Cells, `pjc_slice` | about 24,000 | 26,022 (PHASE_WIDTH 10) | synthesis, run 10 |
| Cells, `pjc_estimator` | about 20,000 | 47,761 | synthesis, run 09 |
| Cells, `pjc_top` own | about 10,000 | 9,389 | synthesis, run 12 |
| Starting utilization | slice 52%, estimator 56% | 52.0%, 56.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 7.83 um (7.56 um to the core's edge) | `scripts/check_targets.tcl`, run 16 |
| SLVT share | at most 35% of cells | slice 1.84%, estimator 6.72%, top 2.88% | `scripts/check_targets.tcl`, run 16 |
| Spare cells | 2.5% of cell area, every cell within 25 um of each type | slice 2.93%, estimator 2.84%, top 3.03%; every cell within 21.9 um of each type in the slice, 14.2 um in the estimator, 19.3 um in the top | `scripts/check_targets.tcl`, run 16 |
| Port-register clock offset | within 27 ps of the mean | slice -11.8 to +23.9 ps (SS), -7.1 to +18.5 ps (FF); estimator -15.6 to +22.0 ps (SS), -8.1 to +21.9 ps (FF); top -6.6 to +8.8 ps (SS), -6.3 to +7.8 ps (FF), partition boundaries -7.6 to +11.6 ps | `scripts/check_clock.tcl`, run 16 |
| Scan chains | at most about 1,000 flops | slice and estimator 4 chains each (691 to 941 flops), top 24 chains (4 own, 20 through the partitions with a top flop at each end, up to 694 flops), each shifted bit for bit | `scripts/scan_shift.sh`, run 16 |
| Four-state simulation | no unknown control output after reset | pass (525 cycles, 92 responses, 0 errors) | `scripts/fourstate.sh`, run 16 |
| Mutants | signoff bars | every level passes; the survivors are answered in `tests/README.rst` | `signoff run`, run 16 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run`, run 16 |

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
- The slice and the estimator: SIGNOFF PASS (runs 10 and 09, rebuilt from
  a clean checkout on a new machine in run 15 and signed off again in run
  16), scan shift through every chain, and the project's own target checks
  pass.
- The top: routed to GDS on the partitions' final views (run 16, on run
  15's partitions and its own stages up to routing). Every slack item
  passes in both modes at SS, TT and FF, and so do clocks, electrical
  rules, DRC, LVS, equivalence, crossings, the gate-level bench, mutants
  and coverage. All 24 scan chains shift bit for bit. The project's own
  checks pass: SLVT, spares, channels, the clock offset at the port
  registers and partition boundaries (within 27 ps at SS and FF), and the
  IR drop of the top's own cells and of the hierarchy. Flat timing of the
  whole top passes in both modes at SS and FF.
- `make signoff` runs to its end in one call and exits 0 (run 16, commits
  `29421e7` and `795ff15`): every level's scan shift and sign-off run, the
  target checks, the four-state simulation and flat timing.

Open (each failing sign-off item is a row in `signoff/pending`):

- Top IR drop in sign-off, a `tool:` row: sign-off puts each partition's
  whole current on one node at the partition's centre and reads 2.49% on
  VDD and 2.90% on VSS there, 17.4 mV for every slice alike (runs 11 to 16,
  sign-off 1.6d). That node stands for the partition's inside, which the
  partition's own run measures (slice 1.40%, estimator 0.69%). In its
  place `scripts/check_ir.py` reads the top's own cells from sign-off's
  voltage map, 0.88% on VDD and 0.88% on VSS against 1%, and the sums with
  the slice, 2.28% and 1.80% against 3%, and passes (run 16).
- No single call of `make signoff` has built every level from an empty
  build folder. Run 15 built every stage from an empty folder in separate
  calls (slice 85 minutes, estimator about 4 hours, top about 2 hours), and
  run 16's call reused those stages, redoing only the top's ECO, final and
  GDS stages, whose inputs had changed. Together that is more than one
  8-hour working session. `make signoff` now builds the two partitions side
  by side and gives the top's sign-off run its 8 threads; its second call
  in run 16 (commit `795ff15`, no stage redone) took 1 h 16 min and gave
  the same verdicts and figures.
- Flat timing has thin hold at FF on input paths into the configuration
  decoder: `cfg_in_data[28]` into `u_config.count[1]` keeps +1.9 ps flat
  against +3.8 ps in sign-off (run 16). Sign-off refers the ports to the
  mean clock arrival at the top's registers, the flat run to the mean over
  every register of the block; at SS that moved run 15's
  `cfg_in_data[29]` path by 9.1 ps, which the top's ECO stage now allows
  for on input setup (DELAY CELLS ON INPUT PATHS), not on input hold.
- Repeatability: the stages repeat their DEF, guides and reports, but not
  the database's internal order, which the detailed router reads. A
  rebuild of the slice from a clean checkout parted from the signed-off
  slice at track assignment and signed off PASS with setup +25.4 ps and
  hold +2.7 ps, against +26.3 ps and +4.5 ps; the estimator's signed off
  PASS with +10.5 ps and +4.8 ps, against +7.3 ps and +5.1 ps (run 14
  record), and again in run 15 on a new machine: slice +23.5 ps and
  +4.2 ps, estimator +5.8 ps and +10.3 ps, both PASS. A rebuild repeats
  the partitions' verdict, not the layout bit for bit. Seen so far: the
  stitch stage's repair at 4 threads (at 1 thread two runs wrote the same
  database), and the top's global route stage, whose two runs differed
  even with its repairs on one thread.
- The partitions' ECO stage reads its SDC before the routed wires, as the
  top's did until run 13, so it picks its port reference register without
  them. Both partitions sign off; moving the top's fix into the shared
  stage would rebuild them, and was not done. An ECO round on the
  estimator costs a whole detailed route (77 minutes at 4 threads, run
  15), since the router's first passes run over the whole die.
- The B-step is specified and modelled, but not built.
- The estimator stays at 47,761 cells against its estimate of 20,000 and
  above the specification's ceiling of 40,000 (sign-off's size bar of 1.5
  times that passes). The slice is 8% over its estimate.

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
| `make signoff` | every level to GDS with its whole sign-off run and scan shift simulation (the two partitions side by side), then the target checks, the four-state simulation and flat timing |
| `make gds LEVEL=pjc_top` | the partitions' views, then the top from RTL to GDS, with its clock trim and ECO stage |
| `make check-targets LEVEL=...` | the project's own target checks on a level's final database |
| `make flat-timing` | the whole top timed flat in both modes at SS and FF |
| `make gds LEVEL=pjc_slice` | the slice from RTL to GDS |
| `tests/run_bench.sh` | the eleven testbench runs in Verilator |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `scripts/fourstate.sh` | four-state simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift simulation through every chain of a stitched level |

Stages rerun when the content of their inputs changes. The thread count
is pinned per level (4 for the partitions, 8 for the top, as their
databases were built); `make NUM_THREADS=N` overrides it.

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
