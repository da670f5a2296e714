import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pjc_model import (PHASE_ANGLES, BlockEstimator, PjcTop, Rotator, Settings, cma_update, cordic_phase, demix,
                       lane_update, pack_beat, rotate, rotator_angles, window_bins, window_tone, wrap, IDENTITY_TAPS)

failures = []


def check(name, condition, detail=""):
    print(("PASS " if condition else "FAIL ") + name + (" " + detail if detail else ""))
    if not condition:
        failures.append(name)


# DRIVER

IDLE = {"rst_n": 1, "in_valid": 0, "in_sob": 0, "in_data": 0, "cfg_in_valid": 0,
        "cfg_in_data": 0, "cfg_out_ready": 1, "tr_step": 0}


class Driver:

    def __init__(self, step="a"):
        self.model = PjcTop(phase_width=12, step=step)
        self.trace = []

    def run(self, **signals):
        inputs = dict(IDLE)
        inputs.update(signals)
        outputs = self.model.cycle(inputs)
        self.trace.append((inputs, outputs))
        return outputs

    def reset(self):
        for _ in range(3):
            self.run(rst_n=0)
        for _ in range(2):
            self.run()

    def packet(self, opcode, address, value=0):
        while True:
            outputs = self.run(cfg_in_valid=1, cfg_in_data=(opcode << 28) | (address << 16) | (value & 0xFFFF))
            if outputs["cfg_in_ready"]:
                return len(self.trace) - 1

    def write(self, address, value):
        return self.packet(1, address, value)

    def read(self, address):
        taken = self.packet(2, address)
        while True:
            outputs = self.run()
            if outputs["cfg_out_valid"]:
                return taken, len(self.trace) - 1, outputs["cfg_out_data"]

    def block(self, beats, count=16, strobe_at=None):
        start = len(self.trace)
        for b in range(count):
            self.run(in_valid=1, in_sob=int(b == 0), in_data=beats[b],
                     tr_step=int(strobe_at == b))
        return start


def random_beat(rng, scale=200):
    return pack_beat([rng.randint(-scale, scale) for _ in range(64)])


# TABLES

check("phase table A_0..A_2", PHASE_ANGLES[:3] == [8192, 4836, 2555], str(PHASE_ANGLES[:3]))
check("phase table ends at A_13", len(PHASE_ANGLES) == 14 and PHASE_ANGLES[-1] == 1, str(PHASE_ANGLES[-2:]))
check("rotator table W=12", rotator_angles(12)[:3] == [2048, 1209, 639], str(rotator_angles(12)[:3]))


# ROTATOR AGAINST COMPLEX ARITHMETIC

rng = random.Random(11)
for width in (10, 12, 14):
    worst = 0.0
    squares = 0.0
    for _ in range(4000):
        magnitude = rng.uniform(0, 511)
        phase = rng.uniform(0, 2 * math.pi)
        real = int(magnitude * math.cos(phase))
        imag = int(magnitude * math.sin(phase))
        angle = rng.randrange(1 << width)
        out = rotate(real, imag, angle, width)
        expected = complex(real, imag) * cmath.exp(2j * math.pi * angle / (1 << width))
        errors = (out[0] - expected.real, out[1] - expected.imag)
        worst = max(worst, abs(errors[0]), abs(errors[1]))
        squares += errors[0] ** 2 + errors[1] ** 2
    rms = math.sqrt(squares / 8000)
    # angle quantization adds up to pi * 511 * 2^-W on top of the arithmetic
    bound = 1.2 + math.pi * 511 / (1 << width)
    check("rotator accuracy W=%d" % width, worst <= bound and rms < 0.6,
          "worst %.2f LSB (bound %.2f) rms %.2f LSB" % (worst, bound, rms))


# PHASE CORDIC ACCURACY

worst = 0.0
for _ in range(4000):
    magnitude = rng.uniform(2048, 32767)
    phase = rng.uniform(-math.pi, math.pi)
    real = int(magnitude * math.cos(phase))
    imag = int(magnitude * math.sin(phase))
    expected = math.atan2(imag, real) / (2 * math.pi) * 65536
    error = (cordic_phase(real, imag) - expected + 32768) % 65536 - 32768
    worst = max(worst, abs(error))
check("phase CORDIC accuracy", worst <= 8, "worst %.2f units of 2^-16 turn" % worst)
half_turn = cordic_phase(-4096, 0)
check("phase CORDIC half turn", abs(wrap(half_turn - 32768, 16)) <= 2, str(half_turn))


# DEMIXER AND CMA

tone = (4096, 0, 0, 2048)
check("identity taps pass the tones", demix(IDENTITY_TAPS, tone) == tone)
taps = IDENTITY_TAPS
for _ in range(400):
    demixed = demix(taps, tone)
    taps, clipped, power_x, power_y = cma_update(taps, tone, demixed, 4)
demixed = demix(taps, tone)
modulus_y = math.hypot(demixed[2], demixed[3]) / 4096
check("CMA converges both rows", abs(modulus_y - 1) < 0.01 and not clipped,
      "|y'| %.4f taps %s" % (modulus_y, taps))

taps = (32767, 0, 0, 0, 0, 0, 32767, 0)
_, clipped, _, _ = cma_update(taps, (100, 0, 0, 0), demix(taps, (100, 0, 0, 0)), 0)
check("CMA saturation flag", clipped)


# LANE COMPARISON

lanes = (3 << 16, 3 << 16, 0, 0, 0, 0)
after = lane_update(lanes, 0, 0, 100, 5000, 1, 4)
check("weaker x lane loses whole turns", after[0] == 0, str(after))
after = lane_update((0, 0, 0, 2 << 16, 2 << 16, 0), 0, 0, 100, 5000, 1, 4)
check("stronger y lane kept", after[3] == 2 << 16 and after[0] == 2 << 16, str(after))


# RESET VALUES

driver = Driver()
check("state unknown before reset", not driver.model.known)
driver.reset()
check("state known after reset", driver.model.known)
expected = {0x00: 0x0A01, 0x01: 0, 0x02: 0, 0x18: 8, 0x19: 1, 0x1A: 4, 0x1B: 0, 0x20: 0, 0x21: 0,
            0x22: 0, 0x23: 0, 0x24: 0, 0x25: 0, 0x28: 8192, 0x29: 0, 0x2A: 0, 0x2E: 8192, 0x30: 0,
            0x35: 0, 0x0F: 0, 0x3F: 0, 0x40: 0, 0xFF: 0}
wrong = []
for address, value in expected.items():
    taken, shown, word = driver.read(address)
    if word != (2 << 28) | (address << 16) | value or shown != taken + 6:
        wrong.append((hex(address), hex(word), shown - taken))
check("reset values and read latency", not wrong, str(wrong))


# READ AFTER WRITE

driver.write(0x19, 7)
taken, shown, word = driver.read(0x19)
check("estimator read after write", word & 0xFFFF == 7)
driver.write(0x02, 0x1234)
taken, shown, word = driver.read(0x02)
check("window start keeps bits 7:0", word & 0xFFFF == 0x34)


# FLOW CONTROL

driver = Driver()
driver.reset()
ready = []
for n in range(8):
    outputs = driver.run(cfg_in_valid=1, cfg_in_data=(2 << 28), cfg_out_ready=0)
    ready.append(outputs["cfg_in_ready"])
check("four reads fill the queue", ready == [1, 1, 1, 1, 0, 0, 0, 0], str(ready))
shown = [driver.run(cfg_out_ready=1)["cfg_out_valid"] for _ in range(6)]
check("responses drain one a cycle", shown == [1, 1, 1, 1, 0, 0], str(shown))


# LATENCY AND PASS-THROUGH

driver = Driver()
driver.reset()
beats = [random_beat(rng) for _ in range(16)]
start = driver.block(beats)
for _ in range(60):
    driver.run()
valid = [n - start for n, (_, outputs) in enumerate(driver.trace) if outputs["out_valid"]]
check("latency is 53 cycles", valid == list(range(53, 69)), str(valid[:2]))
rotator = Rotator(12)
same = all(driver.trace[start + 53 + b][1]["out_data"] == rotator.beat(beats[b], b, 0) for b in range(16))
check("first block rotated with slope 0", same)
strobes = [n - start for n, (_, outputs) in enumerate(driver.trace) if outputs["tr_estimate_valid"]]
check("estimate strobe in cycle 40", strobes == [40], str(strobes))
idle_zero = all(outputs["out_data"] == 0 for _, outputs in driver.trace if not outputs["out_valid"])
check("out_data zero when not valid", idle_zero)


# CUT-SHORT BLOCKS AND COUNTERS

driver = Driver()
driver.reset()
driver.block(beats, count=5, strobe_at=2)
driver.run()
driver.block(beats)
driver.block(beats, count=3)
for _ in range(60):
    driver.run()
counts = [driver.read(address)[2] & 0xFFFF for address in (0x21, 0x22, 0x23)]
check("step, cut and block counts", counts == [1, 2, 1], str(counts))
status = driver.read(0x20)[2] & 0xFFFF
check("previous-block flag in status", status == 4, hex(status))


# RESET IN MID-TRAFFIC

driver = Driver()
driver.reset()
driver.block(beats)
driver.run(rst_n=0)
for _ in range(3):
    driver.run()
start = driver.block(beats)
for _ in range(60):
    driver.run()
valid = [n - start for n, (_, outputs) in enumerate(driver.trace[start - 4:], start - 4) if outputs["out_valid"]]
check("beats before reset are lost", valid == list(range(53, 69)), str(valid[:3]))


# COMMIT TIMING

def pilot_beats(rng, amplitude, turn=0.0):
    beats = [random_beat(rng, 20) for _ in range(16)]
    real = round(amplitude * math.cos(2 * math.pi * turn))
    imag = round(amplitude * math.sin(2 * math.pi * turn))
    beats[0] = (beats[0] >> 20 << 20) | ((imag & 0x3FF) << 10) | (real & 0x3FF)
    return beats


beats = pilot_beats(rng, 200)
driver = Driver()
driver.reset()
driver.write(0x10, 64)
driver.write(0x1B, 5000)
start = len(driver.trace)
for b in range(16):
    extra = {"cfg_in_valid": 1, "cfg_in_data": (1 << 28) | (1 << 16) | 1} if b == 0 else {}
    driver.run(in_valid=1, in_sob=int(b == 0), in_data=beats[b], **extra)
pending = driver.model.commit_pending
driver.block(beats)
for _ in range(60):
    driver.run()
check("commit in the cycle of beat 0 waits for the next block",
      pending and not driver.model.commit_pending and driver.model.active.slope_factor == 5000)


# HISTORY FORWARDING

driver = Driver()
driver.reset()
driver.write(0x10, 64)
driver.write(0x01, 1)
start = driver.block(beats)
while len(driver.trace) < start + 22:
    driver.run()
early = driver.packet(2, 0x31)
forwarded = driver.packet(2, 0x31)
words = []
while len(words) < 2:
    outputs = driver.run()
    if outputs["cfg_out_valid"]:
        words.append((outputs["cfg_out_data"] & 0xFFFF, outputs["cfg_out_data_known"]))
check("history read one edge early is undefined", early == start + 22 and words[0][1] == 0, str(words[0]))
check("history write forwarded to a read at the same edge", words[1] == (200 * 64 >> 3, 1), str(words[1]))


# HISTORY HOLDING REGISTER

def responses(driver, first):
    return [((outputs["cfg_out_data"] >> 16) & 0xFF, outputs["cfg_out_data"] & 0xFFFF, outputs["cfg_out_data_known"])
            for _, outputs in driver.trace[first:] if outputs["cfg_out_valid"]]


def run_to(driver, cycle):
    while len(driver.trace) < cycle:
        driver.run()


def parts(word):
    return [(word >> (16 * j)) & 0xFFFF for j in range(4)]


driver = Driver()
driver.reset()
first = len(driver.trace)
driver.read(0x32)
driver.write(0x10, 64)
driver.write(0x01, 1)
start = driver.block(pilot_beats(rng, 200, 0.1))
run_to(driver, start + 40)
for address in (0x31, 0x33, 0x32, 0x34):
    driver.packet(2, address)
run_to(driver, len(driver.trace) + 12)
old = parts(driver.model.hist_memory[0])
got = responses(driver, first)
check("history part read before any HIST_DATA0 read is 0", got[0] == (0x32, 0, 1), str(got[0]))
check("history parts read out of order",
      got[1:] == [(0x31, old[0], 1), (0x33, old[2], 1), (0x32, old[1], 1), (0x34, old[3], 1)] and old[1] != old[2],
      str(got[1:]))

# The reset sends HIST_PTR back to entry 0, which still holds the first word.
driver.reset()
first = len(driver.trace)
driver.write(0x10, 64)
driver.write(0x01, 1)
start = driver.block(pilot_beats(rng, 150, 0.35))
run_to(driver, start + 20)
taken = [driver.packet(2, 0x31) - start, driver.packet(2, 0x32) - start]
run_to(driver, start + 30)
taken.append(driver.packet(2, 0x34) - start)
run_to(driver, start + 45)
new = parts(driver.model.hist_memory[0])
got = responses(driver, first)
check("parts after a rewrite of the entry come from the held word",
      taken == [20, 21, 30] and got == [(0x31, old[0], 1), (0x32, old[1], 1), (0x34, old[3], 1)]
      and new[3] != old[3], "%s %s" % (taken, got))

first = len(driver.trace)
driver.write(0x30, 1)
start = driver.block(pilot_beats(rng, 250, 0.6))
run_to(driver, start + 23)
taken = [driver.packet(2, 0x31) - start, driver.packet(2, 0x33) - start]
run_to(driver, start + 45)
new = parts(driver.model.hist_memory[1])
got = responses(driver, first)
check("HIST_DATA0 on the write edge returns and holds the new word",
      taken == [23, 24] and got == [(0x31, new[0], 1), (0x33, new[2], 1)], "%s %s" % (taken, got))

first = len(driver.trace)
driver.reset()
driver.packet(2, 0x34)
driver.write(0x30, 9)
driver.packet(2, 0x31)
driver.packet(2, 0x32)
run_to(driver, len(driver.trace) + 12)
got = responses(driver, first)
check("reset clears the holding register", got[0] == (0x34, 0, 1) and new[3] != 0, str(got[0]))
check("unwritten word stays undefined in the holding register",
      [known for _, _, known in got[1:]] == [0, 0], str(got[1:]))


# RESET CANCELS PENDING UPDATES

driver = Driver()
driver.reset()
start = driver.block(beats)
while len(driver.trace) < start + 30:
    driver.run()
driver.run(rst_n=0)
while len(driver.trace) < start + 80:
    driver.run()
strobes = [n for n, (_, outputs) in enumerate(driver.trace) if outputs["tr_estimate_valid"]]
check("reset at edge 30 cancels the estimate", not strobes and driver.model.hist_ptr == 0)


# BACK-TO-BACK BLOCKS

def sequential_estimates(blocks, settings):
    core = BlockEstimator()
    estimates = []
    for beats in blocks:
        tone = window_tone(settings.coefs, window_bins(0, beats))
        estimates.append(core.process(tone, settings)["estimate"] & 0xFFFF)
    return estimates, core.taps


local = random.Random(5)
blocks = [pilot_beats(local, 300 + 20 * n, 0.13 * n) for n in range(8)]
driver = Driver()
driver.reset()
driver.write(0x10, 100)
driver.write(0x18, 1)
driver.write(0x01, 1)
for _ in range(4):
    driver.run()
for beats in blocks:
    driver.block(beats)
for _ in range(60):
    driver.run()
estimates = [outputs["tr_estimate"] for _, outputs in driver.trace if outputs["tr_estimate_valid"]]
expected, taps = sequential_estimates(blocks, Settings((100,) + (0,) * 7, mu_shift=1))
check("back-to-back blocks see every tap and lane commit",
      estimates == expected and driver.model.core.taps == taps and taps != IDENTITY_TAPS,
      "%s %s" % (estimates, expected))


# B-STEP FREEZE AND STICKY BIT

def run_steps(step):
    driver = Driver(step)
    local = random.Random(21)
    driver.reset()
    driver.write(0x10, 127)
    driver.write(0x18, 0)
    driver.write(0x01, 1)
    for n in range(4):
        driver.block(pilot_beats(local, 500, 0.1 * n), strobe_at=3 if n == 1 else None)
    for _ in range(60):
        driver.run()
    estimates = [outputs["tr_estimate"] for _, outputs in driver.trace if outputs["tr_estimate_valid"]]
    status = [driver.read(0x20)[2] & 0xFFFF for _ in range(2)]
    return estimates, status


estimates_a, status_a = run_steps("a")
estimates_b, status_b = run_steps("b")
check("A-step status has no sticky bit", status_a[0] == 1, hex(status_a[0]))
check("B-step sticky bit set, then cleared by its read", status_b == [9, 1], str(status_b))
check("B-step freezes the estimate for two blocks",
      estimates_a[0] == estimates_b[0] == estimates_b[1] == estimates_b[2] != estimates_b[3]
      and len(set(estimates_a)) == 4, "%s %s" % (estimates_a, estimates_b))


# B-STEP EDGES

def saturating_driver():
    driver = Driver("b")
    driver.reset()
    driver.write(0x10, 127)
    driver.write(0x18, 0)
    driver.write(0x01, 1)
    return driver


def status_reads(driver, first):
    return [value for address, value, _ in responses(driver, first) if address == 0x20]


local = random.Random(23)
expected = {31: [9, 9, 1], 32: [9, 9, 1], 33: [9, 1, 1]}
for offset, values in expected.items():
    driver = saturating_driver()
    first = len(driver.trace)
    driver.block(pilot_beats(local, 500, 0.0))
    start = driver.block(pilot_beats(local, 500, 0.3))
    for at in (offset, 45, 60):
        run_to(driver, start + at)
        driver.packet(2, 0x20)
    run_to(driver, start + 80)
    got = status_reads(driver, first)
    check("sticky bit read %d cycles after the second update's block" % offset, got == values, str(got))

driver = saturating_driver()
first = len(driver.trace)
start = driver.block(pilot_beats(local, 500, 0.0))
run_to(driver, start + 40)
driver.packet(2, 0x20)
driver.write(0x1B, 3000)
driver.write(0x01, 1)
taps, lanes = driver.model.core.taps, driver.model.core.lanes
start = driver.block(pilot_beats(local, 500, 0.4), strobe_at=7)
run_to(driver, start + 40)
driver.packet(2, 0x20)
run_to(driver, start + 60)
slope = (((lanes[1] + lanes[4]) >> 1) * 3000 + 256) >> 9
check("frozen saturating update keeps status bit 0 and leaves the sticky bit",
      status_reads(driver, first) == [9, 3] and driver.model.core.taps == taps, str(status_reads(driver, first)))
check("frozen block is counted, writes the history and takes its own slope factor",
      driver.model.block_count == 2 and driver.model.hist_ptr == 2 and driver.model.core.lanes == lanes
      and driver.model.slope == slope != 0, "slope %d" % driver.model.slope)

driver = saturating_driver()
driver.block(pilot_beats(local, 500, 0.0))
run_to(driver, len(driver.trace) + 40)
set_before = driver.model.sticky
driver.run(rst_n=0)
driver.run()
driver.run()
first = len(driver.trace)
driver.packet(2, 0x20)
run_to(driver, first + 10)
check("reset clears the sticky bit", set_before == 1 and status_reads(driver, first) == [0])


def frozen_commits(pattern):
    """For each complete block after the first, whether it left the taps as they were. Blocks are given as
    (length, strobe beat) and an idle cycle as (0, strobe)."""
    driver = Driver("b")
    driver.reset()
    driver.write(0x10, 100)
    driver.write(0x18, 1)
    driver.write(0x01, 1)
    local = random.Random(31)
    starts = []
    for length, strobe in pattern:
        if length:
            start = driver.block(pilot_beats(local, 300, local.random()), count=length, strobe_at=strobe)
            if length == 16:
                starts.append(start)
        else:
            driver.run(tr_step=int(strobe is not None))
    taps = []
    for start in starts:
        run_to(driver, start + 36)
        taps.append(driver.model.core.taps)
    return [after == before for before, after in zip(taps, taps[1:])]


check("strobe in an idle gap freezes the next two blocks",
      frozen_commits([(16, None), (0, 1), (16, None), (16, None), (16, None)]) == [True, True, False])
check("strobe in a cut-short block freezes the next complete block",
      frozen_commits([(16, None), (5, 2), (16, None), (16, None)]) == [True, False])
check("previous-block flag reaches back one block, cut short or not",
      frozen_commits([(16, None), (4, 1), (6, None), (16, None)]) == [False])


if failures:
    print("FAILED %d: %s" % (len(failures), ", ".join(failures)))
    sys.exit(1)
print("all model tests passed")
