# Supply current trace

import csv
import math
import os
import sys
from collections import defaultdict

import odb

ROWS = 10
CELLS = 8
VOLTS = 1.2


def fail(message):
    print(f"supply_trace: FAIL: {message}")
    sys.exit(1)


# Take the current-density check's own reading
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as density  # noqa: E402

SCALE = density.SCALE


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{path}: header has no instance and total_w columns")
    name_column = rows[0].index("instance")
    total_column = rows[0].index("total_w")
    for number, row in enumerate(rows[1:], start=2):
        try:
            watts = float(row[total_column])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read {row}")
        if not math.isfinite(watts):
            fail(f"{path}:{number}: cannot read {row}")
        power[row[name_column]] = watts
    if not power:
        fail(f"{path}: no instances")
    print(f"supply_trace: {len(power)} instances, {sum(power.values()) * 1e3:.2f} mW in {path}")
    return power


def read_resistors(path, net_name, tech, wires, cuts):
    # Group the via resistors of the solver by via
    # Rows are read as the check reads them, and a via resistor belongs to the nearest cut
    # within 5 um of either node. Resistors on macro supply pins are left out.
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != density.HEADER:
        fail(f"{path}: header is not {','.join(density.HEADER)}")
    if len(rows) < 2:
        fail(f"{path}: no segments")
    groups = defaultdict(list)
    unmatched = 0
    for number, row in enumerate(rows[1:], start=2):
        layer0, x0, y0, layer1, x1, y1, current = density.read_row(path, number, row)
        if layer0 == layer1:
            continue
        cut_layer = density.cut_layer_between(tech, layer0, layer1)
        if cut_layer is None:
            fail(f"{path}:{number}: {layer0} and {layer1} are not adjacent")
        owners = {owner for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))
                  for _, owner in wires[layer].find(x, y) if owner not in ("wire", "cell")}
        if owners:
            continue
        via0, distance0 = cuts[cut_layer].nearest(x0, y0, 5.0)
        via1, distance1 = cuts[cut_layer].nearest(x1, y1, 5.0)
        via = via0 if distance0 <= distance1 else via1
        if via is None:
            unmatched += 1
            continue
        groups[via].append(current)
    if unmatched:
        fail(f"{net_name}: {unmatched} via resistors have no cut in the layout")
    print(f"supply_trace: {net_name}: {len(rows) - 1} segments, {len(groups)} vias with current")
    return groups


def box_of(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def array_figures(key, currents, via_cuts, limit):
    # Figures of one array in mA at 1.25 times the power
    cuts = len(via_cuts[key])
    total = sum(currents) * 1e3 * SCALE
    worst = max(currents) * 1e3 * SCALE
    share = worst / (cuts / len(currents)) / limit
    return {
        "key": key, "where": centre(box_of(via_cuts[key])), "total": total, "cuts": cuts,
        "resistors": len(currents), "worst_share": worst / total if total else 0.0,
        "mean": total / cuts, "share": share,
    }


def strap_rects(wires, layer):
    # Unique plain wires of one layer
    found = set()
    for bucket in wires[layer].buckets.values():
        for rect, item in bucket:
            if item == "wire":
                found.add(rect)
    return found


def containing(rects, x, y):
    return [r for r in rects if r[0] - 0.002 <= x <= r[2] + 0.002 and r[1] - 0.002 <= y <= r[3] + 0.002]


def via4_feeds(figures, wires, via_cuts, via_layer, groups):
    # Find the landing that feeds each Via4 array
    # The nearest TopVia1 array on the same Metal5 strap is taken as the feed, and a Metal4
    # strap that ends within half a strap pitch of the array is named as well.
    metal5 = strap_rects(wires, "Metal5")
    metal4 = strap_rects(wires, "Metal4")
    landings = [(centre(box_of(via_cuts[key])), key) for key in via_cuts if via_layer[key] == "TopVia1"]
    for item in figures:
        x, y = item["where"]
        straps = [r for r in containing(metal5, x, y) if r[2] - r[0] > r[3] - r[1]]
        best = None
        for (lx, ly), key in landings:
            if not any(r[0] <= lx <= r[2] and r[1] <= ly <= r[3] for r in straps):
                continue
            distance = abs(lx - x)
            if best is None or distance < best[0]:
                best = (distance, lx, ly, key)
        if best is None:
            item["feed"] = "no TopVia1 on its Metal5 strap"
        else:
            distance, lx, ly, key = best
            current = sum(groups.get(key, [])) * 1e3 * SCALE
            item["feed"] = f"TopVia1 ({lx:.2f}, {ly:.2f}), {distance:.1f} um, {current:.3f} mA"
        ends = []
        for r in containing(metal4, x, y):
            if r[3] - r[1] <= r[2] - r[0]:
                continue
            if r[3] - y < 12.6:
                ends.append(f"Metal4 ends {r[3] - y:.1f} um north")
            if y - r[1] < 12.6:
                ends.append(f"Metal4 ends {y - r[1]:.1f} um south")
        item["metal4"] = ", ".join(ends) if ends else "Metal4 runs through"


def rail_cells(block, net, dbu, power):
    # Cells on each Metal1 rail of the net, by rail height
    rails = defaultdict(list)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getName() != "Metal1":
                    continue
                orient = inst.getOrient()
                y1, y2 = geometry.yMin(), geometry.yMax()
                if orient in ("MX", "R180"):
                    height = inst.getMaster().getHeight()
                    y1, y2 = height - y2, height - y1
                rail = round((box.yMin() + (y1 + y2) / 2) / dbu, 2)
                rails[rail].append((box.xMin() / dbu, box.xMax() / dbu, name, power.get(name, 0.0)))
    return rails


def via1_segments(figures, via_cuts, via_layer, rails):
    # List the cells on the rail that each Via1 stack feeds
    # A stack feeds the rail from half way to the stack on its left to half way to the one on
    # its right, and a cell belongs to the segment that holds its centre.
    stacks = defaultdict(list)
    for key in via_cuts:
        if via_layer[key] == "Via1":
            x, y = centre(box_of(via_cuts[key]))
            stacks[round(y, 2)].append(x)
    for xs in stacks.values():
        xs.sort()
    for item in figures:
        x, y = item["where"]
        xs = stacks[round(y, 2)]
        rail = min(rails, key=lambda r: abs(r - y)) if rails else None
        if rail is None or abs(rail - y) > 0.5:
            fail(f"no cell row has a rail under the Via1 stack at ({x:.2f}, {y:.2f})")
        index = min(range(len(xs)), key=lambda i: abs(xs[i] - x))
        left = (xs[index - 1] + x) / 2 if index > 0 else min(x1 for x1, _, _, _ in rails[rail])
        right = (xs[index + 1] + x) / 2 if index + 1 < len(xs) else max(x2 for _, x2, _, _ in rails[rail])
        cells = [(watts, name) for x1, x2, name, watts in rails[rail] if left <= (x1 + x2) / 2 < right]
        cells.sort(reverse=True)
        item["cells"] = cells
        item["segment"] = (left, right, sum(watts for watts, _ in cells))


def table(header, rows):
    # Write a simple reStructuredText table
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def trace_net(path, block, tech, dbu, limits, power):
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path}: the layout has no net {net_name}")
    print(f"supply_trace: {net_name}: reading shapes")
    wires, cuts, via_cuts, via_layer = density.collect_shapes(block, net, dbu)
    groups = read_resistors(path, net_name, tech, wires, cuts)

    figures = defaultdict(list)
    for key, currents in groups.items():
        layer = via_layer[key]
        if layer in ("Via1", "Via4"):
            figures[layer].append(array_figures(key, currents, via_cuts, limits[layer]))
    for layer in ("Via1", "Via4"):
        if not figures[layer]:
            fail(f"{net_name}: no {layer} array carries current")
        figures[layer].sort(key=lambda item: item["share"], reverse=True)
        del figures[layer][ROWS:]

    via4_feeds(figures["Via4"], wires, via_cuts, via_layer, groups)
    via1_segments(figures["Via1"], via_cuts, via_layer, rail_cells(block, net, dbu, power))
    return figures


def write_net(out, net_name, figures):
    def place(item):
        return f"({item['where'][0]:.2f}, {item['where'][1]:.2f})"

    out.write(f"{net_name} Via4 arrays\n{'~' * (len(net_name) + 12)}\n\n")
    rows = [[place(item), f"{item['share'] * 100:.1f}%", f"{item['total'] * 1e3:.0f}", item["cuts"],
             item["resistors"], f"{item['worst_share'] * 100:.0f}%", f"{item['mean'] * 1e3:.2f}",
             item["feed"], item["metal4"]] for item in figures["Via4"]]
    out.write(table(["Array um", "Share", "uA", "Cuts", "Resistors", "Worst resistor", "uA per cut",
                     "Feed (place, distance, mA)", "Metal4 strap"], rows) + "\n\n")

    out.write(f"{net_name} Via1 stacks\n{'~' * (len(net_name) + 12)}\n\n")
    rows = [[place(item), f"{item['share'] * 100:.1f}%", f"{item['total'] * 1e3:.1f}", item["cuts"],
             item["resistors"], f"{item['worst_share'] * 100:.0f}%", f"{item['mean'] * 1e3:.2f}",
             f"{item['segment'][0]:.1f} to {item['segment'][1]:.1f}", len(item["cells"]),
             f"{item['segment'][2] * 1e6:.1f}", f"{item['segment'][2] / VOLTS * SCALE * 1e6:.1f}"]
            for item in figures["Via1"]]
    out.write(table(["Stack um", "Share", "uA", "Cuts", "Resistors", "Worst resistor", "uA per cut",
                     "Rail segment x um", "Cells", "Segment uW", "Segment uA at 1.25x"], rows) + "\n\n")

    rows = []
    for item in figures["Via1"]:
        for watts, name in item["cells"][:CELLS]:
            rows.append([place(item), name, f"{watts * 1e6:.1f}"])
    out.write(f"Cells on the rail segments of the {net_name} Via1 stacks, the {CELLS} biggest of each\n\n")
    out.write(table(["Stack um", "Instance", "uW"], rows) + "\n\n")


def main():
    if len(sys.argv) != 7:
        fail("usage: openroad -python -exit scripts/supply_trace.py LAYOUT.odb TECH.lef "
             "VDD.current.csv VSS.current.csv instances.tsv OUT.rst")
    layout, lef_path, vdd_path, vss_path, power_path, out_path = sys.argv[1:]
    for path in (layout, lef_path, vdd_path, vss_path, power_path):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    limits = density.read_limits(lef_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{layout} holds no block")
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    limits.update(density.read_cut_limits(tech, limits, dbu))
    power = read_power(power_path)

    results = {}
    for path in (vdd_path, vss_path):
        net_name = os.path.basename(path).split(".")[0]
        results[net_name] = trace_net(path, block, tech, dbu, limits, power)

    with open(out_path, "w") as out:
        out.write(".. Generated by scripts/supply_trace.py from "
                  f"{os.path.basename(layout)}, {os.path.basename(vdd_path)}, {os.path.basename(vss_path)} "
                  f"and {os.path.basename(power_path)}. Do not edit.\n\n")
        out.write(f"Currents are at {SCALE} times the workload's power. The share of the DC limit is the "
                  "one the current-density check gives, from the array's worst resistor.\n\n")
        for net_name, figures in results.items():
            write_net(out, net_name, figures)
    print(f"supply_trace: wrote {out_path}")


if __name__ == "__main__":
    main()
