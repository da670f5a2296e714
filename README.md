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

*`pjc_top` after routing and fill (run 34, written by the top's final stage as `reports/final.png`): slices 0 to 3 from the south,
the estimator on top, staging registers in the west and east strips.*

## Targets and results

The figures in this table come from run 34, a new layout of both
revisions (`runs/34_release.rst`): one call of `make signoff` (with
`SIGNOFF_FLAGS=--record`) in a fresh clone with an empty build folder, on
this machine (15 cores, 48 GB), which ran to its end in 2 h 49.5 min. Its
layouts are those of commit `bf066a0`. The reset release check and the
`rst_n` slack script ran by hand on the same build. Timing is sign-off's,
with extracted parasitics, 5% OCV and 27 ps of setup uncertainty.
Revision a: the slice and the estimator give SIGNOFF PASS, the top SIGNOFF
OPEN on its IR `tool:` row alone. Revision b: the B-step estimator gives
SIGNOFF OPEN on its rtl row, and the B-step top SIGNOFF OPEN on its IR
`tool:` row and on its levels row, which needs the B-step estimator to
pass. The project's own IR check, which stands in for the `tool:` rows,
passes. Both revisions are handed off. Release 1.0 (commit `1795358`,
run 23) is the latest signed-off release, and it lacks the mends of runs
33 and 34.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 16 cycles | 16 cycles | testbench `workload`, `FIGURE block_cycles` |
| Input-to-output latency | at most 56 cycles | 52 cycles | testbench `workload`, `FIGURE latency_cycles` |
| `pjc_slice` sign-off | SIGNOFF PASS | PASS: setup +3.4 ps, hold +11.4 ps, IR drop 1.03%, 42.5 mW | `signoff run signoff/pjc_slice.toml`, run 34 |
| `pjc_estimator` sign-off | SIGNOFF PASS | PASS: setup +6.3 ps, hold +6.8 ps, IR drop 0.69%, 18.5 mW (its rtl check passes at the default draw only, see Open) | `signoff run signoff/pjc_estimator.toml`, run 34 |
| `pjc_top` setup, `func` at SS | slack at least 0 | +11.5 ps (every mode and corner meets: `shift` +1,696.5 ps, FF +148.8 ps) | `signoff run signoff/pjc_top.toml`, run 34 |
| `pjc_top` hold | slack at least 0 at SS and FF | +18.4 ps SS, +2.6 ps FF (both modes) | same run |
| `rst_n` to `cfg_in_ready`, `cfg_out_valid`, `cfg_out_data` | within the period less 111 ps outside and the 444 ps output delay | +39.9, +50.0 and +30.4 ps at SS, at least +121.0 ps at TT and FF | same run; `scripts/reset_paths.tcl`, run 34 |
| Handshakes after reset | no port accepts a transfer while the logic behind it is in reset | `cfg_in_ready` and `cfg_out_valid` are held low by both reset synchronizers, for `rst_n` at any time up to 111 ps after the mean clock arrival: pass at SS and FF (run 33's layout fails) | `make reset-release`, run 34 |
| `pjc_top` clocks and electrical | clock slew at most 60 ps (TT), port registers within 44.4 ps, Liberty slew and load | pass | same run |
| `pjc_top` static IR drop | at most 1% in the top, 3% in all | sign-off: open, 2.49% VDD and 2.89% VSS at the partitions' single nodes (`tool:` row, not signed off); project check passes: top's own cells 0.721% VDD, 0.891% VSS; each slice 1.270% and 1.123% in all (top grid at its pins 0.239% and 0.201%), the estimator 0.768% and 0.739% | same run; `scripts/check_ir.py` in `make check-targets`, run 34 |
| `pjc_top` DRC, LVS | no error beyond a stock block's | pass, pass | same run |
| `pjc_top` power | | 204.4 mW with the partitions (workload activity) | same run |
| `make signoff` from an empty build folder, both revisions | at most 5.5 hours | 2 h 49.5 min in one call, to both hand-offs | run 34, `runs/34_release.rst` |
| Flat timing, whole top | slack at least 0 | pass: setup +10.0 ps; hold +18.4 ps SS, +2.6 ps FF; boundary paths +92.1 ps setup, +40.9 ps (SS) and +5.8 ps (FF) hold | `make flat-timing`, run 34 |
| Cells, `pjc_slice` | about 24,000 | 26,022 (PHASE_WIDTH 10) | synthesis, run 34 |
| Cells, `pjc_estimator` | about 20,000 (requirements), plan corrected to 48,000 (Lofa-PJC specification) | 47,819 | synthesis, run 34 |
| Cells, `pjc_top` own | about 10,000 | 9,392 | synthesis, run 34 |
| B-step estimator sign-off | SIGNOFF PASS | OPEN on its rtl row: 460 of 3,941 registers not proved equal to the B-step RTL, because synthesis renames 19 register arrays and the check's pairing of unmatched names depends on its draw (see Open); setup +6.3 ps SS, hold +26.6 ps SS and +6.9 ps FF; frozen (M1 and base layers, 0 cells added, removed, resized or moved), equiv, bench, gatesim, mutants, routing, DRC and LVS pass | `signoff run signoff/pjc_estimator_b.toml`, run 34 |
| B-step spares | at most 30 gates a change | freeze 4, sticky bit 21 | `scripts/check_eco_spares.py`, run 34 |
| B-step base layers | XOR empty | estimator and top: equal on every layer through M1 | `scripts/xor_base.py`, run 34 |
| B-step top | as the A-step top (open only on the IR `tool:` row) | OPEN on the IR `tool:` row and on levels, which needs the B-step estimator to pass; frozen and rtl pass; scan shift passes; flat timing passes (setup +10.2 ps; hold +18.4 ps SS, +2.6 ps FF) | `signoff run signoff/pjc_top_b.toml`, `make bstep-checks`, run 34 |
| Hand-off | both revisions | every view of the three levels for revisions a and b, with sign-off reports and equivalence results | `make handoff`, run 34 |
| Starting utilization | slice 52%, estimator 56% | 51.8%, 55.9% on the frozen cores | floorplan stage, run 17 |
| Channels between partitions | at most 12 um | 7.83 um (7.56 um to the core's edge) | `scripts/check_targets.tcl`, run 16; passed again in runs 17, 23, 33 and 34, whose figures are not copied here |
| SLVT share | at most 35% of cells | slice 1.84%, estimator 6.72%, top 2.88% | `scripts/check_targets.tcl`, run 16; passed again in runs 17, 23, 33 and 34, whose figures are not copied here |
| Spare cells | 2.5% of cell area, every cell within 25 um of each type | slice 2.93%, estimator 2.84%, top 3.03%; every cell within 21.9 um of each type in the slice, 14.2 um in the estimator, 19.3 um in the top | `scripts/check_targets.tcl`, run 16; passed again in runs 17, 23, 33 and 34, whose figures are not copied here |
| Port-register clock offset | within 27 ps of the mean | slice -8.1 to +24.8 ps (SS), -5.0 to +21.2 ps (FF); estimator -11.6 to +16.4 ps (SS), -7.9 to +17.5 ps (FF); top -9.4 to +8.0 ps (SS), -6.6 to +8.9 ps (FF), partition boundaries -8.4 to +6.9 ps (SS) | `scripts/check_clock.tcl`, run 34 |
| Scan chains | at most about 1,000 flops | slice and estimator 4 chains each (691 to 954 flops), top 24 chains (4 own, 20 through the partitions with a top flop at each end, up to 668 flops of the top), every level of both revisions shifted bit for bit on its final database | `scripts/scan_shift.sh`, run 34 |
| Four-state simulation | no unknown control output after reset | pass (525 cycles, 92 responses, 0 errors) | `scripts/fourstate.sh`, run 34 |
| History write at reset | an update at or after the first reset edge is lost | `history_reset` passes (resets at offsets 24, 25 and 26; it fails on the RTL before the mend) | `tests/run_bench.sh history_reset`, run 34 |
| Mutants | signoff bars | every level passes; the survivors are answered in `tests/README.rst` | `signoff run`, run 34 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run`, run 34 |

## What is closed and what is open

RTL freeze is declared at commit `97c2ac8`: the RTL of every level is
frozen, and a later change needs a reason from a report, a review or a
failing test. The outlines at freeze are in the specification (section RTL
freeze): slice 150.12 x 48.33 um, estimator 150.12 x 67.50 um, top
174.96 x 309.96 um. After freeze, the history holding register (R19), the
history write enable that takes the estimator's reset (run `history_reset`
failed before it), the second reset synchronizer for the configuration
handshakes (`rst_n` was untimed to those outputs) and the gating of those
handshakes by the core synchronizer (the two could release one edge
apart) were added.

Closed:

- The specification, the interface and the design review (R1 to R19).
- Full-size RTL of every level, the bit-exact cycle model and the algorithm
  check; the self-checking testbench of twelve runs in sign-off, with full
  coverage, and the thirteenth run `history_reset`, which `make ci` and
  `make signoff` judge and sign-off counts for coverage and mutants.
- Constraints for `func` and `shift` at every level, sign-off
  configurations, and the flow from RTL to GDS with an ECO stage that
  routes only the nets it changes, with every other wire held. The top's
  SDCs make OpenSTA follow the reset synchronizers' clear arcs and bound
  every path from `rst_n` to the period less its 111 ps outside budget;
  the configuration outputs meet that bound by +30.4 ps at SS (run 34).
- Reset release. `rst_n` has a maximum delay and no minimum, so the two
  reset synchronizers may take its rise one edge apart. `cfg_in_ready` is
  gated by both and `cfg_out_valid` by the handshake synchronizer and a
  register that follows the core one, so neither opens before the logic
  behind it leaves reset. `make reset-release` checks it on the layout at
  SS and FF: it fails on run 33's layout and passes on run 34's.
- Runs 17, 18, 20, 22, 23, 33 and 34 from an empty build folder. Run 34 is
  one call of `make signoff` that ran to its end in 2 h 49.5 min: the
  slice and the estimator sign off (PASS), both tops pass every check but
  the IR `tool:` row (and the B-step top's levels row), flat timing passes
  in both modes at SS and FF at both tops, scan shift passes at every level
  of both revisions on its final database, the four-state simulation and
  the project's IR check pass, and both revisions are handed off
  (`build/handoff/a/` and `build/handoff/b/`). Its slice, estimator and
  B-step estimator equal run 33's in all 73 files.
- The B-step's RTL patch, tests (bench and mutants under the B-step, in
  CI), and the spare-cell ECO as make stages inside `make signoff`. The ECO
  keeps M1: the base-layer XOR of the A-step and B-step estimator and top
  is empty, sign-off's frozen check passes with 0 cells added, removed,
  resized or moved, and each change takes at most 30 spares (4 and 21). A
  landing pad that the recheck marks for M2's minimum area is lengthened
  along its track to that area (`cc1b82f`); the ECO route of runs 33 and
  34 ends with no violation in its first attempt.
- Release 1.0 (commit `1795358`, run 23): every level of both revisions
  signed off but the top's IR `tool:` row, both revisions handed off. Its
  RTL lacks the history write mend and the reset mends, and its
  constraints leave `rst_n` to the configuration outputs untimed.

Open (each failing item is a row in `signoff/pending`):

- Top IR drop in sign-off, a `tool:` row at the A-step and the B-step top:
  sign-off puts each partition's current on one node at its centre and
  reads 2.49% VDD and 2.89% VSS there (runs 11 to 34, signoff 1.6d). The
  project's IR check (`scripts/check_ir.py` with `scripts/ir_pins.tcl`)
  stands in: it spreads each partition's power evenly along its supply pin
  shapes, which is an estimate of how the partition's grid draws current,
  not a map of it. The top is therefore not signed off.
- The B-step estimator's rtl check: 460 of 3,941 registers are not proved
  equal to the B-step RTL (runs 30, 33 and 34). Synthesis infers 19
  register arrays of the estimator as memories and maps them back to
  flops named after widened words, so their names do not match the RTL's,
  and the check pairs such registers by sampled behaviour, whose result
  depends on its draw. On run 33's databases the B-step passes at
  `--seed 2` and fails at five other seeds, and the A-step estimator, which
  passes at the default seed, fails at three (`runs/34_release.rst`). The
  A-step's PASS on this check therefore rests on the draw too. Mapping the
  memories right after `proc` in synthesis keeps the RTL's names; it needs
  a new estimator layout and has not been laid out. The B-step top's
  levels check fails with this row.
- The top's FF hold is +2.6 ps (a scan input of a slope channel
  register), within the target with little margin.
- The slice's setup at SS is +3.4 ps in the new flow's layout (runs 24 to
  34), against +24.9 to +28.3 ps in run 23's flow.
- The timing models of the top give a clock tree path at TT and FF below
  the mean insertion delay (integration notes, Views); the cause is not
  found.
- The top's ECO round fell back to a whole-die route in runs 17, 18, 20
  and 34 (in run 34 one violation stayed after three held attempts, and 66
  other signal nets moved); in runs 22, 23 and 33 it routed only its
  changed and freed nets. The fallback stays in the script and has not
  been removed at its cause.
- No second build of run 34's commit was made; its partitions are the
  second build of run 33's.

## Use

The project needs the installed `signoff` command (its sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and the algorithm check, the four-state simulation, the testbench
run `history_reset`, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at every level, the slice's
flow through global placement with the constraint and floorplan checks, and
`signoff run --early` at every level.

| Command | Result |
|---|---|
| `make place LEVEL=pjc_slice` | synthesis to detailed placement, `build/pjc_slice/7_place.odb` |
| `make place LEVEL=pjc_estimator` | the same for the estimator |
| `make place LEVEL=pjc_top` | partition views, then the top through placement |
| `make signoff` | every level to GDS with its whole sign-off run and scan shift simulation, the target checks, the four-state simulation, `history_reset`, the reset release check and flat timing, as one graph of steps (the two partitions side by side, each sign-off run as soon as its level's GDS exists), then `make handoff` of revision a, the B-step ECO from that hand-off, every B-step check (`make bstep-checks`) and `make handoff` of revision b; `SIGNOFF_FLAGS=--record` records every run's figures |
| `python3 scripts/compare_builds.py sums build > mine.sums` | SHA-256 of every level's final DEF, netlist, GDS, database and SPEF of both revisions and of the hand-offs, without the reports that record run times; `compare_builds.py compare A B` compares two such files and fails on any difference |
| `make bstep-eco ASTEP_RELEASE=PATH` | the B-step ECO from another revision a hand-off, each view checked against its `SHA256SUMS` |
| `make gds LEVEL=pjc_top` | the partitions' views, then the top from RTL to GDS, with its clock trim and ECO stage |
| `make check-targets LEVEL=...` | the project's own target checks on a level's final database |
| `make flat-timing` | the whole top timed flat in both modes at SS and FF |
| `make gds LEVEL=pjc_slice` | the slice from RTL to GDS |
| `tests/run_bench.sh` | the thirteen testbench runs in Verilator |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model (`tests/gen_history_reset.py` those of `history_reset`) |
| `scripts/fourstate.sh` | four-state simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift simulation through every chain of a level's final database |
| `CORNER=SS openroad -exit scripts/reset_paths.tcl` | slack from `rst_n` into each configuration output on the top's final database |
| `make reset-release` | whether `cfg_in_ready` or `cfg_out_valid` can open before the core reset synchronizer releases, at SS and FF on the top's final database |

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
