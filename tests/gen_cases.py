#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys
from collections import deque

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from pjc_model import (BlockEstimator, PjcTop, Settings, combined_estimate, cordic_phase,  # noqa: E402
                       estimate_output, lane_update, slope_of, window_bins, window_tone)

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
WINDOW_START = 0x02
COEF = 0x10
MU_SHIFT = 0x18
KP_SHIFT = 0x19
KI_SHIFT = 0x1A
SLOPE_FACTOR = 0x1B
STATUS = 0x20
STEP_COUNT = 0x21
CUT_COUNT = 0x22
BLOCK_COUNT = 0x23
ESTIMATE = 0x24
SLOPE = 0x25
TAP = 0x28
HIST_ADDR = 0x30
HIST_DATA = 0x31
HIST_PTR = 0x35

WRITE = 1
READ = 2

BINS = np.arange(256)
SIGNED_INDEX = np.where(BINS < 128, BINS, BINS - 256)


class CaseError(Exception):
    pass


def phase_width():
    text = (ROOT / "rtl" / "pjc_pkg.sv").read_text()
    return int(re.search(r"PHASE_WIDTH\s*=\s*(\d+)", text).group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def require(condition, message):
    if not condition:
        raise CaseError(message)


# SPECTRA
class Channel:
    def __init__(self, rng, pilot_bin, coefs=None, window_start=None, shape=None,
                 data_level=0.3, noise_level=0.01, guard=5, quiet=()):
        self.rng = rng
        self.pilot_bin = pilot_bin % 256
        self.shape = shape if shape is not None else {-1: 0.3, 0: 1.0, 1: 0.3}
        self.data_level = data_level
        self.noise_level = noise_level
        self.data_bins = np.ones(256, bool)
        for centre in (self.pilot_bin,) + tuple(quiet):
            self.data_bins &= np.abs((BINS - centre + 128) % 256 - 128) > guard
        self.gain = 1.0
        if coefs is not None:
            self.gain = self.window_gain(coefs, window_start)

    def window_gain(self, coefs, window_start):
        gain = 0.0
        for i, coef in enumerate(coefs):
            offset = (window_start + i - self.pilot_bin + 128) % 256 - 128
            gain += coef / 64 * self.shape.get(offset, 0.0)
        require(gain != 0.0, "window misses the pilot")
        return gain

    def block(self, tone_x=0.0, tone_y=0.0, tau=0.0, jones=None, pilot_phase=None):
        levels = np.array([-3, -1, 1, 3]) / 3 * self.data_level
        x = np.zeros(256, complex)
        y = np.zeros(256, complex)
        if self.data_level > 0:
            symbols = self.rng.integers(0, 4, size=(4, 256))
            x = levels[symbols[0]] + 1j * levels[symbols[1]]
            y = levels[symbols[2]] + 1j * levels[symbols[3]]
            x = np.where(self.data_bins, x, 0)
            y = np.where(self.data_bins, y, 0)
        for offset, weight in self.shape.items():
            k = (self.pilot_bin + offset) % 256
            x[k] = tone_x / self.gain * weight
            y[k] = tone_y / self.gain * weight
        if pilot_phase is not None:
            x = x * np.exp(2j * math.pi * pilot_phase)
            y = y * np.exp(2j * math.pi * pilot_phase)
        if jones is not None:
            x, y = jones[0][0] * x + jones[0][1] * y, jones[1][0] * x + jones[1][1] * y
        noise = self.rng.normal(0.0, self.noise_level, size=(4, 256))
        x = x + noise[0] + 1j * noise[1]
        y = y + noise[2] + 1j * noise[3]
        delay = np.exp(-2j * math.pi * SIGNED_INDEX * tau / 256)
        return pack_block(x * delay, y * delay)


def quantize(values):
    return np.clip(np.round(values * 512), -512, 511).astype(np.int64)


def pack_block(x, y):
    fields = [quantize(x.real), quantize(x.imag), quantize(y.real), quantize(y.imag)]
    lanes = [0] * 256
    for k in range(256):
        lane = 0
        for position, field in enumerate(fields):
            lane |= (int(field[k]) & 0x3FF) << (10 * position)
        lanes[k] = lane
    beats = []
    for c in range(16):
        word = 0
        for lane in range(16):
            word |= lanes[16 * c + lane] << (40 * lane)
        beats.append(word)
    return beats


def with_bins(words, bins):
    words = list(words)
    for k, fields in bins.items():
        lane = 0
        for position, field in enumerate(fields):
            lane |= (field & 0x3FF) << (10 * position)
        offset = 40 * (k % 16)
        words[k // 16] = (words[k // 16] & ~(((1 << 40) - 1) << offset)) | (lane << offset)
    return words


def rotation(angle_turns, phase_turns=0.0):
    cos = math.cos(2 * math.pi * angle_turns)
    sin = math.sin(2 * math.pi * angle_turns)
    shift = complex(math.cos(2 * math.pi * phase_turns), math.sin(2 * math.pi * phase_turns))
    return [[cos, -sin * shift], [sin * shift.conjugate(), cos]]


def slope_factor(pilot_bin):
    index = signed(pilot_bin, 8)
    if index == 0:
        return 0x7FFF
    return max(-32768, min(32767, round(32768 / index)))


# BENCH DRIVER
class Packet:
    def __init__(self, word, at, exact, read):
        self.word = word
        self.at = at
        self.exact = exact
        self.read = read
        self.taken = None


class Read:
    def __init__(self, address):
        self.address = address
        self.taken = None
        self.answered = None
        self.value = None
        self.lost = False

    def __repr__(self):
        return f"read 0x{self.address:02x} taken {self.taken} value {self.value}"


class Run:
    def __init__(self, name, seed, stepping="a"):
        self.name = name
        self.seed = seed
        self.stepping = stepping
        self.rng = np.random.default_rng(seed)
        self.model = PjcTop(phase_width=phase_width(), step=stepping)
        self.cycle = 0
        self.beats = deque()
        self.packets = deque()
        self.waiting = deque()
        self.strobes = set()
        self.resets = set()
        self.ready_low = set()
        self.lines = []
        self.trace = []
        self.states = None
        self.estimates = []
        self.block_starts = []

    # Stimulus queues
    def tail(self):
        return self.cycle + len(self.beats)

    def block(self, words, length=16):
        start = self.tail()
        for index in range(length):
            self.beats.append((1, 1 if index == 0 else 0, words[index]))
        self.block_starts.append(start)
        return start

    def stray(self, words):
        start = self.tail()
        for word in words:
            self.beats.append((1, 0, word))
        return start

    def idle(self, count, junk=False):
        start = self.tail()
        for _ in range(count):
            if junk:
                word = int.from_bytes(self.rng.bytes(80), "little")
                self.beats.append((0, int(self.rng.integers(0, 2)), word))
            else:
                self.beats.append((0, 0, 0))
        return start

    def reset(self, first, count):
        self.resets.update(range(first, first + count))

    def strobe(self, *cycles):
        self.strobes.update(cycles)

    def hold_ready_low(self, first, count):
        self.ready_low.update(range(first, first + count))

    # Configuration master
    def send(self, word, at=None, exact=False, read=None):
        at = self.cycle if at is None else at
        if exact:
            require(at >= self.cycle, f"timed packet at {at} is in the past ({self.cycle})")
        queued = Packet(word, at, exact, read)
        self.packets.append(queued)
        return queued

    def write(self, address, value, at=None, exact=False, unused=0):
        return self.send(packet(WRITE, address, value, unused), at, exact)

    def read(self, address, at=None, exact=False, unused=0):
        read = Read(address)
        self.send(packet(READ, address, 0, unused), at, exact, read)
        return read

    def commit(self, at=None, exact=False):
        return self.write(CONTROL, 1, at, exact)

    def program(self, settings, commit=True):
        for address, value in settings.items():
            self.write(address, value)
        if commit:
            self.commit()

    # Stepping
    def step(self):
        c = self.cycle
        valid, sob, data = self.beats.popleft() if self.beats else (0, 0, 0)
        presented = None
        if self.packets and self.packets[0].at <= c:
            presented = self.packets[0]
        for queued in self.packets:
            if queued.exact and queued.at == c:
                require(queued is presented, f"{self.name}: packet for cycle {c} is queued behind another")
        inputs = dict(rst_n=0 if c in self.resets else 1,
                      in_valid=valid, in_sob=sob, in_data=data,
                      cfg_in_valid=1 if presented else 0,
                      cfg_in_data=presented.word if presented else 0,
                      cfg_out_ready=0 if c in self.ready_low else 1,
                      tr_step=1 if c in self.strobes else 0)

        known = self.model.known
        out = self.model.cycle(dict(inputs))

        if presented is not None and out["cfg_in_ready"]:
            self.packets.popleft()
            presented.taken = c
            if presented.read is not None:
                presented.read.taken = c
                self.waiting.append(presented.read)
        elif presented is not None and presented.exact:
            raise CaseError(f"{self.name}: packet {presented.word:08x} for cycle {c} was not taken")

        if out["cfg_out_valid"] and inputs["cfg_out_ready"]:
            word = out["cfg_out_data"]
            require(out.get("cfg_out_data_known", 1), f"{self.name}: response in cycle {c} reads an unwritten word")
            require(self.waiting, f"{self.name}: response {word:08x} in cycle {c} with no read waiting")
            read = self.waiting.popleft()
            require(word >> 24 == 0x20 and (word >> 16) & 0xFF == read.address,
                    f"{self.name}: response {word:08x} in cycle {c} does not answer {read}")
            read.value = word & 0xFFFF
            read.answered = c
        if not inputs["rst_n"]:
            for read in self.waiting:
                read.lost = True
            self.waiting.clear()

        if out["tr_estimate_valid"]:
            self.estimates.append((c, signed(out["tr_estimate"], 16)))

        self.lines.append(vector_line(inputs, out if known else None))
        self.trace.append((inputs, out))
        if self.states is not None:
            self.states.append(estimator_state(self.model))
        self.cycle += 1

    def run(self, count):
        for _ in range(count):
            self.step()

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.step()

    def settle(self, limit=400):
        start = self.cycle
        while self.packets or self.waiting:
            require(self.cycle - start < limit, f"{self.name}: configuration traffic does not settle")
            self.step()

    def drain(self):
        while self.beats:
            self.step()
        self.settle()
        self.run(self.model.latency + 8)

    def read_now(self, address):
        read = self.read(address)
        self.settle()
        return read.value

    def text(self, description):
        header = ["# Generated by tests/gen_cases.py, do not edit.",
                  f"# {self.name}: {description}",
                  "# rst_n in_valid in_sob tr_step cfg_in_valid cfg_in_data cfg_out_ready in_data"
                  " compare out_valid out_sob cfg_in_ready cfg_out_valid cfg_out_data"
                  " tr_estimate_valid tr_estimate out_data"]
        return "\n".join(header + self.lines) + "\n"


def estimator_state(model):
    return {"taps": model.core.taps, "lanes": model.core.lanes, "estimate": model.estimate,
            "slope": model.slope, "hist_ptr": model.hist_ptr, "history": tuple(model.hist_memory),
            "hold": model.hist_hold, "status": model.status, "sticky": model.sticky,
            "block_count": model.block_count}


def packet(opcode, address, data=0, unused=0):
    return (opcode << 28) | (unused << 24) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def vector_line(inputs, out):
    stimulus = (f"{inputs['rst_n']} {inputs['in_valid']} {inputs['in_sob']} {inputs['tr_step']} "
                f"{inputs['cfg_in_valid']} {inputs['cfg_in_data']:x} {inputs['cfg_out_ready']} "
                f"{inputs['in_data']:x}")
    if out is None:
        return stimulus + " 0 0 0 0 0 0 0 0 0"
    return (f"{stimulus} 1 {out['out_valid']} {out['out_sob']} {out['cfg_in_ready']} "
            f"{out['cfg_out_valid']} {out['cfg_out_data']:x} {out['tr_estimate_valid']} "
            f"{out['tr_estimate'] & 0xFFFF:x} {out['out_data']:x}")


# COMMON SET-UP
def window_settings(window_start, coefs, factor, mu=None, kp=None, ki=None):
    settings = {WINDOW_START: window_start & 0xFF}
    for i, coef in enumerate(coefs):
        settings[COEF + i] = coef & 0xFF
    settings[SLOPE_FACTOR] = factor & 0xFFFF
    if mu is not None:
        settings[MU_SHIFT] = mu
    if kp is not None:
        settings[KP_SHIFT] = kp
    if ki is not None:
        settings[KI_SHIFT] = ki
    return settings


PILOT_COEFS = [0, 6, 20, 64, 20, 6, 0, 0]


def pilot_window(pilot_bin, coefs=PILOT_COEFS, **gains):
    window_start = (pilot_bin - 3) % 256
    return window_start, window_settings(window_start, coefs, slope_factor(pilot_bin), **gains)


def start(run, reset_cycles=4):
    run.reset(0, reset_cycles)
    run.run(reset_cycles + 2)


# SLOPE ROUNDING TIE
# From the reset loop state, with KP_SHIFT 0 and KI_SHIFT 15, the first estimate is E = p + (p >> 15) for
# the raw phase p. Coefficient 64 alone and identity taps make x' and y' exactly 8 times the pilot bin.
def tie_pilot():
    for real in range(200, 300):
        for imag in (-100, -150, -200):
            phase = cordic_phase(8 * real, 8 * imag)
            estimate = phase + (phase >> 15)
            if estimate % 256 == 128:
                return (real, imag), estimate
    raise CaseError("no pilot bin puts the first estimate on an odd multiple of 128")


# With E an odd multiple of 128, a tie needs a factor of 2 mod 4, so the lowest Booth digit of the factor
# decides the rounding. S is kept a multiple of 4 so that a rounding error also shows in SLOPE.
def tie_factor(estimate, near):
    for distance in range(16):
        for factor in (near - distance, near + distance):
            if (estimate * factor + 256) % 2048 == 0:
                return factor
    raise CaseError(f"no slope factor near {near} ties with estimate {estimate}")


def block_count_check(run, expected_blocks, expected_cuts):
    blocks = run.read_now(BLOCK_COUNT)
    cuts = run.read_now(CUT_COUNT)
    require(blocks == expected_blocks, f"{run.name}: BLOCK_COUNT {blocks}, expected {expected_blocks}")
    require(cuts == expected_cuts, f"{run.name}: CUT_COUNT {cuts}, expected {expected_cuts}")


def read_history(run, word):
    run.write(HIST_ADDR, word)
    parts = [run.read(HIST_DATA + j) for j in range(4)]
    run.settle()
    values = [signed(part.value, 16) / 4096 for part in parts]
    return complex(values[0], values[1]), complex(values[2], values[3])


def read_taps(run):
    parts = [run.read(TAP + j) for j in range(8)]
    run.settle()
    values = [signed(part.value, 16) / 8192 for part in parts]
    return [complex(values[2 * j], values[2 * j + 1]) for j in range(4)]


# RUNS
def case_workload(run):
    channel = Channel(run.rng, 40, PILOT_COEFS, 37)
    start(run)
    run.program(pilot_window(40, mu=6)[1])

    blocks = 150
    for n in range(blocks):
        tau = 0.3 + 0.6 * math.sin(2 * math.pi * n / 40) + 0.05 * run.rng.standard_normal()
        run.block(channel.block(0.7, 0.7, tau, rotation(0.07, 0.1)))
    for n in range(blocks // 16):
        run.run(16 * 15)
        for address in (BLOCK_COUNT, STATUS, ESTIMATE, SLOPE, TAP, TAP + 6):
            run.read(address)
    run.drain()

    block_count_check(run, blocks, 0)
    return "sustained back-to-back blocks with a pilot at bin 40 and sinusoidal timing jitter"


def case_gaps(run):
    channel = Channel(run.rng, 72, PILOT_COEFS, 69)
    start(run)
    run.program(pilot_window(72, mu=7)[1])
    run.settle()

    def spectrum():
        tau = 0.2 * run.rng.standard_normal()
        return channel.block(0.6, 0.5j, tau, rotation(0.03))

    complete = 0
    cuts = 0

    # idle gaps of several lengths
    for gap in (0, 1, 2, 3, 5, 8, 15, 16, 17, 40, 60):
        run.block(spectrum())
        run.idle(gap, junk=gap in (3, 17))
        complete += 1
    run.drain()
    block_count_check(run, complete, cuts)

    # cut by an early beat 0
    for length in (1, 2, 5, 8, 14, 15):
        run.block(spectrum(), length)
        run.block(spectrum())
        cuts += 1
        complete += 1
    run.block(spectrum(), 7)
    run.block(spectrum(), 3)
    run.block(spectrum())
    cuts += 2
    complete += 1
    run.drain()
    block_count_check(run, complete, cuts)

    # cut by an idle cycle, then stray beats that belong to no block
    # The cut after seven beats lets the strays run on from beat 6 into the negative bins.
    for length, strays in ((10, 3), (15, 1), (1, 0), (4, 12), (7, 4)):
        words = spectrum()
        run.block(words, length)
        run.idle(1, junk=True)
        run.stray(spectrum()[:strays])
        run.idle(2)
        run.block(spectrum())
        cuts += 1
        complete += 1
    run.drain()
    block_count_check(run, complete, cuts)

    # a valid beat straight after a complete block, then complete and cut blocks mixed
    run.block(spectrum())
    run.stray(spectrum()[:1])
    run.block(spectrum())
    run.block(spectrum(), 9)
    run.block(spectrum())
    run.block(spectrum())
    run.block(spectrum(), 12)
    run.idle(1)
    run.block(spectrum())
    run.idle(1)
    run.block(spectrum())
    complete += 6
    cuts += 2

    # cut-count reads timed around the update four edges after the cut
    cut_at = run.block(spectrum(), 6) + 6
    run.block(spectrum())
    run.read(CUT_COUNT, at=cut_at + 1, exact=True)
    run.read(CUT_COUNT, at=cut_at + 2, exact=True)
    complete += 1
    cuts += 1
    run.drain()
    block_count_check(run, complete, cuts)
    return "idle gaps, blocks cut short by a beat 0 or an idle cycle, stray beats, block and cut counts"


def case_reset(run):
    channel = Channel(run.rng, 100, PILOT_COEFS, 97)
    settings = pilot_window(100, mu=5, kp=2, ki=5)[1]

    def spectrum():
        return channel.block(0.5, 0.6, 0.4 * run.rng.standard_normal(), rotation(0.05))

    # power-up reset with a write waiting at the port, and beats before the first beat 0
    run.reset(0, 4)
    waiting = run.write(COEF + 7, 0x11)
    run.stray(spectrum()[3:])
    run.block(spectrum())
    first = run.read(COEF + 7)
    run.program(settings)
    for _ in range(8):
        run.block(spectrum())
    run.run(40)
    require(waiting.taken == 6, f"reset: first packet taken in cycle {waiting.taken}")
    require(first.value == 0x11, f"reset: {first}")

    # reset in mid-block with reads and writes streaming and cfg_out_ready toggling
    base = run.tail()
    for _ in range(6):
        run.block(spectrum())
    reset_at = base + 16 * 3 + 7
    run.run_to(base)
    run.hold_ready_low(base, 60)
    streamed = []
    addresses = [TAP, TAP + 6, STATUS, BLOCK_COUNT, WINDOW_START, COEF + 1, ESTIMATE, TAP + 1]
    for n in range(30):
        if n % 3 == 2:
            run.write(COEF + n % 8, n * 7)
        else:
            streamed.append(run.read(addresses[len(streamed) % len(addresses)]))
    for cycle in range(base + 30, reset_at, 3):
        run.ready_low.discard(cycle)
    run.run_to(reset_at)
    run.reset(reset_at, 3)
    run.beats.clear()
    run.packets.clear()
    held = run.read(COEF + 2)
    run.run(3)

    # quiet for more than L cycles, reading everything that reset must restore
    after = [run.read(address) for address in
             [ID, CONTROL, WINDOW_START] + list(range(COEF, SLOPE_FACTOR + 1))
             + list(range(STATUS, SLOPE + 1)) + list(range(TAP, TAP + 8)) + [HIST_ADDR, HIST_PTR]]
    run.run(run.model.latency + 20)
    run.settle()
    require(held.taken == reset_at + 3 + 2, f"reset: held read taken in cycle {held.taken}")
    moved = [read.value for read in streamed if read.address == TAP and read.value is not None]
    require(moved and all(value != 8192 for value in moved), f"reset: taps at identity before the reset {moved}")
    require(any(read.lost for read in streamed), "reset: no response was pending at the reset")
    identity = [8192, 0, 0, 0, 0, 0, 8192, 0]
    taps = [read.value for read in after[-10:-2]]
    require(taps == identity, f"reset: taps after reset {taps}")
    require(after[0].value == 0x0A01, f"reset: ID {after[0].value:04x}")
    reset_values = {MU_SHIFT: 8, KP_SHIFT: 1, KI_SHIFT: 4}
    for read in after[1:]:
        if TAP <= read.address < TAP + 8:
            continue
        expected = reset_values.get(read.address, 0)
        require(read.value == expected, f"reset: {read} after reset, expected {expected}")

    # traffic resumes with a block whose beat 0 fell inside a reset
    run.program(settings)
    run.settle()
    for _ in range(3):
        run.block(spectrum())
    base = run.tail()
    run.block(spectrum())
    run.block(spectrum())
    run.reset(base - 1, 2)
    resumed = run.write(WINDOW_START, 0x61, at=base - 1)
    echo = run.read(WINDOW_START)
    for _ in range(4):
        run.block(spectrum())
    run.drain()
    require(resumed.taken == base + 3 and echo.value == 0x61, f"reset: resumed write {resumed.taken} {echo}")

    # one-cycle reset on beat 0 with a commit pending, then a block two cycles later
    run.program(pilot_window(100, mu=6)[1])
    run.settle()
    base = run.tail()
    run.block(spectrum())
    run.block(spectrum())
    run.reset(base + 16, 1)
    run.run_to(base + 15)
    run.commit(at=base + 15, exact=True)
    run.block(spectrum())
    run.write(COEF + 3, 0x23, at=base + 16)
    check = [run.read(COEF + 3), run.read(CONTROL), run.read(MU_SHIFT)]
    run.drain()
    require([read.value for read in check] == [0x23, 0, 8], f"reset: after short reset {check}")

    # long reset in mid-traffic, sob in each of the first cycles after it
    run.program(settings)
    run.settle()
    base = run.tail()
    for _ in range(3):
        run.block(spectrum())
    run.reset(base + 20, 12)
    run.run_to(base + 20)
    run.beats.clear()
    run.idle(12)
    run.block(spectrum(), 1)
    run.block(spectrum(), 1)
    run.block(spectrum(), 1)
    run.block(spectrum())
    run.block(spectrum())
    run.read(BLOCK_COUNT)
    run.read(CUT_COUNT)
    run.drain()
    block_count_check(run, 2, 1)

    # first block after a reset, slope product on a rounding tie
    run.reset(run.cycle + 2, 3)
    run.run(8)
    pilot, estimate = tie_pilot()
    factor = tie_factor(estimate, slope_factor(40))
    run.program(window_settings(37, [0, 0, 0, 64, 0, 0, 0, 0], factor, mu=15, kp=0, ki=15))
    run.settle()
    run.block(with_bins(spectrum(), {40: pilot + pilot}))
    run.drain()
    exact = [run.read(ESTIMATE), run.read(SLOPE)]
    run.settle()
    slope = (estimate * factor + 256) >> 9
    require([read.value for read in exact] == [(estimate >> 4) & 0xFFFF, (slope >> 2) & 0xFFFF],
            f"reset: first estimate and slope {exact}, expected {estimate} and {slope}")

    # tone rounding at every residue of the window sums, against the low bits of the middle bin
    # MU_SHIFT 15 leaves the taps at identity for these tones, so every history word is the tone itself.
    coefs = [3, 6, 20, 65, 20, 6, 0, 0]
    run.program(window_settings(37, coefs, factor, mu=15))
    run.settle()
    tones = []
    for n in range(32):
        residue, low = divmod(n, 4)
        fields = []
        tone = []
        for _ in range(4):
            values = [int(value) for value in run.rng.integers(-200, 200, size=8)]
            values[3] += low - values[3] % 4
            rest = sum(coef * value for coef, value in zip(coefs[1:], values[1:]))
            # Bin 0 sets the residue, because its coefficient 3 is its own inverse modulo 8.
            values[0] += (3 * (residue - rest) - values[0]) % 8
            total = sum(coef * value for coef, value in zip(coefs, values))
            require(total % 8 == residue, f"reset: window sum {total} off residue {residue}")
            fields.append(values)
            tone.append((total + 4) >> 3)
        bins = {37 + i: [fields[part][i] for part in range(4)] for i in range(8)}
        run.block(with_bins(spectrum(), bins))
        tones.append(tone)
    run.drain()

    # history words of the sweep and the taps, still at identity
    history = []
    for word in range(1, 33):
        run.write(HIST_ADDR, word)
        history.append([run.read(HIST_DATA + part) for part in range(4)])
    taps = [run.read(TAP + part) for part in range(8)]
    run.settle()
    for word, (parts, tone) in enumerate(zip(history, tones), 1):
        values = [signed(read.value, 16) for read in parts]
        require(values == tone, f"reset: history word {word} {values}, expected tones {tone}")
    require([read.value for read in taps] == identity, f"reset: taps after the sweep {taps}")
    return ("resets in mid-traffic and mid-configuration, quiet periods, the first access after reset"
            " and exact tones, estimate and slope from the reset state")


def case_config(run):
    channel = Channel(run.rng, 20, PILOT_COEFS, 17)
    settings = pilot_window(20, mu=6)[1]

    def spectrum():
        return channel.block(0.8, 0.4 + 0.3j, 0.3 * run.rng.standard_normal(), rotation(0.02))

    start(run)
    run.program(settings)
    for _ in range(8):
        run.block(spectrum())
    run.drain()

    # every register, then unmapped addresses and aliases of mapped ones
    run.write(HIST_ADDR, 1)
    everything = [run.read(address) for address in range(0x40)]
    for address in (0x40, 0x41, 0x42, 0x50, 0x58, 0x5B, 0x60, 0x70, 0x81, 0x90, 0xA8, 0xC0, 0xE1, 0xF0, 0xFF):
        everything.append(run.read(address))
    run.settle()
    unmapped = set(range(0x03, 0x10)) | {0x1C, 0x1D, 0x1E, 0x1F, 0x26, 0x27} | set(range(0x36, 0x40))
    for read in everything:
        if read.address >= 0x40 or read.address in unmapped:
            require(read.value == 0, f"config: unmapped {read}")

    # writes with wide data, to read-only and unmapped registers, and unused header bits
    run.write(WINDOW_START, 0xFF5A)
    run.write(COEF + 4, 0xA5C3, unused=0xF)
    run.write(MU_SHIFT, 0xFFF7)
    run.write(KI_SHIFT, 0x0013)
    run.write(SLOPE_FACTOR, 0x8001)
    run.write(HIST_ADDR, 0xFFE2)
    for address in (ID, STATUS, STEP_COUNT, CUT_COUNT, BLOCK_COUNT, ESTIMATE, SLOPE, TAP, TAP + 5,
                    HIST_DATA, HIST_PTR, 0x03, 0x1C, 0x40, 0x50, 0x58, 0x82, 0xFF):
        run.write(address, 0x5A5A)
    check = [run.read(address, unused=address & 0xF) for address in
             (ID, WINDOW_START, COEF, COEF + 4, MU_SHIFT, KI_SHIFT, SLOPE_FACTOR, STATUS, BLOCK_COUNT,
              TAP, TAP + 5, HIST_ADDR, HIST_PTR, 0x40, 0x50, 0x58)]
    run.settle()
    require(check[1].value == 0x5A and check[3].value == 0xC3 and check[4].value == 7,
            f"config: wide writes {check[:5]}")
    require(check[0].value == 0x0A01, f"config: ID {check[0]}")

    # opcodes other than read and write are taken and ignored
    for opcode in (0x0, 0x3, 0x4, 0x7, 0x9, 0xF):
        run.send(packet(opcode, CONTROL, 1))
        run.send(packet(opcode, COEF, 0x33))
        run.send(packet(opcode, WINDOW_START, 0x44))
    ignored = [run.read(CONTROL), run.read(COEF), run.read(WINDOW_START)]
    run.settle()
    require(ignored[0].value == 0 and ignored[2].value == 0x5A, f"config: ignored opcodes {ignored}")

    # write then read of one register in consecutive cycles, and the other way round
    base = run.cycle + 4
    pairs = ((COEF + 5, 0x25, 0x35), (WINDOW_START, 0x81, 0x7E), (HIST_ADDR, 2, 3),
             (KP_SHIFT, 0x3, 0x6), (CONTROL, 0x1, 0x0))
    for offset, (address, first, second) in enumerate(pairs):
        at = base + 12 * offset
        run.write(address, first, at=at, exact=True)
        run.read(HIST_DATA + 2 if address == HIST_ADDR else address, at=at + 1, exact=True)
        run.read(address, at=at + 2, exact=True)
        run.write(address, second, at=at + 3, exact=True)
    run.settle()
    run.run(20)

    # cfg_out_ready low until the queue fills, then released in bursts
    first = run.cycle
    run.hold_ready_low(first, 40)
    queued = [run.read(address) for address in (COEF, COEF + 1, WINDOW_START, ID, STATUS, COEF + 2)]
    run.write(COEF + 6, 0x66)
    queued.append(run.read(COEF + 6))
    run.run(40)
    require(len(run.waiting) == 4 and len(run.packets) == 4, "config: queue did not fill")
    pattern = [1, 1, 0, 0, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 0]
    run.hold_ready_low(run.cycle, len(pattern))
    for index, level in enumerate(pattern):
        if level:
            run.ready_low.discard(run.cycle + index)
    for address in range(COEF, COEF + 8):
        run.read(address)
    run.run(len(pattern))
    run.settle()
    require(queued[-1].value == 0x66, f"config: read behind a held write {queued[-1]}")

    # response ready toggling every cycle with reads back to back
    run.hold_ready_low(run.cycle, 30)
    for cycle in range(run.cycle, run.cycle + 30, 2):
        run.ready_low.discard(cycle)
    for address in (MU_SHIFT, KP_SHIFT, KI_SHIFT, SLOPE_FACTOR, COEF + 3, COEF + 4, WINDOW_START, CONTROL):
        run.read(address)
    run.settle()

    # history reads timed on the write of that word and of others
    run.reset(run.cycle + 2, 3)
    run.run(8)
    run.program(settings)
    run.settle()
    pointer = 0
    for offset, word_delta, part in ((22, 0, 0), (23, 0, 1), (24, 0, 2), (23, 1, 3), (23, 63, 0), (21, 0, 3)):
        base = run.tail() + 6
        run.idle(6)
        run.write(HIST_ADDR, (pointer + word_delta) % 64, at=base - 2, exact=True)
        run.block(spectrum())
        run.read(HIST_DATA + part, at=base + offset, exact=True)
        run.read(HIST_PTR, at=base + offset + 1, exact=True)
        run.read(HIST_DATA + part, at=base + offset + 4, exact=True)
        run.settle()
        pointer += 1
    run.drain()

    # HIST_ADDR moved in the cycle before a HIST_DATA read, and in the same edge as the word's write
    base = run.block(spectrum())
    run.write(HIST_ADDR, pointer, at=base + 22, exact=True)
    run.read(HIST_DATA, at=base + 23, exact=True)
    run.write(HIST_ADDR, pointer - 1, at=base + 24, exact=True)
    run.read(HIST_DATA + 1, at=base + 25, exact=True)
    run.drain()

    # status, counters, estimate and slope read around their update edges
    reads = {}
    for offset, address in ((32, BLOCK_COUNT), (33, BLOCK_COUNT), (32, TAP), (33, TAP + 1), (32, STATUS),
                            (33, STATUS), (35, ESTIMATE), (36, ESTIMATE), (36, SLOPE), (37, SLOPE),
                            (23, HIST_PTR), (24, HIST_PTR), (34, TAP + 6), (31, BLOCK_COUNT)):
        base = run.block(spectrum())
        run.idle(20)
        reads[(offset, address)] = run.read(address, at=base + offset, exact=True)
    run.drain()
    require(reads[(33, BLOCK_COUNT)].value == reads[(32, BLOCK_COUNT)].value + 2,
            "config: BLOCK_COUNT does not change between reads at 32 and 33")

    # step counter read around its update
    for delta in (0, 1, 2, 3):
        at = run.cycle + 5
        run.strobe(at)
        run.read(STEP_COUNT, at=at + delta, exact=True)
        run.run(12)
    run.settle()
    return "register sweep, ignored packets, collisions, response backpressure and timed reads"


def case_commit(run):
    old_start, old = pilot_window(40, mu=6)
    new_coefs = [4, 12, 40, 64, 40, 12, 4, 0]
    new_start, new = pilot_window(24, new_coefs, mu=4, kp=2, ki=5)
    channel_old = Channel(run.rng, 40, PILOT_COEFS, old_start, quiet=(24,))
    shape = {-2: 0.05, -1: 0.3, 0: 1.0, 1: 0.3, 2: 0.05}

    def spectrum(n):
        tau = 0.5 * math.sin(2 * math.pi * n / 23)
        words = channel_old.block(0.7, 0.6j, tau, rotation(0.04))
        # Second pilot at bin 24, a quarter turn off the first, so the two settings differ in every bin.
        extra = Channel(run.rng, 24, new_coefs, new_start, shape=shape, data_level=0.0, noise_level=0.0)
        more = extra.block(0.6, 0.6, tau, pilot_phase=0.25)
        return [add_beats(a, b) for a, b in zip(words, more)]

    start(run)
    run.program(old)
    run.settle()
    blocks = iter(range(1000))
    for _ in range(3):
        run.block(spectrum(next(blocks)))

    # commit with beat 0, shadow writes spread across the block before
    base = run.tail()
    for _ in range(4):
        run.block(spectrum(next(blocks)))
    run.run_to(base - 8)
    run.program(new, commit=False)
    s = base + 16
    run.commit(at=s, exact=True)
    for delta in (1, 14, 15, 16, 18):
        run.read(CONTROL, at=s + delta, exact=delta > 1)
    run.settle()

    # commit one cycle before beat 0, then shadow writes in the beat-0 cycle with a commit pending
    base = run.tail()
    for _ in range(4):
        run.block(spectrum(next(blocks)))
    run.run_to(base - 15)
    run.program(old, commit=False)
    run.commit(at=base - 1, exact=True)
    s = base + 32
    run.commit(at=s - 4, exact=True)
    run.write(WINDOW_START, new_start, at=s - 1, exact=True)
    run.write(COEF + 3, 40, at=s, exact=True)
    run.write(SLOPE_FACTOR, slope_factor(24), at=s + 1, exact=True)
    run.write(MU_SHIFT, 4, at=s + 2, exact=True)
    run.settle()
    run.run_to(run.tail() - 10)
    run.commit()
    run.settle()

    # two commits in a row, then shadow writes while the first is pending
    base = run.tail()
    for _ in range(5):
        run.block(spectrum(next(blocks)))
    run.run_to(base + 3)
    run.program(old, commit=False)
    run.settle()
    s = base + 32
    run.commit(at=s - 1, exact=True)
    run.commit(at=s, exact=True)
    run.write(KP_SHIFT, 3, at=s + 1, exact=True)
    run.read(CONTROL, at=s + 2, exact=True)
    run.commit(at=s + 5, exact=True)
    run.commit(at=s + 6, exact=True)
    run.write(WINDOW_START, new_start, at=s + 7, exact=True)
    run.settle()

    # commit during a gap, and during a block that is cut short
    run.drain()
    run.program(new, commit=False)
    run.settle()
    base = run.tail()
    run.block(spectrum(next(blocks)))
    run.idle(9)
    run.block(spectrum(next(blocks)))
    run.commit(at=base + 20, exact=True)
    run.run_to(base + 30)
    run.program(old, commit=False)
    run.settle()
    base = run.tail()
    run.block(spectrum(next(blocks)), 9)
    run.block(spectrum(next(blocks)))
    run.block(spectrum(next(blocks)))
    run.commit(at=base + 4, exact=True)
    run.run_to(base + 20)
    run.program(new, commit=False)
    run.settle()
    base = run.tail()
    run.block(spectrum(next(blocks)), 5)
    run.idle(1)
    run.block(spectrum(next(blocks)))
    run.commit(at=base, exact=True)
    run.run_to(base + 3)
    run.write(COEF, 2)
    run.run_to(base + 22)
    base = run.block(spectrum(next(blocks)), 7)
    run.block(spectrum(next(blocks)))
    run.block(spectrum(next(blocks)))
    run.commit(at=base + 3, exact=True)
    run.drain()

    # a commit in every block, at each position from beat 0 to beat 15
    run.program(old)
    run.settle()
    base = run.tail() + 4
    run.idle(4)
    for n in range(17):
        run.block(spectrum(next(blocks)))
    for n in range(16):
        use_new = n % 2 == 0
        at = base + 16 * n + n
        run.write(WINDOW_START, new_start if use_new else old_start, at=at, exact=True)
        run.write(SLOPE_FACTOR, slope_factor(24 if use_new else 40), at=at + 1, exact=True)
        run.write(COEF + 3, 64 if use_new else 20, at=at + 2, exact=True)
        run.commit(at=at + 3, exact=True)
    run.drain()

    # commit with no traffic, read back while pending
    run.program(old)
    pending = run.read(CONTROL)
    run.settle()
    run.run(30)
    base = run.block(spectrum(next(blocks)))
    after = run.read(CONTROL, at=base + 1, exact=True)
    run.block(spectrum(next(blocks)))
    run.drain()
    require(pending.value == 1 and after.value == 0, f"commit: pending flag {pending} {after}")
    return "commits and shadow writes at and around beat 0, in gaps and in cut-short blocks"


def add_beats(first, second):
    word = 0
    for field in range(64):
        a = signed(first >> (10 * field), 10)
        b = signed(second >> (10 * field), 10)
        word |= (max(-512, min(511, a + b)) & 0x3FF) << (10 * field)
    return word


def case_pilot_edges(run):
    start(run)
    cases = [
        (0, 0, [64, 20, 0, 0, 0, 0, 0, 0], {0: 1.0, 1: 0.3}),
        (0, 3, [0, 6, 20, 64, 20, 6, 0, 0], None),
        (12, 14, [-8, 30, 127, 30, -8, 0, 0, 0], None),
        (123, 127, [0, 10, -30, 64, 100, 64, -30, 10], {0: 1.0, -1: 0.5, 1: 0.5}),
        (127, 128, [-128, 127, -60, 60, 0, 1, -1, 0], {-1: 0.3, 0: 1.0, 1: 0.3}),
        (128, 130, [5, 25, 64, 25, 5, -5, 0, 0], None),
        (248, 252, [0, 0, 0, 32, 64, 32, 0, 0], None),
        (250, 254, [16, 16, 16, 16, 64, 64, 16, 16], {-1: 0.4, 0: 1.0, 1: 0.4, 2: 0.2}),
        (255, 0, [0, 64, 20, 0, 0, 0, 0, 0], {0: 1.0, 1: 0.3}),
        (255, 255, [64, 20, 0, 0, 0, 0, 0, -20], {-1: 0.3, 0: 1.0, 1: 0.3}),
    ]
    for window_start, pilot_bin, coefs, shape in cases:
        channel = Channel(run.rng, pilot_bin, coefs, window_start, shape=shape)
        run.program(window_settings(window_start, coefs, slope_factor(pilot_bin), mu=5))
        run.settle()
        for n in range(5):
            tone = 0.7 * complex(math.cos(0.4 * n), math.sin(0.4 * n))
            tau = 0.4 * math.sin(n)
            run.block(channel.block(tone, 0.5 + 0.2j * n, tau, rotation(0.02 * n)))
        run.idle(3)
        run.block(channel.block(0.3, -0.6, 0.1))
        for address in (ESTIMATE, SLOPE, TAP, TAP + 1, TAP + 2):
            run.read(address)
        run.settle()
    run.drain()
    return "pilot windows at the bin edges, wrapping from beat 15 to beat 0, with back-to-back blocks"


def case_saturation(run):
    coefs = [127, 127, 127, 127, 127, 127, 127, 127]
    channel = Channel(run.rng, 60, coefs, 58, shape={o: 1.0 for o in range(-2, 6)}, data_level=0.2)
    start(run)
    before = run.read(STATUS)
    run.program(window_settings(58, coefs, slope_factor(60), mu=0))
    run.settle()

    during = []
    for n in range(12):
        tone = 6.0 * complex(math.cos(0.9 * n), math.sin(0.9 * n))
        base = run.block(channel.block(tone, 2.0 - 4.0j, 0.1 * n))
        during.append(run.read(STATUS, at=base + 36, exact=True))
        run.read(TAP + n % 8, at=base + 42, exact=True)
    run.idle(10)
    for n in range(6):
        run.block(channel.block(-10.0 + 10.0j, 10.0 - 10.0j, 0.0))
    run.drain()
    taps = read_taps(run)

    # moderate tones with the smallest step, then silence
    run.program(window_settings(58, [-128, 0, 0, 0, 0, 0, 0, 127], slope_factor(60), mu=0))
    run.settle()
    for n in range(6):
        run.block(channel.block(0.2, 0.1j, 0.0))
    run.drain()
    run.program(window_settings(58, [0] * 8, slope_factor(60), mu=8))
    run.settle()
    after = []
    for n in range(4):
        base = run.block(channel.block(0.5, 0.5, 0.0))
        after.append(run.read(STATUS, at=base + 36, exact=True))
    run.drain()
    final = run.read_now(STATUS)

    # estimate and slope past their range, full-scale bins through the rotator
    run.reset(run.cycle + 2, 3)
    run.run(8)
    channel = Channel(run.rng, 60, PILOT_COEFS, 57, data_level=1.0, noise_level=0.02)
    run.program(pilot_window(60, mu=15)[1])
    run.settle()
    estimates_before = len(run.estimates)
    slopes = []
    turns = 0.0
    for n in range(72):
        turns += 0.42 if n < 24 else -0.42
        tone = 0.8 * complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
        base = run.block(channel.block(tone, tone, 0.0))
        if n % 4 == 3:
            slopes.append(run.read(SLOPE, at=base + 43, exact=True))
    run.drain()
    estimates = [value for _, value in run.estimates[estimates_before:]]
    slope_values = {signed(read.value, 16) for read in slopes}

    require(before.value == 0, f"saturation: STATUS before {before}")
    require(max(estimates) == 32767 and min(estimates) == -32768, "saturation: estimate never clipped")
    require(32767 in slope_values and -32768 in slope_values, f"saturation: slope never clipped {slope_values}")
    require(any(read.value & 1 for read in during), f"saturation: flag never set {during}")
    require(any(abs(tap.real) > 3.99 or abs(tap.imag) > 3.99 for tap in taps), f"saturation: taps {taps}")
    require(after[-1].value & 1 == 0 and final & 1 == 0, f"saturation: flag stays set {after} {final}")
    return "tap, tone, estimate, slope and output saturation, STATUS before, during and after"


def case_steps(run):
    channel = Channel(run.rng, 90, PILOT_COEFS, 87)
    start(run)
    run.strobe(1, 4, 5)
    run.program(pilot_window(90, mu=6)[1])
    run.settle()

    def spectrum():
        return channel.block(0.6, 0.6, 0.2 * run.rng.standard_normal())

    count = 0

    # strobe before the first block, then one at every beat position
    run.strobe(run.cycle + 2)
    count += 1
    run.run(6)
    status = []
    for beat in range(16):
        base = run.block(spectrum())
        run.strobe(base + beat)
        count += 1
        status.append(run.read(STATUS, at=base + 38, exact=True))
        run.read(STEP_COUNT, at=base + 40, exact=True)
    run.block(spectrum())
    run.block(spectrum())
    run.drain()
    require(run.read_now(STEP_COUNT) == count, f"steps: STEP_COUNT after beat positions, expected {count}")
    require(all(read.value & 2 for read in status), f"steps: own flags {status}")
    require(all(read.value & 4 for read in status[1:]) and not status[0].value & 4,
            f"steps: previous flags {status}")

    # strobes in gaps, on beat 0 and beat 15, in cut-short blocks
    base = run.block(spectrum())
    run.idle(6)
    run.strobe(base + 18)
    run.block(spectrum())
    run.block(spectrum())
    run.strobe(base + 22 + 16)
    run.block(spectrum(), 7)
    run.strobe(base + 22 + 32 + 3)
    run.block(spectrum())
    run.block(spectrum(), 5)
    run.idle(1)
    run.strobe(base + 22 + 32 + 7 + 16 + 5)
    run.block(spectrum())
    run.block(spectrum())
    run.strobe(base + 22 + 32 + 7 + 16 + 6 + 16 + 15)
    run.block(spectrum())
    count += 5
    for block_start in sorted(run.block_starts)[-8:]:
        if block_start + 38 >= run.cycle:
            run.read(STATUS, at=block_start + 38, exact=True)
    run.drain()
    require(run.read_now(STEP_COUNT) == count, "steps: STEP_COUNT after gaps and cuts")

    # consecutive strobes across a block boundary, and a strobe every cycle for a while
    base = run.block(spectrum())
    run.block(spectrum())
    run.block(spectrum())
    run.block(spectrum())
    run.strobe(base + 14, base + 15, base + 16, base + 17)
    run.strobe(*range(base + 40, base + 60))
    count += 24
    for block_start in (base, base + 16, base + 32, base + 48):
        run.read(STATUS, at=block_start + 38, exact=True)
        run.read(STEP_COUNT, at=block_start + 40, exact=True)
    run.block(spectrum())
    run.drain()
    require(run.read_now(STEP_COUNT) == count, "steps: STEP_COUNT after consecutive strobes")

    # a strobe in the cycle of beat 15 of a block that then stops, strobes around a reset
    base = run.block(spectrum())
    run.strobe(base + 15)
    run.idle(4)
    run.block(spectrum())
    run.read(STATUS, at=base + 20 + 38, exact=True)
    run.drain()
    first = run.cycle + 2
    run.reset(first, 2)
    run.strobe(first, first + 1, first + 2, first + 3, first + 4)
    run.run(10)
    require(run.read_now(STEP_COUNT) == 1, "steps: strobes in reset counted")
    return "phase-step strobes at every beat, in gaps, cut-short blocks, on block edges and in a row"


def case_unequal(run):
    coefs = [0, 0, 64, 64, 0, 0, 0, 0]
    channel = Channel(run.rng, 51, coefs, 49, shape={0: 0.5, 1: 0.5}, data_level=0.25, noise_level=0.0)
    start(run)
    run.program(window_settings(49, coefs, slope_factor(51), mu=5))
    run.settle()

    blocks = 72
    for n in range(blocks):
        run.block(channel.block(1.0, 0.5j, 0.0))
    for n in range(blocks // 8):
        run.run(16 * 8 - 12)
        run.read(TAP + 6)
        run.read(TAP + 7)
    run.drain()

    pointer = run.read_now(HIST_PTR)
    require(pointer == blocks % 64, f"unequal: HIST_PTR {pointer}")
    taps = read_taps(run)
    early = [read_history(run, word) for word in (8, 40)]
    late = [read_history(run, (pointer - 1 - j) % 64) for j in range(4)]
    for x, y in late:
        require(abs(abs(x) - 1) < 0.03 and abs(abs(y) - 1) < 0.03, f"unequal: |x'| {abs(x)} |y'| {abs(y)}")
    require(abs(early[0][1]) < 0.9, f"unequal: |y'| {abs(early[0][1])} already near 1 in block 8")
    require(abs(early[1][1]) > abs(early[0][1]) + 0.1, f"unequal: |y'| in block 40 {abs(early[1][1])}")
    run.note = (f"|y'| {abs(early[0][1]):.3f} in block 8, {abs(early[1][1]):.3f} in block 40, "
                f"{abs(late[0][1]):.3f} at the end, "
                f"hyx {taps[2]:.3f} hyy {taps[3]:.3f}")
    return "tx = 1 and ty = 0.5j, y' converges to unit modulus"


def case_lane_slip(run):
    channel = Channel(run.rng, 64, PILOT_COEFS, 61, data_level=0.2)
    start(run)
    run.program(pilot_window(64, mu=15)[1])
    run.settle()

    profile = [(1.0, 0.0)] * 10 + [(0.15, 0.0)] * 4 + [(0.15, 0.4)] * 6 + [(0.15, 0.8)] * 6 + [(1.0, 0.0)] * 24
    for amplitude, turns in profile:
        tone = amplitude * complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
        run.block(channel.block(tone, 1.0, 0.0))
    run.drain()

    values = [value for _, value in run.estimates]
    require(len(values) == len(profile), f"lane_slip: {len(values)} estimates")
    require(max(abs(v) for v in values[20:26]) > 300, "lane_slip: estimate did not move with the slip")
    require(all(abs(v) < 40 for v in values[-8:]), f"lane_slip: estimate does not return to 0: {values[-8:]}")
    run.note = f"largest estimate {max(abs(v) for v in values)}, last {values[-1]}"
    return "pilot at bin 64, x tone fades and slips by 0.8 turn, y stays, estimate returns to 0"


def case_jitter(run):
    pilot = 32
    channel = Channel(run.rng, pilot, PILOT_COEFS, pilot - 3, data_level=0.25)
    start(run)
    run.program(pilot_window(pilot, mu=5)[1])
    run.settle()

    blocks = 120
    taus = []
    starts = []
    for n in range(blocks):
        tau = 0.0 if n < 30 else 1.5
        if n >= 60:
            tau += 0.75 * math.sin(2 * math.pi * (n - 60) / 40)
        taus.append(tau)
        angle = 0.02 + 0.04 * n / blocks
        starts.append(run.block(channel.block(0.7, 0.7, tau, rotation(angle))))
    for n in range(blocks // 10):
        run.run(16 * 10 - 5)
        run.read(SLOPE)
    run.drain()

    require(len(run.estimates) == blocks, f"jitter: {len(run.estimates)} estimates")
    worst = 0.0
    for n, (_, value) in enumerate(run.estimates):
        if 12 <= n < 30 or 45 <= n:
            expected = -pilot * taus[n] / 256
            error = value / 4096 - expected
            worst = max(worst, abs(error))
    require(worst < 0.02, f"jitter: estimate off the timing by {worst:.4f} turn")
    run.note = f"largest tracking error {worst:.4f} turn of the pilot"
    return "timing step and sinusoidal jitter on both polarizations with a slow rotation"


# REVIEW RUN
def history_word(demixed):
    word = 0
    for j, value in enumerate(demixed):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def word_parts(word):
    return [(word >> (16 * j)) & 0xFFFF for j in range(4)]


# Setting groups changed by the commit, and the stage whose result each one changes
REVIEW_GROUPS = (
    ("window", ("start", "coefs"), "history"),
    ("MU_SHIFT", ("mu",), "taps"),
    ("KP_SHIFT", ("kp",), "lanes"),
    ("KI_SHIFT", ("ki",), "lanes"),
    ("SLOPE_FACTOR", ("factor",), "slope"),
)
REVIEW_OLD = {"start": 37, "coefs": (0, 6, 20, 64, 20, 6, 0, 0), "mu": 6, "kp": 1, "ki": 4,
              "factor": slope_factor(40)}
REVIEW_NEW = {"start": 21, "coefs": (4, 12, 40, 64, 40, 12, 4, 0), "mu": 4, "kp": 2, "ki": 5,
              "factor": slope_factor(24)}


def review_writes(values):
    writes = [(COEF + i, coef & 0xFF) for i, coef in enumerate(values["coefs"])]
    writes += [(MU_SHIFT, values["mu"]), (KP_SHIFT, values["kp"]), (KI_SHIFT, values["ki"]),
               (SLOPE_FACTOR, values["factor"] & 0xFFFF)]
    return writes + [(WINDOW_START, values["start"])]


def block_stages(taps, lanes, words, values):
    settings = Settings(values["coefs"], values["mu"], values["kp"], values["ki"], values["factor"])
    core = BlockEstimator()
    core.taps = taps
    core.lanes = lanes
    tone = window_tone(settings.coefs, window_bins(values["start"], words))
    front = core.demix_step(tone, settings)
    back = core.lane_step(front, settings)
    return {"history": history_word(front["demixed"]), "taps": front["taps"], "lanes": back["lanes"],
            "estimate": back["estimate"], "slope": back["slope"], "front": front, "back": back}


def model_stages(run, start, entry):
    states = run.states
    require(states[start + 25]["hist_ptr"] == entry, f"review: block at {start} does not write entry {entry}")
    return {"history": states[start + 26]["history"][entry], "taps": states[start + 35]["taps"],
            "lanes": states[start + 36]["lanes"], "estimate": states[start + 38]["estimate"],
            "slope": states[start + 39]["slope"]}


def prove_stages(run, start, entry, words, used, other, label):
    """The model's results for one block match the settings it should use, and each group of the other
    settings would have changed its stage."""
    states = run.states
    taps, lanes = states[start + 21]["taps"], states[start + 32]["lanes"]
    expected = block_stages(taps, lanes, words, used)
    actual = model_stages(run, start, entry)
    for stage, value in actual.items():
        require(value == expected[stage], f"review: {label} {stage} is not from its own settings")
    for group, fields, stage in REVIEW_GROUPS:
        mixed = dict(used)
        mixed.update({field: other[field] for field in fields})
        if stage == "lanes":
            front = expected["front"]
            result = lane_update(lanes, front["phase_x"], front["phase_y"], front["power_x"], front["power_y"],
                                 mixed["kp"], mixed["ki"])
        elif stage == "slope":
            result = slope_of(expected["back"]["combined"], mixed["factor"])
        else:
            result = block_stages(taps, lanes, words, mixed)[stage]
        require(result != expected[stage], f"review: {group} does not change the {stage} of {label}")
    return actual


def review_spectrum(run):
    channel = Channel(run.rng, 40, REVIEW_OLD["coefs"], REVIEW_OLD["start"], quiet=(24,))
    shape = {-2: 0.05, -1: 0.3, 0: 1.0, 1: 0.3, 2: 0.05}
    second = Channel(run.rng, 24, REVIEW_NEW["coefs"], REVIEW_NEW["start"], shape=shape, data_level=0.0,
                     noise_level=0.0)

    # Pilots at bins 40 and 24 a quarter turn apart, so the old and the new window see different tones.
    def spectrum(n):
        tau = 0.4 * math.sin(2 * math.pi * n / 5)
        words = channel.block(0.7, 0.6j, tau, rotation(0.04))
        more = second.block(0.6, 0.6, tau, pilot_phase=0.25)
        return [add_beats(a, b) for a, b in zip(words, more)]

    return spectrum


# REVIEW PART 1, R17: SETTINGS CHANGED BETWEEN BACK-TO-BACK BLOCKS N AND N+1
def review_settings(run, commit):
    spectrum = review_spectrum(run)
    start(run)
    for address, value in review_writes(REVIEW_OLD):
        run.write(address, value)
    run.commit()
    run.settle()

    # blocks 0 to 3 bring the taps and loop away from reset, block 4 is n
    n = 4
    spectra = [spectrum(index) for index in range(7)]
    starts = [run.block(words) for words in spectra]
    run.run_to(starts[n] + 1)
    for offset, (address, value) in enumerate(review_writes(REVIEW_NEW)):
        run.write(address, value, at=starts[n] + 1 + offset, exact=True)
    commit_at = starts[n] + 14
    if commit:
        run.commit(at=commit_at, exact=True)

    # taps and slope after the updates of blocks n and n+1
    reads = {}
    for block in (n, n + 1):
        reads["taps", block] = [run.read(TAP + j, at=starts[block] + 33) for j in range(8)]
        reads["slope", block] = [run.read(SLOPE)]
    run.drain()
    for block in (n, n + 1):
        taken = [read.taken - starts[block] for read in reads["taps", block] + reads["slope", block]]
        require(taken[0] >= 33 and taken[7] <= 48 and taken[8] <= 52, f"review: tap reads of block {block} {taken}")

    # history words of blocks n to n+2, read in order with no block in flight
    for block in (n, n + 1, n + 2):
        run.write(HIST_ADDR, block)
        reads["history", block] = [run.read(HIST_DATA + j) for j in range(4)]
    run.settle()
    return {"n": n, "starts": starts, "spectra": spectra, "reads": reads, "commit_at": commit_at}


def check_settings(run, twin, part, twin_part):
    n, starts, spectra = part["n"], part["starts"], part["spectra"]
    first, second, third = starts[n], starts[n + 1], starts[n + 2]
    latency = run.model.latency
    end = run.cycle
    require(twin.cycle == end, "review: the run without the commit has another length")

    # same stimulus but the commit
    for c in range(end):
        if c != part["commit_at"]:
            require(run.trace[c][0] == twin.trace[c][0], f"review: inputs differ in cycle {c}")
    require(twin.trace[part["commit_at"]][0]["cfg_in_valid"] == 0, "review: the run without the commit commits")

    # stage by stage, block n on the old settings and block n+1 on the new
    old = prove_stages(run, first, n, spectra[n], REVIEW_OLD, REVIEW_NEW, "block n")
    new = prove_stages(run, second, n + 1, spectra[n + 1], REVIEW_NEW, REVIEW_OLD, "block n+1")
    for stage in old:
        require(old[stage] == model_stages(twin, first, n)[stage],
                f"review: {stage} of block n differs from the run without the commit")
        require(new[stage] != model_stages(twin, second, n + 1)[stage],
                f"review: {stage} of block n+1 equals the run without the commit")
    for c in range(second + 26):
        require(run.states[c] == twin.states[c], f"review: estimator state differs in cycle {c}, before block n+1")

    # The demixer of block n+2 is the first to use the taps of block n+1, so MU_SHIFT reaches the data there.
    states = run.states
    slow = dict(REVIEW_NEW, mu=REVIEW_OLD["mu"])
    taps = block_stages(states[second + 21]["taps"], states[second + 32]["lanes"], spectra[n + 1], slow)["taps"]
    lanes = states[third + 32]["lanes"]
    expected = block_stages(states[third + 21]["taps"], lanes, spectra[n + 2], REVIEW_NEW)["history"]
    require(model_stages(run, third, n + 2)["history"] == expected, "review: block n+2 history is not its own")
    require(block_stages(taps, lanes, spectra[n + 2], REVIEW_NEW)["history"] != expected,
            "review: MU_SHIFT of block n+1 does not reach the history word of block n+2")

    # pins: every output equal until block n+1's own effects reach them
    for c in range(end):
        mine, theirs = run.trace[c][1], twin.trace[c][1]
        for signal in ("out_valid", "out_sob", "cfg_in_ready", "cfg_out_valid"):
            require(mine[signal] == theirs[signal], f"review: {signal} differs in cycle {c}")
        if c < second + latency:
            require(mine["out_data"] == theirs["out_data"], f"review: out_data differs in cycle {c}")
        if c < second + 40:
            require(mine["tr_estimate"] == theirs["tr_estimate"], f"review: tr_estimate differs in cycle {c}")
    require(run.trace[second + 40][1]["tr_estimate_valid"]
            and run.trace[second + 40][1]["tr_estimate"] != twin.trace[second + 40][1]["tr_estimate"],
            "review: estimate of block n+1 equals the run without the commit")

    moved = sum(run.trace[c][1]["out_data"] != twin.trace[c][1]["out_data"]
                for c in range(second + latency, second + latency + 16))
    require(moved == 16, f"review: only {moved} beats of block n+1 differ from the run without the commit")

    # register reads, equal for block n and different for block n+1
    mine, theirs = part["reads"], twin_part["reads"]
    for key in mine:
        values = [read.value for read in mine[key]]
        others = [read.value for read in theirs[key]]
        if key[1] == n:
            require(values == others, f"review: {key} reads {values} without the commit {others}")
        else:
            require(values != others, f"review: {key} reads the same without the commit")
    return moved


# REVIEW PART 2, R18: A READ IN EVERY CYCLE AGAINST A STALLED RESPONSE QUEUE
QUEUE_ADDRESSES = (STATUS, ID, TAP, MU_SHIFT, WINDOW_START, BLOCK_COUNT, CONTROL, ESTIMATE, TAP + 7, KI_SHIFT,
                   SLOPE_FACTOR, HIST_PTR, STEP_COUNT, SLOPE, COEF + 2, CUT_COUNT)


def review_queue(run, spectrum):
    first = run.cycle
    held = 20
    run.hold_ready_low(first, held + 100)
    for cycle in range(first + held, first + held + 100, 2):
        run.ready_low.discard(cycle)
    reads = [run.read(QUEUE_ADDRESSES[index % len(QUEUE_ADDRESSES)]) for index in range(40)]
    run.idle(8)
    for index in range(4):
        run.block(spectrum(10 + index))
    run.drain()
    return first, held, reads


def check_queue(run, first, held, reads):
    pending = deque()
    stalls = [0, 0]
    answered = 0
    last_taken = max(read.taken for read in reads)
    for c in range(first, run.cycle):
        inputs, out = run.trace[c]
        require(out["cfg_in_ready"] == int(len(pending) < 4),
                f"review: cfg_in_ready {out['cfg_in_ready']} with {len(pending)} reads held in cycle {c}")
        if c <= last_taken:
            require(inputs["cfg_in_valid"] and inputs["cfg_in_data"] >> 28 == READ, f"review: no read in cycle {c}")
        if out["cfg_out_valid"]:
            require(pending, f"review: response in cycle {c} with no read held")
            taken, address = pending[0]
            require(c >= taken + 6 and out["cfg_out_data"] >> 16 == 0x2000 | address,
                    f"review: response {out['cfg_out_data']:08x} in cycle {c} out of order")
            if inputs["cfg_out_ready"]:
                pending.popleft()
                answered += 1
        if inputs["cfg_in_valid"] and out["cfg_in_ready"]:
            pending.append((c, (inputs["cfg_in_data"] >> 16) & 0xFF))
        elif inputs["cfg_in_valid"]:
            stalls[c >= first + held] += 1
    require(not pending and answered == len(reads), f"review: {answered} responses to {len(reads)} reads")
    require(all(stalls), f"review: queue never full while held and while toggling {stalls}")

    values = {}
    for read in reads:
        values.setdefault(read.address, set()).add(read.value)
    expected = {ID: 0x0A01, WINDOW_START: REVIEW_NEW["start"], MU_SHIFT: REVIEW_NEW["mu"],
                KI_SHIFT: REVIEW_NEW["ki"], CONTROL: 0}
    for address, value in expected.items():
        require(values[address] == {value}, f"review: register {address:02x} reads {values[address]}")
    require(len(values[BLOCK_COUNT]) > 1, "review: no block update while the queue was busy")
    return stalls


# REVIEW PART 3, R19: HISTORY PARTS FROM THE HOLDING REGISTER
def review_history(run, spectrum):
    states = run.states
    before = word_parts(states[-1]["hold"])
    run.reset(run.cycle + 2, 3)
    run.run(8)
    cleared = run.read(HIST_DATA + 1)
    pointer = [run.read(HIST_PTR), run.read(HIST_ADDR)]
    for address, value in review_writes(REVIEW_NEW):
        run.write(address, value)
    run.commit()
    run.settle()
    require([read.value for read in pointer] == [0, 0], f"review: HIST_PTR and HIST_ADDR after reset {pointer}")
    memory = word_parts(states[cleared.taken + 3]["history"][0])
    require(cleared.value == 0 and before[1] != 0 and memory[1] != 0,
            f"review: HIST_DATA1 after reset {cleared}, held before {before}, entry 0 {memory}")

    # entry 0 rewritten between HIST_DATA0 and the later parts, then entry 1 read on its write edge
    rewritten = run.block(spectrum(20))
    forwarded = run.block(spectrum(21))
    split = [run.read(HIST_DATA + part, at=rewritten + offset, exact=True)
             for part, offset in ((0, 20), (1, 21), (2, 23), (3, 30))]
    run.write(HIST_ADDR, 1, at=rewritten + 31, exact=True)
    met = [run.read(HIST_DATA + part, at=forwarded + offset, exact=True)
           for part, offset in ((0, 23), (2, 24), (1, 25), (3, 26))]

    # HIST_ADDR moved away after HIST_DATA0
    run.write(HIST_ADDR, 0)
    moved = [run.read(HIST_DATA + 3), run.read(HIST_DATA + 1)]

    # entries 2 and 3 written under a packet to HIST_DATA0 that is not a read
    # A write (entry 2) and an ignored opcode (entry 3) are taken in the cycle in which a read would meet the
    # history write. Idle cycles drive address 0, so only such a packet leaves HIST_DATA0 in the request register.
    kept = []
    for entry, word in ((2, packet(WRITE, HIST_DATA, 0xFFFF)), (3, packet(3, HIST_DATA))):
        start = run.block(spectrum(20 + entry))
        run.write(HIST_ADDR, entry, at=start + 18, exact=True)
        reads = [run.read(HIST_DATA, at=start + 19, exact=True)]
        run.send(word, at=start + 23, exact=True)
        reads += [run.read(HIST_DATA + part, at=start + 23 + part, exact=True) for part in (1, 2, 3)]
        kept.append((entry, start, reads))
    run.drain()

    require(states[rewritten + 25]["hist_ptr"] == 0 and states[forwarded + 25]["hist_ptr"] == 1,
            "review: blocks do not write entries 0 and 1")
    old = word_parts(states[rewritten + 25]["history"][0])
    new = word_parts(states[rewritten + 26]["history"][0])
    require([read.value for read in split] == old, f"review: split read {split}, held word {old}")
    require(old[2] != new[2] and old[3] != new[3], f"review: entry 0 not rewritten under the read {old} {new}")
    require(states[rewritten + 30]["hold"] != states[rewritten + 30]["history"][0],
            "review: held word equals the memory word")

    before = word_parts(states[forwarded + 25]["history"][1])
    after = word_parts(states[forwarded + 26]["history"][1])
    require([read.value for read in met] == [after[0], after[2], after[1], after[3]],
            f"review: read on the write edge {met}, new word {after}")
    require(all(a != b for a, b in zip(before, after)) and after[1] != after[2],
            f"review: entry 1 words {before} {after} do not tell the parts apart")
    require([read.value for read in moved] == [after[3], after[1]] and new[3] != after[3] and new[1] != after[1],
            f"review: parts after HIST_ADDR moved {moved}")

    for entry, start, reads in kept:
        require(states[start + 25]["hist_ptr"] == entry, f"review: block at {start} does not write entry {entry}")
        old = word_parts(states[start + 25]["history"][entry])
        new = word_parts(states[start + 26]["history"][entry])
        require([read.value for read in reads] == old, f"review: entry {entry} reads {reads}, held word {old}")
        require(states[start + 26]["hold"] == states[start + 25]["history"][entry],
                f"review: holding register changed without a HIST_DATA0 read at entry {entry}")
        require(all(a != b for a, b in zip(old[1:], new[1:])),
                f"review: held word of entry {entry} {old} does not differ from the new word {new}")


def case_review(run):
    twin = Run(run.name, run.seed, run.stepping)
    run.states = []
    twin.states = []
    part = review_settings(run, commit=True)
    twin_part = review_settings(twin, commit=False)
    moved = check_settings(run, twin, part, twin_part)

    second = run.cycle
    spectrum = review_spectrum(run)
    stalls = check_queue(run, *review_queue(run, spectrum))

    third = run.cycle
    review_history(run, spectrum)
    run.note = (f"parts from cycles 0, {second} and {third}, block n at {part['starts'][part['n']]}, "
                f"{moved} beats of block n+1 moved, {stalls[0]} and {stalls[1]} cycles with the queue full")
    return "settings changed between back-to-back blocks, a full response queue, history holding register"


# B-STEP PARTS
# Steps and saturation run on with a part of their own in the B-step, so its list keeps twelve runs.
COMPARED = ("out_valid", "out_sob", "out_data", "cfg_in_ready", "cfg_out_valid", "cfg_out_data",
            "tr_estimate_valid", "tr_estimate")


def astep_differences(run):
    """Compared cycles, per output, in which the A-step model drives another value on the same inputs."""
    model = PjcTop(phase_width=phase_width(), step="a")
    cycles = {}
    for c, (inputs, out) in enumerate(run.trace):
        known = model.known
        other = model.cycle(dict(inputs))
        if known:
            for signal in COMPARED:
                if other[signal] != out[signal]:
                    cycles.setdefault(signal, []).append(c)
    return cycles


def stream_blocks(run, first):
    """Blocks at the input pins from cycle first on, as [start, beats, end], where end is complete, beat 0 or
    idle. Every strobe is placed as (cycle, block or None, kind of the cycle)."""
    blocks = []
    current = None
    for c in range(first, run.cycle):
        inputs = run.trace[c][0]
        if inputs["in_valid"] and inputs["in_sob"]:
            if current is not None:
                current[2] = "beat 0"
            current = [c, 1, None]
            blocks.append(current)
        elif inputs["in_valid"] and current is not None:
            current[1] += 1
            if current[1] == 16:
                current[2] = "complete"
                current = None
        elif current is not None:
            current[2] = "idle"
            current = None
    places = []
    for c in sorted(cycle for cycle in run.strobes if first <= cycle < run.cycle):
        owner = next((block for block in blocks if block[0] <= c < block[0] + block[1]), None)
        kind = "beat" if owner is not None else "stray" if run.trace[c][0]["in_valid"] else "idle"
        places.append((c, owner, kind))
    return blocks, places


class Stream:
    """Blocks of one part, each complete block with its words, settings and expected freeze."""

    def __init__(self, run, spectrum, values):
        self.run = run
        self.spectrum = spectrum
        self.values = dict(values)
        self.entries = []
        self.timed = []

    def complete(self, frozen, strobe=None, **options):
        words = self.spectrum(**options)
        start = self.run.block(words)
        if strobe is not None:
            self.run.strobe(start + strobe)
        self.entries.append(dict(options, start=start, words=words, frozen=frozen, values=dict(self.values)))
        return start

    def cut(self, length, strobe=None):
        start = self.run.block(self.spectrum(), length)
        if strobe is not None:
            self.run.strobe(start + strobe)
        return start

    def at(self, cycle, address, value=None):
        self.timed.append((cycle, len(self.timed), address, value))

    def send(self):
        reads = {}
        for cycle, _, address, value in sorted(self.timed):
            if value is None:
                reads[cycle] = self.run.read(address, at=cycle, exact=True)
            else:
                self.run.write(address, value, at=cycle, exact=True)
        self.timed = []
        return reads

    def check(self):
        """Every complete block against its own update from the same taps and lanes, which is the A-step result."""
        run = self.run
        states = run.states
        for entry in self.entries:
            s = entry["start"]
            taps_in, lanes_in = states[s + 21]["taps"], states[s + 32]["lanes"]
            free = block_stages(taps_in, lanes_in, entry["words"], entry["values"])
            taps, lanes = states[s + 35]["taps"], states[s + 36]["lanes"]
            estimate, slope = states[s + 38]["estimate"], states[s + 39]["slope"]
            pins = run.trace[s + 40][1]
            entry.update(free=free, taps_in=taps_in, lanes_in=lanes_in, taps=taps, estimate=estimate, slope=slope)
            label = f"{run.name}: block at {s}"

            require(pins["tr_estimate_valid"] and pins["tr_estimate"] == estimate & 0xFFFF,
                    f"{label} has no tr_estimate strobe in cycle {s + 40}")
            require(states[s + 35]["block_count"] == (states[s + 34]["block_count"] + 1) & 0xFFFF,
                    f"{label} is not counted")
            require(states[s + 26]["history"][states[s + 25]["hist_ptr"]] == free["history"],
                    f"{label} writes no history word of its own tones")
            require(states[s + 35]["status"] & 1 == int(free["front"]["saturated"]),
                    f"{label} status does not keep the saturation flag of its update")
            require(taps_in == states[s + 34]["taps"] and lanes_in == states[s + 35]["lanes"],
                    f"{label} sees another commit between its demixer and its own commit")

            if entry["frozen"]:
                combined = combined_estimate(lanes_in)
                require(taps == taps_in and lanes == lanes_in, f"{label} changes the taps or lanes while frozen")
                require(free["taps"] != taps_in and free["lanes"] != lanes_in,
                        f"{label} would leave the taps or lanes unchanged without the freeze")
                require(estimate == estimate_output(combined)
                        and slope == slope_of(combined, entry["values"]["factor"]),
                        f"{label} estimate or slope is not formed from the lanes as they were")
                require(not (states[s + 35]["sticky"] and not states[s + 34]["sticky"]),
                        f"{label} sets the sticky bit while frozen")
            else:
                require(taps == free["taps"] and lanes == free["lanes"] and estimate == free["estimate"]
                        and slope == free["slope"], f"{label} is not updated from its own tones")
                require(taps != taps_in and lanes != lanes_in or not entry.get("saturating", True),
                        f"{label} leaves the taps or lanes unchanged")
                if free["front"]["saturated"]:
                    require(states[s + 35]["sticky"], f"{label} saturates and does not set the sticky bit")
        return self.entries


# B-STEP PART OF STEPS: THE BLOCK OF A STROBE AND THE NEXT ONE ARE FROZEN
FREEZE_VALUES = {"start": 87, "coefs": tuple(PILOT_COEFS), "mu": 5, "kp": 1, "ki": 4, "factor": slope_factor(90)}
FREEZE_READS = ((33, TAP), (34, TAP + 3), (35, TAP + 4), (36, TAP + 6), (40, STATUS), (41, ESTIMATE), (42, SLOPE))


def bstep_freeze(run):
    channel = Channel(run.rng, 90, PILOT_COEFS, 87)

    def spectrum():
        return channel.block(0.6, 0.5 + 0.2j, 0.25 * run.rng.standard_normal(), rotation(0.03))

    stream = Stream(run, spectrum, FREEZE_VALUES)
    for address, value in review_writes(FREEZE_VALUES):
        run.write(address, value)
    run.commit()
    run.settle()
    first = run.cycle

    # The strobe after the reset at the end of the A-step part belongs to the first block here.
    stream.complete(True)
    stream.complete(True)
    stream.complete(False)

    # a strobe at every beat position, and a new SLOPE_FACTOR from the second frozen block of beat 7
    changed = None
    for beat in range(16):
        start = stream.complete(True, strobe=beat)
        if beat == 7:
            stream.at(start + 11, SLOPE_FACTOR, slope_factor(45))
            stream.at(start + 12, CONTROL, 1)
            stream.values["factor"] = slope_factor(45)
            changed = start + 16
        stream.complete(True)
        stream.complete(False)

    # strobes in idle gaps, one in the cycle after beat 15
    run.strobe(run.idle(5) + 3)
    stream.complete(True)
    stream.complete(True)
    stream.complete(False)
    run.strobe(run.idle(2))
    stream.complete(True)
    stream.complete(True)
    stream.complete(False)

    # strobes in blocks cut short by a beat 0 and by an idle cycle, each followed by a complete block
    stream.cut(7, strobe=3)
    stream.complete(True)
    stream.complete(False)
    stream.cut(5, strobe=4)
    run.idle(1)
    stream.complete(True)
    stream.complete(False)

    # strobe in the idle cycle that cuts a block, and on a stray beat
    stream.cut(6)
    run.strobe(run.idle(2))
    stream.complete(True)
    stream.complete(True)
    stream.complete(False)
    stream.cut(10)
    run.idle(1)
    run.strobe(run.stray(spectrum()[:3]) + 1)
    run.idle(2)
    stream.complete(True)
    stream.complete(True)
    stream.complete(False)

    # The previous-block flag reaches back one block only, even when both blocks are cut short.
    stream.cut(4, strobe=1)
    stream.cut(6)
    stream.complete(False)
    stream.complete(False)

    # strobes in two blocks in a row freeze three
    stream.complete(True, strobe=9)
    stream.complete(True, strobe=2)
    stream.complete(True)
    stream.complete(False)

    for entry in stream.entries:
        for offset, address in FREEZE_READS:
            stream.at(entry["start"] + offset, address)
    reads = stream.send()
    run.drain()

    # counters and the history words of the last frozen blocks
    last = stream.entries[-4:]
    blocks = run.read_now(BLOCK_COUNT)
    history = [read_history(run, run.states[entry["start"] + 25]["hist_ptr"]) for entry in last]

    # the situations that the part claims
    entries = stream.check()
    stream_list, places = stream_blocks(run, first)
    kinds = set()
    for c, owner, kind in places:
        if owner is None:
            kinds.add(kind)
        elif owner[2] == "complete":
            kinds.add(("beat", c - owner[0]))
        else:
            kinds.add(("cut by " + owner[2], c - owner[0]))
    require(all(("beat", beat) in kinds for beat in range(16)), f"steps: beat positions {sorted(map(str, kinds))}")
    require({"idle", "stray"} <= kinds and ("cut by beat 0", 3) in kinds and ("cut by idle", 4) in kinds
            and ("cut by beat 0", 1) in kinds, f"steps: strobe places {sorted(map(str, kinds))}")
    require(len([block for block in stream_list if block[2] == "complete"]) == len(entries),
            "steps: complete blocks at the pins differ from the part's list")

    # register reads at the pins
    def values(entry, offsets):
        return [reads[entry["start"] + offset].value for offset in offsets]

    for previous, entry in zip(entries, entries[1:]):
        if entry["frozen"]:
            require(values(entry, (33, 34, 35, 36)) == values(previous, (33, 34, 35, 36))
                    and values(entry, (41,)) == values(previous, (41,)),
                    f"steps: TAP or ESTIMATE reads change over the frozen block at {entry['start']}")
            require(run.trace[entry["start"] + 40][1]["tr_estimate"]
                    == run.trace[previous["start"] + 40][1]["tr_estimate"],
                    f"steps: tr_estimate changes over the frozen block at {entry['start']}")
            require(entry["free"]["estimate"] != entry["estimate"],
                    f"steps: the estimate of the frozen block at {entry['start']} is the A-step one")
        else:
            require(values(entry, (33, 34, 35, 36)) != values(previous, (33, 34, 35, 36)),
                    f"steps: TAP reads do not move after the block at {entry['start']}")
    slope_change = next(index for index, entry in enumerate(entries) if entry["start"] == changed)
    entry, previous = entries[slope_change], entries[slope_change - 1]
    require(entry["frozen"] and values(entry, (42,)) != values(previous, (42,)),
            "steps: SLOPE does not follow the new SLOPE_FACTOR on a frozen block")
    require(blocks == run.states[-1]["block_count"] and [history_word_of(*word) for word in history]
            == [entry["free"]["history"] for entry in last], f"steps: BLOCK_COUNT {blocks} or history words")

    differences = astep_differences(run)
    part = {signal: [c for c in cycles if c >= first] for signal, cycles in differences.items()}
    require(part.get("tr_estimate") and part.get("cfg_out_data") and part.get("out_data"),
            f"steps: the freeze part does not differ from the A-step model {sorted(part)}")
    frozen = sum(entry["frozen"] for entry in entries)
    run.note = (f"freeze part from cycle {first}, {frozen} of {len(entries)} complete blocks frozen, "
                + astep_note(differences))
    return "B-step freeze of the block of a strobe and the next, at every beat, in gaps and after cut-short blocks"


def history_word_of(x, y):
    parts = [x.real, x.imag, y.real, y.imag]
    return history_word([round(value * 4096) for value in parts])


def astep_note(differences):
    if not differences:
        return "equal to the A-step model"
    first = min(cycles[0] for cycles in differences.values())
    counts = ", ".join(f"{signal} {len(cycles)}" for signal, cycles in sorted(differences.items()))
    return f"A-step model differs from cycle {first} ({counts} cycles)"


# B-STEP PART OF SATURATION: STICKY BIT
STICKY_VALUES = {"start": 58, "coefs": (127,) * 8, "mu": 0, "kp": 1, "ki": 4, "factor": slope_factor(60)}


def bstep_sticky(run):
    coefs = STICKY_VALUES["coefs"]
    channel = Channel(run.rng, 60, coefs, 58, shape={o: 1.0 for o in range(-2, 6)}, data_level=0.2,
                      noise_level=0.0)
    turns = [0.0]

    # A quiet block has no pilot and no data in the window, so its tones and its update are exactly 0.
    def spectrum(saturating=True):
        if not saturating:
            return channel.block(0.0, 0.0)
        turns[0] += 0.3
        tone = 2.0 * complex(math.cos(2 * math.pi * turns[0]), math.sin(2 * math.pi * turns[0]))
        return channel.block(tone, 1.5j * tone.conjugate())

    stream = Stream(run, spectrum, STICKY_VALUES)
    run.reset(run.cycle + 2, 3)
    run.run(8)
    for address, value in review_writes(STICKY_VALUES):
        run.write(address, value)
    run.commit()
    run.settle()
    first = run.cycle

    # read one edge before, at and after the edge at which a second saturating update sets the bit again
    collisions = []
    for offset, second in ((32, True), (32, False), (31, True), (33, True)):
        stream.complete(False, saturating=True)
        start = stream.complete(False, saturating=second)
        run.idle(24)
        for delta in (0, 7, 14):
            stream.at(start + offset + delta, STATUS)
        collisions.append((offset, second, start, stream.send()))

    # saturating updates on frozen blocks, then one applied, with a write and alias reads around the read
    frozen = [stream.complete(True, strobe=5), stream.complete(True)]
    applied = stream.complete(False)
    run.idle(30)
    for start in frozen:
        stream.at(start + 36, TAP)
        stream.at(start + 37, TAP + 1)
        stream.at(start + 40, STATUS)
    stream.at(applied + 36, STATUS, 0x00FF)
    for offset, address in ((37, STATUS + 0x40), (38, STATUS + 0x80), (40, STATUS), (48, STATUS)):
        stream.at(applied + offset, address)
    frozen_reads = stream.send()
    run.drain()

    # reset in mid-traffic with the bit set, then the bit set again from the reset state
    held = stream.complete(False)
    stream.complete(False)
    stream.complete(False)
    reset_at = held + 16 * 2 + 6
    run.reset(reset_at, 3)
    run.drain()
    cleared = [run.read(STATUS), run.read(TAP)]
    for address, value in review_writes(STICKY_VALUES):
        run.write(address, value)
    run.commit()
    run.settle()
    quiet = stream.complete(False, saturating=False)
    again = stream.complete(False)
    stream.at(quiet + 40, STATUS)
    stream.at(again + 40, STATUS)
    stream.at(again + 48, STATUS)
    after = stream.send()
    run.drain()

    # the situations that the part claims
    states = run.states
    # The blocks in flight at the reset have no estimate and are checked through the bit alone.
    stream.entries = [entry for entry in stream.entries if not entry["start"] < reset_at < entry["start"] + 41]
    entries = {entry["start"]: entry for entry in stream.check()}
    for start, entry in entries.items():
        require(entry["free"]["front"]["saturated"] == entry.get("saturating", True),
                f"saturation: block at {start} saturates {entry['free']['front']['saturated']}")
    expected = {(32, True): [9, 9, 1], (32, False): [9, 0, 0], (31, True): [9, 9, 1], (33, True): [9, 1, 1]}
    for offset, second, start, reads in collisions:
        values = [reads[start + offset + delta].value for delta in (0, 7, 14)]
        require(values == expected[offset, second],
                f"saturation: STATUS reads {values} at {offset} with a second update {second}")
        moved = entries[start]["taps"] != entries[start]["taps_in"]
        require(states[start + offset + 2]["sticky"] and moved == second,
                f"saturation: the bit is not set ahead of the read, or the update at {start} is not applied")
    offset, second, start, reads = collisions[0]
    require(reads[start + offset].taken + 3 == start + 35, "saturation: the read does not meet the tap commit")

    values = [frozen_reads[start + offset].value for start in frozen for offset in (36, 37, 40)]
    require(values[0:2] == values[3:5] and values[2] == 0b0011 and values[5] == 0b0101,
            f"saturation: frozen blocks read {values}")
    require(all(entries[start]["frozen"] and entries[start]["free"]["front"]["saturated"] for start in frozen)
            and not states[frozen[1] + 36]["sticky"], "saturation: frozen saturating updates")
    values = [frozen_reads[applied + offset].value for offset in (37, 38, 40, 48)]
    require(values == [0, 0, 9, 1], f"saturation: alias reads and STATUS after a write {values}")

    require(not states[held + 34]["sticky"] and states[held + 35]["sticky"] and states[reset_at]["sticky"]
            and run.trace[reset_at][0]["in_valid"] and not states[reset_at + 1]["sticky"],
            "saturation: reset does not meet the bit set in mid-block")
    require([read.value for read in cleared] == [0, 8192], f"saturation: after reset {cleared}")
    values = [after[cycle].value for cycle in (quiet + 40, again + 40, again + 48)]
    require(values == [0, 9, 1], f"saturation: STATUS after reset {values}")

    differences = astep_differences(run)
    part = [c for c in differences.get("cfg_out_data", ()) if c >= first]
    require(part, "saturation: the sticky part does not differ from the A-step model")
    run.note = f"sticky part from cycle {first}, reset at {reset_at}, " + astep_note(differences)
    return "B-step sticky saturation bit: reads on its set edge, frozen updates, aliases, a write and a reset"


CASES = {
    "workload": (case_workload, 1),
    "gaps": (case_gaps, 2),
    "reset": (case_reset, 3),
    "config": (case_config, 4),
    "commit": (case_commit, 5),
    "pilot_edges": (case_pilot_edges, 6),
    "saturation": (case_saturation, 7),
    "steps": (case_steps, 8),
    "unequal": (case_unequal, 9),
    "lane_slip": (case_lane_slip, 10),
    "jitter": (case_jitter, 11),
    "review": (case_review, 12),
}


BSTEP_PARTS = {"steps": bstep_freeze, "saturation": bstep_sticky}
CASE_FOLDERS = {"a": "cases", "b": "cases_b"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to generate, all when none is given")
    parser.add_argument("--step", choices=("a", "b"), default="a")
    parser.add_argument("--out", help="vector folder, tests/cases or tests/cases_b by default")
    options = parser.parse_args()

    out = pathlib.Path(options.out or ROOT / "tests" / CASE_FOLDERS[options.step])
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in options.names or CASES:
        function, seed = CASES[name]
        run = Run(name, seed, options.step)
        run.note = ""
        part = BSTEP_PARTS.get(name) if options.step == "b" else None
        if part is not None:
            run.states = []
        try:
            description = function(run)
            if part is not None:
                description = f"{description}, then {part(run)}"
        except CaseError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        path = out / f"{name}.vec"
        path.write_text(run.text(description))
        size = path.stat().st_size
        print(f"ok   {name}: {run.cycle} cycles, {size / 1e6:.2f} MB {run.note}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
