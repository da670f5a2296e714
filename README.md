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

<img src="doc/images/pjc_top_place.png" width="220" alt="pjc_top after placement: four slices stacked north to south with the estimator above them, staging registers in the west and east strips">

*`pjc_top` after detailed placement (commit `012d6dc`): slices 0 to 3 from
the south, the estimator on top, input staging in the west strip and output
staging in the east strip.*

## Targets and results

Figures come from commit `012d6dc` (placement) and `4bbe128` (the slice's
back end and sign-off run) unless a row says otherwise. Placement timing is
with ideal clocks at the SS corner, 5% derates and 27 ps of uncertainty.
Only the slice is routed. It gives SIGNOFF PASS, and the estimator and the top
are not signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| Setup at 888.9 ps, `pjc_slice` routed | slack at least 0 at SS | +15.6 ps | `signoff run signoff/pjc_slice.toml`, run 08 |
| Hold, `pjc_slice` routed | slack at least 0 at SS and FF | +11.4 ps (worst over corners and modes) | same run |
| DRC, LVS, static IR drop, `pjc_slice` | no error; drop at most 2% in the partition | pass, pass, 0.93% | same run |
| Setup after placement, `pjc_slice` / `pjc_estimator` / `pjc_top` | WNS no worse than -44 ps | -2.6 / -12.7 / +1.2 ps | `make place`, run 05 |
| Cells, `pjc_slice` | about 24,000 | 26,025 (PHASE_WIDTH 10) | synthesis report |
| Cells, `pjc_estimator` | about 20,000 | 47,710 | synthesis report |
| Cells, `pjc_top` own | about 10,000 | 9,415 | synthesis report |
| Starting utilization | slice 52%, estimator 56% | 52.0%, 56.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 7.83 um | top floorplan |
| SLVT share | at most 35% of cells | estimator 1.3% | placed cell report |
| Spare cells | 2.5% of cell area, every cell within 25 um | slice 2.52%, estimator 2.50%, top 2.53%, no cell beyond 25 um | spares stage |
| Scan chains | at most about 1,000 flops | slice 4 chains of 686 and 687, shifted bit for bit | `scripts/scan_shift.sh pjc_slice`, run 06 |
| Power, `pjc_slice` | | 42.5 mW (workload activity) | run 08 |
| Mutants | signoff bars | slice 30/30 and 20/20, estimator 29/30 and 17/20, top 29/30 and 20/20 | `signoff run --only mutants` at `c029abb` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run --only coverage` at `c029abb` |
| Routing, DRC, LVS, IR, hold of the estimator and the top | | not measured yet | |

<img src="doc/images/pjc_slice_final.png" width="420" alt="pjc_slice after routing and fill: three SRAMs in a row on the west half, rotator lanes to the east">

*`pjc_slice` after routing and fill (run 06), with the spare clusters marked.*

## What is closed and what is open

Closed:

- The specification, the interface and the design review (R1 to R16).
- Full-size RTL of every level, the bit-exact cycle model and the algorithm
  check (a timing step and sinusoidal jitter with a polarization rotation,
  and the lane-slip case).
- The self-checking testbench of eleven runs. Every run passes at every
  level, with full coverage.
- Constraints for `func` and `shift` at every level, sign-off
  configurations, and the flow through detailed placement at every level,
  within 5% of the period at SS.
- The slice from RTL to GDS: `signoff run signoff/pjc_slice.toml` gives
  SIGNOFF PASS (run 08, figures recorded in `runs/signoff.csv`).

Open (each is listed in `signoff/pending`):

- The estimator's back end: global route ends at -41.5 ps SS setup with no
  overflow, below the -30 ps floor for detailed routing. The worst paths run
  from input ports into clock-gate enables that the tree clocks about 180 ps
  early. It is at 47,710 cells, more than
  twice its estimate of 20,000 and above the 40,000 that its limits file
  calls a ceiling. Sign-off's size check (1.5 times that setting) passes.
  The slice stays 8% above its estimate at the lowest accepted width.
- The top's back end: its clock tree balances the partition pins at
  placement (R11) but falls apart at global route, so the top needs a clock
  trunk of its own (run 07). Flat timing across the hierarchy is not run.
- The B-step (freeze on a phase-step strobe and the sticky saturation bit)
  is specified and modelled, but not built.
- RTL freeze is not declared, because the estimator and the top have no
  routed result yet.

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
| `make signoff` | both partitions to GDS with their whole sign-off runs and scan shift simulations, the top placed with an early run |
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
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
