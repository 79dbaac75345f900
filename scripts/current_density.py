# Supply current density

import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

# Margin against the technology LEF's DC limits
SCALE = 1.25
ALLOWED = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0


def fail(message):
    print(f"current_density: FAIL: {message}")
    sys.exit(1)


def read_limits(lef_path):
    # Read DCCURRENTDENSITY AVERAGE of each layer
    limits = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            line = line.split("#")[0].strip()
            match = re.match(r"LAYER\s+(\S+)$", line)
            if match:
                layer = match.group(1)
                continue
            if re.match(r"END\s+\S+$", line):
                layer = None
                continue
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)
            if match and layer:
                limits[layer] = float(match.group(1))
            elif line.startswith("DCCURRENTDENSITY") and layer:
                fail(f"{lef_path}: layer {layer} has a DCCURRENTDENSITY form that this script does not read")
    return limits


class Grid:
    # Rectangles in buckets for point lookup
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        x1, y1, x2, y2 = rect
        for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                self.buckets[(i, j)].append((rect, item))

    def nearest(self, x, y, reach):
        best, best_distance = None, reach
        i0, j0 = int(x // BUCKET), int(y // BUCKET)
        for i in range(i0 - 1, i0 + 2):
            for j in range(j0 - 1, j0 + 2):
                for rect, item in self.buckets[(i, j)]:
                    x1, y1, x2, y2 = rect
                    distance = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
                    if distance <= best_distance:
                        best, best_distance = item, distance
        return best, best_distance

    def find(self, x, y, slack=0.002):
        found = []
        for rect, item in self.buckets[(int(x // BUCKET), int(y // BUCKET))]:
            x1, y1, x2, y2 = rect
            if x1 - slack <= x <= x2 + slack and y1 - slack <= y <= y2 + slack:
                found.append((rect, item))
        return found


def microns(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def collect_shapes(block, net, dbu):
    # Wires, pins and via cuts of one supply net
    wires = defaultdict(Grid)
    cuts = defaultdict(Grid)
    via_cuts = {}
    via_layer = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                # Count the via's metal pads as shapes of their layers
                # A stacked via carries its current across the pads of the layers in between,
                # and the solver puts segments on them.
                for pad in via.getBoxes():
                    pad_layer = pad.getTechLayer()
                    if pad_layer.getType() == "ROUTING":
                        wires[pad_layer.getName()].add(((pad.xMin() + x) / dbu, (pad.yMin() + y) / dbu,
                                                        (pad.xMax() + x) / dbu, (pad.yMax() + y) / dbu), "wire")
                boxes = [b for b in via.getBoxes() if b.getTechLayer().getType() == "CUT"]
                key = len(via_cuts)
                via_layer[key] = boxes[0].getTechLayer().getName()
                via_cuts[key] = [((b.xMin() + x) / dbu, (b.yMin() + y) / dbu,
                                  (b.xMax() + x) / dbu, (b.yMax() + y) / dbu) for b in boxes]
                for cut in via_cuts[key]:
                    cuts[boxes[0].getTechLayer().getName()].add(cut, key)
            else:
                wires[box.getTechLayer().getName()].add(microns(box, dbu), "wire")
    for iterm in net.getITerms():
        inst = iterm.getInst()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"instance {inst.getName()} has orientation {orient}, which this script does not map")
        place = inst.getBBox()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                x1, x2 = geometry.xMin(), geometry.xMax()
                y1, y2 = geometry.yMin(), geometry.yMax()
                if orient in ("MY", "R180"):
                    x1, x2 = width - x2, width - x1
                if orient in ("MX", "R180"):
                    y1, y2 = height - y2, height - y1
                rect = (place.xMin() + x1, place.yMin() + y1, place.xMin() + x2, place.yMin() + y2)
                owner = "cell"
                if inst.getMaster().isBlock():
                    owner = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                wires[layer.getName()].add(tuple(v / dbu for v in rect), owner)
    return wires, cuts, via_cuts, via_layer


def pin_arrays(tech, wires, via_cuts, via_layer):
    # Via arrays that land on macro supply pins
    arrays = defaultdict(list)
    for key, rects in via_cuts.items():
        cut = tech.findLayer(via_layer[key])
        neighbours = [cut.getLowerLayer().getName(), cut.getUpperLayer().getName()]
        for x1, y1, x2, y2 in rects:
            owners = {owner for layer in neighbours
                      for _, owner in wires[layer].find((x1 + x2) / 2, (y1 + y2) / 2)
                      if owner not in ("wire", "cell")}
            if owners:
                arrays[(min(owners), via_layer[key])].append(key)
                break
    return arrays


def cut_layer_between(tech, lower, upper):
    below = tech.findLayer(lower)
    above = tech.findLayer(upper)
    if below is None or above is None:
        return None
    if below.getRoutingLevel() > above.getRoutingLevel():
        below, above = above, below
    cut = below.getUpperLayer()
    return cut.getName() if cut is not None and cut.getUpperLayer() == above else None


def check_net(path, block, tech, limits, cut_limit, dbu):
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path}: the layout has no net {net_name}")
    print(f"current_density: {net_name}: reading shapes")
    wires, cuts, via_cuts, via_layer = collect_shapes(block, net, dbu)
    arrays = pin_arrays(tech, wires, via_cuts, via_layer)
    print(f"current_density: {net_name}: {sum(len(keys) for keys in arrays.values())} via arrays "
          f"on {len({pin for pin, _ in arrays})} macro supply pins")

    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        fail(f"{path}: header is not {','.join(HEADER)}")
    if len(rows) < 2:
        fail(f"{path}: no segments to judge")
    print(f"current_density: {net_name}: {len(rows) - 1} segments")

    worst = {}
    over = defaultdict(int)
    listed = defaultdict(list)
    unmatched = []
    links = 0
    via_groups = defaultdict(list)
    pin_current = defaultdict(float)

    def judge(layer, ratio, where, detail):
        if ratio > worst.get(layer, (0.0,))[0]:
            worst[layer] = (ratio, where, detail)
        if ratio > ALLOWED:
            over[layer] += 1
            listed[layer].append((ratio, where, detail))

    for number, row in enumerate(rows[1:], start=2):
        layer0, x0, y0, layer1, x1, y1, current = read_row(path, number, row)
        if layer0 == layer1:
            if layer0 not in limits:
                fail(f"{path}:{number}: layer {layer0} has no DCCURRENTDENSITY")
            horizontal = abs(y0 - y1) < abs(x0 - x1)
            width = 0.0
            for rect, _ in wires[layer0].find(x0, y0):
                rx1, ry1, rx2, ry2 = rect
                if rx1 - 0.002 <= x1 <= rx2 + 0.002 and ry1 - 0.002 <= y1 <= ry2 + 0.002:
                    width = max(width, (ry2 - ry1) if horizontal else (rx2 - rx1))

            # Judge links between shapes by the narrower one
            # The solver joins a cell's supply pin to its rail, neighbouring cells' pins across a
            # rail, and overlapping straps, by a segment whose ends lie in two shapes. Such a
            # segment is given the narrower shape's width.
            if width == 0.0:
                ends = [wires[layer0].find(x, y) for x, y in ((x0, y0), (x1, y1))]
                if all(ends):
                    width = min(max(min(r[2] - r[0], r[3] - r[1]) for r, _ in end) for end in ends)
                    links += 1
            if width == 0.0:
                unmatched.append(f"{layer0} ({x0}, {y0})-({x1}, {y1})")
                continue
            density = current * 1e3 * SCALE / width
            judge(layer0, density / limits[layer0], (x0, y0),
                  f"{density:.3f} mA/um on {width:.2f} um")
        else:
            cut_layer = cut_layer_between(tech, layer0, layer1)
            if cut_layer is None:
                fail(f"{path}:{number}: {layer0} and {layer1} are not adjacent")

            # Collect the current of each macro pin
            # The solver joins a macro supply pin to the grid at one node, so the arrays next to
            # that node get the whole pin's current. The pin spreads it over all of its arrays.
            owners = {owner for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))
                      for _, owner in wires[layer].find(x, y) if owner not in ("wire", "cell")}
            if owners:
                pin_current[(min(owners), cut_layer)] += current
                continue

            # Find the via under the resistor
            # The solver may put a node a few microns off the via, so the nearest cut to
            # either node within 5 um names it.
            via0, distance0 = cuts[cut_layer].nearest(x0, y0, 5.0)
            via1, distance1 = cuts[cut_layer].nearest(x1, y1, 5.0)
            via = via0 if distance0 <= distance1 else via1
            if via is None:
                unmatched.append(f"{layer0}-{layer1} ({x0}, {y0})")
                continue
            via_groups[(cut_layer, via)].append(((x0, y0), (x1, y1), current))

    # Share each via's cuts among its resistors
    # The solver splits a via array into several resistors. Each is taken to stand for an
    # equal share of the array's cuts, so the worst resistor sets the current per cut.
    for (cut_layer, key), resistors in via_groups.items():
        cuts_per_resistor = len(via_cuts[key]) / len(resistors)
        for point0, _, current in resistors:
            per_cut = current * 1e3 * SCALE / cuts_per_resistor
            detail = f"{per_cut * 1e3:.2f} uA per cut, {len(resistors)} resistors on {len(via_cuts[key])} cuts"
            judge(cut_layer, per_cut / cut_limit[cut_layer], point0, detail)

    # Spread each macro pin's current over its arrays
    for (pin, cut_layer), current in sorted(pin_current.items()):
        keys = arrays.get((pin, cut_layer), [])
        total_cuts = sum(len(via_cuts[key]) for key in keys)
        if total_cuts == 0:
            fail(f"{net_name}: {current * 1e3:.3f} mA reaches {pin} on {cut_layer}, "
                 f"which has no via array on that pin")
        per_cut = current * 1e3 * SCALE / total_cuts
        detail = (f"{per_cut * 1e3:.2f} uA per cut, {current * 1e3 * SCALE:.3f} mA of {pin} "
                  f"on {len(keys)} arrays of {total_cuts} cuts")
        for key in keys:
            x1, y1, x2, y2 = via_cuts[key][0]
            judge(cut_layer, per_cut / cut_limit[cut_layer], ((x1 + x2) / 2, (y1 + y2) / 2), detail)

    if unmatched:
        for item in unmatched[:10]:
            print(f"current_density: {net_name}: no shape under {item}")
        fail(f"{net_name}: {len(unmatched)} segments have no shape in the layout")

    print(f"current_density: {net_name}: {links} links between two shapes judged at the narrower one")
    print(f"current_density: {net_name}: worst share of the DC limit at {SCALE} times the power")
    print(f"  {'layer':<10} {'share':>7} {'over':>5}  where, density")
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, (x, y), detail = worst[layer]
        print(f"  {layer:<10} {ratio * 100:6.1f}% {over[layer]:5d}  ({x:.2f}, {y:.2f}) {detail}")
    for layer, items in listed.items():
        for ratio, (x, y), detail in sorted(items, reverse=True)[:5]:
            print(f"  over: {layer} {ratio * 100:.1f}% at ({x:.2f}, {y:.2f}) {detail}")
    return sum(over.values()), worst


def read_row(path, number, row):
    # Read one resistor of a current table
    try:
        layer0, x0, y0, layer1, x1, y1, current = (
            row[0].strip(), float(row[1]), float(row[2]), row[3].strip(),
            float(row[4]), float(row[5]), abs(float(row[6])))
    except (ValueError, IndexError):
        fail(f"{path}:{number}: cannot read {row}")
    if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
        fail(f"{path}:{number}: cannot read {row}")
    return layer0, x0, y0, layer1, x1, y1, current


def read_cut_limits(tech, limits, dbu):
    # Read the cut layers' limits
    # The LEF gives them without a unit. Read as mA per cut and as mA per um2 of cut area, the
    # smaller current per cut is taken.
    cut_limit = {}
    for layer in tech.getLayers():
        name = layer.getName()
        if layer.getType() != "CUT" or name not in limits:
            continue
        via = next((v for v in tech.getVias() if any(
            b.getTechLayer() == layer for b in v.getBoxes())), None)
        if via is None:
            fail(f"no via of the technology LEF has a cut on {name}")
        cut = next(b for b in via.getBoxes() if b.getTechLayer() == layer)
        area = (cut.xMax() - cut.xMin()) * (cut.yMax() - cut.yMin()) / dbu / dbu
        per_cut = limits[name]
        per_area = limits[name] * area
        cut_limit[name] = min(per_cut, per_area)
        print(f"current_density: {name}: {limits[name]} read as {per_cut:.4f} mA per cut or "
              f"{per_area:.4f} mA per {area:.4f} um2 cut, {cut_limit[name]:.4f} mA taken")
    return cut_limit


def main():
    if len(sys.argv) < 4:
        fail("usage: openroad -python -exit scripts/current_density.py LAYOUT.odb TECH.lef NET.current.csv ...")
    layout, lef_path, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [layout, lef_path] + tables:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    limits = read_limits(lef_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    cut_limit = read_cut_limits(tech, limits, dbu)

    over = 0
    results = {}
    for path in tables:
        net_over, results[os.path.basename(path).split(".")[0]] = check_net(
            path, block, tech, limits, cut_limit, dbu)
        over += net_over

    # Print the worst share of every layer and rail
    layers = sorted({layer for worst in results.values() for layer in worst},
                    key=lambda name: tech.findLayer(name).getNumber())
    print(f"current_density: worst share of the DC limit at {SCALE} times the power")
    print(f"  {'layer':<10} {'rail':<5} {'share':>7}  where, density")
    for layer in layers:
        for net_name, worst in results.items():
            if layer in worst:
                ratio, (x, y), detail = worst[layer]
                print(f"  {layer:<10} {net_name:<5} {ratio * 100:6.1f}%  ({x:.2f}, {y:.2f}) {detail}")
    if over:
        fail(f"{over} segments or vias above {ALLOWED * 100:.0f}% of the DC limit at {SCALE} times the power")
    print(f"current_density: PASS: every segment and via within {ALLOWED * 100:.0f}% of the DC limit "
          f"at {SCALE} times the power")


if __name__ == "__main__":
    main()
