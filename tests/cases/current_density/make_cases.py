# Bad inputs for the current-density check

import os
import shutil
import sys

import odb

MACRO = "u_lane_b.u_delay.u_memory.u_macro"
KEEP_EVERY = 20


def thin_pin_arrays(layout, out_path):
    # Keep one in twenty of the via arrays on each supply pin of the macro
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    inst = block.findInst(MACRO)
    if inst is None:
        sys.exit(f"make_cases: the layout has no instance {MACRO}")

    removed = 0
    total = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]
        arrays = []
        for swire in iterm.getNet().getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if any(name in layers and rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()
                       for name, rect in shapes):
                    arrays.append((x, y, box))
        if not arrays:
            sys.exit(f"make_cases: no via array lands on {MACRO}/{iterm.getMTerm().getName()}")
        for number, (_, _, box) in enumerate(sorted(arrays, key=lambda item: item[:2])):
            if number % KEEP_EVERY:
                odb.dbSBox_destroy(box)
                removed += 1
        total += len(arrays)
        print(f"make_cases: {MACRO}/{iterm.getMTerm().getName()}: "
              f"{(len(arrays) + KEEP_EVERY - 1) // KEEP_EVERY} of {len(arrays)} via arrays kept")
    odb.write_db(database, out_path)
    print(f"make_cases: {out_path}: {removed} of {total} via arrays removed")


def break_row(table, out_path, current):
    # Replace the current of one row in the middle of a table
    with open(table) as source:
        lines = source.readlines()
    if len(lines) < 3:
        sys.exit(f"make_cases: {table} has too few rows")
    middle = len(lines) // 2
    fields = lines[middle].rstrip("\n").split(",")
    fields[-1] = current
    lines[middle] = ",".join(fields) + "\n"
    with open(out_path, "w") as target:
        target.writelines(lines)
    print(f"make_cases: {out_path}: row {middle + 1} has {current} for its current")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit make_cases.py LAYOUT.odb IR_FOLDER OUT_FOLDER")
    layout, ir_folder, out = sys.argv[1:]
    for path in (layout, os.path.join(ir_folder, "VDD.current.csv"), os.path.join(ir_folder, "VSS.current.csv")):
        if not os.path.isfile(path):
            sys.exit(f"make_cases: {path} does not exist")

    # Write the thinned layout
    os.makedirs(out, exist_ok=True)
    thin_pin_arrays(layout, os.path.join(out, "thin_pins.odb"))

    # Write tables with an unreadable row
    for case, current in (("unparsed", "1.0e-04x"), ("not_a_number", "nan")):
        folder = os.path.join(out, case)
        os.makedirs(folder, exist_ok=True)
        break_row(os.path.join(ir_folder, "VDD.current.csv"), os.path.join(folder, "VDD.current.csv"), current)
        shutil.copy(os.path.join(ir_folder, "VSS.current.csv"), os.path.join(folder, "VSS.current.csv"))


main()
