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

*`pjc_top` after routing and fill (run 11): slices 0 to 3 from the south,
the estimator on top, staging registers in the west and east strips.*

## Targets and results

Figures come from runs 09 to 11, made with the flow of commit `dd48ca6` and
the sign-off configuration and pending list of `15d9f4d`, each row naming
its run. Timing is sign-off's, with extracted
parasitics, 5% OCV and 27 ps of setup uncertainty. The slice and the
estimator give SIGNOFF PASS. The top is routed to GDS and its sign-off run
gives SIGNOFF OPEN: 25 checks pass, and slack, IR drop, clocks and
electrical fail, each a row of `signoff/pending` (see Open below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| `pjc_slice` sign-off | SIGNOFF PASS | PASS: setup +26.3 ps, hold +4.5 ps, IR drop 1.40%, 42.5 mW | `signoff run signoff/pjc_slice.toml`, run 10 |
| `pjc_estimator` sign-off | SIGNOFF PASS | PASS: setup +7.3 ps, hold +5.1 ps, IR drop 0.69%, 18.4 mW | `signoff run signoff/pjc_estimator.toml`, run 09 |
| `pjc_top` setup, `func` at SS | slack at least 0 | -153 ps (partition scan chains to `scan_out`), -81 ps (`cfg_out_ready` into the response queue) | `signoff run signoff/pjc_top.toml`, run 11 |
| `pjc_top` hold | slack at least 0 at SS and FF | -30 ps SS, -21 ps FF (`in_data` into the input register) | same run |
| `pjc_top` static IR drop | at most 1% in the top, 3% in all | sign-off 2.49% VDD, 2.90% VSS at the partitions' centre nodes; own cells 0.82% and 0.89%, 2.22% and 1.82% with the slice (own check stands in, see Open) | same run, `scripts/check_ir.py` |
| `pjc_top` DRC, LVS | no error beyond a stock block's | pass, pass (the deck ran on 112 of the die's 558 windows) | same run |
| `pjc_top` power | | 201.6 mW with the partitions (workload activity) | same run |
| Flat timing, whole top | slack at least 0 | boundary paths +67 ps setup, +18.5 ps hold (FF); top-internal hold -10.3 ps (FF); scan inputs in `func` -209 ps | `make flat-timing`, run 11 |
| Cells, `pjc_slice` | about 24,000 | 26,022 (PHASE_WIDTH 10) | synthesis, run 10 |
| Cells, `pjc_estimator` | about 20,000 | 47,761 | synthesis, run 09 |
| Cells, `pjc_top` own | about 10,000 | 9,415 | synthesis report |
| Starting utilization | slice 52%, estimator 56% | 52.0%, 56.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 7.83 um | `scripts/check_targets.tcl`, run 11 |
| SLVT share | at most 35% of cells | slice 1.8%, estimator 6.7%, top 1.4% | `scripts/check_targets.tcl` |
| Spare cells | 2.5% of cell area, every cell within 25 um of each type | slice 2.93%, estimator 2.84%; top 2.42%, 634 cells beyond 25 um of a spare flop | `scripts/check_targets.tcl` |
| Port-register clock offset | within 27 ps of the mean | slice -11.9 to +24.1 ps, estimator -15.8 to +23.8 ps; top -44.7 to +30.3 ps | `scripts/check_clock.tcl` at SS |
| Scan chains | at most about 1,000 flops | top 24 chains (4 own, 20 through the partitions), each shifted bit for bit | `scripts/scan_shift.sh pjc_top`, run 11 |
| Four-state simulation | no unknown control output after reset | pass | `scripts/fourstate.sh` |
| Mutants | signoff bars | every level passes; the survivors are answered in `tests/README.rst` | `signoff run`, runs 09 to 11 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run`, runs 09 to 11 |

<img src="doc/images/pjc_slice_final.png" width="420" alt="pjc_slice after routing and fill: three SRAMs in a row on the west half, rotator lanes to the east">

*`pjc_slice` after routing and fill (run 06), with the spare clusters marked.*

## What is closed and what is open

Closed:

- The specification, the interface and the design review (R1 to R16).
- Full-size RTL of every level, the bit-exact cycle model and the algorithm
  check.
- The self-checking testbench of eleven runs. Every run passes at every
  level, with full coverage.
- Constraints for `func` and `shift` at every level, sign-off
  configurations, and the flow from RTL to GDS at every level, with a
  scripted ECO stage on the routed partitions.
- The slice and the estimator: SIGNOFF PASS (runs 10 and 09, figures in
  `runs/signoff.csv`), scan shift through every chain, and the project's
  own target checks pass.
- The top: routed to GDS on the partitions' final views, with its own clock
  trunk, and its scan chains shifted through all 24 chains.

Open (each failing sign-off item is a row in `signoff/pending`):

- Top timing. The response queue's load from `cfg_out_ready` misses setup by
  81 ps. The partitions' scan chains pass through the top to `scan_out`
  with 40% of the period spent inside the partition, and the top's own 40%
  budget leaves too little for a route that detours round the slices below
  (up to -153 ps in `func`). Input registers miss hold by up to 30 ps at
  SS. A register in the top behind each partition chain, and an ECO round
  on the routed top, are the next steps.
- Top IR drop, a `tool:` row: sign-off's top-level run puts each
  partition's whole current on one node at the partition's centre and
  reports the drop there, 17.4 mV for every slice alike (2.49% on VDD,
  2.90% on VSS, against the top's 1%). In the same voltage map the
  partitions' pin nodes drop at most 0.07% and the top's own cells at most
  0.82% (VDD) and 0.89% (VSS). `scripts/check_ir.py` stands in: it judges
  the top on its own cells and adds each partition's own drop, 2.22% (VDD)
  and 1.82% (VSS) in all against 3%. The item stays open, since only
  sign-off's verdict counts.
- Top clocks: leaf slew of the east strip's tree is 78 ps at TT against
  60 ps, and port registers in the east strip sit 45 ps ahead of the mean.
  The top's spares are 2.42% of its cell area, and its delay chains stand
  farther than 25 um from a spare flop.
- The global router takes no wire over a partition on M7, so every net
  that crosses one goes round it through the strips. The cause is not
  found.
- Flat timing: the script times scan inputs into scan flops in `func`,
  which sign-off does not, and gives -209 ps there. Its boundary paths meet
  setup and hold.
- RTL freeze is not declared, because the top's timing calls for RTL
  changes (the scan-chain registers). The B-step is specified and
  modelled, but not built.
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
| `make gds LEVEL=pjc_top` | the partitions' views, then the top from RTL to GDS |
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
