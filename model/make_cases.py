# radio_trigger test case generator

import argparse
import math
import os
import random
import sys
import time
import zlib
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import radio_trigger_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAIL_PAIRS = 1024
CARRIERS = (0.113, 0.207, 0.281)
SHAPES = (
    (0.6, 1.0, -1.0, 0.9, -0.85, 0.7, -0.5, 0.3),
    (1.0, -0.95, 0.9, -0.8, 0.65, -0.5, 0.35, -0.2),
    (-0.4, 0.9, 1.0, -0.85, -0.7, 0.6, 0.45, -0.3),
)


# Stimulus

class Stimulus:
    def __init__(self, seed, pairs):
        self.generator = random.Random(seed)
        self.count = 2 * pairs
        self.signal = [[0.0] * self.count, [0.0] * self.count]
        self.pulses = []
        self.expected = None
        self.loose = False
        self.quiet_lane = None
        self.saturating = False

    def noise(self, rms, quiet=()):
        """Add near-Gaussian noise from integer draws, silent in the quiet ranges."""
        bits = self.generator.getrandbits
        for polarization in (0, 1):
            samples = self.signal[polarization]
            for n in range(self.count):
                total = sum(bits(16) for _ in range(12))
                samples[n] += ((2 * total - 786420) * rms) >> 17
        for polarization, first, last in quiet:
            for n in range(max(first, 0), min(last, self.count)):
                self.signal[polarization][n] = 0.0

    def noise_between(self, rms, first, last):
        """Add near-Gaussian noise to samples first..last-1 of both polarizations."""
        bits = self.generator.getrandbits
        for polarization in (0, 1):
            samples = self.signal[polarization]
            for n in range(first, last):
                total = sum(bits(16) for _ in range(12))
                samples[n] += ((2 * total - 786420) * rms) / (1 << 17)

    def carrier(self, amplitudes, cycles):
        for polarization, amplitude in enumerate(amplitudes):
            phase = 2 * math.pi * self.generator.random()
            samples = self.signal[polarization]
            for n in range(self.count):
                samples[n] += amplitude * math.sin(2 * math.pi * cycles * n + phase)

    def pulse(self, pair, amplitude, skew):
        """Add one broadband pulse to both polarizations, B skew samples after A."""
        shape = SHAPES[self.generator.randrange(len(SHAPES))]
        sign = self.generator.choice((-1, 1))
        start = 2 * pair + self.generator.randrange(2)
        share = 0.85 + 0.15 * self.generator.random()
        for polarization, offset, scale in ((0, 0, 1.0), (1, skew, share)):
            for k, value in enumerate(shape):
                self.signal[polarization][start + offset + k] += sign * scale * amplitude * value
        self.pulses.append(pair)

    def impulse(self, polarization, sample, amplitude):
        self.signal[polarization][sample] += amplitude

    def samples(self):
        return [[model.sat(int(round(v)), 12) for v in samples] for samples in self.signal]


def pulse_train(stimulus, first, last, spacing, amplitude):
    generator = stimulus.generator
    pair = first
    while pair < last:
        stimulus.pulse(pair, generator.uniform(*amplitude), generator.randrange(4))
        pair += generator.randrange(*spacing)


def input_power(samples):
    return sum(x * x for x in samples) // len(samples)


# Cases

def workload(seed, order):
    pairs = 32000
    stimulus = Stimulus(seed, pairs)
    stimulus.noise(450)
    for cycles, amplitude in zip(CARRIERS, (500, 220, 140)):
        stimulus.carrier((amplitude, 0.9 * amplitude), cycles)

    # Pulses come a little faster than one traced event per 2,050 clocks. The readout then never
    # waits, and almost every trigger finds a recording bank, so a bank is written nearly always.
    pulse_train(stimulus, 2400, pairs - 800, (2025, 2046), (1700, 2000))

    # Threshold below the default because clipping weakens some pulses
    config = model.Config(settle=2048, thresh=0x40, order=order)
    return config, stimulus


def delay_case(delay):
    def build(seed, order):
        pairs = 3000
        stimulus = Stimulus(seed, pairs)
        stimulus.noise(100)
        stimulus.carrier((600, 520), 0.173)
        for pair in (1000, 2200):
            stimulus.pulse(pair + stimulus.generator.randrange(-40, 40), 1800, stimulus.generator.randrange(4))
        samples = stimulus.samples()
        power = input_power(samples[0])

        # Adaptation starts before the line is full, so stale taps would show
        settle = 0 if delay <= 8 else 64
        config = model.Config(delay=delay, settle=settle, pfloor=power, mfloor=8 * power, order=order)
        return config, stimulus
    return build


WINDOW_OFFSETS = (0, 1, -1, 2, -2, 31, -31, 32, -32, 33, -33)


def window_case(window):
    def build(seed, order):
        settle = 256
        spacing = 128
        placements = []
        for parity in (0, 1):
            for offset in WINDOW_OFFSETS:
                pair = settle + 200 + spacing * len(placements)
                first = 2 * pair + parity
                starts = (first, first + offset) if offset >= 0 else (first - offset, first)
                placements.append((pair, starts))
        pairs = placements[-1][0] + 700
        stimulus = Stimulus(seed, pairs)

        # Noise sets the mean, and silence around each pulse keeps its envelope exact
        quiet = []
        for _, starts in placements:
            for polarization, start in enumerate(starts):
                quiet.append((polarization, start - 8, start + 16))
        stimulus.noise(166, quiet)

        # Two impulses seven samples apart cross in one sample only
        stimulus.expected = []
        for pair, starts in placements:
            for polarization, start in enumerate(starts):
                stimulus.impulse(polarization, start, 1000)
                stimulus.impulse(polarization, start + 7, 1000)
            stimulus.pulses.append(pair)
            if abs(starts[1] - starts[0]) < window:
                crossing = max(starts) + 7
                stimulus.expected.append((crossing // 2, crossing & 1))
        config = model.Config(settle=settle, mfloor=283000, window=window, deadtime=32, adapt=False, order=order)
        return config, stimulus
    return build


def full(seed, order):
    settle = 256
    burst = 330
    pairs = settle + 200 + burst * 35 + 6500
    stimulus = Stimulus(seed, pairs)
    stimulus.noise(64)
    generator = stimulus.generator
    pair = settle + 200
    for _ in range(burst):
        stimulus.pulse(pair, generator.uniform(1700, 2000), generator.randrange(4))
        pair += generator.randrange(30, 41)
    pulse_train(stimulus, pair + 1000, pairs - 800, (1000, 1300), (1700, 2000))
    config = model.Config(delay=4, settle=settle, deadtime=8, order=order)
    return config, stimulus


def short(seed, order):
    pairs = 6000
    stimulus = Stimulus(seed, pairs)
    stimulus.noise(230)
    for cycles, amplitude in zip(CARRIERS, (640, 220, 140)):
        stimulus.carrier((amplitude, 0.9 * amplitude), cycles)
    for pair in (1600, 3200, 4800):
        stimulus.pulse(pair + stimulus.generator.randrange(-40, 40), 1900, stimulus.generator.randrange(4))
    config = model.Config(settle=1024, order=order)
    return config, stimulus


# Length in pairs, noise and pulses of each ramp step
RAMP_STEPS = (
    [(700, 400, (1900,))]
    + [(700, rms, (40 * rms,)) for rms in (256, 128, 64, 32, 16, 8, 4, 2)]
    + [(2500, 1, (6, 12, 24))]
    + [(700, rms, (min(1900, 10 * rms),)) for rms in (2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 3000)]
)


def ramp(seed, order):
    pairs = sum(length for length, _, _ in RAMP_STEPS) + 600
    stimulus = Stimulus(seed, pairs)
    generator = stimulus.generator
    first = 0
    for length, rms, amplitudes in RAMP_STEPS:
        stimulus.noise_between(rms, 2 * first, 2 * (first + length))
        spacing = length // (len(amplitudes) + 1)
        for i, amplitude in enumerate(amplitudes):
            stimulus.pulse(first + spacing * (i + 1), amplitude, generator.randrange(4))
        first += length

    # The power estimate falls from PFLOOR through every leading one and rises again.
    # MU = 11 keeps the normalizing shift apart for every pair of leading ones two apart.
    stimulus.loose = True
    config = model.Config(settle=0, pfloor=(1 << 23) - 1, mfloor=8 * 400 * 400, mu=11, order=order)
    return config, stimulus


def saturate(seed, order):
    pairs = 4400
    stimulus = Stimulus(seed, pairs)
    stimulus.noise(40)
    stimulus.carrier((1500, 1400), 0.02)
    for polarization in (0, 1):
        for n in range(2 * 800, 2 * pairs):
            stimulus.signal[polarization][n] = 0.0
    stimulus.noise_between(40, 2 * 800, 2 * pairs)

    # Pulses once the mean has decayed
    for pair in (3000, 3600):
        stimulus.pulse(pair, 1900, stimulus.generator.randrange(4))

    # A large step and a slow carrier drive the coefficients, the residual and the error into
    # saturation. The carrier stops after 800 pairs, so that the mean decays before the pulses.
    stimulus.loose = True
    stimulus.saturating = True
    config = model.Config(settle=0, mu=0, pfloor=1 << 20, mfloor=1 << 24, order=order)
    return config, stimulus


def limit(seed, order):
    pairs = 5000
    stimulus = Stimulus(seed, pairs)
    stimulus.noise_between(8, 0, 2 * pairs)
    stimulus.signal[0] = [-2048.0] * (2 * pairs)
    for pair in (3800, 4300):
        stimulus.pulse(pair, 1900, 0)

    # Lane A stays at negative full scale, so its mean holds at 2^25 and it never crosses
    # K = 8.0. Lane B crosses at its pulses once its mean has decayed, which gives no trigger.
    stimulus.quiet_lane = 0
    config = model.Config(delay=0, settle=64, mfloor=(1 << 26) - 1, thresh=0x80, adapt=False, order=order)
    return config, stimulus


def silent(seed, order):
    pairs = 1200
    stimulus = Stimulus(seed, pairs)
    stimulus.noise_between(2, 0, 2 * pairs)
    stimulus.signal[1] = [0.0] * (2 * pairs)

    # With MFLOOR 0 both means stay at 0, since a step below 1024 rounds to nothing. Lane A
    # crosses at every nonzero envelope, and lane B, whose envelope stays 0, never does.
    stimulus.quiet_lane = 1
    config = model.Config(settle=64, mfloor=0, order=order)
    return config, stimulus


CASES = [("workload", workload)]
CASES += [(f"delay_{d}", delay_case(d)) for d in (0, 1, 2, 3, 4, 5, 6, 7, 8, 510, 511, 512)]
CASES += [("window_1", window_case(1)), ("window_32", window_case(32))]
CASES += [("full", full), ("short", short)]
CASES += [("ramp", ramp), ("saturate", saturate), ("limit", limit), ("silent", silent)]


# Checks

def check_case(config, result, pairs, stimulus):
    problems = []
    for lane_name, samples, lane in (("A", result.samples_a, result.lane_a), ("B", result.samples_b, result.lane_b)):
        mismatch = model.replay_lane(samples, lane, config)
        if mismatch:
            problems.append(f"lane {lane_name} replay: {mismatch[0]} differs at {mismatch[1]}")
        if lane.gradient_peak >= 1 << 17:
            problems.append(f"lane {lane_name} gradient leaves 18 bits")
    if model.replay_triggers(result) != result.triggers:
        problems.append("coincidence replay differs")

    inside = [t for t in result.triggers if t.pair < pairs]
    if len(inside) != len(result.triggers):
        problems.append("trigger in the zero tail")
    for trigger in inside:
        first = trigger.pair - config.pretrig
        if first < 0 or first + model.TRACE_PAIRS > pairs:
            problems.append(f"trace of pair {trigger.pair} leaves the case")

    # Saturation of both coefficient limits
    if stimulus.saturating:
        for lane_name, lane in (("A", result.lane_a), ("B", result.lane_b)):
            reached = {w for weights in lane.weights for w in weights if w in (-32768, 32767)}
            if reached != {-32768, 32767}:
                problems.append(f"lane {lane_name} coefficients reach only {sorted(reached)} of both limits")

    # Triggers against the stimulus
    if stimulus.quiet_lane is not None:
        lanes = (result.lane_a, result.lane_b)
        quiet = lanes[stimulus.quiet_lane]
        other = lanes[1 - stimulus.quiet_lane]
        if any(quiet.crossing) or not any(other.crossing) or inside:
            problems.append("the quiet lane crosses, the other lane never crosses, or a trigger fires")
    elif stimulus.loose:
        missed = [p for p in stimulus.pulses if not any(0 <= t.pair - p <= 6 for t in inside)]
        if len(missed) == len(stimulus.pulses):
            problems.append("no pulse triggers")
    elif stimulus.expected is not None:
        found = [(t.pair, t.odd) for t in inside]
        if found != stimulus.expected:
            problems.append(f"triggers {found} differ from the window rule {stimulus.expected}")
        for lane_name, lane in (("A", result.lane_a), ("B", result.lane_b)):
            if sum(lane.crossing) != len(stimulus.pulses):
                problems.append(f"lane {lane_name} crosses in {sum(lane.crossing)} samples, not one per pulse")
    else:
        missed = [p for p in stimulus.pulses if not any(0 <= t.pair - p <= 6 for t in inside)]
        extra = [t.pair for t in inside if not any(0 <= t.pair - p <= 6 for p in stimulus.pulses)]
        if missed or extra:
            problems.append(f"pulses without trigger {missed[:8]}, triggers without pulse {extra[:8]}")
    return problems


# Files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def pack_pairs(stream_a, stream_b, pairs):
    words = []
    for j in range(pairs):
        a0, a1 = stream_a[2 * j], stream_a[2 * j + 1]
        b0, b1 = stream_b[2 * j], stream_b[2 * j + 1]
        words.append(((b1 & 0xFFF) << 36) | ((b0 & 0xFFF) << 24) | ((a1 & 0xFFF) << 12) | (a0 & 0xFFF))
    return words


def write_case(folder, name, config, result, pairs):
    triggers = result.triggers
    registers = [
        config.delay, config.mu, config.settle, config.pfloor, config.mfloor, config.thresh,
        config.window, config.deadtime, config.pretrig, config.ctrl(), pairs, len(triggers),
        config.order, 0, 0, 0,
    ]
    base = os.path.join(folder, name)
    write_lines(base + ".cfg", registers, 8)
    write_lines(base + ".adc", pack_pairs(result.samples_a, result.samples_b, pairs), 12)
    write_lines(base + ".res", pack_pairs(result.lane_a.residual, result.lane_b.residual, pairs), 12)
    write_lines(base + ".trg", [t.word() for t in triggers] or [0], 16)

    # Means through the zero tail, which the bench drives after the last pair
    lines = pairs + TAIL_PAIRS
    means = [(b << 32) | a for a, b in zip(result.lane_a.mean[:lines], result.lane_b.mean[:lines])]
    write_lines(base + ".mean", means, 16)


def main():
    parser = argparse.ArgumentParser(description="write the radio_trigger test cases")
    parser.add_argument("--order", type=int, default=model.ORDER, help="predictor order, 3 to 5")
    parser.add_argument("--seed", type=int, default=1, help="base seed")
    parser.add_argument("--out", help="output folder (default tests/cases for the default order)")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()
    if not 3 <= arguments.order <= 5:
        parser.error("order must be 3 to 5")
    folder = arguments.out
    if folder is None:
        folder = os.path.join(ROOT, "tests", "cases")
        if arguments.order != model.ORDER:
            folder = os.path.join(ROOT, "build", "model", f"cases_order{arguments.order}")
    os.makedirs(folder, exist_ok=True)
    names = [name for name, _ in CASES]
    for name in arguments.only or []:
        if name not in names:
            parser.error(f"unknown case {name}")

    print(f"make_cases: order {arguments.order}, seed {arguments.seed}, writing {folder}", flush=True)
    failures = 0
    for name, build in CASES:
        if arguments.only and name not in arguments.only:
            continue
        began = time.time()
        seed = arguments.seed * 0x10000 + zlib.crc32(name.encode())
        config, stimulus = build(seed, arguments.order)
        stored = config.stored()
        samples_a, samples_b = stimulus.samples()
        pairs = len(samples_a) // 2

        # Run with a zero tail, as the bench drives after the last line
        padding = [0] * (2 * TAIL_PAIRS)
        result = model.run(samples_a + padding, samples_b + padding, stored)
        problems = check_case(stored, result, pairs, stimulus)

        # Whitening over the second half after settling
        first = 2 * (stored.settle + (pairs - stored.settle) // 2)
        ratios = [model.power_ratio(s[:2 * pairs], lane.residual, first, 2 * pairs)
                  for s, lane in ((samples_a, result.lane_a), (samples_b, result.lane_b))]
        write_case(folder, name, stored, replace(result, triggers=[t for t in result.triggers if t.pair < pairs]), pairs)
        status = "ok" if not problems else "FAIL"
        print(f"  {name:<10} pairs {pairs:6d}  triggers {len(result.triggers):4d}  "
              f"residual/input A {ratios[0]:.3f} B {ratios[1]:.3f}  {time.time() - began:5.1f} s  {status}", flush=True)
        for problem in problems:
            print(f"    {problem}", flush=True)
        failures += bool(problems)

    print(f"make_cases: {'FAIL' if failures else 'done'}, {failures} case(s) with problems", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
