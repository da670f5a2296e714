#!/usr/bin/env python3
import argparse
import pathlib
import sys

from gen_cases import (CASE_FOLDERS, HIST_ADDR, HIST_DATA, HIST_PTR, ROOT, CaseError, Channel, Run, history_word,
                       require, slope_factor, start, window_settings, word_parts)
from pjc_model import demix, window_bins, window_tone

NAME = "history_reset"
SEED = 13

# SCENARIO
PILOT_BIN = 40
WINDOW = PILOT_BIN - 3
COEFS = (2, 6, 20, 64, 20, 6, 2, 1)
FILL_TONES = (0.5, 0.4j)
TESTED_TONES = (-0.35 + 0.3j, 0.45 - 0.2j)
HISTORY_EDGE = 26  # HIST_PTR and the history word, from beat 0 at the pins
CASES = ((64 + 3, 24), (2, 25), (1, 26))  # blocks ahead of the tested one, its cycle with rst_n low


def program(run):
    run.program(window_settings(WINDOW, COEFS, slope_factor(PILOT_BIN)))
    run.settle()


def reset_edge(run, after):
    # The partitions are reset at edge e when the synchronizer output was low in cycle e-1, that is when rst_n was
    # low in any of the cycles e-3 to e-1.
    levels = [inputs["rst_n"] for inputs, _ in run.trace]
    for edge in range(after + 1, len(levels) + 1):
        if not all(levels[edge - 3:edge]):
            return edge
    raise CaseError(f"no reset after cycle {after}")


def reset_case(run, channel, lead, low):
    for _ in range(lead):
        run.block(channel.block(*FILL_TONES))
    words = channel.block(*TESTED_TONES)
    block = run.block(words)
    run.reset(block + low, 1)

    # entry and words ahead of the reset and of the block's write
    run.run_to(block + low + 1)
    edge = reset_edge(run, block)
    before = run.states[min(edge, block + HISTORY_EDGE) - 1]
    entry = before["hist_ptr"]
    old = before["history"][entry]

    # The taps held then are those the block is demixed with, because the block ahead commits its taps at this
    # block's edge 19.
    tone = window_tone(COEFS, window_bins(WINDOW, words))
    new = history_word(demix(before["taps"], tone))
    require(entry != 0, f"block at {block} writes entry 0, so a reset pointer cannot be told apart")
    require(old is not None, f"entry {entry} holds no word ahead of the block at {block}")
    require(all(a != b for a, b in zip(word_parts(old), word_parts(new))),
            f"words {old:016x} and {new:016x} of entry {entry} share a part")

    # read back from the first cycle with cfg_in_ready high
    address = run.write(HIST_ADDR, entry)
    parts = [run.read(HIST_DATA + part) for part in range(4)]
    pointer = run.read(HIST_PTR)
    run.settle()
    ready = next(c for c in range(block + low, run.cycle) if run.trace[c][1]["cfg_in_ready"])
    require(address.taken == ready, f"HIST_ADDR taken in cycle {address.taken}, ready from {ready}")

    # The block's write at edge 26 is lost when the estimator is reset at or before that edge.
    kept = edge <= block + HISTORY_EDGE
    expected = word_parts(old if kept else new)
    values = [read.value for read in parts]
    require(values == expected, f"reset in cycle {low} of the block at {block}, entry {entry} reads "
                                f"{values}, expected {'old' if kept else 'new'} word {expected}")
    require(pointer.value == 0, f"HIST_PTR {pointer.value} after the reset")
    program(run)
    return edge - block, kept


def case_history_reset(run):
    run.states = []
    start(run)
    program(run)
    channel = Channel(run.rng, PILOT_BIN, COEFS, WINDOW)
    results = [reset_case(run, channel, lead, low) for lead, low in CASES]
    run.drain()

    # The three resets reach the estimator one edge before, at and after the block's history write.
    edges = [edge for edge, _ in results]
    require(edges == [HISTORY_EDGE - 1, HISTORY_EDGE, HISTORY_EDGE + 1], f"estimator reset at edges {edges}")
    require([kept for _, kept in results] == [True, True, False], f"history kept {results}")
    run.note = f"estimator reset at edges {', '.join(str(edge) for edge in edges)} of the tested block"
    return "one-cycle resets before, at and after the history write of a complete block, entry read back after each"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", choices=("a", "b"), default="a")
    parser.add_argument("--out", help="vector folder, tests/cases or tests/cases_b by default")
    options = parser.parse_args()

    out = pathlib.Path(options.out or ROOT / "tests" / CASE_FOLDERS[options.step])
    out.mkdir(parents=True, exist_ok=True)
    run = Run(NAME, SEED, options.step)
    try:
        description = case_history_reset(run)
    except CaseError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    path = out / f"{NAME}.vec"
    path.write_text(run.text(description).replace("tests/gen_cases.py", "tests/gen_history_reset.py", 1))
    print(f"ok   {NAME}: {run.cycle} cycles, {path.stat().st_size / 1e6:.2f} MB {run.note}")


if __name__ == "__main__":
    main()
