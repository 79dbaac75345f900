"""Judge the report of the strict antenna deck (see antenna_strict.sh).

Every marker must name a metal rule Ant.b_<layer> or a via rule Ant.d_<via> and carry the
cumulative ratio of its level. Markers are grouped by gate; a gate whose worst ratio is at most
10% over the kit's limit is listed as standing, and a gate further over fails. Any other rule,
or a marker without its ratio, fails, as do a missing report and a layout of no polygons.

With ANTENNA_GATES set, every gate over the limit is written to that file, one line each with
the centre of its gate polygon in um, its worst ratio, the rule and the level, for the antenna
stage of the flow (flow/antenna_fix.sh).

Usage: antenna_strict.py REPORT.lyrdb DECK.log RULES.json
"""

import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio of each level, as the deck names it
METAL = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
       "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
STANDING = 1.1


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_strict.py REPORT.lyrdb DECK.log RULES.json")
    report, log, rules_path = sys.argv[1:]
    try:
        with open(log) as handle:
            counted = re.findall(r"Total no\. of polygons in the design is (\d+)", handle.read())
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    if not counted:
        fail(f"{log} gives no polygon count")
    if int(counted[-1]) == 0:
        fail("the layout has no polygons on the deck's layers")
    try:
        with open(rules_path) as handle:
            rules = json.load(handle)["drc_rules"]
        limits = {"Ant.b": float(rules["Ant_b"]), "Ant.d": float(rules["Ant_d"])}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the limits Ant_b and Ant_d from {rules_path}: {error}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")

    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        match = re.fullmatch(r"(Ant\.[bd])_(\w+)", category)
        if not match or match.group(2) not in (METAL if match.group(1) == "Ant.b" else VIA):
            fail(f"marker of rule '{category}' in cell {cell}, which the strict deck should not give")
        rule, level = match.groups()
        key = (METAL if rule == "Ant.b" else VIA)[level]
        polygon = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            found = re.fullmatch(rf"\[#{key}\] float: (\S+)", text)
            if found:
                ratio = float(found.group(1))
        if polygon is None or ratio is None:
            fail(f"marker of {category} in cell {cell} has no gate polygon or no {key}")
        gate = (cell, polygon)
        share = ratio / limits[rule]
        if gate not in gates or share > gates[gate][0]:
            gates[gate] = (share, ratio, rule, level)

    gates_file = os.environ.get("ANTENNA_GATES")
    if gates_file:
        with open(gates_file, "w") as handle:
            for (cell, polygon), (share, ratio, rule, level) in sorted(gates.items()):
                points = [tuple(map(float, point.split(","))) for point in polygon.strip("()").split(";")]
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                handle.write(f"{x:.3f} {y:.3f} {ratio:.1f} {rule} {level} {cell}\n")

    over = []
    standing = []
    for (cell, polygon), (share, ratio, rule, level) in sorted(gates.items(), key=lambda g: -g[1][0]):
        line = f"  {rule} {level}: {ratio:.1f} against {limits[rule]:.0f}, gate {polygon} in {cell}"
        (over if share > STANDING else standing).append(line)
    print(f"antenna-strict: {len(gates)} gates over the limit, {len(over)} more than 10% over, "
          f"{len(standing)} standing within 10%")
    for heading, lines in (("more than 10% over", over), ("standing within 10%", standing)):
        if lines:
            print(f"{heading}:")
            print("\n".join(lines))
    if over:
        fail(f"{len(over)} gates more than 10% over the antenna limit")
    print("antenna-strict: PASS")


if __name__ == "__main__":
    main()
