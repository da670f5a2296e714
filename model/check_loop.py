import argparse
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pjc_model import PjcTop, lane_of

BINS = 256
SIGNED_INDEX = np.where(np.arange(BINS) < 128, np.arange(BINS), np.arange(BINS) - BINS)
LANE_SHIFTS = np.array([0, 10, 20, 30], dtype=np.int64)
PILOT = 0.5


# SETTINGS

def phase_width():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pjc_pkg.sv")
    with open(package) as handle:
        return int(re.search(r"PHASE_WIDTH\s*=\s*(\d+)", handle.read()).group(1))


def user_settings(pilot):
    return {
        "window_start": pilot - 3,
        "coefs": (0, 0, 16, 127, 16, 0, 0, 0),
        "mu_shift": 8,
        "kp_shift": 1,
        "ki_shift": 4,
        "slope_factor": round(2 ** 15 / signed_bin_of(pilot)),
    }


def signed_bin_of(k):
    return k if k < 128 else k - 256


# SPECTRA

def jones(theta, alpha, beta):
    return np.array([[math.cos(theta) * np.exp(1j * alpha), -math.sin(theta) * np.exp(-1j * beta)],
                     [math.sin(theta) * np.exp(1j * beta), math.cos(theta) * np.exp(-1j * alpha)]])


def make_block(rng, pilot, tone_x, tone_y, matrix, tau, data_rms=0.06, noise_rms=0.01):
    """Returns the received block (2 x 256) and the same block without the timing offset."""
    data = (rng.normal(0, data_rms, (2, BINS)) + 1j * rng.normal(0, data_rms, (2, BINS)))
    data[:, pilot] = (tone_x, tone_y)
    sent = matrix @ data
    sent += rng.normal(0, noise_rms, (2, BINS)) + 1j * rng.normal(0, noise_rms, (2, BINS))
    received = sent * np.exp(-2j * np.pi * SIGNED_INDEX * tau / BINS)
    return received, sent


def quantize(values):
    return np.clip(np.round(values * 512), -512, 511).astype(np.int64)


def pack_block(spectrum):
    fields = np.stack([quantize(spectrum[0].real), quantize(spectrum[0].imag),
                       quantize(spectrum[1].real), quantize(spectrum[1].imag)], axis=1) & 0x3FF
    lanes = (fields << LANE_SHIFTS).sum(axis=1)
    words = lanes.astype("<u8").view(np.uint8).reshape(BINS, 8)[:, :5]
    beats = words.reshape(16, 80)
    return [int.from_bytes(beat.tobytes(), "little") for beat in beats]


# CYCLE MODEL RUN

IDLE = {"rst_n": 1, "in_valid": 0, "in_sob": 0, "in_data": 0, "cfg_in_valid": 0,
        "cfg_in_data": 0, "cfg_out_ready": 1, "tr_step": 0}


class Loop:

    def __init__(self, settings):
        self.model = PjcTop(phase_width=phase_width())
        for rst_n in (0, 0, 0, 1, 1):
            self.cycle(rst_n=rst_n)
        self.write(0x02, settings["window_start"] & 0xFF)
        for i, coef in enumerate(settings["coefs"]):
            self.write(0x10 + i, coef)
        self.write(0x18, settings["mu_shift"])
        self.write(0x19, settings["kp_shift"])
        self.write(0x1A, settings["ki_shift"])
        self.write(0x1B, settings["slope_factor"])
        self.write(0x01, 1)
        self.slopes = []
        self.estimates = []
        self.lanes = []
        self.outputs = {}
        self.starts = []

    def cycle(self, **signals):
        inputs = dict(IDLE)
        inputs.update(signals)
        outputs = self.model.cycle(inputs)
        now = self.model.cycle_count - 1
        if outputs["tr_estimate_valid"]:
            self.slopes.append(self.model.slope)
            self.estimates.append(outputs["tr_estimate"] - (outputs["tr_estimate"] >> 15 << 16))
            self.lanes.append(self.model.core.lanes)
        if outputs["out_valid"]:
            self.outputs[now] = outputs["out_data"]
        return outputs

    def write(self, address, value):
        outputs = self.cycle(cfg_in_valid=1, cfg_in_data=(1 << 28) | (address << 16) | (value & 0xFFFF))
        assert outputs["cfg_in_ready"]

    def block(self, beats):
        self.starts.append(self.model.cycle_count)
        for b, data in enumerate(beats):
            self.cycle(in_valid=1, in_sob=int(b == 0), in_data=data)

    def drain(self):
        for _ in range(self.model.latency + 4):
            self.cycle()

    def output_bin(self, block, k):
        data = self.outputs[self.starts[block] + (k >> 4) + self.model.latency]
        xi, xq, yi, yq = lane_of(data, k & 15)
        return complex(xi, xq) / 512, complex(yi, yq) / 512


def run_case(settings, pilot, taus, seed, matrix, tone_profile=None):
    rng = np.random.default_rng(seed)
    loop = Loop(settings)
    references = []
    for n, tau in enumerate(taus):
        tone_x, tone_y = tone_profile(n) if tone_profile else (PILOT, PILOT)
        received, sent = make_block(rng, pilot, tone_x, tone_y, matrix, tau)
        references.append(sent[:, pilot])
        loop.block(pack_block(received))
    loop.drain()

    pilot_index = signed_bin_of(pilot)
    from_slope = -np.array(loop.slopes, dtype=float) / 2 ** 14
    from_pilot = []
    for n in range(len(taus)):
        out_x, out_y = loop.output_bin(n, pilot)
        angle = np.angle(out_x * np.conj(references[n][0]) + out_y * np.conj(references[n][1]))
        from_pilot.append(taus[n] + angle * BINS / (2 * np.pi * pilot_index))
    return loop, from_slope, np.array(from_pilot)


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


def jones_bias(matrix, pilot):
    """Static timing offset that the pilot phase through the Jones matrix puts on the estimate."""
    tones = matrix @ np.array([PILOT, PILOT])
    turns = (np.angle(tones[0]) + np.angle(tones[1])) / (4 * np.pi)
    return -turns * BINS / signed_bin_of(pilot)


def loop_bandwidth(settings):
    """Frequency in cycles per block at which the loop's tracking gain falls by 3 dB."""
    kp = 2.0 ** -settings["kp_shift"]
    ki = 2.0 ** -settings["ki_shift"]
    for frequency in np.linspace(1e-4, 0.5, 5000):
        delay = np.exp(-2j * np.pi * frequency)
        gain = kp / (1 - delay) + ki / (1 - delay) ** 2
        if abs(gain / (1 + delay * gain)) < 10 ** (-3 / 20):
            return float(frequency)
    return 0.5


# CASES

def step_case(settings, pilot, figures, rows):
    taus = np.array([0.25] * 200 + [-0.5] * 200)
    matrix = jones(0.6, 0.3, -0.8)
    _, from_slope, from_pilot = run_case(settings, pilot, taus, 1, matrix)
    bias = np.mean(from_slope[120:200] - taus[120:200])
    slope_error = from_slope - taus - bias
    pilot_error = from_pilot - taus - bias
    smoothed = np.convolve(slope_error[200:], np.ones(8) / 8, mode="valid")
    outside = np.nonzero(np.abs(smoothed) > 0.05)[0]
    settle = int(outside[-1] + 8) if len(outside) else 0
    figures["step_bias_samples"] = bias
    figures["step_bias_expected_samples"] = jones_bias(matrix, pilot)
    figures["step_settle_blocks"] = settle
    figures["step_rms_first_10_blocks"] = rms(slope_error[200:210])
    figures["step_rms_slope"] = rms(slope_error[260:])
    figures["step_rms_pilot"] = rms(pilot_error[260:])
    rows.append(("step 0.75 sample", "uncorrected", 0.75, 0.75))
    rows.append(("step 0.75 sample", "blocks 200-209", rms(slope_error[200:210]), rms(pilot_error[200:210])))
    rows.append(("step 0.75 sample", "blocks 260-399", rms(slope_error[260:]), rms(pilot_error[260:])))
    return [("step residual RMS, slope", figures["step_rms_slope"] < 0.05),
            ("step residual RMS, pilot", figures["step_rms_pilot"] < 0.05),
            ("step settles within 40 blocks", settle <= 40)]


def jitter_case(settings, pilot, figures, rows):
    amplitude = 0.5
    period = 160
    n = np.arange(480)
    taus = amplitude * np.sin(2 * np.pi * n / period)
    matrix = jones(1.1, -0.4, 0.9)
    _, from_slope, from_pilot = run_case(settings, pilot, taus, 2, matrix)
    window = slice(160, 480)
    bias = np.mean(from_slope[window] - taus[window])
    slope_error = from_slope - taus - bias
    pilot_error = from_pilot - taus - bias
    uncorrected = taus[window] - np.mean(taus[window])
    figures["jitter_bias_samples"] = bias
    figures["jitter_bias_expected_samples"] = jones_bias(matrix, pilot)
    figures["loop_bandwidth_per_block"] = loop_bandwidth(settings)
    figures["jitter_amplitude_samples"] = amplitude
    figures["jitter_period_blocks"] = period
    figures["jitter_rms_uncorrected"] = rms(uncorrected)
    figures["jitter_rms_slope"] = rms(slope_error[window])
    figures["jitter_rms_pilot"] = rms(pilot_error[window])
    figures["jitter_suppression_db"] = 20 * math.log10(rms(uncorrected) / rms(pilot_error[window]))
    rows.append(("jitter 0.5 sample", "uncorrected", rms(uncorrected), rms(uncorrected)))
    rows.append(("jitter 0.5 sample", "blocks 160-479", rms(slope_error[window]), rms(pilot_error[window])))
    return [("jitter residual below 10% of amplitude, slope", figures["jitter_rms_slope"] < 0.1 * amplitude),
            ("jitter residual below 10% of amplitude, pilot", figures["jitter_rms_pilot"] < 0.1 * amplitude)]


def slip_case(settings, figures, rows):
    pilot = 64
    fade_start = 60
    walk_blocks = 6
    steps = 10
    fade_end = fade_start + walk_blocks * (steps + 1)
    total = fade_end + 100

    def tone_profile(n):
        if fade_start <= n < fade_end:
            turn = min((n - fade_start) // walk_blocks, steps) / steps
            return 0.1 * PILOT * np.exp(2j * np.pi * turn), PILOT
        return PILOT, PILOT

    taus = np.zeros(total)
    loop, from_slope, from_pilot = run_case(settings, pilot, taus, 3, np.eye(2), tone_profile)
    estimates = np.array(loop.estimates, dtype=float) / 2 ** 12
    lanes = np.array(loop.lanes, dtype=float) / 2 ** 16
    largest_difference = float(np.max(np.abs(lanes[:, 0] - lanes[:, 3])))
    peak = float(np.max(np.abs(estimates)))
    final = float(np.max(np.abs(estimates[-30:])))
    figures["slip_peak_turn"] = peak
    figures["slip_final_turn"] = final
    figures["slip_final_samples"] = final * BINS / pilot
    rows.append(("lane slip, bin 64", "faded walk", rms(from_slope[fade_start:fade_end]),
                 rms(from_pilot[fade_start:fade_end])))
    rows.append(("lane slip, bin 64", "last 30 blocks", rms(from_slope[-30:]), rms(from_pilot[-30:])))
    return [("x lane walked by more than 0.3 turn", peak > 0.05 and largest_difference > 0.3),
            ("estimate returns within 0.01 turn of 0", final < 0.01)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pilot", type=int, default=24)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one register setting, e.g. slope_factor=-1365")
    arguments = parser.parse_args()

    settings = user_settings(arguments.pilot)
    for item in arguments.set:
        name, value = item.split("=")
        if name not in settings or name == "coefs":
            parser.error("unknown setting " + name)
        settings[name] = int(value, 0)
    slip_settings = user_settings(64)
    for name in ("mu_shift", "kp_shift", "ki_shift"):
        slip_settings[name] = settings[name]

    began = time.time()
    figures = {}
    rows = []
    results = []
    results += step_case(settings, arguments.pilot, figures, rows)
    results += jitter_case(settings, arguments.pilot, figures, rows)
    results += slip_case(slip_settings, figures, rows)
    figures["check_seconds"] = time.time() - began

    print("settings, pilot bin %d: WINDOW_START %d, COEF0-7 %s, MU_SHIFT %d, KP_SHIFT %d, KI_SHIFT %d, "
          "SLOPE_FACTOR %d" % (arguments.pilot, settings["window_start"], list(settings["coefs"]), settings["mu_shift"],
             settings["kp_shift"], settings["ki_shift"], settings["slope_factor"]))
    print()
    print("residual timing error, RMS in samples")
    print("%-20s %-16s %14s %14s" % ("case", "blocks", "from S", "from pilot"))
    for case, measured, slope_value, pilot_value in rows:
        print("%-20s %-16s %14.4f %14.4f" % (case, measured, slope_value, pilot_value))
    print()
    for name, value in figures.items():
        print("FIGURE %s %s" % (name, ("%.4f" % value) if isinstance(value, float) else value))
    print()
    for name, passed in results:
        print(("PASS " if passed else "FAIL ") + name)
    if not all(passed for _, passed in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
