# radio_trigger signal path model

import argparse
import math
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

ORDER = 3
TRACE_PAIRS = 512
STAMP_LIMIT = 0xFFFFFFFE


# Arithmetic helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def lead(value):
    return max(value.bit_length() - 1, 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field16(value):
    return value & 0xFFFF


# Configuration

@dataclass
class Config:
    delay: int = 16
    mu: int = 6
    settle: int = 2048
    pfloor: int = 4096
    mfloor: int = 32768
    thresh: int = 0x50
    window: int = 8
    deadtime: int = 512
    pretrig: int = 256
    adapt: bool = True
    trig_en: bool = True
    order: int = ORDER

    def stored(self):
        """Return the values as the registers hold them."""
        if not 3 <= self.order <= 5:
            raise ValueError(f"order {self.order} outside 3..5")
        return replace(
            self,
            delay=min(self.delay & 0x3FF, 512),
            mu=self.mu & 0xF,
            settle=self.settle & 0xFFFF,
            pfloor=self.pfloor & 0x7FFFFF,
            mfloor=self.mfloor & 0x3FFFFFF,
            thresh=self.thresh & 0xFF,
            window=min(max(self.window & 0x3F, 1), 32),
            deadtime=self.deadtime & 0xFFFF,
            pretrig=self.pretrig & 0x1FF,
            adapt=bool(self.adapt),
            trig_en=bool(self.trig_en),
        )

    def ctrl(self):
        return 0x3 | (int(self.adapt) << 2) | (int(self.trig_en) << 3)


# Writes while the path runs

# Fields that a write changes while the path runs
RUNNING_FIELDS = ("mu", "thresh", "window", "deadtime", "adapt", "trig_en")

# Fields that the path copies at the start. A write to one of them while the path runs changes the
# register only, and its value acts from the next start.
START_FIELDS = ("delay", "settle", "pfloor", "mfloor", "pretrig")


@dataclass(frozen=True)
class Write:
    """A register field that holds value from pair offset pair on."""
    pair: int
    name: str
    value: int


class Settings:
    """Step the stored configuration through a schedule of writes, one pair at a time.

    The run starts at pair 0, so the fields in held keep their values from config. A check that
    asks what a write would have done if it acted at once passes fewer held fields."""

    def __init__(self, config, schedule, held=START_FIELDS):
        for write in schedule or ():
            if write.name not in RUNNING_FIELDS + START_FIELDS:
                raise ValueError(f"{write.name} is not a register field")
        self.start = config.stored()
        self.registers = self.start
        self.current = self.start
        self.held = held
        self.writes = deque(sorted(schedule or (), key=lambda write: write.pair))

    def at(self, pair):
        changed = False
        while self.writes and self.writes[0].pair <= pair:
            write = self.writes.popleft()
            self.registers = replace(self.registers, **{write.name: write.value}).stored()
            changed = True
        if changed:
            self.current = replace(self.registers, **{name: getattr(self.start, name) for name in self.held})
        return self.current


# Lane

@dataclass
class Lane:
    residual: list = field(default_factory=list)
    envelope: list = field(default_factory=list)
    crossing: list = field(default_factory=list)
    power: list = field(default_factory=list)
    mean: list = field(default_factory=list)
    weights: list = field(default_factory=list)
    gradient_peak: int = 0


def run_lane(samples, config, corrupt=None, schedule=None, held=START_FIELDS):
    """Run one lane from the start pair. samples[n - n0] is x[n]."""
    config = config.stored()
    settings = Settings(config, schedule, held)
    order = config.order
    count = len(samples) - len(samples) % 2
    lane = Lane()

    # Delayed stream with P leading zeros, so taps[n + P] is y[n]
    # Each pair appends its own two samples, delayed by the D in force at that pair.
    taps = [0] * order

    weights = [0] * order
    pending = deque([None, None, None])
    power = config.pfloor
    mean = config.mfloor
    squares = deque([0] * 8)
    energy = 0

    for j in range(count // 2):
        n = 2 * j
        x0 = samples[n]
        x1 = samples[n + 1]
        pair_config = settings.at(j)
        for m in (n, n + 1):
            taps.append(samples[m - pair_config.delay] if m >= pair_config.delay else 0)
        lane.power.append(power)
        lane.mean.append(mean)
        lane.weights.append(tuple(weights))

        # Prediction and residual
        sum0 = 0
        sum1 = 0
        for k in range(1, order + 1):
            c = weights[k - 1] >> 6
            sum0 += c * taps[n - k + order]
            sum1 += c * taps[n + 1 - k + order]
        r0 = sat(x0 - (sum0 >> 8), 12)
        r1 = sat(x1 - (sum1 >> 8), 12)
        lane.residual += [r0, r1]

        # Quantized error and step
        step = None
        if pair_config.adapt and j >= config.settle:
            level = lead(power)
            error_shift = max(0, level // 2 - 3)
            e0 = sat(rnd(r0, error_shift), 6)
            e1 = sat(rnd(r1, error_shift), 6)
            norm_shift = min(31, max(0, level - error_shift + pair_config.mu - 12))
            step = []
            for k in range(1, order + 1):
                gradient = e0 * taps[n - k + order] + e1 * taps[n + 1 - k + order]
                lane.gradient_peak = max(lane.gradient_peak, gradient, -gradient - 1)
                step.append(rnd(gradient, norm_shift))
            if j == corrupt:
                step[0] += 1 << 6

        # Power estimate
        average = (x0 * x0 + x1 * x1) >> 1
        power = min(max(power + ((average - power) >> 8), 0), (1 << 23) - 1)

        # Coefficient update three pairs late
        pending.append(step)
        late = pending.popleft()
        if late is not None:
            weights = [sat(w + d, 16) for w, d in zip(weights, late)]

        # Envelope
        pair_energy = []
        for r in (r0, r1):
            square = r * r
            squares.append(square)
            energy += square - squares.popleft()
            pair_energy.append(energy)
        lane.envelope += pair_energy

        # Crossing and mean
        live = pair_config.trig_en and j >= config.settle
        for value in pair_energy:
            lane.crossing.append(live and 16 * value > pair_config.thresh * mean)
        mean += (((pair_energy[0] + pair_energy[1]) >> 1) - mean) >> 10

    return lane


# Coincidence

@dataclass
class Trigger:
    pair: int
    odd: int
    peak: int

    def stamp(self):
        return min(2 * self.pair, STAMP_LIMIT) + self.odd

    def word(self):
        return self.pair | (self.odd << 20) | (self.peak << 32)


def coincide(lane_a, lane_b, config, schedule=None, held=START_FIELDS):
    settings = Settings(config, schedule, held)
    last_a = -(1 << 30)
    last_b = -(1 << 30)
    quiet_until = -1
    triggers = []
    for j in range(len(lane_a.crossing) // 2):
        pair_config = settings.at(j)
        window = pair_config.window
        first = None
        for n in (2 * j, 2 * j + 1):
            cross_a = lane_a.crossing[n]
            cross_b = lane_b.crossing[n]
            if cross_a:
                last_a = n
            if cross_b:
                last_b = n
            fires = (cross_a and last_b > n - window) or (cross_b and last_a > n - window)
            if fires and first is None:
                first = n
        if first is not None and j > quiet_until:
            peak = min(4095, max(lane_a.envelope[first], lane_b.envelope[first]) >> 13)
            triggers.append(Trigger(j, first & 1, peak))
            quiet_until = j + pair_config.deadtime
    return triggers


# Whole path

@dataclass
class Run:
    config: Config
    samples_a: list
    samples_b: list
    lane_a: Lane
    lane_b: Lane
    triggers: list


def run(samples_a, samples_b, config, corrupt=None, schedule=None, held=START_FIELDS):
    lane_a = run_lane(samples_a, config, corrupt, schedule, held)
    lane_b = run_lane(samples_b, config, schedule=schedule, held=held)
    triggers = coincide(lane_a, lane_b, config, schedule, held)
    return Run(config.stored(), list(samples_a), list(samples_b), lane_a, lane_b, triggers)


def power_ratio(samples, residual, first, last):
    """Residual power over input power for samples first..last-1."""
    signal = sum(x * x for x in samples[first:last])
    rest = sum(r * r for r in residual[first:last])
    return rest / signal if signal else float("inf")


# Readout words

def trace_word(sample0, sample1):
    return (field16(sample1) << 16) | field16(sample0)


def trace_words(result, trigger_pair):
    """Return the 2,048 trace words of a traced event at trigger_pair."""
    first = trigger_pair - result.config.pretrig
    last = first + TRACE_PAIRS
    if first < 0 or 2 * last > len(result.samples_a):
        raise ValueError(f"trace of pair {trigger_pair} reaches outside the run")
    words = []
    streams = (result.samples_a, result.lane_a.residual, result.samples_b, result.lane_b.residual)
    for stream in streams:
        for q in range(first, last):
            words.append(trace_word(stream[2 * q], stream[2 * q + 1]))
    return words


def header_words(trigger, traced, bank, pps, lost):
    flags = (int(traced) << 12) | (int(bank) << 13) | (int(pps) << 14) | (int(lost) << 15)
    return [trigger.stamp(), trigger.peak | flags]


def event_words(result, trigger, traced, bank, pps, lost):
    words = header_words(trigger, traced, bank and traced, pps, lost)
    if traced:
        words += trace_words(result, trigger.pair)
    return words


# Trace banks

@dataclass(frozen=True)
class Capture:
    """What the trace banks do with one trigger: no trace, or the bank and the first pair of its trace."""
    traced: bool
    bank: int = 0
    first: int = None


@dataclass
class Banks:
    captures: list
    starts: list


def trace_banks(result, taken=None, schedule=None, held=START_FIELDS):
    """Apply the rules of the trace banks to every trigger of a run in which no trigger is lost.

    Return the capture of each trigger and the (pair, bank) at which each recording starts. taken
    maps the pair of each traced event to the edge L at which its last word is taken, the one
    figure that the readout leaves open. Without it an event's first word comes 13 clocks after its
    push or the last pair of its trace, or one clock after the previous event's last word. That
    estimate leaves out pops that wait for pushes, so it serves only to plan a run."""
    settings = Settings(result.config, schedule, held)
    fired = {trigger.pair for trigger in result.triggers}
    pairs = len(result.samples_a) // 2
    state = ["free", "free"]
    releases = []
    started = None
    post_last = None
    readout = 0
    captures = []
    starts = []
    for j in range(pairs):
        pretrig = settings.at(j).pretrig

        # Free the banks whose last word was taken
        for release in [release for release in releases if release[0] <= j]:
            state[release[1]] = "free"
            releases.remove(release)

        # Start recording in bank 0 if it is free, else in bank 1
        if "recording" not in state and "free" in state:
            state[state.index("free")] = "recording"
            started = j
            starts.append((j, state.index("recording")))
        recording = state.index("recording") if "recording" in state else None

        # Take the trigger if the recording bank holds PRETRIG pairs before it
        if j in fired:
            if recording is not None and post_last is None and j - started >= pretrig:
                captures.append(Capture(True, recording, j - pretrig))
                post_last = j - pretrig + TRACE_PAIRS - 1
                sent = max(j + 6 + 13, readout + 1, post_last + 13) + 4 * TRACE_PAIRS + 1
                if taken is not None:
                    sent = taken.get(j)
                if sent is not None:
                    releases.append((sent - 5, recording))
                    readout = sent
            else:
                captures.append(Capture(False))
                readout = max(j + 6 + 13, readout + 1) + 1

        # Freeze after the last pair of the trace
        if post_last == j:
            state[recording] = "frozen"
            post_last = None
    return Banks(captures, starts)


# Self-test stimulus

def tone(count, amplitude, cycles, phase):
    return [amplitude * math.sin(2 * math.pi * cycles * n + phase) for n in range(count)]


def clip12(values):
    return [sat(int(round(v)), 12) for v in values]


def selftest_input(seed, pairs, pulses):
    generator = random.Random(seed)
    count = 2 * pairs
    polarizations = []
    for amplitudes in ((700, 500), (600, 450)):
        first = tone(count, amplitudes[0], 0.137, generator.uniform(0, 6.28))
        second = tone(count, amplitudes[1], 0.291, generator.uniform(0, 6.28))
        signal = [a + b + generator.gauss(0, 12) for a, b in zip(first, second)]
        for position in pulses:
            for offset, scale in enumerate((0.4, 1.0, -0.9, 0.5, -0.2)):
                signal[2 * position + offset] += 1500 * scale
        polarizations.append(clip12(signal))
    return polarizations


# Self-test replay

def replay_lane(samples, lane, config):
    """Recompute a lane from its recorded coefficients and return the first mismatch."""
    import numpy as np

    config = config.stored()
    order = config.order
    count = len(lane.residual)
    pairs = count // 2
    x = np.array(samples[:count], dtype=np.int64)
    y = np.zeros(count + order, dtype=np.int64)
    if config.delay < count:
        y[order + config.delay:] = x[:count - config.delay]
    weights = np.array(lane.weights, dtype=np.int64)
    coefficients = np.repeat(weights >> 6, 2, axis=0)
    index = np.arange(count)

    # Residual from recorded weights
    total = np.zeros(count, dtype=np.int64)
    for k in range(1, order + 1):
        total += coefficients[:, k - 1] * y[index - k + order]
    residual = np.clip(x - (total >> 8), -2048, 2047)
    if not np.array_equal(residual, np.array(lane.residual)):
        return "residual", int(np.argmax(residual != np.array(lane.residual)))

    # Power estimate
    power = [config.pfloor]
    for j in range(pairs - 1):
        average = (int(x[2 * j]) ** 2 + int(x[2 * j + 1]) ** 2) // 2
        power.append(min(max(power[-1] + (average - power[-1]) // 256, 0), (1 << 23) - 1))
    if power != lane.power:
        return "power", next(j for j in range(pairs) if power[j] != lane.power[j])

    # Steps from the update equations
    level = np.maximum(np.frexp(np.array(power, dtype=np.float64))[1] - 1, 0).astype(np.int64)
    error_shift = np.maximum(0, level // 2 - 3)
    shift = np.repeat(error_shift, 2)
    half = np.left_shift(1, np.maximum(shift - 1, 0))
    rounded = np.where(shift > 0, (residual + half) >> shift, residual)
    error = np.clip(rounded, -32, 31)
    norm_shift = np.minimum(31, np.maximum(0, level - error_shift + config.mu - 12))
    steps = np.zeros((pairs, order), dtype=np.int64)
    for k in range(1, order + 1):
        product = error * y[index - k + order]
        gradient = product[0::2] + product[1::2]
        half = np.left_shift(1, np.maximum(norm_shift - 1, 0))
        steps[:, k - 1] = np.where(norm_shift > 0, (gradient + half) >> norm_shift, gradient)
    adapted = np.arange(pairs) >= config.settle if config.adapt else np.zeros(pairs, dtype=bool)

    # Coefficients three pairs late
    for j in range(pairs - 1):
        expected = weights[j]
        if j >= 3 and adapted[j - 3]:
            expected = np.clip(weights[j] + steps[j - 3], -32768, 32767)
        if not np.array_equal(expected, weights[j + 1]):
            return "weights", j + 1

    # Envelope, mean and crossings
    squares = residual * residual
    envelope = np.convolve(squares, np.ones(8, dtype=np.int64))[:count]
    if not np.array_equal(envelope, np.array(lane.envelope)):
        return "envelope", int(np.argmax(envelope != np.array(lane.envelope)))
    mean = [config.mfloor]
    for j in range(pairs - 1):
        average = (int(envelope[2 * j]) + int(envelope[2 * j + 1])) // 2
        mean.append(mean[-1] + (average - mean[-1]) // 1024)
    if mean != lane.mean:
        return "mean", next(j for j in range(pairs) if mean[j] != lane.mean[j])
    live = np.repeat(np.arange(pairs) >= config.settle, 2) & config.trig_en
    crossing = live & (16 * envelope > config.thresh * np.repeat(np.array(mean), 2))
    if not np.array_equal(crossing, np.array(lane.crossing)):
        return "crossing", int(np.argmax(crossing != np.array(lane.crossing)))
    return None


def replay_triggers(result):
    """Apply the coincidence rule literally and return the trigger list."""
    config = result.config
    cross_a = result.lane_a.crossing
    cross_b = result.lane_b.crossing
    triggers = []
    blocked = set()
    for j in range(len(cross_a) // 2):
        firing = []
        for n in (2 * j, 2 * j + 1):
            recent = range(max(0, n - config.window + 1), n + 1)
            if (cross_a[n] and any(cross_b[i] for i in recent)) or (cross_b[n] and any(cross_a[i] for i in recent)):
                firing.append(n)
        if firing and j not in blocked:
            n = firing[0]
            peak = min(4095, max(result.lane_a.envelope[n], result.lane_b.envelope[n]) >> 13)
            triggers.append(Trigger(j, n & 1, peak))
            blocked.update(range(j + 1, j + config.deadtime + 1))
    return triggers


# Self-test

def selftest(bad):
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"selftest {name:<12} {'pass' if passed else 'FAIL'}  {detail}", flush=True)
        failures += 0 if passed else 1

    # Helpers
    helpers = [
        rnd(5, 1) == 3, rnd(-5, 1) == -2, rnd(-6, 2) == -1, rnd(7, 0) == 7,
        lead(0) == 0, lead(1) == 0, lead(2) == 1, lead(3) == 1, lead((1 << 23) - 1) == 22,
        sat(40, 6) == 31, sat(-40, 6) == -32, sat(-2049, 12) == -2048,
        to_signed(0xFFF, 12) == -1, trace_word(-1, 2) == 0x0002FFFF,
    ]
    check("helpers", all(helpers), f"{sum(helpers)} of {len(helpers)} identities hold")

    # Whitening with two carriers
    pairs = 12000
    pulse_pairs = [6000, 6200, 7400]
    config = Config(settle=1024, deadtime=64, window=8)
    samples_a, samples_b = selftest_input(11, pairs, pulse_pairs)
    print(f"selftest running {pairs} pairs, order {config.order}, delay {config.delay}", flush=True)
    corrupt = 5000 if bad else None
    result = run(samples_a, samples_b, config, corrupt)
    for name, samples, lane in (("A", samples_a, result.lane_a), ("B", samples_b, result.lane_b)):
        ratio = power_ratio(samples, lane.residual, 2 * 8000, 2 * pairs)
        check(f"whiten {name}", ratio < 0.01, f"residual/input power {ratio:.5f} ({10 * math.log10(ratio):.1f} dB)")

    # Pulses trigger once each
    found = [t.pair for t in result.triggers]
    expected = all(any(0 <= p - q <= 2 for p in found) for q in pulse_pairs)
    check("trigger", expected and len(found) == len(pulse_pairs), f"pulses at {pulse_pairs}, triggers at {found}")

    # Replay of the equations
    for name, samples, lane in (("A", samples_a, result.lane_a), ("B", samples_b, result.lane_b)):
        mismatch = replay_lane(samples, lane, config)
        check(f"replay {name}", mismatch is None, "all pairs agree" if mismatch is None else f"{mismatch[0]} differs at {mismatch[1]}")
    for window in (1, 2, 32):
        windowed = replace(config, window=window, deadtime=3)
        fast = coincide(result.lane_a, result.lane_b, windowed)
        slow = replay_triggers(replace(result, config=windowed.stored()))
        check(f"window {window}", fast == slow, f"{len(fast)} triggers")

    # Zero taps before D samples
    for delay in (0, 1, 7, 512):
        delayed = replace(config, delay=delay, settle=0)
        head = samples_a[:2 * 600]
        lane = run_lane(head, delayed)
        mismatch = replay_lane(head, lane, delayed)
        check(f"delay {delay}", mismatch is None, "all pairs agree" if mismatch is None else f"{mismatch[0]} differs at {mismatch[1]}")

    print(f"selftest {'FAIL' if failures else 'PASS'}  {failures} failed", flush=True)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="radio_trigger signal path model")
    parser.add_argument("--selftest", action="store_true", help="run the model self-test")
    parser.add_argument("--bad", action="store_true", help="corrupt one coefficient update")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    return 0 if selftest(arguments.bad) else 1


if __name__ == "__main__":
    sys.exit(main())
