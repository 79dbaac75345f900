# Rail stack cut share

import csv
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import current_density as density  # noqa: E402

NODE = re.compile(r"^(?:ITermNode|BPinNode|Node)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
CHECK_LINE = re.compile(r"^  Via1 +VSS +([\d.]+)% +\((-?[\d.]+), (-?[\d.]+)\) (.*)$")
CURRENT_BOUND = 0.10
CHECK_RISE = 0.20
WEIGHTED_RISE = 0.05


def fail(message):
    print(f"current_density_share: FAIL: {message}")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def node_key(layer, x, y):
    return (layer, round(x * 1e4), round(y * 1e4))


def read_netlist(path, dbu):
    # Read the via resistors of the solver's netlist
    resistors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                fail(f"{path}:{number}: cannot read {line.strip()}")
            ends = []
            for node in fields[1:3]:
                match = NODE.match(node)
                if not match:
                    fail(f"{path}:{number}: cannot read node {node}")
                ends.append(node_key(match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu))
            try:
                ohms = float(fields[3][2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            if ohms <= 0:
                fail(f"{path}:{number}: resistance {ohms} is not positive")
            if ends[0][0] == ends[1][0]:
                continue
            resistors[(ends[0], ends[1])] = ohms
            resistors[(ends[1], ends[0])] = ohms
    if not resistors:
        fail(f"{path}: no via resistors")
    print(f"current_density_share: {len(resistors) // 2} via resistors in {path}")
    return resistors


def find_stack(block, dbu, cuts):
    # Find the VSS Via1 array under the first VSS strap east of the driver
    driver = block.findInst("driver")
    if driver is None:
        fail("the layout has no instance driver")
    box = driver.getBBox()
    rail_y = None
    for iterm in driver.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getName() == "VSS":
            shapes = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]
            if shapes:
                centre = sum((rect.yMin() + rect.yMax()) / 2 for rect in shapes) / len(shapes)
                rail_y = min((box.yMin(), box.yMax()), key=lambda y: abs(y - centre)) / dbu
    if rail_y is None:
        fail("the driver has no Metal1 pin on VSS")
    driver_x = (box.xMin() + box.xMax()) / 2 / dbu
    straps = sorted({(wire.xMin() / dbu, wire.xMax() / dbu)
                     for swire in block.findNet("VSS").getSWires() for wire in swire.getWires()
                     if not wire.isVia() and wire.getTechLayer().getName() == "Metal4"
                     and (wire.xMin() + wire.xMax()) / 2 / dbu > driver_x})
    if not straps:
        fail("no VSS Metal4 strap east of the driver")
    strap_x = (straps[0][0] + straps[0][1]) / 2
    stack, _ = cuts["Via1"].nearest(strap_x, rail_y, 0.5)
    if stack is None:
        fail(f"no VSS Via1 array at ({strap_x:.2f}, {rail_y:.2f})")
    return stack, strap_x, rail_y


def read_check(path):
    # Take the check's own Via1 VSS figure from its log
    share = None
    completed = False
    with open(path) as handle:
        for line in handle:
            match = CHECK_LINE.match(line.rstrip("\n"))
            if match:
                share = (float(match.group(1)) / 100, float(match.group(2)), float(match.group(3)), match.group(4))
            if line.startswith("current_density: PASS") or re.match(r"current_density: FAIL: \d+ segments or vias above", line):
                completed = True
                verdict = "passes" if line.startswith("current_density: PASS") else "fails"
    if not completed:
        fail(f"{path}: the check did not finish its judgement")
    if share is None:
        fail(f"{path}: no Via1 VSS line in the check's summary")
    return share, verdict


def read_variant(folder, cut_limit=None):
    name = os.path.basename(os.path.normpath(folder))
    print(f"current_density_share: {name}: reading {folder}")
    database = odb.dbDatabase.create()
    odb.read_db(database, require(os.path.join(folder, "case.odb")))
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    if cut_limit is None:
        if not os.environ.get("TECH_LEF"):
            fail("TECH_LEF is not set")
        lef_path = require(os.environ["TECH_LEF"])
        cut_limit = density.read_cut_limits(tech, density.read_limits(lef_path), dbu)["Via1"]
    cut_ohms = tech.findLayer("Via1").getResistance()
    if not cut_ohms > 0:
        fail("the technology LEF gives Via1 no cut resistance")

    netlist = read_netlist(require(os.path.join(folder, "VSS.sp")), dbu)
    _, cuts, via_cuts, _ = density.collect_shapes(block, block.findNet("VSS"), dbu)
    stack, strap_x, rail_y = find_stack(block, dbu, cuts)
    cut_count = len(via_cuts[stack])

    # Group the table's Via1 resistors by array, as the check does
    table = require(os.path.join(folder, "VSS.current.csv"))
    with open(table) as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != density.HEADER:
        fail(f"{table}: header is not {','.join(density.HEADER)}")
    resistors = []
    for number, row in enumerate(rows[1:], start=2):
        layer0, x0, y0, layer1, x1, y1, current = density.read_row(table, number, row)
        if layer0 == layer1 or density.cut_layer_between(tech, layer0, layer1) != "Via1":
            continue
        via0, distance0 = cuts["Via1"].nearest(x0, y0, 5.0)
        via1, distance1 = cuts["Via1"].nearest(x1, y1, 5.0)
        if (via0 if distance0 <= distance1 else via1) != stack:
            continue
        ohms = netlist.get((node_key(layer0, x0, y0), node_key(layer1, x1, y1)))
        if ohms is None:
            fail(f"{table}:{number}: the resistor {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) "
                 f"is not in the solver's netlist")
        resistors.append({"x": (x0 + x1) / 2, "current": current * 1e6, "cuts": cut_ohms / ohms})
    if not resistors:
        fail(f"{table}: no resistor on the stack at ({strap_x:.2f}, {rail_y:.2f})")
    resistors.sort(key=lambda item: item["x"])

    # Check that the lumped cuts cover the array
    lumped = sum(item["cuts"] for item in resistors)
    if abs(lumped - cut_count) > 0.01:
        fail(f"{name}: the resistors stand for {lumped:.2f} cuts, the array has {cut_count}")

    # Read the stack three ways
    # The check gives every resistor an equal share of the cuts. The cut-weighted reading gives
    # each resistor the cuts that its resistance stands for, 20 ohm over its resistance.
    total = sum(item["current"] for item in resistors)
    per_cut = [item["current"] / item["cuts"] for item in resistors]
    equal_share = max(item["current"] for item in resistors) * density.SCALE / (cut_count / len(resistors))
    reading = {
        "name": name, "strap_x": strap_x, "rail_y": rail_y, "cuts": cut_count, "total": total,
        "lumped": [round(item["cuts"]) for item in resistors], "per_cut": per_cut,
        "equal": equal_share / cut_limit / 1e3,
        "weighted": max(per_cut) * density.SCALE / cut_limit / 1e3,
        "mean": total * density.SCALE / cut_count / cut_limit / 1e3}

    # Match the check's figure to this stack
    check_path = require(os.path.join(folder, "check.log"))
    (share, x, y, detail), verdict = read_check(check_path)
    if abs(share - reading["equal"]) > 0.0006:
        fail(f"{name}: the check reads Via1 VSS {share * 100:.1f}% at ({x:.2f}, {y:.2f}), "
             f"the stack's resistors give {reading['equal'] * 100:.1f}% by its rule")
    reading.update(check=share, verdict=verdict, detail=detail)
    print(f"current_density_share: {name}: stack at ({strap_x:.2f}, {rail_y:.2f}) um, {cut_count} cuts, "
          f"{total:.2f} uA on {len(resistors)} resistors of {', '.join(str(n) for n in reading['lumped'])} cuts, "
          f"{min(per_cut):.2f} to {max(per_cut):.2f} uA per cut")
    print(f"current_density_share: {name}: the check reads {share * 100:.1f}% and {verdict} ({detail})")
    return reading, cut_limit


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit stack_share.py ALONE_FOLDER NEIGHBOUR_FOLDER")
    first, cut_limit = read_variant(sys.argv[1])
    second, _ = read_variant(sys.argv[2], cut_limit)

    # Print both variants
    print(f"current_density_share: Via1 VSS stack at {density.SCALE} times the power, limit {cut_limit * 1e3:.2f} uA per cut")
    print(f"  {'variant':<10} {'current':>9} {'resistors':>9}  {'lumped cuts':<22} {'check':>6} {'cut-weighted':>12} {'mean':>6}")
    for item in (first, second):
        print(f"  {item['name']:<10} {item['total']:6.2f} uA {len(item['lumped']):9d}  "
              f"{', '.join(str(n) for n in item['lumped']):<22} {item['check'] * 100:5.1f}% "
              f"{item['weighted'] * 100:11.1f}% {item['mean'] * 100:5.1f}%")

    # Judge the change
    current_change = second["total"] / first["total"] - 1
    check_change = second["check"] - first["check"]
    weighted_change = second["weighted"] - first["weighted"]
    summary = (f"stack current {current_change * 100:+.1f}%, the check {check_change * 100:+.1f} points, "
               f"cut-weighted {weighted_change * 100:+.1f} points")
    if abs(current_change) < CURRENT_BOUND and check_change > CHECK_RISE and weighted_change < WEIGHTED_RISE:
        print(f"current_density_share: PASS: {summary}")
        return
    fail(f"{summary}, expected a current change under {CURRENT_BOUND * 100:.0f}%, a rise of the check over "
         f"{CHECK_RISE * 100:.0f} points and a cut-weighted rise under {WEIGHTED_RISE * 100:.0f} points")


if __name__ == "__main__":
    main()
