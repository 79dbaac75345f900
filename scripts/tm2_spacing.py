# TopMetal2 wide line spacing

import os
import sys

import klayout.db as kdb

# TM2.bR of the kit
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
# Drawn TopMetal2 and its fill
LAYERS = [(134, 0), (134, 22)]


def fail(message):
    print(f"tm2_spacing: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: tm2_spacing.py LAYOUT.gds [TOPCELL]")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"{path} has no cell {sys.argv[2]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one")
        top = tops[0]
    dbu = layout.dbu
    print(f"tm2_spacing: {path}, cell {top.name}")

    # Merge TopMetal2 over the hierarchy
    metal = kdb.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail("no TopMetal2 shapes, so nothing can be measured")
    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes")

    # Keep the parts wider than 5 um
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2_spacing: {wide.count()} of them wider than {WIDE} um")

    # Find close pairs with a long parallel run
    # The space check gives every pair of facing edges closer than 5 um whose projection
    # onto each other exceeds 50 um, and a pair counts when one of its edges lies on a wide part.
    pairs = metal.space_check(int(round(SPACE / dbu)), False, kdb.Metrics.Projection,
                              None, int(round(RUN / dbu)) + 1, None)
    wide_edges = wide.edges()
    violations = []
    for pair in pairs.each():
        on_wide = (kdb.Edges(pair.first) & wide_edges).count() + (kdb.Edges(pair.second) & wide_edges).count()
        if on_wide:
            violations.append(pair)

    for pair in violations[:20]:
        box = pair.bbox()
        print(f"tm2_spacing: {pair.distance() * dbu:.3f} um apart over "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if violations:
        fail(f"{len(violations)} places where TopMetal2 lines wider than {WIDE} um run side by side "
             f"for over {RUN} um less than {SPACE} um apart")
    print(f"tm2_spacing: PASS: {pairs.count()} close pairs with a run over {RUN} um, none beside a wide line")


main()
