#!/usr/bin/env python3
# Functional ECO cones

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(RM_|sg13g2_(s?df|dl[lh]|s?lgcp))")
PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


# Read a mapped netlist through Yosys
def read_netlist(path, libraries):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "netlist.json")
        reads = "; ".join(f"read_liberty -lib {library}" for library in libraries)
        command = ["yosys", "-q", "-p", f"{reads}; read_verilog {path}; write_json {output}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {path}: {result.stderr.strip()[:400]}")
        with open(output) as handle:
            design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("cells")]
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} modules with cells, not one")
    return tops[0]


# Read the cells' output functions
def read_functions(library):
    functions = {}
    cell = None
    pin = None
    with open(library) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if not re.fullmatch(r"[\w!*+^() ]+", text):
                    continue
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Index drivers and endpoints
class Netlist:
    def __init__(self, module, renames):
        self.cells = {}
        self.driver = {}
        self.names = {}
        self.endpoints = {}
        for name, cell in module["cells"].items():
            name = plain(name)
            for new, old in renames:
                if name.startswith(new):
                    name = old + name[len(new):]
            if "port_directions" not in cell:
                fail(f"cell {name} of type {cell['type']} has no pin directions")
            self.cells[name] = cell
            sequential = bool(SEQUENTIAL.match(cell["type"]))
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = ("leaf" if sequential else "gate", name, pin_name)
                    elif sequential:
                        self.endpoints[(name, pin_name)] = bit
        for name, port in module["ports"].items():
            name = plain(name)
            for index, bit in enumerate(port["bits"]):
                port_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", port_name, None)
                else:
                    self.endpoints[("port", port_name)] = bit
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, plain(name) if len(net["bits"]) == 1 else f"{plain(name)}[{index}]")
        self.memo = {}
        self.values = {}

    # Sign a bit by the logic behind it
    # Registers, macros and ports are leaves, so two bits with one signature compute the same function of the
    # same leaves.
    def signature(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            if isinstance(bit, str):
                self.memo[bit] = f"const:{bit}"
                stack.pop()
                continue
            if bit not in self.driver:
                fail(f"net bit {bit} ({self.names.get(bit, 'unnamed')}) has no driver")
            kind, name, pin = self.driver[bit]
            if kind == "port":
                self.memo[bit] = f"port:{name}"
                stack.pop()
                continue
            if kind == "leaf":
                self.memo[bit] = f"leaf:{name}/{pin}"
                stack.pop()
                continue
            cell = self.cells[name]
            inputs = [(p, b[0]) for p, b in sorted(cell["connections"].items())
                      if cell["port_directions"][p] == "input"]
            pending = [b for _, b in inputs if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = cell["type"] + "/" + pin + "(" + ",".join(f"{p}={self.memo[b]}" for p, b in inputs) + ")"
            self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[start]


    # Simulate a bit over random leaf values
    def simulate(self, start, functions, leaves):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.values:
                stack.pop()
                continue
            if isinstance(bit, str) or self.driver[bit][0] != "gate":
                key = f"const:{bit}" if isinstance(bit, str) else self.signature(bit)
                if key == "const:1":
                    leaves[key] = MASK
                elif key.startswith("const:"):
                    leaves[key] = 0
                elif key not in leaves:
                    leaves[key] = leaves["random"].getrandbits(PATTERNS)
                self.values[bit] = leaves[key]
                stack.pop()
                continue
            _, name, pin = self.driver[bit]
            cell = self.cells[name]
            inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
            pending = [b for b in inputs.values() if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(cell["type"], {}).get(pin)
            if function is None:
                fail(f"no function for {cell['type']}/{pin}")
            self.values[bit] = eval(function, {"MASK": MASK}, {"v": {p: self.values[b] for p, b in inputs.items()}})
            stack.pop()
        return self.values[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--renames", required=True)
    parser.add_argument("--nets", required=True, help="net names of the database, one per line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names, the ECO's name")
    args = parser.parse_args()

    # Read register renames
    renames = []
    with open(args.renames) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) != 2:
                fail(f"{args.renames}: a line needs a new and an old name prefix: {' '.join(line)}")
            renames.append((line[0], line[1]))
    with open(args.nets) as handle:
        database_nets = set(line.strip() for line in handle if line.strip())

    libraries = os.environ["CELL_SLOW_LIB"].split() + os.environ["MACRO_SLOW_LIB"].split()
    print(f"eco_cones: reading {args.old}")
    old = Netlist(read_netlist(args.old, libraries), [])
    print(f"eco_cones: reading {args.new}")
    new = Netlist(read_netlist(args.new, libraries), renames)

    # Match leaves
    old_leaves = {name for name, cell in old.cells.items() if SEQUENTIAL.match(cell["type"])}
    new_leaves = {name for name, cell in new.cells.items() if SEQUENTIAL.match(cell["type"])}
    if old_leaves != new_leaves:
        added = sorted(new_leaves - old_leaves)[:5]
        removed = sorted(old_leaves - new_leaves)[:5]
        fail(f"registers and macros differ, new {added}, gone {removed}; the ECO copies logic cones only")
    for name in new_leaves:
        if new.cells[name]["type"] != old.cells[name]["type"]:
            fail(f"{name} is {new.cells[name]['type']}, was {old.cells[name]['type']}")
    print(f"eco_cones: {len(new_leaves)} registers and macros match by name, {len(renames)} renamed prefixes")

    # Find changed endpoints
    if set(old.endpoints) != set(new.endpoints):
        fail("the endpoints differ: " + str(sorted(set(old.endpoints) ^ set(new.endpoints))[:5]))
    # An endpoint changes when its logic differs in structure and in value over random leaf
    # values. Synthesis also restructures untouched logic, which keeps its old cells here, and the
    # equivalence check of sign-off proves the whole netlist.
    functions = read_functions(os.environ["CELL_SLOW_LIB"].split()[0])
    leaves = {"random": random.Random(1)}
    changed = []
    restructured = []
    for endpoint in sorted(new.endpoints):
        if new.signature(new.endpoints[endpoint]) == old.signature(old.endpoints[endpoint]):
            continue
        if new.simulate(new.endpoints[endpoint], functions, leaves) != old.simulate(old.endpoints[endpoint], functions, leaves):
            changed.append(endpoint)
        else:
            restructured.append(endpoint)
    print(f"eco_cones: {len(restructured)} endpoints restructured by synthesis with the same values, kept as they are")
    for name, pin in changed:
        if name == "port":
            fail(f"output {pin} changed; the ECO changes register and macro inputs only")
        if not pin.startswith("D"):
            fail(f"{name}/{pin} changed; the ECO changes data inputs only")
    print(f"eco_cones: {len(changed)} endpoints changed")

    # Name old logic by signature
    # An old bit whose net the database still holds can serve the new cone, since repairs keep a
    # net's function.
    reusable = {}
    for bit, name in old.names.items():
        if bit in old.driver and name in database_nets:
            reusable.setdefault(old.signature(bit), name)

    # Walk the new cones
    references = {}
    cells = []
    new_nets = 0
    shared = set()

    def reference(bit):
        nonlocal new_nets
        if bit in references:
            return references[bit]
        if isinstance(bit, str):
            fail(f"a constant {bit} reaches a cell pin; synthesis ties constants with cells")
        kind, name, pin = new.driver[bit]
        if kind == "port":
            references[bit] = f"port {name}"
        elif kind == "leaf":
            references[bit] = f"pin {name} {pin}"
        elif new.signature(bit) in reusable:
            references[bit] = f"net {reusable[new.signature(bit)]}"
            shared.add(reusable[new.signature(bit)])
        else:
            new_nets += 1
            references[bit] = f"new {args.prefix}_net_{new_nets}"
            cell = new.cells[name]
            pins = []
            for cell_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][cell_pin] == "output":
                    target = references[bit] if bits[0] == bit else None
                    if target is None:
                        fail(f"{name} has a second output {cell_pin} in the cone")
                    pins.append((cell_pin, target))
                else:
                    pins.append((cell_pin, reference(bits[0])))
            cells.append((f"{args.prefix}_cell_{len(cells) + 1}", cell["type"], name, pins))
        return references[bit]

    sys.setrecursionlimit(100000)
    connections = []
    for name, pin in changed:
        connections.append((name, pin, reference(new.endpoints[(name, pin)])))

    # Write the edit
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: the changed registers' cones as database edits\n")
        for name, master, source, pins in cells:
            handle.write(f"cell {{{name}}} {master} {{{source}}} {{" +
                         " ".join(f"{{{p} {{{r}}}}}" for p, r in pins) + "}\n")
        for name, pin, target in connections:
            handle.write(f"connect {{{name}}} {pin} {{{target}}}\n")
    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"restructured endpoints kept {len(restructured)}\n")
        for name, pin in restructured:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new cells {len(cells)}\n")
        counts = {}
        for _, master, _, _ in cells:
            counts[master] = counts.get(master, 0) + 1
        for master in sorted(counts):
            handle.write(f"  {master} {counts[master]}\n")
        handle.write(f"database nets read by the new cones {len(shared)}\n")
    print(f"eco_cones: {len(changed)} endpoints, {len(cells)} new cells, {len(shared)} database nets shared")


if __name__ == "__main__":
    main()
