# Register writes while crossings arrive

import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import radio_trigger_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRITES = os.path.join(ROOT, "tests", "cases", "config_write", "writes.txt")

# Registers that the run writes, with their offsets and model fields
REGISTERS = {
    "CTRL": (0x000, ("adapt", "trig_en")),
    "MU": (0x00C, ("mu",)),
    "THRESH": (0x01C, ("thresh",)),
    "WINDOW": (0x020, ("window",)),
    "DEADTIME": (0x024, ("deadtime",)),
    "DELAY": (0x008, ("delay",)),
    "PRETRIG": (0x028, ("pretrig",)),
}
FIELDS = ("mu", "thresh", "window", "deadtime", "adapt", "trig_en")
HELD = ("DELAY", "PRETRIG")

NOISE_RMS = 150
SETTLE = 64
FIRST_ARRIVAL = SETTLE + 200
SPACING = 300
TAIL_PAIRS = 200
DECIDE = 44
FOLLOW_GAP = 10
FOLLOW_DECIDE = 2
QUIET = 2600
ADAPT_SPACING = 100
ADAPT_NOISE = 1.0
MARKER = 56
STRONG = 1.75
NOISE_LEVEL = 0.6
NOISE_PAIRS = 24
BACKGROUND = 0.25
LATENCY = 1
SPAN = 60
SEARCH = range(-10, 7)
HELD_FIRST = 50
HELD_SPACING = 150
HELD_MARGIN = 90
PROBE_GAP = 40
SHOWN = 0.5
SEND_PAIRS = 13 + 2 + 4 * 512


def base_config():
    return model.Config(settle=SETTLE, mfloor=8 * NOISE_RMS * NOISE_RMS, thresh=0x50, window=8, deadtime=0,
                        adapt=False)


@dataclass(frozen=True)
class Entry:
    """One line of the write list."""
    name: str
    value: int
    follow: bool = False
    side: str = None
    adapting: bool = False

    def fields(self):
        if self.name == "CTRL":
            return {"adapt": bool(self.value & 0x4), "trig_en": bool(self.value & 0x8)}
        return {REGISTERS[self.name][1][0]: self.value}

    @property
    def held(self):
        return self.name in HELD

    def field(self):
        """The field whose timing the probe shows."""
        if self.name == "CTRL":
            return "adapt" if self.adapting else "trig_en"
        return REGISTERS[self.name][1][0]


def read_writes(path):
    writes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            where = f"{path} line {number}"
            if len(words) < 2 or words[0] not in REGISTERS or any(word not in ("follow", "before", "after")
                                                                   for word in words[2:]):
                raise SystemExit(f"config-write: FAIL: {where}: expected a register of {', '.join(REGISTERS)}, "
                                 f"a value and optionally follow, before or after, read '{text}'")
            try:
                value = int(words[1], 0)
            except ValueError:
                raise SystemExit(f"config-write: FAIL: {where}: '{words[1]}' is not a number")
            sides = [word for word in words[2:] if word != "follow"]
            adapting = words[0] not in HELD and bool(writes and writes[-1].adapting
                                                     or words[0] == "CTRL" and value & 0x4)
            entry = Entry(words[0], value, "follow" in words[2:], sides[0] if sides else None, adapting)

            # Keep the path running
            # A CTRL write that clears ENABLE or SYNC_START would stop or restart the run.
            if entry.name == "CTRL" and value & 0x103 != 0x3:
                raise SystemExit(f"config-write: FAIL: {where}: CTRL must keep ENABLE and SYNC_START set and "
                                 f"MBIST_START clear, read {value:#x}")

            # Keep adaptation to the end of the list
            # The probes of the other writes are laid out for a residual equal to the input, and the
            # coefficients stay where adaptation leaves them.
            if adapting and (entry.name not in ("CTRL", "MU") or entry.follow
                             or entry.name == "CTRL" and not value & 0x8):
                raise SystemExit(f"config-write: FAIL: {where}: after ADAPT is set only MU and CTRL writes with "
                                 f"TRIG_EN set may follow, each in its own place")

            # Keep DELAY and PRETRIG to the end, after adaptation
            # A DELAY write can only show in the residuals once the coefficients are away from 0.
            if entry.held and (entry.follow or not any(write.adapting for write in writes)):
                raise SystemExit(f"config-write: FAIL: {where}: DELAY and PRETRIG writes follow the adaptation "
                                 f"stretch, each in its own place")
            if writes and writes[-1].held and not entry.held:
                raise SystemExit(f"config-write: FAIL: {where}: only DELAY and PRETRIG writes may follow a DELAY "
                                 f"or PRETRIG write")
            if entry.side and entry.name != "DEADTIME" or len(sides) > 1:
                raise SystemExit(f"config-write: FAIL: {where}: before or after is given once, for DEADTIME only")
            if entry.follow and not writes:
                raise SystemExit(f"config-write: FAIL: {where}: the first write cannot follow another")
            if entry.follow and "WINDOW" in (entry.name, writes[-1].name):
                raise SystemExit(f"config-write: FAIL: {where}: a WINDOW probe does not fit between close writes")
            writes.append(entry)
    if not writes:
        raise SystemExit(f"config-write: FAIL: {path} lists no write")
    return writes


# Stimulus

class Envelope:
    """Eight-sample energy and running mean of one lane with adaptation off, where r = x."""

    def __init__(self, mean):
        self.squares = [0] * 8
        self.energy = 0
        self.mean = mean

    def push(self, x0, x1):
        energies = []
        for x in (x0, x1):
            self.squares.append(x * x)
            self.energy += x * x - self.squares.pop(0)
            energies.append(self.energy)
        self.mean += (((energies[0] + energies[1]) >> 1) - self.mean) >> 10


# Per sample of each lane: None for background noise, 0 for silence, else a burst or noise with
# its energy over the lane's mean
class Plan:

    def __init__(self, pairs):
        self.count = 2 * pairs
        self.levels = [[None] * self.count, [None] * self.count]

    def burst(self, lane, first, length, level, kind="burst"):
        for n in range(first, first + length):
            self.levels[lane][n] = (kind, level)

    def crossing(self, lane, first, last, threshold):
        # A burst at STRONG times the threshold crosses from its fifth sample to three samples past
        # its end, as its energy ramps over the eight-sample sum.
        if last - first < 6:
            raise ValueError(f"crossing {first} to {last} is shorter than a burst")
        self.burst(lane, first - 4, last - first + 2, STRONG * threshold / 16)

    def silence(self, first, last):
        for lane in (0, 1):
            for n in range(max(first, 0), min(last + 1, self.count)):
                if self.levels[lane][n] is None:
                    self.levels[lane][n] = 0.0


def window_probe(plan, boundary, old, new, threshold, lanes):
    """Cross lane x until sample e and lane y from sample s, so that the pairs on either side of the
    boundary, the first pair with the new window, fire or not by the window alone."""
    x, y = lanes
    low, high = sorted((old, new))
    pairs = (high - low) // 2
    if high == low:
        # The last coincidence falls just before the boundary, near misses follow
        e = 2 * boundary - low
        s = e if low == 1 else e + 1
    elif pairs >= 2:
        # Pairs first..first+pairs-1 lie wholly in the zone where only the wider window fires
        first = boundary - 1 - min(pairs - 2, 6)
        e = 2 * first - low
        s = e + max(1, low - 4)
    else:
        raise ValueError(f"a window change from {old} to {new} is too small to place around pair {boundary}")
    last = e + high - 1 + 8
    plan.crossing(x, e - 8, e, threshold)
    plan.crossing(y, s, last, threshold)
    plan.silence(e - 22, last + 12)


def threshold_probe(plan, boundary, old, new, window, lanes):
    """Keep lane y above both thresholds and lane x between them across the seven pairs before the
    boundary and the three from it."""
    x, y = lanes
    low, high = sorted((old, new))
    if low == high:
        return window_probe(plan, boundary, window, window, low, lanes)
    first = 2 * (boundary - 10)
    last = 2 * (boundary + 3) + 1
    plan.burst(x, first, last - first + 1, math.sqrt(low * high) / 16)
    plan.crossing(y, first - 4, last + 6 + window + 8, high)
    plan.silence(first - 20, last + window + 30)


# Cross both lanes in every sample from pair first to pair last
def coincidence_run(plan, first, last, threshold):
    for lane in (0, 1):
        plan.crossing(lane, 2 * first, 2 * last + 1, threshold)


def deadtime_probe(plan, boundary, old, new, threshold, side):
    """Fire in every pair from the decisive trigger on, so that the spacing of the triggers shows which
    DEADTIME each of them started. With side before, the decisive trigger falls on the last pair of the
    old value, with side after on the first pair of the new one."""
    if old == 0:
        first = boundary - 5
        last = boundary + 2 * new + 3
    elif side == "before":
        first = boundary - 1
        last = boundary + old + 2 * new + 3
    else:
        first = boundary
        last = boundary + max(old, new) + new + 3
    coincidence_run(plan, first, last, threshold)
    plan.silence(2 * (first - 12), 2 * (last + 6))
    return last


def trig_en_probe(plan, boundary, threshold):
    """Fire in every pair across the boundary, so that the first or last trigger marks it."""
    coincidence_run(plan, boundary - 6, boundary + 5, threshold)
    plan.silence(2 * (boundary - 18), 2 * (boundary + 11))
    return boundary + 5


def threshold_run(plan, boundary, old, new):
    """Hold both lanes between the two thresholds across the boundary, for a write that follows
    another closely and leaves no room for the probe with crossings of one lane."""
    low, high = sorted((old, new))
    for lane in (0, 1):
        plan.burst(lane, 2 * (boundary - 8), 28, math.sqrt(low * high) / 16)
    plan.silence(2 * (boundary - 18), 2 * (boundary + 12))
    return boundary + 6


# Cross both lanes together before and after the probes
def markers(plan, before, after, threshold):
    for pair in (before, after):
        for lane in (0, 1):
            plan.burst(lane, 2 * pair, 6, STRONG * threshold / 16)


# Raise the noise on both lanes, so that random crossings meet and miss at any distance
def noise_burst(plan, first, pairs, threshold):
    for lane in (0, 1):
        plan.burst(lane, 2 * first, 2 * pairs, NOISE_LEVEL * threshold / 16, "noise")


def noise(generator, count, rms):
    bits = generator.getrandbits
    values = []
    for _ in range(count):
        total = sum(bits(16) for _ in range(12))
        values.append(((2 * total - 786420) * rms) >> 17)
    return values


# Set each amplitude from the lane's mean at its pair
# Each lane draws its noise from its own generator, so that a longer run keeps the samples of a
# shorter one.
def synthesize(plan, config, generator, seed):
    background = [noise(random.Random(f"{seed} {lane}"), plan.count, NOISE_RMS) for lane in (0, 1)]
    lanes = [Envelope(config.mfloor), Envelope(config.mfloor)]
    samples = [[], []]
    for j in range(plan.count // 2):
        for lane in (0, 1):
            pair = []
            for n in (2 * j, 2 * j + 1):
                level = plan.levels[lane][n]
                if level is None:
                    level = ("noise", BACKGROUND)
                if level == 0.0:
                    value = 0
                else:
                    amplitude = math.sqrt(level[1] * lanes[lane].mean / 8)
                    if level[0] == "noise":
                        value = model.sat(int(round(background[lane][n] * amplitude / NOISE_RMS)), 12)
                    elif amplitude > 2047:
                        raise ValueError(f"lane {'AB'[lane]} burst at sample {n} needs amplitude {amplitude:.0f}")
                    else:
                        value = int(round(amplitude)) * generator.choice((-1, 1))
                pair.append(value)
            samples[lane] += pair
            lanes[lane].push(*pair)
    return samples


# Writes that follow each other closely, as lists of indices
def groups_of(writes):
    groups = []
    for index, entry in enumerate(writes):
        if entry.follow:
            groups[-1].append(index)
        else:
            groups.append([index])
    return groups


def generate(writes, seed, latency=None):
    """Lay the run, then lay it again with the second trace where the trace banks have a bank
    recording for it.

    The readout can still hold the other bank's trace when the adaptation event's bank freezes,
    so the bank for the second trace starts recording only when the readout frees it. Each lane
    keeps its samples when the run grows, so the pairs before the second trace stay the same."""
    recording = None
    for _ in range(3):
        config, arrivals, samples, planned = lay_run(writes, seed, latency, recording)
        if len(planned) < 2:
            break
        pretrig = config.stored().pretrig
        frozen = planned[0] - pretrig + model.TRACE_PAIRS
        laid = planned[1] - pretrig - HELD_MARGIN
        schedule = schedule_of(writes, arrivals, latency=latency)
        result = model.run(samples[0], samples[1], config, schedule=schedule)
        started = [pair for pair, _ in model.trace_banks(result, schedule=schedule).starts if pair >= frozen]
        if not started or started[0] > laid:
            raise ValueError(f"no bank starts recording for the second trace between pairs {frozen} and {laid}")
        if started[0] == laid:
            break
        recording = started[0]
    return config, arrivals, samples, planned


def lay_run(writes, seed, latency, recording):
    config = base_config()
    generator = random.Random(seed)
    arrivals = []
    slot = 0
    for entry in writes:
        offset = generator.randrange(6)
        if entry.follow:
            arrivals.append(arrivals[-1] + FOLLOW_GAP)
        else:
            arrivals.append(FIRST_ARRIVAL + SPACING * slot + offset)
            slot += 1

    # Place the adaptation writes inside the trace of one event
    # The quiet stretch before it lets the readout send every earlier trace, so that a bank is free
    # and has recorded PRETRIG pairs when the event's trigger comes.
    stored = config.stored()
    adapting = [index for index, entry in enumerate(writes) if entry.adapting]
    traced = None
    if adapting:
        if len(adapting) == len(writes):
            raise ValueError("the list has no write before adaptation is set")
        traced = arrivals[adapting[0] - 1] + QUIET
        first = traced - ADAPT_SPACING * (len(adapting) - 1) // 2
        for k, index in enumerate(adapting):
            arrivals[index] = first + ADAPT_SPACING * k
        last = arrivals[adapting[-1]]
        if first < traced - stored.pretrig + 8 or last > traced + model.TRACE_PAIRS - stored.pretrig - 8:
            raise ValueError(f"{len(adapting)} adaptation writes {ADAPT_SPACING} pairs apart do not fit into "
                             f"the trace of pair {traced}")

    # Place the DELAY and PRETRIG writes inside the trace of a second event
    # The event comes HELD_MARGIN pairs after its bank holds PRETRIG pairs. The first guess for
    # the start of that bank leaves the readout time to send two more traces. A write that shortens
    # PRETRIG also gets a probe trigger halfway between both lengths, which the bank takes only if
    # the new length acts.
    held = [index for index, entry in enumerate(writes) if entry.held]
    held_event = None
    probes = []
    if held:
        recording = recording or traced - stored.pretrig + model.TRACE_PAIRS + 2 * SEND_PAIRS
        for k, index in enumerate(held):
            arrivals[index] = recording + HELD_FIRST + HELD_SPACING * k
        held_event = recording + stored.pretrig + HELD_MARGIN
        for index in held:
            shorter = replace(stored, **writes[index].fields()).stored().pretrig
            probe = recording + (stored.pretrig + shorter) // 2
            if writes[index].name == "PRETRIG" and shorter < stored.pretrig and probe >= arrivals[index] + PROBE_GAP:
                probes.append(probe)
    pairs = max(arrivals[-1], traced or 0, (held_event or 0) - stored.pretrig + model.TRACE_PAIRS) + TAIL_PAIRS
    plan = Plan(pairs)

    # Find where each group of probes ends
    # The markers and the noise are laid first and the probes over them, as the probes clear their
    # surroundings only where nothing is laid yet. The first pass lays the probes on a scratch plan.
    layout = lay_probes(Plan(pairs), writes, arrivals, config, latency)
    for first, end, states in layout:
        markers(plan, first - MARKER, end, max(state.thresh for state in states))
        noise_burst(plan, end + 16, NOISE_PAIRS, states[-1].thresh)
    lay_probes(plan, writes, arrivals, config, latency)

    # Keep the noise up while the predictor adapts, and trigger once in the middle
    strongest = max(state.thresh for _, _, states in layout for state in states)
    if traced is not None:
        for lane in (0, 1):
            plan.burst(lane, 2 * (traced - 300), 2 * 600, ADAPT_NOISE, "noise")
        coincidence_run(plan, traced, traced + 3, strongest)

    # Keep the noise up over the second trace, so that the coefficients left by adaptation show
    if held_event is not None:
        for lane in (0, 1):
            plan.burst(lane, 2 * (held_event - stored.pretrig), 2 * model.TRACE_PAIRS, ADAPT_NOISE, "noise")
        for probe in probes:
            coincidence_run(plan, probe, probe + 3, strongest)
        coincidence_run(plan, held_event, held_event + 3, strongest)

    samples = synthesize(plan, config, generator, seed)
    planned = [pair for pair in (traced, held_event) if pair is not None]
    return config, arrivals, samples, planned


# Lay a probe around each planned arrival
def lay_probes(plan, writes, arrivals, config, latency):
    current = config.stored()
    layout = []
    for group in groups_of(writes):
        if writes[group[0]].adapting or writes[group[0]].held:
            current = replace(current, **writes[group[0]].fields()).stored()
            continue
        states = [current]
        end = arrivals[group[-1]] + 34
        close = len(group) > 1
        for index in group:
            entry = writes[index]
            t = arrivals[index]
            after = replace(current, **entry.fields()).stored()
            field = entry.field()
            lanes = (0, 1) if index % 2 == 0 else (1, 0)
            boundary = t + LATENCY + (latency or {}).get(field, 0)
            last = t
            if field == "window":
                window_probe(plan, boundary, current.window, after.window, current.thresh, lanes)
            elif field == "thresh" and close:
                last = threshold_run(plan, boundary, current.thresh, after.thresh)
            elif field == "thresh":
                threshold_probe(plan, boundary, current.thresh, after.thresh, current.window, lanes)
            elif field == "deadtime":
                side = entry.side or ("before" if current.deadtime == 0 else None)
                if side is None:
                    raise ValueError(f"write {index} (DEADTIME {entry.value}) needs before or after, since the "
                                     f"dead time before it is {current.deadtime}")
                last = deadtime_probe(plan, boundary, current.deadtime, after.deadtime, after.thresh, side)
            elif field == "trig_en":
                last = trig_en_probe(plan, boundary, current.thresh)
            else:
                window_probe(plan, t + LATENCY, current.window, current.window, current.thresh, lanes)
            end = max(end, last + after.deadtime + 4)
            current = after
            states.append(current)
        layout.append((arrivals[group[0]], end, states))
    return layout


# Files shared with the testbench

def write_hex(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def pack(samples_a, samples_b):
    words = []
    for j in range(len(samples_a) // 2):
        fields = (samples_a[2 * j], samples_a[2 * j + 1], samples_b[2 * j], samples_b[2 * j + 1])
        word = 0
        for position, value in enumerate(fields):
            word |= (value & 0xFFF) << (12 * position)
        words.append(word)
    return words


def unpack(words):
    samples_a = []
    samples_b = []
    for word in words:
        fields = [model.to_signed(word >> (12 * position), 12) for position in range(4)]
        samples_a += fields[0:2]
        samples_b += fields[2:4]
    return samples_a, samples_b


def write_run(folder, config, writes, arrivals, samples):
    stored = config.stored()
    words = [stored.delay, stored.mu, stored.settle, stored.pfloor, stored.mfloor, stored.thresh,
             stored.window, stored.deadtime, stored.pretrig, config.ctrl(), len(samples[0]) // 2, len(writes),
             stored.order, 0, 0, 0]
    write_hex(os.path.join(folder, "config.hex"), words, 8)
    write_hex(os.path.join(folder, "stimulus.hex"), pack(*samples), 12)
    schedule = []
    for index, (entry, t) in enumerate(zip(writes, arrivals)):
        decide = arrivals[index - 1] + FOLLOW_DECIDE if entry.follow else t - DECIDE
        schedule += [t, decide, REGISTERS[entry.name][0], entry.value]
    write_hex(os.path.join(folder, "schedule.hex"), schedule, 8)


# Expected triggers

# Writes as the model applies them, one of them shifted to another offset
def schedule_of(writes, arrivals, shift=None, latency=None):
    schedule = []
    for index, (entry, t) in enumerate(zip(writes, arrivals)):
        for field, value in entry.fields().items():
            offset = LATENCY + (latency or {}).get(field, 0)
            if shift and shift[0] == index:
                offset = shift[1]
            schedule.append(model.Write(t + offset, field, value))
    return schedule


class Crossings:
    """Recompute crossings and triggers for other schedules from one run of the model.

    With adaptation off the residual, envelope and mean do not depend on MU or THRESH, so only the
    comparison and the coincidence have to be repeated."""

    def __init__(self, result, config):
        if config.adapt:
            raise ValueError("schedules are compared with adaptation off only")
        self.result = result
        self.config = config

    def triggers(self, schedule):
        lanes = []
        for lane in (self.result.lane_a, self.result.lane_b):
            settings = model.Settings(self.config, schedule)
            crossing = []
            for j, mean in enumerate(lane.mean):
                pair_config = settings.at(j)
                live = pair_config.trig_en and j >= self.config.settle
                for n in (2 * j, 2 * j + 1):
                    crossing.append(live and 16 * lane.envelope[n] > pair_config.thresh * mean)
            lanes.append(model.Lane(envelope=lane.envelope, crossing=crossing, mean=lane.mean))
        return model.coincide(lanes[0], lanes[1], self.config, schedule)


def around(triggers, t):
    return [(trigger.pair, trigger.odd, trigger.peak) for trigger in triggers if abs(trigger.pair - t) <= SPAN]


# Triggers around each write, and whether a write one pair early or late would show
def analyse(writes, arrivals, result, config, latency=None, traced=(), taken=None):
    crossings = Crossings(result, config)
    expected = result.triggers
    schedule = schedule_of(writes, arrivals, latency=latency)
    captures = model.trace_banks(result, taken, schedule).captures
    rows = []
    current = config.stored()
    for index, (entry, t) in enumerate(zip(writes, arrivals)):
        field = entry.field()
        after = replace(current, **entry.fields()).stored()
        changed = (field != "mu" or entry.adapting) and getattr(after, field) != getattr(current, field)
        offset = LATENCY + (latency or {}).get(field, 0)
        near = around(expected, t)

        # Sides that the probe must show
        # A trigger at t with a dead time running stops any trigger at t + 1, so a DEADTIME probe
        # shows one side only, the one that its list line names, unless the old dead time is 0.
        need = ("early", "late") if changed else ()
        if changed and field == "deadtime" and current.deadtime != 0:
            need = ("early",) if entry.side == "before" else ("late",)
        row = {
            "index": index, "name": entry.name, "value": entry.value, "field": field, "arrival": t,
            "offset": offset, "old": getattr(current, field), "new": getattr(after, field), "changed": changed,
            "need": need, "follow": entry.follow, "adapting": entry.adapting, "event": None,
            "before": sum(1 for trigger in near if trigger[0] <= t),
            "after": sum(1 for trigger in near if trigger[0] > t),
            "early": None, "late": None,
        }

        # Judge DELAY and PRETRIG by what they would change if they acted at once
        if entry.held:
            row.update(held_row(writes, arrivals, index, result, config, traced, schedule, captures, taken))

        # Judge an adaptation write by the trace that covers it, as it moves no trigger
        elif entry.adapting:
            row["event"] = covering(traced, t, config)
            if changed and row["event"] is not None:
                base = outcome(result, t, row["event"])
                for key, shift in (("early", offset - 1), ("late", offset + 1)):
                    moved = rerun(result, config, schedule_of(writes, arrivals, (index, shift), latency))
                    row[key] = outcome(moved, t, row["event"]) != base
        elif changed:
            for key, shift in (("early", offset - 1), ("late", offset + 1)):
                moved = crossings.triggers(schedule_of(writes, arrivals, (index, shift), latency))
                row[key] = around(moved, t) != near
        rows.append(row)
        current = after
    return rows, crossings


# DELAY and PRETRIG

def held_row(writes, arrivals, index, result, config, traced, schedule, captures, taken):
    """Compare the run with one in which the write's field follows its register from t + 1 on.

    A DELAY write is judged by the whitened words of the trace that covers the pairs up to the next
    DELAY write, a PRETRIG write by the first event whose trace bank or window would change."""
    entry = writes[index]
    t = arrivals[index]
    field = entry.field()
    start = config.stored()
    held = tuple(name for name in model.START_FIELDS if name != field)
    new = getattr(replace(start, **entry.fields()).stored(), field)
    row = {"held": True, "old": getattr(start, field), "new": new, "changed": new != getattr(start, field),
           "need": (), "event": None, "differ": 0, "words": 0, "shows": None}
    if not row["changed"]:
        return row
    if field == "delay":
        event = covering(traced, t, config)
        if event is None:
            return row
        acting = model.run(result.samples_a, result.samples_b, config, schedule=schedule, held=held)
        first = event - start.pretrig
        later = [arrivals[k] for k in range(index + 1, len(writes)) if writes[k].field() == field]
        last = min([first + model.TRACE_PAIRS - 1] + later)
        ours = trace_of(result, event)
        theirs = trace_of(acting, event)
        pairs = range(t + LATENCY, last + 1)
        words = [stream * model.TRACE_PAIRS + q - first for stream in (1, 3) for q in pairs]
        row.update(event=event, words=len(words), span=(pairs.start, pairs.stop - 1), compared=words,
                   differ=sum(ours[word] != theirs[word] for word in words))
    else:
        acting = model.trace_banks(result, taken, schedule, held)
        for trigger, ours, theirs in zip(result.triggers, captures, acting.captures):
            if ours != theirs:
                started = [pair for pair, bank in acting.starts if pair <= trigger.pair and bank == theirs.bank]
                if trigger.pair > t and theirs.traced and started:
                    row["recorded"] = trigger.pair - started[-1]
                if trigger.pair > t:
                    row["shows"] = (trigger.pair, ours, theirs)
                break
    return row


def capture_text(capture):
    if not capture.traced:
        return "no trace"
    return f"bank {capture.bank} from pair {capture.first}"


# Traced events and adaptation

def covering(traced, t, config):
    """Return the traced event whose trace holds pair t and the pairs after it in which an update
    shows."""
    stored = config.stored()
    for pair in traced:
        if pair - stored.pretrig <= t and t + 8 < pair - stored.pretrig + model.TRACE_PAIRS:
            return pair
    return None


def trace_of(result, pair):
    try:
        return model.trace_words(result, pair)
    except ValueError:
        return None


def outcome(result, t, event):
    return [trigger[0] for trigger in around(result.triggers, t)], trace_of(result, event)


def rerun(result, config, schedule):
    return model.run(result.samples_a, result.samples_b, config, schedule=schedule)


def acts_from_adapting(result, config, writes, arrivals, index, seen, latency=None):
    matches = []
    for offset in SEARCH:
        moved = rerun(result, config, schedule_of(writes, arrivals, (index, offset), latency))
        if outcome(moved, arrivals[index], seen[2]) == seen[:2]:
            matches.append(offset)
    return matches


# Offsets from the arrival that give the trigger pairs seen around a write
def acts_from(crossings, writes, arrivals, index, observed, latency=None):
    t = arrivals[index]
    seen = [pair for pair in observed if abs(pair - t) <= SPAN]
    matches = []
    for offset in SEARCH:
        moved = crossings.triggers(schedule_of(writes, arrivals, (index, offset), latency))
        if [trigger[0] for trigger in around(moved, t)] == seen:
            matches.append(offset)
    return matches


def offsets_text(offsets):
    if not offsets:
        return "no offset from t-10 to t+6"
    if offsets == list(range(offsets[0], offsets[-1] + 1)) and len(offsets) > 1:
        return f"t{offsets[0]:+d} to t{offsets[-1]:+d}"
    return ", ".join(f"t{offset:+d}" for offset in offsets)


def parse_latency(items):
    latency = {}
    for item in items or ():
        field, _, offset = item.partition("=")
        if field.lower() not in FIELDS or not offset.lstrip("+-").isdigit():
            raise SystemExit(f"config-write: FAIL: --acts-from takes FIELD=OFFSET, read '{item}'")
        latency[field.lower()] = int(offset) - LATENCY
    return latency


# Generate

def command_generate(arguments):
    started = time.time()
    writes = read_writes(arguments.writes)
    latency = parse_latency(arguments.acts_from)
    os.makedirs(arguments.out, exist_ok=True)
    source = os.path.abspath(arguments.writes)
    if source.startswith(ROOT + os.sep):
        source = os.path.relpath(source, ROOT)
    print(f"config-write: {len(writes)} writes from {source}, seed {arguments.seed}", flush=True)
    try:
        config, arrivals, samples, planned = generate(writes, arguments.seed, latency)
    except ValueError as error:
        print(f"config-write: FAIL: {error}", flush=True)
        return 1
    schedule = schedule_of(writes, arrivals, latency=latency)
    result = model.run(samples[0], samples[1], config, schedule=schedule)

    # Find the traced events, each sent as late as the readout allows
    captures = model.trace_banks(result, schedule=schedule).captures
    traced = [trigger.pair for trigger, capture in zip(result.triggers, captures) if capture.traced]
    found = [next((pair for pair in traced if abs(pair - event) <= 4), None) for event in planned]
    rows, _ = analyse(writes, arrivals, result, config, latency, traced)
    write_run(arguments.out, config, writes, arrivals, samples)
    names = ("adaptation", "DELAY and PRETRIG")
    print(f"config-write: {len(samples[0]) // 2} pairs, {len(result.triggers)} triggers at the planned arrivals, "
          f"{len(traced)} traced" + "".join(f", {name} inside the trace of pair {pair}"
                                            for name, pair in zip(names, found) if pair is not None)
          + f", written to {arguments.out} in {time.time() - started:.1f} s", flush=True)
    weak = 0
    for name, event, pair in zip(names, planned, found):
        if pair is None:
            print(f"config-write: FAIL: the event planned at pair {event} for {name} gets no trace", flush=True)
            weak += 1
    for row in rows:
        problem = weakness(row)
        if problem:
            print(f"config-write: FAIL: write {row['index']} ({row['name']} {row['value']:#x}) at planned pair "
                  f"{row['arrival']}: {problem}", flush=True)
            weak += 1
    return 1 if weak else 0


# What keeps a probe from showing the timing of its write
def weakness(row):
    if row.get("held"):
        if not row["changed"]:
            return None
        if row["field"] == "delay" and row["event"] is None:
            return "no traced event covers the pairs after the write"
        if row["field"] == "delay" and row["differ"] < SHOWN * row["words"]:
            return (f"only {row['differ']} of {row['words']} whitened words in the trace of pair {row['event']} "
                    f"would change if it acted")
        if row["field"] == "pretrig" and row["shows"] is None:
            return "no event after the write would change its trace if it acted"
        return None
    if row["adapting"] and row["changed"] and row["event"] is None:
        return "no traced event covers the write"
    if not row["adapting"] and (row["before"] == 0 or row["after"] == 0):
        return f"no trigger {'up to' if row['before'] == 0 else 'after'} the arrival"
    hidden = [key for key in row["need"] if not row[key]]
    if hidden:
        return f"the write acting one pair {' or '.join(hidden)} would give the same " + \
            ("trace and triggers" if row["adapting"] else "triggers")
    return None


# Check

def read_bench(folder):
    path = os.path.join(folder, "bench.txt")
    if not os.path.exists(path):
        raise SystemExit(f"config-write: FAIL: {path} does not exist, the simulation did not run")
    log = {"writes": [], "triggers": [], "events": [], "traces": [], "taken": [], "lost": None, "done": False,
           "m0": None, "errors": 0}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "M0":
                    log["m0"] = int(words[1])
                elif words[0] == "WRITE":
                    index, address, data, planned, predicted, arrival, phase = (int(word, 0) for word in words[1:8])
                    log["writes"].append({"index": index, "address": address, "data": data, "planned": planned,
                                          "predicted": predicted, "arrival": arrival, "phase": phase})
                elif words[0] == "TRIG":
                    log["triggers"].append(int(words[1]))
                elif words[0] == "EVENT":
                    log["events"].append((int(words[1], 16), int(words[2], 16)))
                    log["traces"].append([])
                elif words[0] == "TRACE":
                    log["traces"][-1].append(int(words[1], 16))
                elif words[0] == "LAST":
                    log["taken"].append(int(words[1]))
                elif words[0] == "LOST":
                    log["lost"] = int(words[1], 16)
                elif words[0] == "ERRORS":
                    log["errors"] = int(words[1])
                elif words[0] == "DONE":
                    log["done"] = True
                else:
                    raise ValueError(words[0])
            except (ValueError, IndexError):
                raise SystemExit(f"config-write: FAIL: {path} line {number} cannot be read: {line.strip()}")
    driven = os.path.join(folder, "driven.hex")
    if not os.path.exists(driven):
        raise SystemExit(f"config-write: FAIL: {driven} does not exist")
    with open(driven) as file:
        log["driven"] = [int(line, 16) for line in file if line.strip()]
    return log


def command_check(arguments):
    started = time.time()
    writes = read_writes(arguments.writes)
    latency = parse_latency(arguments.acts_from)
    log = read_bench(arguments.run)
    failures = []

    def failed(message):
        failures.append(message)
        print(f"config-write: FAIL: {message}", flush=True)

    # Bench state at the end
    if not log["done"]:
        failed("the testbench did not finish its run")
    if log["errors"]:
        failed(f"the testbench reported {log['errors']} errors")
    if len(log["writes"]) != len(writes):
        failed(f"{len(log['writes'])} of {len(writes)} writes arrived in the sample domain")
    for entry, write in zip(log["writes"], writes):
        if entry["address"] != REGISTERS[write.name][0] or entry["data"] != write.value:
            failed(f"write {entry['index']} arrived as {entry['data']:#x} at {entry['address']:#05x}, "
                   f"expected {write.name} {write.value:#x}")
    if failures:
        print("config-write: FAIL", flush=True)
        return 1

    # Expected triggers at the arrivals the DUT shows
    config = base_config()
    arrivals = [entry["arrival"] for entry in log["writes"]]
    samples_a, samples_b = unpack(log["driven"])
    print(f"config-write: model of {len(log['driven'])} pairs, writes acting from pair t+{LATENCY} after their "
          f"arrival t" + "".join(f", {field} from t{LATENCY + offset:+d}" for field, offset in latency.items()),
          flush=True)
    schedule = schedule_of(writes, arrivals, latency=latency)
    result = model.run(samples_a, samples_b, config, schedule=schedule)
    traces = {stamp >> 1: words for (stamp, info), words in zip(log["events"], log["traces"]) if (info >> 12) & 1}

    # Trace banks freed at the edges that took the last words
    if len(log["taken"]) != len(log["events"]):
        failed(f"{len(log['taken'])} last words taken for {len(log['events'])} events read")
    taken = {stamp >> 1: pair for (stamp, info), pair in zip(log["events"], log["taken"]) if (info >> 12) & 1}
    captures = model.trace_banks(result, taken, schedule).captures
    headers = {trigger.pair: model.header_words(trigger, capture.traced, capture.bank, True, False)
               for trigger, capture in zip(result.triggers, captures)}
    read = {stamp >> 1: [stamp, info] for stamp, info in log["events"]}
    rows, crossings = analyse(writes, arrivals, result, config, latency, sorted(traces), taken)
    if [trigger.pair for trigger in crossings.triggers(schedule_of(writes, arrivals, latency=latency))] != \
            [trigger.pair for trigger in result.triggers]:
        failed("the recomputed crossings disagree with the model run")
    expected = [trigger.pair for trigger in result.triggers]
    observed = log["triggers"]

    # Each write
    phases = set()
    for row, entry in zip(rows, log["writes"]):
        t = row["arrival"]
        phases.add(round(entry["phase"] / 500))
        near_expected = [pair for pair in expected if abs(pair - t) <= SPAN]
        near_observed = [pair for pair in observed if abs(pair - t) <= SPAN]
        match = near_expected == near_observed
        if row.get("compared"):
            read_words = traces[row["event"]]
            wanted = trace_of(result, row["event"])
            match = match and len(read_words) == len(wanted) and \
                all(read_words[word] == wanted[word] for word in row["compared"])
        elif row["event"] is not None:
            match = match and traces[row["event"]] == trace_of(result, row["event"])
        if row.get("shows"):
            shown = row["shows"][0]
            match = match and read.get(shown) == headers[shown] and traces.get(shown) == \
                (trace_of(result, shown) if row["shows"][1].traced else None)
        change = f"{row['old']:#04x} -> {row['new']:#04x}" if row["field"] == "thresh" else \
            f"{row['old']} -> {row['new']}"
        print(f"write {row['index']:2d}  {row['name']:<8} {row['value']:#07x}  arrived at pair {t} "
              f"(planned {entry['planned']}, predicted {entry['predicted']}), APB edge {entry['phase'] / 1000:.3f} ns "
              f"after a sample edge", flush=True)
        notes = [f"{row['field']} {change}", f"{row['before']} triggers up to t, {row['after']} after"]
        if row.get("held"):
            notes = [f"{row['field']} {row['old']} held, register {row['new']}", notes[1]]
        if row["follow"]:
            notes.insert(0, f"{t - rows[row['index'] - 1]['arrival']} pairs after write {row['index'] - 1}")
        if row["event"] is not None:
            notes.append(f"in the trace of pair {row['event']}")
        if row.get("held") and row["changed"]:
            if row["event"] is not None:
                notes.append(f"{row['differ']} of {row['words']} whitened words of pairs {row['span'][0]} to "
                             f"{row['span'][1]} would change if it acted")
            if row["shows"]:
                notes.append(f"if it acted, the event at pair {row['shows'][0]} would have "
                             f"{capture_text(row['shows'][2])} instead of {capture_text(row['shows'][1])}")
            if "recorded" in row:
                notes.append(f"{row['recorded']} pairs after its bank started recording")
        elif row["changed"]:
            shown = [side for side, key in (("one pair early", "early"), ("one pair late", "late")) if row[key]]
            notes.append("timing shows " + (" and ".join(shown) if shown else "neither way"))
            if row["event"] is not None and match:
                matches = [row["offset"]]
            elif row["event"] is not None:
                seen = (near_observed, traces[row["event"]], row["event"])
                matches = acts_from_adapting(result, config, writes, arrivals, row["index"], seen, latency)
            else:
                matches = acts_from(crossings, writes, arrivals, row["index"], observed, latency)
            notes.append(f"DUT acts from {offsets_text(matches)}, expected t{row['offset']:+d}")
        print("          " + ", ".join(notes) + ("  ok" if match else "  MISMATCH"), flush=True)
        if not match and near_expected == near_observed and row.get("shows"):
            failed(f"write {row['index']}: the event at pair {row['shows'][0]} differs from the model")
        elif not match and near_expected == near_observed and row.get("compared"):
            failed(f"write {row['index']}: the whitened words of pairs {row['span'][0]} to {row['span'][1]} in the "
                   f"trace of pair {row['event']} differ from the model")
        elif not match and near_expected == near_observed:
            failed(f"write {row['index']}: the trace of pair {row['event']} differs from the model")
        elif not match:
            extra = sorted(set(near_observed) - set(near_expected))
            missing = sorted(set(near_expected) - set(near_observed))
            failed(f"write {row['index']}: triggers differ around pair {t}, DUT only at {extra or 'none'}, "
                   f"model only at {missing or 'none'}")
        problem = weakness(row)
        if problem:
            failed(f"write {row['index']}: {problem}")

    # Whole run
    if observed != expected:
        extra = sorted(set(observed) - set(expected))
        missing = sorted(set(expected) - set(observed))
        failed(f"trig_out: {len(observed)} triggers against {len(expected)}, DUT only at {extra[:8] or 'none'}, "
               f"model only at {missing[:8] or 'none'}")

    # Events against trig_out, and against the model where both have the trigger
    events = log["events"]
    if [stamp >> 1 for stamp, _ in events] != observed:
        failed(f"{len(events)} events read do not name the {len(observed)} trig_out pairs in order")
    by_pair = {trigger.pair: trigger for trigger in result.triggers}
    wrong = 0
    for stamp, info in events:
        wanted = headers.get(stamp >> 1)
        if wanted is None:
            continue
        if wanted != [stamp, info]:
            if wrong < 5:
                failed(f"event at pair {stamp >> 1}: stamp {stamp:#010x} header {info:#010x}, expected stamp "
                       f"{wanted[0]:#010x} header {wanted[1]:#010x} (PEAK {wanted[1] & 0xFFF}, TRACED "
                       f"{(wanted[1] >> 12) & 1}, BANK {(wanted[1] >> 13) & 1}, PPS set and LOST clear)")
            wrong += 1
    if wrong > 5:
        failed(f"{wrong} event headers differ from the model in all")
    if log["lost"] != 0:
        failed(f"LOST reads {log['lost']}, so the queue dropped triggers")

    # Traced events against the model, samples and residuals word by word
    for pair, words in sorted(traces.items()):
        if pair not in by_pair:
            continue
        wanted = trace_of(result, pair)
        if wanted is None or len(words) != len(wanted):
            failed(f"trace of pair {pair}: {len(words)} words read, the model gives "
                   f"{'none' if wanted is None else len(wanted)}")
            continue
        differ = [number for number, (word, model_word) in enumerate(zip(words, wanted)) if word != model_word]
        if differ:
            stream = ("A raw", "A whitened", "B raw", "B whitened")[differ[0] // model.TRACE_PAIRS]
            failed(f"trace of pair {pair}: {len(differ)} of {len(words)} words differ, first word {differ[0]} "
                   f"({stream}, pair {pair - result.config.pretrig + differ[0] % model.TRACE_PAIRS}), "
                   f"read {words[differ[0]]:#010x}, expected {wanted[differ[0]]:#010x}")
    if len(phases) < 3:
        failed(f"the writes met only {len(phases)} phases of the sample clock")
    print(f"config-write: {len(writes)} writes, {len(observed)} trig_out pulses against {len(expected)} in the model, "
          f"{len(events)} events read ({len(traces)} traced and compared, headers against the trace banks), "
          f"APB edges at {len(phases)} phases of the "
          f"sample clock, "
          f"checked in {time.time() - started:.1f} s", flush=True)
    print(f"config-write: {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Stimulus and check of the register write test")
    parser.add_argument("--writes", default=WRITES, help="list of register writes")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("generate", help="write the stimulus and the write schedule")
    making.add_argument("--out", required=True)
    making.add_argument("--seed", type=int, default=2)
    making.add_argument("--acts-from", action="append", metavar="FIELD=OFFSET",
                        help="place the probes for FIELD acting from pair t+OFFSET after its arrival t")
    checking = commands.add_parser("check", help="compare a testbench run with the model")
    checking.add_argument("--run", required=True, help="folder of the testbench run")
    checking.add_argument("--acts-from", action="append", metavar="FIELD=OFFSET",
                          help="let FIELD act from pair t+OFFSET after its arrival t instead of t+1")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        return command_generate(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
