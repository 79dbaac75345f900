# Stopping the sample path

import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import config_write  # noqa: E402
import radio_trigger_model as model  # noqa: E402

# Every case starts at pair 241 from a 1PPS edge at edge 239, and edges and pairs are numbered
# from the same origin, so that C(j) = 2 (j - 241).
FIRST_PAIR = 241

NOISE_RMS = 3
MFLOOR = 6_000_000
IMPULSE_GAP = 7
IMPULSE_SHARE = 0.7
ADAPT_LEVEL = 250
STRONG_LEVEL = 2047
TRACE_PAIRS = model.TRACE_PAIRS
READ_AFTER = 100
TAIL_PAIRS = 30
WRITE_SPACING = 40
QUEUE_ENTRIES = 256

# Registers
CTRL = 0x000
STATUS = 0x004
SETTLE = 0x010
MFLOOR_REGISTER = 0x018
PRETRIG = 0x028
LOST = 0x02C
NOISE_A = 0x034
NOISE_B = 0x038
COEF_A = 0x040
START_FIELDS = {0x008: "delay", SETTLE: "settle", 0x014: "pfloor", MFLOOR_REGISTER: "mfloor", PRETRIG: "pretrig"}
ENABLE = 0x1
SYNC_START = 0x2
ADAPT = 0x4
TRIG_EN = 0x8

# Schedule modes of the testbench
EXACT = 0
AFTER = 1
READ = 2
READ_LAST = 3

FROZEN_READS = [NOISE_A, NOISE_B] + [COEF_A + 4 * k for k in range(model.ORDER)] + [LOST]
LAST_READS = FROZEN_READS + [STATUS]


def register_name(address):
    names = {CTRL: "CTRL", STATUS: "STATUS", LOST: "LOST", NOISE_A: "NOISE_A", NOISE_B: "NOISE_B"}
    names.update({address: field.upper() for address, field in START_FIELDS.items()})
    if COEF_A <= address < COEF_A + 4 * model.ORDER:
        return f"COEF_A{(address - COEF_A) // 4 + 1}"
    return names.get(address, f"{address:#05x}")


# Cases

@dataclass(frozen=True)
class RegisterWrite:
    """A write planned to arrive at edge pair, exactly there or at the first edge from it."""
    pair: int
    value: int
    exact: bool = True
    address: int = CTRL


@dataclass
class Case:
    name: str
    config: model.Config
    writes: list
    crossings: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    hold: int = 0
    reads_at: int = 0
    last_pair: int = 0
    events: list = None
    must: list = field(default_factory=list)
    starts: list = field(default_factory=lambda: [(FIRST_PAIR, MFLOOR)])
    summary: str = ""

    def adapting(self):
        return any(write.value & ADAPT for write in self.controls())

    def controls(self):
        return [write for write in self.writes if write.address == CTRL]


def base_config(**changes):
    config = model.Config(settle=0, adapt=False, trig_en=True, mfloor=MFLOOR, thresh=16, window=4, deadtime=2,
                          pretrig=511)
    return replace(config, **changes)


def reference(x, value=TRIG_EN):
    """The reference case: a coincident crossing at pair 321 and the clear arriving at edge x."""
    stop = x + 1
    case = Case(f"{'adapt' if value & ADAPT else 'stop'}_{x}", base_config(), [RegisterWrite(x, value)],
                crossings=[321], reads_at=stop + READ_AFTER, last_pair=stop + READ_AFTER + TAIL_PAIRS,
                events=[321] if x >= 321 else [])
    case.summary = f"CTRL {value:#010x} at edge {x}, crossing at pair 321"

    # Drive lane A with noise around the clear, so that every adapted pair moves the coefficients
    # The delay line puts the taps 8 to 10 pairs behind the sample.
    if value & ADAPT:
        case.bursts.append((0, x - 12, x + 6, ADAPT_LEVEL))
    return case


TRACED = 600
TRACE_PRETRIG = 300
AGAIN_SETTLE = 60
AGAIN_PRETRIG = 100
AGAIN_MFLOOR = 4_000_000


def trace_end(pretrig=TRACE_PRETRIG):
    return TRACED - pretrig + TRACE_PAIRS - 1


def both_lanes(first, last):
    """Both lanes far above K M from pair first to pair last, so that every pair from first crosses."""
    return [(lane, first, last, STRONG_LEVEL) for lane in (0, 1)]


def after_trace():
    """A traced trigger at pair 600, the clear with ADAPT set 20 pairs later, and both lanes crossing
    from three pairs before the stop pair to two after it."""
    last = trace_end()
    stop = last + 1
    clear = TRACED + 20
    case = Case("trace", base_config(pretrig=TRACE_PRETRIG, deadtime=0),
                [RegisterWrite(clear, ADAPT | TRIG_EN, exact=False)], crossings=[TRACED],
                bursts=[(0, clear - 10, stop + 8, ADAPT_LEVEL)] + both_lanes(stop - 3, stop + 2),
                reads_at=last + READ_AFTER, last_pair=last + READ_AFTER + TAIL_PAIRS,
                events=[TRACED, stop - 3, stop - 2, stop - 1])
    case.summary = f"trace of pair {TRACED} to pair {last}, CTRL {ADAPT | TRIG_EN:#010x} from edge {clear}, " \
                   f"both lanes crossing on pairs {stop - 3} to {stop + 2}, DEADTIME 0"
    return case


def enable_again(offset):
    """ENABLE set again offset edges after the stop pair that the clear gives, with SETTLE, PRETRIG
    and MFLOOR written in between, and a second clear once the trace that a shorter PRETRIG gives
    would have ended, so that the stop pair does not depend on it."""
    last = trace_end()
    stop = last + 1
    clear = TRACED + 20
    again = stop + offset
    later = again + 30
    traced_later = 980
    second = traced_later - AGAIN_PRETRIG + TRACE_PAIRS + 8
    writes = [RegisterWrite(clear, TRIG_EN, exact=False),
              RegisterWrite(clear + 40, AGAIN_SETTLE, exact=False, address=SETTLE),
              RegisterWrite(clear + 80, AGAIN_PRETRIG, exact=False, address=PRETRIG),
              RegisterWrite(clear + 120, AGAIN_MFLOOR, exact=False, address=MFLOOR_REGISTER),
              RegisterWrite(again, ENABLE | TRIG_EN), RegisterWrite(second, TRIG_EN, exact=False)]
    reads = second + 1 + READ_AFTER
    case = Case(f"enable_s{offset:+d}", base_config(pretrig=TRACE_PRETRIG, deadtime=0), writes,
                crossings=[TRACED, later, traced_later], bursts=both_lanes(stop - 1, stop + 3), reads_at=reads,
                last_pair=reads + TAIL_PAIRS)

    # Without a start the lanes, PRETRIG and the settled state carry on, after a start the new values act
    if offset <= 5:
        case.must = [TRACED] + list(range(stop - 1, stop + 4)) + [later, traced_later]
    else:
        case.events = [TRACED, stop - 1, traced_later]
        case.starts.append((again + 1, AGAIN_MFLOOR))
    case.summary = f"trace of pair {TRACED} to pair {last}, both lanes crossing on pairs {stop - 1} to " \
                   f"{stop + 3}, DEADTIME 0, ENABLE cleared from edge {clear}, SETTLE {AGAIN_SETTLE}, PRETRIG " \
                   f"{AGAIN_PRETRIG} and MFLOOR {AGAIN_MFLOOR} written, ENABLE set at edge {again} (s{offset:+d}), " \
                   f"cleared from edge {second}"
    return case


def queue_full():
    """The readout held off, so that the queue fills and triggers before the stop are lost."""
    clear = 600
    stop = clear + 1
    case = Case("lost", base_config(deadtime=0), [RegisterWrite(clear, TRIG_EN)],
                bursts=both_lanes(300, stop + 10), hold=stop + 20,
                reads_at=stop + READ_AFTER, last_pair=stop + READ_AFTER + TAIL_PAIRS)
    case.summary = f"both lanes above threshold from pair 300, readout held to pair {stop + 20}, CTRL " \
                   f"{TRIG_EN:#010x} at edge {clear}"
    return case


def cases():
    listed = [reference(x) for x in range(319, 328)]
    listed += [reference(320, ADAPT | TRIG_EN), reference(324, ADAPT | TRIG_EN)]
    listed += [after_trace(), enable_again(5), enable_again(6), enable_again(7), queue_full()]
    return {case.name: case for case in listed}


def find_case(name):
    listed = cases()
    if name not in listed:
        raise SystemExit(f"stop: FAIL: no case {name}, the cases are {', '.join(listed)}")
    return listed[name]


# Stimulus

def lane_mean(samples, first, last, mfloor):
    """M before pair last of a lane started at pair first, with the residual equal to the input."""
    envelope = config_write.Envelope(mfloor)
    for j in range(first - FIRST_PAIR, last - FIRST_PAIR):
        envelope.push(samples[2 * j], samples[2 * j + 1])
    return envelope.mean


def synthesize(case, seed):
    generator = random.Random(seed)
    count = 2 * (case.last_pair - FIRST_PAIR)
    lanes = [config_write.noise(generator, count, NOISE_RMS) for _ in (0, 1)]

    # Bursts of noise, or of full-scale samples of random sign for a constant envelope
    # Noise keeps the adaptation steps from cancelling, as equal magnitudes often do.
    for lane, first, last, level in case.bursts:
        first_sample = 2 * (first - FIRST_PAIR)
        length = 2 * (last - first + 1)
        if level == STRONG_LEVEL:
            values = [level * generator.choice((-1, 1)) for _ in range(length)]
        else:
            values = [model.sat(value, 12) for value in config_write.noise(generator, length, level)]
        lanes[lane][first_sample:first_sample + length] = values

    # Two impulses seven samples apart on each lane, scaled from the lane's mean
    # Each alone stays below K M and both in one envelope sum cross, so the lane crosses at sample0 only.
    for pair in sorted(case.crossings):
        start, mfloor = max(start for start in case.starts if start[0] <= pair)
        second = 2 * (pair - FIRST_PAIR)
        for samples in lanes:
            mean = lane_mean(samples, start, pair - IMPULSE_GAP // 2 - 1, mfloor)
            amplitude = min(2047, int(math.sqrt(IMPULSE_SHARE * mean * 16 / case.config.thresh)))
            samples[second - IMPULSE_GAP] = amplitude
            samples[second] = amplitude
    return lanes


# Expected behaviour under the stop rules

class Banks:
    """Trace banks under the rules of the interface specification, section Trace banks."""

    def __init__(self, pretrig):
        self.pretrig = pretrig
        self.state = ["free", "free"]
        self.since = [0, 0]
        self.last = [0, 0]

    def begin(self, bank, pair):
        self.state[bank] = "recording"
        self.since[bank] = pair

    def start(self, pair):
        for bank in (0, 1):
            if self.state[bank] == "free":
                self.begin(bank, pair)
                return

    def recording(self):
        return any(state in ("recording", "post") for state in self.state)

    def post(self, pair):
        return any(state == "post" and pair <= last for state, last in zip(self.state, self.last))

    def take(self, pair):
        for bank in (0, 1):
            if self.state[bank] == "recording" and pair - self.since[bank] >= self.pretrig:
                self.state[bank] = "post"
                self.last[bank] = pair - self.pretrig + TRACE_PAIRS - 1
                return bank
        return None

    def end_pair(self, pair):
        for bank in (0, 1):
            if self.state[bank] == "post" and self.last[bank] == pair:
                self.state[bank] = "frozen"
                if self.state[1 - bank] == "free":
                    self.begin(1 - bank, pair + 1)

    def free(self, bank, pair, running):
        self.state[bank] = "free"
        if running and not self.recording():
            self.begin(bank, pair + 1)

    def stop(self):
        for bank in (0, 1):
            if self.state[bank] == "recording":
                self.state[bank] = "free"


@dataclass
class Event:
    pair: int
    odd: int
    peak: int
    traced: bool
    bank: int
    lost: bool
    segment: int

    def header(self):
        trigger = model.Trigger(self.pair - FIRST_PAIR, self.odd, self.peak)
        return model.header_words(trigger, self.traced, self.bank if self.traced else 0, True, self.lost)


@dataclass
class Segment:
    start: int
    result: model.Run
    clear: int = None
    stop: int = None


@dataclass
class Outcome:
    segments: list
    events: list
    lost: list
    decided: list

    def stopped(self):
        return self.segments[-1]

    def lanes_value(self, lane, lanes_shift=0):
        """M of a lane after pair s + 1 of the last stop."""
        segment = self.stopped()
        result = segment.result
        mean = (result.lane_a if lane == 0 else result.lane_b).mean
        return mean[segment.stop + 2 + lanes_shift - segment.start] & 0x3FFFFFF

    def weights(self, lanes_shift=0):
        """Coefficients of lane A with the steps of every pair up to s + 1.

        A step lands three pairs after its pair, so the weights before pair s + 5 are the ones wanted."""
        segment = self.stopped()
        return segment.result.lane_a.weights[segment.stop + 5 + lanes_shift - segment.start]

    def register(self, address, lanes_shift=0):
        if address == NOISE_A:
            return self.lanes_value(0, lanes_shift)
        if address == NOISE_B:
            return self.lanes_value(1, lanes_shift)
        if address == LOST:
            return min(len(self.lost), 0xFFFF)
        if COEF_A <= address < COEF_A + 4 * model.ORDER:
            return self.weights(lanes_shift)[(address - COEF_A) // 4] & 0xFFFFFFFF
        raise ValueError(f"no expected value for {register_name(address)}")


def start_config(case, start, arrivals):
    """The configuration that a start at pair start reads, with every write that arrived before it."""
    config = case.config
    for write, arrival in sorted(zip(case.writes, arrivals), key=lambda item: item[1]):
        if write.address in START_FIELDS and arrival < start:
            config = replace(config, **{START_FIELDS[write.address]: write.value})
    return config


def segment_run(case, samples, start, arrivals, adapt_shift=0):
    """Run the model from a start pair, with each CTRL write acting from the pair after its arrival."""
    schedule = []
    config = start_config(case, start, arrivals)
    for write, arrival in zip(case.writes, arrivals):
        if write.address != CTRL:
            continue
        acts = arrival + 1 - start
        schedule.append(model.Write(acts, "trig_en", bool(write.value & TRIG_EN)))
        schedule.append(model.Write(acts + adapt_shift, "adapt", bool(write.value & ADAPT)))
    first = 2 * (start - FIRST_PAIR)
    return model.run(samples[0][first:], samples[1][first:], config, schedule=schedule)


def expect(case, samples, arrivals, frees=(), adapt_shift=0, queued=None, start_shift=0):
    """Apply the stop rules to a case with the writes at the given arrival edges.

    frees gives for each event read the pair at which its last word was taken, which frees its bank.
    While the readout is held, queued gives the pairs whose triggers found room in the queue, and
    without it the queue takes 256 events."""
    writes = sorted((arrival, write.value) for write, arrival in zip(case.writes, arrivals) if write.address == CTRL)
    end = case.last_pair
    banks = Banks(case.config.stored().pretrig)
    outcome = Outcome([], [], [], [])
    start = FIRST_PAIR
    lost_since = False
    freed = set()

    # Free the bank of each traced event whose last word was taken before a pair
    def release(pair, running):
        for index, event in enumerate(outcome.events):
            if event.traced and index not in freed and index < len(frees) and frees[index] < pair:
                freed.add(index)
                banks.free(event.bank, frees[index], running)

    while start is not None:
        result = segment_run(case, samples, start, arrivals, adapt_shift)
        triggers = {start + trigger.pair: trigger for trigger in result.triggers}
        segment = Segment(start, result)
        outcome.segments.append(segment)
        release(start, False)
        banks.pretrig = result.config.pretrig
        banks.start(start)
        clear = None
        for pair in range(start, end):
            release(pair, True)

            # Writes that arrived before this pair
            for arrival, value in writes:
                if arrival == pair - 1:
                    clear = None if value & ENABLE else arrival

            # Stop pair, unless ENABLE is set again by edge s + 5
            if clear is not None and not banks.post(pair):
                again = [arrival for arrival, value in writes if value & ENABLE and clear < arrival <= pair + 5]
                if not again:
                    segment.clear = clear
                    segment.stop = pair
                    banks.stop()
                    break
                clear = None

            # Trigger decision
            trigger = triggers.get(pair)
            if trigger is not None:
                outcome.decided.append(pair)
                held = case.hold and pair < case.hold
                full = len(outcome.events) >= QUEUE_ENTRIES if queued is None else pair not in queued
                if held and full:
                    outcome.lost.append(pair)
                    lost_since = True
                else:
                    bank = banks.take(pair)
                    outcome.events.append(Event(pair, trigger.odd, trigger.peak, bank is not None, bank or 0,
                                                lost_since, len(outcome.segments) - 1))
                    lost_since = False
            banks.end_pair(pair)

        # A later write that sets ENABLE starts the path at the pair after it
        start = None
        if segment.stop is not None:
            later = [arrival for arrival, value in writes if value & ENABLE and arrival >= segment.stop + 6]
            if later:
                if next(value for arrival, value in writes if arrival == later[0]) & SYNC_START:
                    raise ValueError("a start from the next 1PPS edge is not modelled")
                start = later[0] + 1 + start_shift
    return outcome


def trace_of(outcome, event):
    segment = outcome.segments[event.segment]
    return model.trace_words(segment.result, event.pair - segment.start)


# What the case cannot tell apart

def sensitivity(case, samples, arrivals, outcome):
    """Return which changes of the stop the case's reads or triggers show."""
    shown = {}
    segment = outcome.stopped()
    if segment.stop is None:
        raise ValueError("the case does not end stopped")
    for shift, name in ((-1, "early"), (1, "late")):
        shown[f"lanes {name}"] = outcome.register(NOISE_A, shift) != outcome.register(NOISE_A)
    if case.adapting():
        for shift, name in ((-1, "early"), (1, "late")):
            moved = expect(case, samples, arrivals, adapt_shift=shift)
            shown[f"adapt {name}"] = moved.weights() != outcome.weights()
            shown[f"coef {name}"] = outcome.weights(shift) != outcome.weights()
    if len(outcome.segments) > 1:
        for shift, name in ((-1, "early"), (1, "late")):
            moved = expect(case, samples, arrivals, start_shift=shift)
            shown[f"start {name}"] = moved.register(NOISE_A) != outcome.register(NOISE_A)
    first = outcome.segments[0]
    if first.stop is not None:
        triggers = {first.start + trigger.pair for trigger in first.result.triggers}
        shown["stop early"] = first.stop - 1 in outcome.decided
        shown["stop late"] = first.stop in triggers
    return shown


# Files shared with the testbench

def schedule_of(case):
    entries = []
    for write in case.writes:
        entries.append((write.pair, EXACT if write.exact else AFTER, write.address, write.value))
    entries += [(case.reads_at, READ, address, 0) for address in FROZEN_READS]
    entries += [(case.last_pair, READ_LAST, address, 0) for address in LAST_READS]
    return entries


def write_case(folder, case, samples):
    stored = case.config.stored()
    words = [stored.delay, stored.mu, stored.settle, stored.pfloor, stored.mfloor, stored.thresh, stored.window,
             stored.deadtime, stored.pretrig, case.config.ctrl(), case.last_pair - FIRST_PAIR,
             len(schedule_of(case)), FIRST_PAIR, case.hold, stored.order, 0]
    config_write.write_hex(os.path.join(folder, "config.hex"), words, 8)
    config_write.write_hex(os.path.join(folder, "stimulus.hex"), config_write.pack(*samples), 12)
    schedule = [word for entry in schedule_of(case) for word in entry]
    config_write.write_hex(os.path.join(folder, "schedule.hex"), schedule, 8)


def read_words(path):
    with open(path) as file:
        return [int(line, 16) for line in file if line.strip()]


# Lines of bench.txt that carry numbers, with the list they go to and the names of their fields
RECORDS = {
    "WRITE": ("writes", ("index", "address", "data", "target", "predicted", "arrival", "phase")),
    "READ": ("reads", ("index", "address", "value", "pair")),
    "TRIG": ("triggers", None),
    "LAST": ("frees", None),
}


def read_bench(folder):
    path = os.path.join(folder, "bench.txt")
    if not os.path.exists(path):
        raise SystemExit(f"stop: FAIL: {path} does not exist, the simulation did not run")
    log = {"writes": [], "reads": [], "triggers": [], "frees": [], "events": [], "traces": [], "done": False,
           "errors": 0}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            kind, *words = line.split() or [""]
            try:
                if kind in RECORDS:
                    key, names = RECORDS[kind]
                    values = [int(word, 0) for word in words]
                    if len(values) != (len(names) if names else 1):
                        raise ValueError(kind)
                    log[key].append(dict(zip(names, values)) if names else values[0])
                elif kind == "EVENT":
                    log["events"].append((int(words[0], 16), int(words[1], 16)))
                    log["traces"].append([])
                elif kind == "TRACE":
                    log["traces"][-1].append(int(words[0], 16))
                elif kind == "ERRORS":
                    log["errors"] = int(words[0])
                elif kind == "DONE":
                    log["done"] = True
                elif kind not in ("", "M0"):
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise SystemExit(f"stop: FAIL: {path} line {number} cannot be read: {line.strip()}")
    driven = os.path.join(folder, "driven.hex")
    if not os.path.exists(driven):
        raise SystemExit(f"stop: FAIL: {driven} does not exist")
    log["driven"] = read_words(driven)
    return log


# Generate

def describe(case, outcome):
    parts = []
    for segment in outcome.segments:
        if segment.stop is not None:
            parts.append(f"run from pair {segment.start}, stop pair {segment.stop}")
        else:
            parts.append(f"run from pair {segment.start} without a stop")
    events = [event.pair for event in outcome.events]
    parts.append(f"events at {shorten(events) if events else 'none'}")
    traced = [event.pair for event in outcome.events if event.traced]
    if traced:
        parts.append(f"traced {shorten(traced)}")
    if outcome.lost:
        parts.append(f"{len(outcome.lost)} lost, pairs {outcome.lost[0]} to {outcome.lost[-1]}")
    return ", ".join(parts)


def command_generate(arguments):
    started = time.time()
    case = find_case(arguments.case)
    os.makedirs(arguments.out, exist_ok=True)
    samples = synthesize(case, arguments.seed)
    arrivals = [write.pair for write in case.writes]
    problems = []
    outcome = expect(case, samples, arrivals)

    # The case must do what it is built for
    if case.events is not None and [event.pair for event in outcome.events] != case.events:
        problems.append(f"the model gives events at {[event.pair for event in outcome.events]}, the case is "
                        f"built for {case.events}")
    missing = [pair for pair in case.must if pair not in [event.pair for event in outcome.events]]
    if missing:
        problems.append(f"the model gives no events at {missing}, the case is built for them")
    if case.hold and (not outcome.lost or outcome.lost[-1] != outcome.stopped().stop - 1):
        problems.append(f"the model loses triggers at {outcome.lost or 'no pair'}, the case is built to lose "
                        f"the one before the stop pair")
    shown = sensitivity(case, samples, arrivals, outcome)
    hidden = [name for name, seen in shown.items() if not seen and not name.startswith("stop")]
    if hidden:
        problems.append(f"the reads do not show {', '.join(hidden)}")
    for spacing in zip(case.writes, case.writes[1:]):
        if spacing[1].pair - spacing[0].pair < WRITE_SPACING:
            problems.append(f"writes at edges {spacing[0].pair} and {spacing[1].pair} are too close for the bridge")
    write_case(arguments.out, case, samples)
    print(f"stop: {case.name}: {case.summary}", flush=True)
    print(f"stop: {case.name}: planned {describe(case, outcome)}; shows "
          + ", ".join(name for name, seen in shown.items() if seen)
          + f"; written in {time.time() - started:.1f} s", flush=True)
    for problem in problems:
        print(f"stop: FAIL: {case.name}: {problem}", flush=True)
    return 1 if problems else 0


# Check

def command_check(arguments):
    started = time.time()
    case = find_case(arguments.case)
    log = read_bench(arguments.run)
    failures = []

    def report(what, ok, message):
        print(f"stop: {case.name}: {message}  {'ok' if ok else 'MISMATCH'}", flush=True)
        if not ok:
            failures.append(what)

    # Bench state and write arrivals
    report("bench", log["done"] and not log["errors"], f"testbench {'finished' if log['done'] else 'did not finish'}"
           f" with {log['errors']} errors")
    report("writes", len(log["writes"]) == len(case.writes), f"{len(log['writes'])} of {len(case.writes)} "
           f"writes arrived")
    for write, entry in zip(case.writes, log["writes"]):
        wanted = entry["arrival"] == write.pair if write.exact else write.pair <= entry["arrival"] <= write.pair + 8
        report("arrival", wanted and entry["data"] == write.value and entry["address"] == write.address,
               f"write {entry['index']} of {register_name(entry['address'])} {entry['data']:#010x} arrived at edge "
               f"{entry['arrival']}, {'needs' if write.exact else 'planned from'} {write.pair}, predicted "
               f"{entry['predicted']}")
    stimulus = read_words(os.path.join(arguments.run, "stimulus.hex"))
    report("stimulus", log["driven"][:len(stimulus)] == stimulus, f"{len(log['driven'])} pairs driven from pair "
           f"{FIRST_PAIR}")
    if failures:
        print(f"stop: {case.name}: FAIL", flush=True)
        return 1

    # Expected behaviour at the arrivals seen
    samples = config_write.unpack(stimulus)
    arrivals = [entry["arrival"] for entry in log["writes"]]

    # The room in the queue while the readout is held depends on how many events the readout
    # has fetched, which the specification leaves open, so the pairs read decide which triggers
    # found room. The queue must still take 256 events before the first loss.
    queued = {stamp // 2 + FIRST_PAIR for stamp, _ in log["events"]} if case.hold else None
    outcome = expect(case, samples, arrivals, log["frees"], queued=queued)
    print(f"stop: {case.name}: model {describe(case, outcome)}", flush=True)
    if case.hold:
        before = sum(1 for event in outcome.events if not outcome.lost or event.pair < outcome.lost[0])
        report("queue", before >= QUEUE_ENTRIES, f"{before} events queued before the first lost trigger, "
               f"{len(outcome.events) - before} after it, with the readout held to pair {case.hold}")

    # trig_out and events
    expected = [event.pair for event in outcome.events]
    observed = log["triggers"]
    edges = ", ".join(f"{pair + 8} to {pair + 9}" for pair in observed) if 0 < len(observed) <= 4 else None
    report("trig_out", observed == expected, f"trig_out for pairs {shorten(observed)}, expected {shorten(expected)}"
           + (f", high from edge {edges}" if edges else ""))
    headers = [tuple(event.header()) for event in outcome.events]
    wrong = [index for index, (seen, wanted) in enumerate(zip(log["events"], headers)) if seen != wanted]
    report("events", len(log["events"]) == len(headers) and not wrong,
           f"{len(log['events'])} events read, {len(headers)} expected"
           + (f", first difference at event {wrong[0]}: {log['events'][wrong[0]][0]:#010x} "
              f"{log['events'][wrong[0]][1]:#010x}, expected {headers[wrong[0]][0]:#010x} "
              f"{headers[wrong[0]][1]:#010x}" if wrong else ""))
    for event, (stamp, info) in zip(outcome.events, log["events"]):
        if len(outcome.events) <= 12:
            report("header", (stamp, info) == tuple(event.header()),
                   f"event of pair {event.pair}: STAMP {stamp}, TRACED {info >> 12 & 1}, LOST {info >> 15 & 1}, "
                   f"header {info:#010x}, expected STAMP {event.header()[0]} header {event.header()[1]:#010x}")
    for event, words in zip(outcome.events, log["traces"]):
        if not event.traced:
            continue
        wanted = trace_of(outcome, event)
        differ = [number for number, (word, expected_word) in enumerate(zip(words, wanted)) if word != expected_word]
        first = f", first at word {differ[0] + 2}" if differ else ""
        report("trace", len(words) == len(wanted) and not differ,
               f"trace of pair {event.pair}: {len(words)} of {len(wanted)} words read, {len(differ)} differ from "
               f"the model{first}")

    # Registers read after the stop
    for entry in log["reads"]:
        address = entry["address"]
        if address == STATUS:
            report("status", entry["value"] & 1 == 0, f"STATUS {entry['value']:#010x} read from pair "
                   f"{entry['pair']}, RUNNING expected 0")
            continue
        wanted = outcome.register(address)
        report("register", entry["value"] == wanted, f"{register_name(address)} {signed(address, entry['value'])} "
               f"read from pair {entry['pair']}, expected {signed(address, wanted)}")
    missing = len(FROZEN_READS) + len(LAST_READS) - len(log["reads"])
    report("reads", missing == 0, f"{len(log['reads'])} register reads")

    print(f"stop: {case.name}: {'FAIL' if failures else 'PASS'}, checked in {time.time() - started:.1f} s",
          flush=True)
    return 1 if failures else 0


def signed(address, value):
    if COEF_A <= address < COEF_A + 4 * model.ORDER:
        return str(model.to_signed(value, 32))
    return str(value)


def shorten(pairs):
    if len(pairs) <= 12:
        return str(pairs)
    return f"{len(pairs)} pairs from {pairs[0]} to {pairs[-1]}"


def main():
    parser = argparse.ArgumentParser(description="Stimulus and check of the stop test")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("list", help="print the case names")
    making = commands.add_parser("generate", help="write the stimulus and the schedule of one case")
    making.add_argument("--case", required=True)
    making.add_argument("--out", required=True)
    making.add_argument("--seed", type=int, default=1)
    checking = commands.add_parser("check", help="compare a testbench run with the model and the stop rules")
    checking.add_argument("--case", required=True)
    checking.add_argument("--run", required=True, help="folder of the testbench run")
    arguments = parser.parse_args()
    if arguments.command == "list":
        print("\n".join(cases()))
        return 0
    if arguments.command == "generate":
        return command_generate(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
