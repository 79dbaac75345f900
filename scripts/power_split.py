# Power by consumer

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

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
            rows.append((fields[0], fields[1], values[3]))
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
    for match in INSTANCE.finditer(body):
        name = match.group(2).lstrip("\\")
        inputs[name] = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            for net in expression.strip("{} \n").split(","):
                net = net.strip().lstrip("\\")
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    inputs[name].append(net)
    return drivers, inputs, ports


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


def main():
    parser = argparse.ArgumentParser(description="split sign-off power by consumer")
    parser.add_argument("signoff", nargs="?", default="build/signoff/radio_trigger",
                        help="sign-off folder with power/instances.tsv and layout/final.v")
    arguments = parser.parse_args()

    # Read the power table and the netlist it was computed on
    table = os.path.join(arguments.signoff, "power", "instances.tsv")
    netlist = os.path.join(arguments.signoff, "layout", "final.v")
    print(f"power_split: reading {table}", flush=True)
    rows = read_table(table)
    print(f"power_split: {len(rows)} instances, reading {netlist}", flush=True)
    drivers, inputs, ports = read_netlist(netlist)
    total = sum(power for _, _, power in rows)

    # Sort instances by name
    power = {}
    cells = {}
    groups = {}
    for name, cell, value in rows:
        power[name] = value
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
    port_drivers = [driver for net, driver in drivers.items()
                    if driver in open_cells and re.sub(r"\[\d+\]$", "", net) in ports]
    reached = defaultdict(set)
    for group in (LANE_A, LANE_B, CONTROL):
        for name in reach(sinks[group], drivers, inputs, open_cells):
            reached[name].add(group)
    for name in port_drivers:
        reached[name].add(CONTROL)
    for name in reach(port_drivers, drivers, inputs, open_cells):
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
