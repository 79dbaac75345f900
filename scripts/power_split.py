# Power by consumer and by class

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LANE_A = "lane A"
LANE_B = "lane B"
CLOCK = "clock tree"
CONTROL = "readout and control"
MACROS = "macros"
GROUPS = (LANE_A, LANE_B, MACROS, CLOCK, CONTROL)
CLOCK_NAMES = ("clkbuf_*", "clkload*", "delaybuf_*", "sample_clk_*_buffer", "apb_clk_*_buffer",
               "*_clock_level*_buffer", "*_clock_top*_buffer")
CLOCK_CELLS = ("sg13g2_slgcp_*",)
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\b[^;]*?(\\\S+|\w+)\s*;", re.M)

# Classes
CLOCK_BUFFERS = "clock buffers"
CLOCK_GATES = "clock gates"
FLOPS = "flops"
MACRO_CELLS = "macros"
LOGIC = "combinational cells"
HOLD = "hold delay cells"
REPAIR = "repair buffers"
TEST_BUFFERS = "scan-enable and BIST buffers"
PHYSICAL = "tie, fill and antenna cells"
CLASSES = (CLOCK_BUFFERS, CLOCK_GATES, FLOPS, MACRO_CELLS, LOGIC, HOLD, REPAIR, TEST_BUFFERS, PHYSICAL)
BUFFER_CELLS = ("sg13g2_buf_*", "sg13g2_inv_*")
HOLD_CELLS = ("sg13g2_dlygate*",)
PHYSICAL_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antenna*", "sg13g2_tiehi", "sg13g2_tielo")
REPAIR_NAME = re.compile(r"^(place|rebuffer|fanout|wire|input|output|split|hold|load_slew|max_cap)\d")
TEST_BUFFER_NAME = re.compile(r"^scan_enable_buffer_\d|_bist_buffer_\d")
SEQUENTIAL_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
CONTROL_PINS = {"CLK", "RESET_B", "SET_B"}

# Units
LANES = ("u_lane_a", "u_lane_b")
LANE_UNITS = ("u_predictor", "u_envelope", "u_power", "u_delay", "u_trace")
CONTROL_UNITS = ("u_readout", "u_coincidence", "u_event_queue", "u_timestamp", "u_register_file",
                 "u_apb_bridge", "u_run_control", "u_mbist")
TOP_LEVEL = "top level"

# Activity
SAMPLE_CLOCK_HZ = 120e6
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
Q_BUCKETS = ((0.01, "<0.01"), (0.05, "<0.05"), (0.2, "<0.2"), (math.inf, ">=0.2"))
CANDIDATE_RATE = 0.05
CANDIDATES = 30
NO_ACTIVITY = "no activity file, rates not given"


def fail(message):
    print(f"power_split: FAIL, {message}", flush=True)
    sys.exit(1)


# Instance table

def read_table(path):
    if not os.path.isfile(path):
        fail(f"no instance table at {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"header {header} is not {list(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(text) for text in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"line {number} of {path} cannot be read: {line.rstrip()!r}")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Netlist

def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    header, body = text.split(");", 1)
    ports = {name.lstrip("\\") for name in PORT.findall(body)}
    drivers = {}
    inputs = {}
    pins = {}
    for match in INSTANCE.finditer(body):
        name = match.group(2).lstrip("\\")
        inputs[name] = []
        pins[name] = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            for net in expression.strip("{} \n").split(","):
                net = net.strip().lstrip("\\")
                pins[name].append((pin, net))
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    inputs[name].append(net)
    return drivers, inputs, ports, pins


# Activity

def read_activity(path):
    if not os.path.isfile(path):
        return None
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                transitions, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(transitions) and math.isfinite(duty)):
                    raise ValueError
            except ValueError:
                fail(f"line {number} of {path} cannot be read: {line.rstrip()!r}")
            activity[match.group(1).replace("\\", "")] = (transitions, duty)
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Grouping by name

def name_group(name, cell):
    if cell.startswith("RM_"):
        return MACROS
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_NAMES):
        return CLOCK
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in CLOCK_CELLS):
        return CLOCK
    if name.startswith("u_lane_a."):
        return LANE_A
    if name.startswith("u_lane_b."):
        return LANE_B
    if "." in name:
        return CONTROL
    return None


def sink_group(name):
    if name.startswith("u_lane_a."):
        return LANE_A
    if name.startswith("u_lane_b."):
        return LANE_B
    return CONTROL


# Grouping by connection

def reach(sinks, drivers, inputs, open_cells):
    """Return the open cells whose outputs reach the given sinks through other open cells."""
    found = set()
    stack = list(sinks)
    while stack:
        name = stack.pop()
        for net in inputs.get(name, ()):
            driver = drivers.get(net)
            if driver in open_cells and driver not in found:
                found.add(driver)
                stack.append(driver)
    return found


def port_drivers(drivers, ports, open_cells):
    return [driver for net, driver in drivers.items()
            if driver in open_cells and re.sub(r"\[\d+\]$", "", net) in ports]


def consumer_split(rows, drivers, inputs, ports):
    total = sum(values[3] for _, _, values in rows)

    # Sort instances by name
    power = {}
    cells = {}
    groups = {}
    for name, cell, values in rows:
        power[name] = values[3]
        cells[name] = cell
        groups[name] = name_group(name, cell)
    open_cells = {name for name, group in groups.items() if group is None}
    missing = [name for name in open_cells if power[name] != 0 and name not in inputs]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, for example {missing[0]}")

    # Follow unnamed cells to the named cells they feed
    # Synthesis drops the hierarchy of most gates and names each flop after the wire it drives,
    # so such cells take the consumers that their outputs reach and share their power evenly.
    sinks = defaultdict(list)
    for name, group in groups.items():
        if group is not None and name in inputs:
            sinks[sink_group(name)].append(name)
    outputs = port_drivers(drivers, ports, open_cells)
    reached = defaultdict(set)
    for group in (LANE_A, LANE_B, CONTROL):
        for name in reach(sinks[group], drivers, inputs, open_cells):
            reached[name].add(group)
    for name in outputs:
        reached[name].add(CONTROL)
    for name in reach(outputs, drivers, inputs, open_cells):
        reached[name].add(CONTROL)

    # Add up the groups
    sums = dict.fromkeys(GROUPS, 0.0)
    followed = dict.fromkeys(GROUPS, 0.0)
    macros = []
    for name, group in groups.items():
        if group is not None:
            sums[group] += power[name]
            if group == MACROS:
                macros.append((name, cells[name], power[name]))
            continue
        targets = sorted(reached.get(name) or {CONTROL})
        for target in targets:
            sums[target] += power[name] / len(targets)
            followed[target] += power[name] / len(targets)

    # Report
    print(f"{'Consumer':<58} {'mW':>9} {'share':>7}", flush=True)
    for group in GROUPS:
        print(f"{group:<58} {1e3 * sums[group]:9.3f} {sums[group] / total:7.1%}")
        if group == MACROS:
            for name, cell, value in sorted(macros):
                print(f"  {name:<56} {1e3 * value:9.3f}   {cell}")
    print(f"{'total':<58} {1e3 * total:9.3f}")
    print("Power of unnamed cells that follows their consumers, mW: "
          + ", ".join(f"{group} {1e3 * followed[group]:.3f}" for group in GROUPS if followed[group]))
    stranded = [name for name in open_cells if name not in reached and power[name] != 0]
    print(f"Unnamed cells with power that reach no named cell or port: {len(stranded)}, "
          f"{1e3 * sum(power[name] for name in stranded):.3f} mW, counted in {CONTROL}")

    # Check the sum
    added = sum(sums.values())
    if not math.isclose(added, total, rel_tol=1e-9, abs_tol=1e-12):
        fail(f"groups add up to {1e3 * added:.6f} mW, the table to {1e3 * total:.6f} mW")
    print("power_split: done, groups add up to the total", flush=True)


# Tables

class Tally:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.rates = []

    def add(self, values, share=1.0, rate=None):
        self.count += 1
        for index, value in enumerate(values):
            self.power[index] += share * value
        if rate is not None:
            self.rates.append(rate)

    def merge(self, other):
        self.count += other.count
        self.power = [mine + theirs for mine, theirs in zip(self.power, other.power)]
        self.rates += other.rates

    def mean_rate(self):
        return sum(self.rates) / len(self.rates) if self.rates else None

    def cells(self):
        return [str(self.count)] + [milliwatts(value) for value in self.power]


POWER_HEADERS = ["count", "internal mW", "switching mW", "leakage mW", "total mW"]


def milliwatts(value):
    text = f"{1e3 * value:.3f}"
    return "0.000" if text == "-0.000" else text


def rate_text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def labelled_rate(label, value):
    return "-" if value is None else f"{label} {value:.3f}"


def sizes_text(cells):
    counts = Counter(cell.replace("sg13g2_", "") for cell in cells)
    return ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items(), key=size_key))


def size_key(item):
    stem, _, size = item[0].rpartition("_")
    return (stem, int(size)) if size.isdigit() else (item[0], 0)


def print_table(title, headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    print(f"\n{title}")
    for row in [headers] + rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())


def rst_table(title, headers, rows, parts=()):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for number, row in enumerate([headers] + rows, start=-1):
        label = str(row[0]).strip()
        lines.append(f"   * - *{label}*" if number in parts else f"   * - {label}")
        lines += [f"     - {cell}" if str(cell) else "     -" for cell in row[1:]]
    return lines + [""]


# Design and its activity

def matches(text, patterns):
    return any(fnmatch.fnmatchcase(text, pattern) for pattern in patterns)


class Design:
    def __init__(self, rows, drivers, inputs, ports, pins, activity):
        self.rows = rows
        self.cells = {name: cell for name, cell, _ in rows}
        self.values = {name: values for name, _, values in rows}
        self.total = sum(values[3] for _, _, values in rows)
        self.drivers = drivers
        self.inputs = inputs
        self.ports = ports
        self.pins = pins
        self.activity = activity
        self.classes = {}
        self.members = defaultdict(list)

    def transitions(self, name, pin):
        if self.activity is None:
            return None
        entry = self.activity.get(f"{name}.{pin}")
        return None if entry is None else entry[0]

    def toggles(self, name, pin):
        value = self.transitions(name, pin)
        return None if value is None else value / SAMPLE_CLOCK_HZ

    def duty(self, name, pin):
        entry = self.activity.get(f"{name}.{pin}") if self.activity is not None else None
        return None if entry is None else entry[1]

    def output_rate(self, name):
        pin = next((pin for pin, _ in self.pins.get(name, ()) if pin in OUTPUT_PINS), None)
        return None if pin is None else self.toggles(name, pin)

    def net(self, name, wanted):
        return next((net for pin, net in self.pins.get(name, ()) if pin == wanted), None)


# Classes by name and connection

def clock_buffers_by_net(design):
    """Return the buffers whose outputs reach clock pins through buffers and clock gates only."""
    stack = []
    for name, connections in design.pins.items():
        cell = design.cells.get(name, "")
        if matches(cell, CLOCK_CELLS):
            continue
        for pin, net in connections:
            if (pin.endswith("_CLK") if cell.startswith("RM_") else pin in SEQUENTIAL_CLOCK_PINS):
                stack.append(net)
    buffers = set()
    seen = set()
    while stack:
        net = stack.pop()
        driver = design.drivers.get(net)
        if net in seen or driver is None:
            continue
        seen.add(net)
        cell = design.cells.get(driver, "")
        if matches(cell, BUFFER_CELLS):
            buffers.add(driver)
            stack += [net for pin, net in design.pins[driver] if pin not in OUTPUT_PINS]
        elif matches(cell, CLOCK_CELLS):
            stack.append(design.net(driver, "CLK"))
    return buffers


def classify(design):
    by_net = clock_buffers_by_net(design)
    for name, cell, _ in design.rows:
        if cell.startswith("RM_"):
            kind = MACRO_CELLS
        elif matches(cell, CLOCK_CELLS):
            kind = CLOCK_GATES
        elif matches(name, CLOCK_NAMES) or name in by_net:
            kind = CLOCK_BUFFERS
        elif matches(cell, HOLD_CELLS):
            kind = HOLD
        elif design.net(name, "CLK") is not None:
            kind = FLOPS
        elif matches(cell, BUFFER_CELLS) and REPAIR_NAME.match(name):
            kind = REPAIR
        elif matches(cell, BUFFER_CELLS) and TEST_BUFFER_NAME.search(name):
            kind = TEST_BUFFERS
        elif matches(cell, PHYSICAL_CELLS):
            kind = PHYSICAL
        else:
            kind = LOGIC
        design.classes[name] = kind
        design.members[kind].append(name)
    missing = [name for name, kind in design.classes.items()
               if kind != PHYSICAL and design.values[name][3] != 0 and name not in design.pins]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, for example {missing[0]}")
    return sum(not matches(name, CLOCK_NAMES) for name in by_net)


def clock_source(design, net):
    """Return the clock gate that drives a clock net through buffers, or None for a free-running clock."""
    for _ in range(1000):
        driver = design.drivers.get(net)
        cell = design.cells.get(driver, "")
        if matches(cell, CLOCK_CELLS):
            return driver
        if not matches(cell, BUFFER_CELLS):
            return None
        net = next(net for pin, net in design.pins[driver] if pin not in OUTPUT_PINS)
    fail(f"clock net {net} loops through buffers")


def unit_of(name):
    if "." not in name:
        return TOP_LEVEL
    first, rest = name.split(".", 1)
    if first in LANES:
        second = rest.split(".", 1)[0]
        if second in LANE_UNITS and "." in rest:
            return f"{first}.{second}"
        return f"{first}, other"
    return first


def unit_order(units):
    known = []
    for lane in LANES:
        known += [f"{lane}.{unit}" for unit in LANE_UNITS] + [f"{lane}, other"]
    known += list(CONTROL_UNITS)
    order = [unit for unit in known if unit in units]
    order += sorted(unit for unit in units if unit not in known and unit != TOP_LEVEL)
    return order + ([TOP_LEVEL] if TOP_LEVEL in units else [])


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$_", 1)[0])


# Clock buffers and gates

TREES = ("sample_clk tree", "behind clock gates", "apb_clk tree", "other clock buffers")
STAGES = {"trunk": -300, "root": -200, "macro": -100}


def tree_key(name, gate_prefixes):
    match = re.match(r"^(sample_clk|apb_clk)_tree_level(\d+)_", name)
    if match:
        return (f"{match.group(1)} tree", f"level {match.group(2)}", -int(match.group(2)))
    match = re.match(r"^(sample_clk|apb_clk)_([a-z]+)", name)
    if match:
        return (f"{match.group(1)} tree", match.group(2), STAGES.get(match.group(2), 0))
    match = re.match(r"^(.*)_clock_(level|top)", name)
    if match:
        return ("behind clock gates", gate_prefixes.get(match.group(1), match.group(1)), 0)
    return ("other clock buffers", "by name or net", 0)


def clock_trees(design):
    loads = Counter()
    for name, connections in design.pins.items():
        if design.classes.get(name) != PHYSICAL:
            for pin, net in connections:
                if pin not in OUTPUT_PINS:
                    loads[net] += 1

    # Group the buffers by tree and stage
    gate_prefixes = {gate.replace(".", "_"): gate for gate in design.members[CLOCK_GATES]}
    stages = {}
    by_cell = defaultdict(list)
    for name in design.members[CLOCK_BUFFERS]:
        tree, stage, order = tree_key(name, gate_prefixes)
        entry = stages.setdefault((tree, stage), {"order": order, "tally": Tally(), "cells": [],
                                                  "fanouts": [], "splits": 0})
        fanout = sum(loads[net] for pin, net in design.pins.get(name, ()) if pin in OUTPUT_PINS)
        entry["tally"].add(design.values[name], rate=design.output_rate(name))
        entry["cells"].append(design.cells[name])
        entry["fanouts"].append(fanout)
        entry["splits"] += "_split" in name
        by_cell[design.cells[name]].append((fanout, design.values[name][3]))
    keys = sorted(stages, key=lambda key: (TREES.index(key[0]), stages[key]["order"], key[1]))
    totals = {}
    for tree, stage in keys:
        totals.setdefault(tree, Tally()).merge(stages[(tree, stage)]["tally"])

    # Rows by stage and by cell
    stage_rows = []
    for key in keys:
        entry = stages[key]
        fanouts = entry["fanouts"]
        stage_rows.append([key[0], key[1], str(entry["tally"].count), sizes_text(entry["cells"]),
                           str(entry["splits"]), f"{sum(fanouts) / len(fanouts):.1f}"]
                          + entry["tally"].cells()[1:] + [rate_text(entry["tally"].mean_rate())])
    cell_rows = []
    for cell in sorted(by_cell, key=lambda cell: size_key((cell, 0))):
        fanouts = [fanout for fanout, _ in by_cell[cell]]
        cell_rows.append([cell, str(len(fanouts)), str(min(fanouts)), f"{sum(fanouts) / len(fanouts):.1f}",
                          str(max(fanouts)), str(sum(fanout <= 2 for fanout in fanouts)),
                          f"{1e6 * sum(power for _, power in by_cell[cell]) / len(fanouts):.2f}"])
    subtrees = {stage: stages[(tree, stage)]["tally"] for tree, stage in keys if tree == "behind clock gates"}
    return totals, stage_rows, cell_rows, subtrees


def clock_gates(design, subtrees, gate_of):
    flops_behind = Counter(gate for gate in gate_of.values() if gate)
    tally = Tally()
    rows = []
    for gate in sorted(design.members[CLOCK_GATES]):
        clock = design.transitions(gate, "CLK")
        gated = design.transitions(gate, "GCLK")
        relative = gated / clock if clock and gated is not None else None
        tally.add(design.values[gate], rate=relative)
        subtree = subtrees.get(gate, Tally())
        rows.append([gate, str(flops_behind[gate]), str(subtree.count), rate_text(relative),
                     rate_text(design.duty(gate, "GATE")), milliwatts(design.values[gate][3]),
                     milliwatts(subtree.power[3])])
    return tally, rows


# Flops

def clock_pin_energy(design):
    # Use the flops whose Q and data inputs never toggle, because a toggling scan input costs
    # internal power even when Q holds. Take the ratio of sums, not the mean of ratios, because
    # a rarely clocked flop carries its reset pin energy over very few edges.
    quiet = defaultdict(lambda: [0.0, 0.0, 0])
    holding = defaultdict(lambda: [0.0, 0.0, 0])
    for name in design.members[FLOPS]:
        cycles = design.transitions(name, "CLK") / 2
        if design.transitions(name, "Q") != 0 or cycles == 0:
            continue
        data_pins = [pin for pin, _ in design.pins[name] if pin not in OUTPUT_PINS and pin not in CONTROL_PINS]
        still = all(design.transitions(name, pin) == 0 for pin in data_pins)
        for sums in [holding[design.cells[name]]] + ([quiet[design.cells[name]]] if still else []):
            sums[0] += design.values[name][0]
            sums[1] += cycles
            sums[2] += 1
    if not quiet:
        fail("no clocked flop holds Q and its data inputs, so the clock-pin energy cannot be estimated")
    pooled = sum(sums[0] for sums in quiet.values()) / sum(sums[1] for sums in quiet.values())
    energy = {}
    basis = {}
    for cell in sorted({design.cells[name] for name in design.members[FLOPS]}):
        if cell in quiet:
            energy[cell] = quiet[cell][0] / quiet[cell][1]
            basis[cell] = f"{quiet[cell][2]} flops with Q and data inputs still"
        elif cell in holding:
            energy[cell] = holding[cell][0] / holding[cell][1]
            basis[cell] = f"{holding[cell][2]} flops with Q still"
        else:
            energy[cell] = pooled
            basis[cell] = "no flop of this cell holds Q, all cells pooled"
    return energy, basis


def flop_split(design, gate_of):
    flops = design.members[FLOPS]
    tally = Tally()
    for name in flops:
        tally.add(design.values[name], rate=design.toggles(name, "Q"))
    if design.activity is None:
        return tally, None
    energy, basis = clock_pin_energy(design)
    clock_part = {name: energy[design.cells[name]] * design.transitions(name, "CLK") / 2 for name in flops}

    # Split each flop into clock pin, data and leakage
    clock_pins = Tally()
    data = Tally()
    for name in flops:
        internal, switching, leakage, total = design.values[name]
        clock_pins.add([clock_part[name], 0.0, 0.0, clock_part[name]], rate=design.toggles(name, "CLK"))
        data.add([internal - clock_part[name], switching, leakage, total - clock_part[name]],
                 rate=design.toggles(name, "Q"))
    if not math.isclose(clock_pins.power[3] + data.power[3], tally.power[3], rel_tol=1e-9, abs_tol=1e-12):
        fail("the flops' clock-pin and data parts do not add up to the flops")

    # Group by clock and Q rate
    buckets = defaultdict(list)
    for name in flops:
        rate = design.toggles(name, "Q")
        bucket = "0" if rate == 0 else next(label for limit, label in Q_BUCKETS if rate < limit)
        buckets[("behind a gate" if gate_of[name] else "free-running", bucket)].append(name)
    bucket_rows = []
    for clock in ("free-running", "behind a gate"):
        for bucket in ["0"] + [label for _, label in Q_BUCKETS]:
            names = buckets.get((clock, bucket))
            if not names:
                continue
            clock_sum = sum(clock_part[name] for name in names)
            dynamic = sum(design.values[name][0] + design.values[name][1] for name in names)
            bucket_rows.append([clock, bucket, str(len(names)), milliwatts(clock_sum),
                                milliwatts(dynamic - clock_sum),
                                milliwatts(sum(design.values[name][2] for name in names)),
                                milliwatts(sum(design.values[name][3] for name in names)),
                                rate_text(sum(design.toggles(name, "CLK") for name in names) / len(names)),
                                rate_text(sum(design.toggles(name, "Q") for name in names) / len(names), 4)])

    # Find the clock-gating candidates
    registers = defaultdict(list)
    for name in flops:
        if not gate_of[name]:
            registers[register_group(name)].append(name)
    candidates = []
    for group, names in registers.items():
        mean_rate = sum(design.toggles(name, "Q") for name in names) / len(names)
        if mean_rate < CANDIDATE_RATE:
            candidates.append((sum(design.values[name][3] for name in names), group, names, mean_rate))
    candidate_rows = [[group, str(len(names)), milliwatts(power),
                       milliwatts(sum(clock_part[name] for name in names)), rate_text(mean_rate, 4)]
                      for power, group, names, mean_rate in sorted(candidates, reverse=True)[:CANDIDATES]]

    below = sum(clock_part[name] > design.values[name][0] for name in flops)
    split = {"energy": energy, "basis": basis, "clock pins": clock_pins, "data": data, "buckets": bucket_rows,
             "candidates": candidate_rows, "below": below}
    return tally, split


# Other classes

def repair_groups(design):
    groups = defaultdict(lambda: (Tally(), []))
    for name in design.members[REPAIR]:
        tally, cells = groups[REPAIR_NAME.match(name).group(1)]
        tally.add(design.values[name], rate=design.output_rate(name))
        cells.append(design.cells[name])
    return groups


def macro_table(design):
    tally = Tally()
    rows = []
    for name in sorted(design.members[MACRO_CELLS]):
        connected = {pin for pin, _ in design.pins.get(name, ())}
        enables = [design.duty(name, pin) if pin in connected else None for pin in ("A_MEN", "B_MEN")]
        known = [value for value in enables if value is not None]
        tally.add(design.values[name], rate=sum(known) / len(known) if known else None)
        rows.append([name, design.cells[name]] + [milliwatts(value) for value in design.values[name]]
                    + [rate_text(value) for value in enables])
    return tally, rows


# Units

def unit_split(design):
    # Follow unnamed logic to the flops, macros, clock gates and ports it feeds
    # Hold, repair and test buffers pass the search on, because they stand between the logic and
    # the flops it feeds.
    fixed = {}
    for kind in (FLOPS, MACRO_CELLS, CLOCK_GATES, LOGIC):
        for name in design.members[kind]:
            if kind != LOGIC or "." in name:
                fixed[name] = unit_of(name)
    passing = set(design.members[HOLD]) | set(design.members[REPAIR]) | set(design.members[TEST_BUFFERS])
    open_cells = {name for name in design.members[LOGIC] if name not in fixed} | passing
    sinks = defaultdict(list)
    for name, unit in fixed.items():
        if name in design.inputs:
            sinks[unit].append(name)
    reached = defaultdict(set)
    for unit, names in sinks.items():
        for name in reach(names, design.drivers, design.inputs, open_cells):
            reached[name].add(unit)
    outputs = port_drivers(design.drivers, design.ports, open_cells)
    for name in outputs + sorted(reach(outputs, design.drivers, design.inputs, open_cells)):
        reached[name].add(TOP_LEVEL)

    # Add up each unit's flops, logic and macros
    units = defaultdict(lambda: {FLOPS: Tally(), LOGIC: Tally(), MACRO_CELLS: Tally()})
    logic = Tally()
    stranded = Tally()
    shared = 0
    for name in design.members[LOGIC]:
        rate = design.output_rate(name)
        logic.add(design.values[name], rate=rate)
        targets = [fixed[name]] if name in fixed else sorted(reached.get(name) or {TOP_LEVEL})
        if name not in fixed and name not in reached:
            stranded.add(design.values[name])
        shared += len(targets) > 1
        for target in targets:
            units[target][LOGIC].add(design.values[name], share=1 / len(targets), rate=rate)
    for kind in (FLOPS, MACRO_CELLS):
        for name in design.members[kind]:
            units[fixed[name]][kind].add(design.values[name])
    rows = []
    unit_sum = 0.0
    for unit in unit_order(units):
        parts = units[unit]
        unit_total = sum(parts[kind].power[3] for kind in parts)
        unit_sum += unit_total
        row = [unit]
        for kind in (FLOPS, LOGIC, MACRO_CELLS):
            row += [str(parts[kind].count), milliwatts(parts[kind].power[3])]
        rows.append(row + [milliwatts(unit_total), f"{unit_total / design.total:.1%}"])
    return logic, rows, unit_sum, shared, stranded


# Class table

def class_split(design, folder, rst_path):
    if design.activity is None:
        print(f"power_split: {NO_ACTIVITY}", flush=True)
    found_by_net = classify(design)
    members = design.members
    print(f"power_split: flops {len(members[FLOPS])}, clock buffers {len(members[CLOCK_BUFFERS])} "
          f"({found_by_net} found by net alone), clock gates {len(members[CLOCK_GATES])}", flush=True)
    if design.activity is not None:
        absent = [name for name in members[FLOPS]
                  if design.transitions(name, "CLK") is None or design.transitions(name, "Q") is None]
        if absent:
            fail(f"{len(absent)} flops have no CLK or Q activity, for example {absent[0]}")

    # Add up every class
    gate_of = {name: clock_source(design, design.net(name, "CLK")) for name in members[FLOPS]}
    trees, stage_rows, cell_rows, subtrees = clock_trees(design)
    gates, gate_rows = clock_gates(design, subtrees, gate_of)
    flops, split = flop_split(design, gate_of)
    macros, macro_rows = macro_table(design)
    logic, unit_rows, unit_sum, shared, stranded = unit_split(design)
    repairs = repair_groups(design)
    tallies = {CLOCK_BUFFERS: Tally(), CLOCK_GATES: gates, FLOPS: flops, MACRO_CELLS: macros, LOGIC: logic,
               REPAIR: Tally()}
    for tree in trees.values():
        tallies[CLOCK_BUFFERS].merge(tree)
    for tally, _ in repairs.values():
        tallies[REPAIR].merge(tally)
    for kind in (HOLD, TEST_BUFFERS, PHYSICAL):
        tallies[kind] = Tally()
        for name in members[kind]:
            tallies[kind].add(design.values[name], rate=None if kind == PHYSICAL else design.output_rate(name))

    # Check the sums
    added = sum(tallies[kind].power[3] for kind in CLASSES)
    if not math.isclose(added, design.total, rel_tol=1e-9, abs_tol=1e-12):
        fail(f"classes add up to {1e3 * added:.6f} mW, the table to {1e3 * design.total:.6f} mW")
    counted = sum(tallies[kind].count for kind in CLASSES)
    if counted != len(design.rows):
        fail(f"classes count {counted} instances, the table lists {len(design.rows)}")
    in_units = sum(tallies[kind].power[3] for kind in (FLOPS, LOGIC, MACRO_CELLS))
    if not math.isclose(unit_sum, in_units, rel_tol=1e-9, abs_tol=1e-12):
        fail(f"units add up to {1e3 * unit_sum:.6f} mW, their flops, logic and macros to {1e3 * in_units:.6f} mW")

    # Class rows with their parts
    rate_names = {CLOCK_BUFFERS: "X", CLOCK_GATES: "GCLK/CLK", FLOPS: "Q", MACRO_CELLS: "MEN duty",
                  LOGIC: "output", HOLD: "X", REPAIR: "X", TEST_BUFFERS: "X", PHYSICAL: ""}
    class_rows = []
    parts = []
    for kind in CLASSES:
        rate = labelled_rate(rate_names[kind], tallies[kind].mean_rate())
        class_rows.append([kind] + tallies[kind].cells() + [rate])
        if kind == CLOCK_BUFFERS:
            for tree in TREES:
                if tree in trees:
                    parts.append(len(class_rows))
                    rate = labelled_rate("X", trees[tree].mean_rate())
                    class_rows.append([f"  {tree}"] + trees[tree].cells() + [rate])
        if kind == FLOPS and split:
            for label, rate_name in (("clock pins", "CLK"), ("data", "Q")):
                parts.append(len(class_rows))
                class_rows.append([f"  {label}"] + split[label].cells()
                                  + [labelled_rate(rate_name, split[label].mean_rate())])
    columns = [sum(values[index] for _, _, values in design.rows) for index in range(4)]
    class_rows.append(["total", str(len(design.rows))] + [milliwatts(value) for value in columns] + [""])

    # Report
    if design.activity is not None:
        rate_note = ("Rates are toggles per sample clock cycle (transitions per second / 1.2e8). "
                     "GCLK/CLK is the share of clock edges that a gate passes, MEN duty the macro enables' "
                     "high fraction. A cell's switching power is that of the wire and pins it drives.")
    else:
        rate_note = NO_ACTIVITY[0].upper() + NO_ACTIVITY[1:] + "."
    class_headers = ["Class"] + POWER_HEADERS + ["rate"]
    unit_headers = ["Unit", "flops", "flops mW", "logic cells", "logic mW", "macros", "macros mW", "total mW",
                    "of total"]
    print_table("Power by class, indented rows are parts of the row above", class_headers, class_rows)
    print(rate_note)
    print_table("Power by unit, without clock buffers, clock gates, hold cells and repair buffers",
                unit_headers, unit_rows)
    print(f"Logic cells shared between units: {shared}, counted in each, their power shared evenly. "
          f"Logic cells that reach no flop, macro, clock gate or port: {stranded.count}, "
          f"{milliwatts(stranded.power[3])} mW, counted in {TOP_LEVEL}.")
    print_table("Clock buffers by tree", ["Tree", "stage", "count", "cells", "split", "fanout"]
                + POWER_HEADERS[1:] + ["X rate"], stage_rows)
    print_table("Clock buffers by cell", ["Cell", "count", "fanout min", "mean", "max", "fanout 1-2", "mean uW"],
                cell_rows)
    print_table("Clock gates", ["Gate", "flops", "buffers", "GCLK/CLK", "enable duty", "gate mW", "buffers mW"],
                gate_rows)
    if split:
        print("\nClock-pin energy per clock cycle: " + ", ".join(
            f"{cell} {1e15 * value:.1f} fJ ({split['basis'][cell]})" for cell, value in split["energy"].items()))
        print(f"Flops whose internal power is below the clock-pin estimate: {split['below']}")
        print_table("Flops by clock and Q rate", ["Clock", "Q rate", "flops", "clock pins mW", "data mW",
                                                  "leakage mW", "total mW", "CLK rate", "Q rate mean"],
                    split["buckets"])
        print_table(f"Clock-gating candidates, free-running registers with Q rate below {CANDIDATE_RATE}",
                    ["Register", "flops", "mW", "clock pins mW", "Q rate"], split["candidates"])
    else:
        print(f"\nFlops by clock and Q rate: {NO_ACTIVITY}")
    print_table("Hold delay cells", ["Class"] + POWER_HEADERS + ["X rate"],
                [[HOLD] + tallies[HOLD].cells() + [rate_text(tallies[HOLD].mean_rate())]])
    print_table("Repair buffers by name", ["Prefix", "cells"] + POWER_HEADERS + ["X rate"],
                [[prefix, sizes_text(cells)] + tally.cells() + [rate_text(tally.mean_rate())]
                 for prefix, (tally, cells) in sorted(repairs.items())])
    print_table("Macros", ["Macro", "cell"] + POWER_HEADERS[1:] + ["A_MEN duty", "B_MEN duty"], macro_rows)

    # Write the tables for the documents
    if rst_path:
        title = "Power by class"
        lines = [title, "=" * len(title), "",
                 f"This file is generated by ``scripts/power_split.py`` from ``{folder}``.",
                 f"The instance table adds up to {milliwatts(design.total)} mW. {rate_note}",
                 "Rows in italics are parts of the row above them and are not added again.", ""]
        lines += rst_table("Power by class", class_headers, class_rows, parts)
        lines += ["Clock buffers, clock gates, hold cells and repair buffers are not counted in the units. "
                  "Logic cells shared between units are counted in each, and their power is shared evenly.", ""]
        lines += rst_table("Power by unit", unit_headers, unit_rows)
        with open(rst_path, "w") as handle:
            handle.write("\n".join(lines))
        print(f"power_split: wrote {rst_path}", flush=True)
    print("power_split: done, classes add up to the total", flush=True)


def main():
    parser = argparse.ArgumentParser(description="split sign-off power by consumer and by class")
    parser.add_argument("signoff", nargs="?", default="build/signoff/radio_trigger",
                        help="sign-off folder with power/instances.tsv and layout/final.v")
    parser.add_argument("--activity", help="activity file (default SIGNOFF/activity/activity.tcl)")
    parser.add_argument("--netlist", help="netlist (default SIGNOFF/layout/final.v)")
    parser.add_argument("--rst", help="also write the class and unit tables to this file")
    arguments = parser.parse_args()

    # Read the power table and the netlist it was computed on
    table = os.path.join(arguments.signoff, "power", "instances.tsv")
    netlist = arguments.netlist or os.path.join(arguments.signoff, "layout", "final.v")
    activity = arguments.activity or os.path.join(arguments.signoff, "activity", "activity.tcl")
    print(f"power_split: reading {table}", flush=True)
    rows = read_table(table)
    print(f"power_split: {len(rows)} instances, reading {netlist}", flush=True)
    drivers, inputs, ports, pins = read_netlist(netlist)

    consumer_split(rows, drivers, inputs, ports)

    # Split by class with the activity of the same run
    print(f"power_split: reading {activity}", flush=True)
    design = Design(rows, drivers, inputs, ports, pins, read_activity(activity))
    class_split(design, arguments.signoff, arguments.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
