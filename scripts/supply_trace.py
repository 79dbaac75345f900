# Supply current trace

import bisect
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
    rail_segments = defaultdict(list)
    unmatched = 0
    for number, row in enumerate(rows[1:], start=2):
        layer0, x0, y0, layer1, x1, y1, current = density.read_row(path, number, row)
        if layer0 == layer1:
            if layer0 == "Metal1" and y0 == y1 and x0 != x1:
                rail_segments[round(y0, 2)].append((min(x0, x1), max(x0, x1), current))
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
    return groups, rail_segments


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


def macro_boxes(block, dbu):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def rail_pieces(wires):
    # Merge the Metal1 shapes of each rail
    spans = defaultdict(list)
    for x1, y1, x2, y2 in strap_rects(wires, "Metal1"):
        if x2 - x1 > y2 - y1:
            spans[round((y1 + y2) / 2, 2)].append((x1, x2))
    pieces = {}
    for y, found in spans.items():
        merged = []
        for x1, x2 in sorted(found):
            if merged and x1 <= merged[-1][1] + 0.002:
                merged[-1][1] = max(merged[-1][1], x2)
            else:
                merged.append([x1, x2])
        pieces[y] = merged
    return pieces


class Rail:
    # Supply current along one Metal1 rail piece
    # The walk starts at the west end with no current, adds each stack's current and takes each
    # cell's, at 1 times the power and positive where supply flows east. The solver's table gives
    # stack currents without a sign, so every stack is taken to feed the rail until the walk fails
    # to close at the east end. Stacks are then turned one at a time where the table's rail
    # current beside them fits the turned sign better.

    def __init__(self, piece, stacks, cells, segments):
        self.piece = piece
        self.events = sorted([[x, "stack", current, 1, span] for x, current, span in stacks] +
                             [[x, "cell", current, name, watts] for x, current, name, watts in cells],
                             key=lambda event: event[0])
        self.segments = sorted(segments)
        places = sorted(x for x, _, _ in stacks)
        gaps = sorted(b - a for a, b in zip(places, places[1:]))
        self.pitch = gaps[len(gaps) // 2] if gaps else piece[1] - piece[0]
        self.walk()
        total = sum(event[2] for event in self.events if event[1] == "cell")
        tolerance = 1e-3 * total + 1e-8
        while self.closure > tolerance:
            turn = self.best_turn(tolerance)
            if turn is None:
                break
            self.events[turn][3] = -1
            self.walk()

    def walk(self):
        flow = 0.0
        self.after = []
        for event in self.events:
            flow += event[2] * event[3] if event[1] == "stack" else -event[2]
            self.after.append(flow)
        self.closure = flow
        self.places = [event[0] for event in self.events]

    def flow_at(self, x):
        # Eastward supply current just east of x
        index = bisect.bisect_right(self.places, x) - 1
        return self.after[index] if index >= 0 else 0.0

    def best_turn(self, tolerance):
        best = None
        for index, event in enumerate(self.events):
            if event[1] != "stack" or event[3] < 0 or 2 * event[2] > self.closure + tolerance:
                continue
            gain = self.evidence(index)
            if gain > 0 and (best is None or gain > best[0]):
                best = (gain, index)
        return best[1] if best else None

    def evidence(self, index):
        # How much better the turned stack fits the table's rail current up to the next stack
        event = self.events[index]
        start = event[4][1]
        end = next((later[4][0] for later in self.events[index + 1:] if later[1] == "stack"), self.piece[1])
        change = -2 * event[2]
        now = turned = 0.0
        for x1, x2, current in self.segments:
            if x1 < start or x2 > end:
                continue
            flow = self.flow_at(x1)
            now += abs(abs(flow) - current)
            turned += abs(abs(flow + change) - current)
        return now - turned

    def follow(self, boundary, step):
        # Follow the current leaving a rail segment until it runs out
        # Returns the current at the boundary, the place where it ends, and the cells and
        # stacks on the way.
        flow = self.flow_at(boundary) * step
        cells = []
        stacks = []
        reach = boundary
        if flow <= 0:
            return 0.0, reach, cells, stacks
        order = range(len(self.events)) if step > 0 else range(len(self.events) - 1, -1, -1)
        left = flow
        for index in order:
            event = self.events[index]
            if (event[0] - boundary) * step <= 0:
                continue
            reach = event[0]
            if event[1] == "cell":
                cells.append(event)
                left -= event[2]
            else:
                stacks.append(event)
                left += event[2] * event[3]
            if left <= 0:
                break
        else:
            reach = self.piece[1] if step > 0 else self.piece[0]
        return flow, reach, cells, stacks


def strap_ends(metal4, x, y):
    # Distances from the rail to the ends of the Metal4 strap over it
    for x1, y1, x2, y2 in metal4:
        if x1 <= x <= x2 and y1 <= y <= y2 and y2 - y1 > x2 - x1:
            return y2 - y, y - y1
    return None


def rail_feeds(net_name, figures, wires, via_cuts, via_layer, groups, rails, rail_segments, macros):
    # Trace the rail current of each Via1 stack beyond its own segment
    pieces = rail_pieces(wires)
    metal4 = strap_rects(wires, "Metal4")
    stacks = defaultdict(list)
    for key in via_cuts:
        if via_layer[key] == "Via1":
            x1, y1, x2, y2 = box_of(via_cuts[key])
            stacks[round((y1 + y2) / 2, 2)].append(((x1 + x2) / 2, sum(groups.get(key, [])), (x1, x2)))
    landings = [centre(box_of(via_cuts[key])) for key in via_cuts if via_layer[key] == "TopVia1"]
    walks = {}
    for item in figures:
        x, y = item["where"]
        y = round(y, 2)
        rail = min(rails, key=lambda r: abs(r - y))
        piece = next((p for p in pieces.get(y, []) if p[0] <= x <= p[1]), None)
        if piece is None:
            fail(f"{net_name}: no Metal1 rail under the Via1 stack at ({x:.2f}, {y:.2f})")
        if (y, piece[0]) not in walks:
            on_piece = [stack for stack in stacks[y] if piece[0] <= stack[0] <= piece[1]]
            cells = [((x1 + x2) / 2, watts / VOLTS, name, watts) for x1, x2, name, watts in rails[rail]
                     if piece[0] <= (x1 + x2) / 2 <= piece[1]]
            segments = [s for s in rail_segments.get(y, []) if piece[0] <= s[0] and s[1] <= piece[1]]
            if not segments:
                fail(f"{net_name}: the current table has no Metal1 segment on the rail at y {y:.2f}")
            walks[(y, piece[0])] = Rail(tuple(piece), on_piece, cells, segments)
        walk = walks[(y, piece[0])]
        pitch = walk.pitch
        left, right, _ = item["segment"]
        item["pitch"] = pitch
        item["closure"] = walk.closure
        item["inflow"] = (walk.flow_at(left), walk.flow_at(right))
        item["strap"] = strap_ends(metal4, x, y)
        item["neighbour_straps"] = [strap_ends(metal4, x + shift, y) for shift in (-pitch, pitch)]
        near = [(math.hypot(lx - x, ly - y), lx, ly) for lx, ly in landings
                if abs(lx - x) <= pitch and abs(ly - y) <= pitch]
        item["landing"] = min(near) if near else None
        item["feeds"] = []
        for side, boundary, step in (("west", left, -1), ("east", right, 1)):
            flow, reach, cells, passed = walk.follow(boundary, step)
            if flow <= 0:
                continue
            neighbours = []
            for event in walk.events:
                if event[1] != "stack" or event[0] == x:
                    continue
                low, high = sorted((boundary, reach))
                if not (low - pitch / 2 <= event[0] <= high + pitch / 2):
                    continue
                own = walk_segment(walk, event[0])
                neighbours.append((event, own, strap_ends(metal4, event[0], y)))
            end_gap = None
            last = [e[0] for e in walk.events if e[1] == "stack"]
            edge = walk.piece[0] if step < 0 else walk.piece[1]
            if last:
                end_gap = abs(edge - (min(last) if step < 0 else max(last)))
            expected = x + pitch * step
            missing = None
            if walk.piece[0] < expected < walk.piece[1] and \
                    not any(abs(e[0] - expected) < 2.2 for e in walk.events if e[1] == "stack"):
                missing = expected
            item["feeds"].append({
                "side": side, "flow": flow, "reach": reach, "cells": cells, "passed": passed,
                "neighbours": neighbours, "edge": edge, "end_gap": end_gap, "missing": missing,
                "beyond_macro": next((m for m in macros if m[1] <= y <= m[3] and
                                      (0 <= m[0] - edge <= pitch or 0 <= edge - m[2] <= pitch)), None)})


def walk_segment(walk, x):
    # Cell current on the rail segment of the stack at x
    places = sorted(e[0] for e in walk.events if e[1] == "stack")
    index = places.index(x)
    low = (places[index - 1] + x) / 2 if index > 0 else walk.piece[0]
    high = (places[index + 1] + x) / 2 if index + 1 < len(places) else walk.piece[1]
    return sum(e[2] for e in walk.events if e[1] == "cell" and low <= e[0] < high)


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
    groups, rail_segments = read_resistors(path, net_name, tech, wires, cuts)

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
    rails = rail_cells(block, net, dbu, power)
    via1_segments(figures["Via1"], via_cuts, via_layer, rails)
    rail_feeds(net_name, figures["Via1"], wires, via_cuts, via_layer, groups, rails, rail_segments,
               macro_boxes(block, dbu))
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

    write_feeds(out, net_name, figures, place)


def strap_text(ends, neighbours, pitch):
    # Describe the Metal4 strap over a stack against the straps beside it
    if ends is None:
        return "no Metal4 strap"
    parts = []
    for index, name in ((0, "north"), (1, "south")):
        beside = [n[index] for n in neighbours if n is not None]
        if ends[index] < 2 * pitch:
            parts.append(f"ends {ends[index]:.1f} um {name}")
        elif beside and all(ends[index] - b > pitch for b in beside):
            parts.append(f"runs {ends[index]:.0f} um {name}, the straps beside it {min(beside):.1f}")
    return ", ".join(parts) if parts else "runs through"


def landing_text(landing, pitch):
    if landing is None:
        return f"none within {pitch:.1f} um"
    distance, x, y = landing
    return f"({x:.2f}, {y:.2f}), {distance:.1f} um"


def feed_reason(item, feed):
    # Say why the segments that a stack's current reaches do not take it from stacks of their own
    reasons = []
    for event, own, ends in feed["neighbours"]:
        current = event[2] * event[3] * SCALE * 1e6
        if event[3] < 0:
            reasons.append(f"{event[0]:.2f} takes {-current:.1f} up")
        elif own * SCALE * 1e6 > current + 0.5:
            reasons.append(f"{event[0]:.2f} gives {current:.1f} for {own * SCALE * 1e6:.1f}")
        if ends is not None and min(ends) < item["pitch"]:
            side = "north" if ends[0] < ends[1] else "south"
            reasons.append(f"{event[0]:.2f} strap ends {min(ends):.1f} um {side}")
    if feed["missing"] is not None:
        reasons.append(f"no stack at {feed['missing']:.2f}")
    if feed["end_gap"] is not None and feed["end_gap"] > item["pitch"] / 2 and \
            abs(feed["reach"] - feed["edge"]) <= feed["end_gap"]:
        where = "a macro" if feed["beyond_macro"] else "the core edge or a channel"
        reasons.append(f"row ends at {feed['edge']:.1f} beside {where}, {feed['end_gap']:.1f} um past the last stack")
    return "; ".join(reasons) if reasons else "the stacks on the way cover their own segments"


def write_feeds(out, net_name, figures, place):
    out.write(f"Rail current at the {net_name} Via1 stacks\n\n")
    out.write("A positive current leaves the stack's own rail segment across that end, a negative one enters "
              "it. The closure is what the walk along the rail leaves over at its east end.\n\n")
    rows = [[place(item), f"{item['total'] * 1e3:.1f}", f"{item['segment'][2] / VOLTS * SCALE * 1e6:.1f}",
             f"{-item['inflow'][0] * SCALE * 1e6:.1f}", f"{item['inflow'][1] * SCALE * 1e6:.1f}",
             strap_text(item["strap"], item["neighbour_straps"], item["pitch"]),
             landing_text(item["landing"], item["pitch"]),
             f"{item['closure'] * SCALE * 1e6:.1f}"]
            for item in figures["Via1"]]
    out.write(table(["Stack um", "uA", "Segment uA", "West end uA", "East end uA", "Metal4 strap",
                     "Nearest TopVia1", "Closure uA"], rows) + "\n\n")

    out.write(f"Rail current beyond the segments of the {net_name} Via1 stacks\n\n")
    out.write("Each row follows the current that leaves a stack's segment along the rail until the cells on "
              "the way have drawn it. Stacks on the way are given with their own current, and the last "
              "column says for each one whether it gives less than its own segment draws (gives, for), "
              "whether it takes current back up, and whether its Metal4 strap ends near the rail.\n\n")
    rows = []
    for item in figures["Via1"]:
        for feed in item["feeds"]:
            cells = sorted(feed["cells"], key=lambda event: event[4], reverse=True)
            biggest = ", ".join(f"{event[3]} {event[4] * 1e6:.1f}" for event in cells[:2] if event[4] > 0)
            passed = ", ".join(f"{event[0]:.2f} ({event[2] * event[3] * SCALE * 1e6:.1f})"
                               for event in feed["passed"])
            rows.append([place(item), feed["side"], f"{feed['flow'] * SCALE * 1e6:.1f}",
                         f"{feed['reach']:.1f}", len(cells), f"{sum(e[4] for e in cells) * 1e6:.1f}",
                         biggest or "-", passed or "-", feed_reason(item, feed)])
    out.write(table(["Stack um", "Side", "uA", "Ends at x um", "Cells", "Cells uW", "Largest cells uW",
                     "Stacks on the way (uA)", "Why the cells there draw on this stack"], rows) + "\n\n")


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
