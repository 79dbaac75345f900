"""Small layouts for the strict antenna check (make antenna-strict-check).

Writes one GDS per case into the folder given as the only argument. Each case is a single
transistor gate, 0.13 um x 1.00 um of GatPoly over Activ, whose poly is contacted on field
oxide and joined to a plate of metal. The kit's antenna rule allows 200 um2 of metal per
um2 of gate without a diode; the strict check lets ratios up to 220 stand.

  ratio_230        Metal1 plate of 230 times the gate area, no diode: must fail
  ratio_210        Metal1 plate of 210 times the gate area, no diode: must pass, listed as standing
  diode_metal1     the 230 plate with a diode joined on Metal1: must pass
  diode_metal2     the 230 plate with a diode that only Metal2 joins: must fail, since the
                   diode counts only from the metal that joins it
"""

import os
import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

GATE_LENGTH = 0.13
GATE_WIDTH = 1.0
GATE_AREA = GATE_LENGTH * GATE_WIDTH


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def write_case(folder, name, ratio, diode_layer):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # Transistor: Activ 1.0 um wide in y, GatPoly 0.13 um across it, poly running up to a contact
    box(top, layout, ACTIV, -0.5, 0.0, 0.63, GATE_WIDTH)
    box(top, layout, GATPOLY, 0.0, -0.2, GATE_LENGTH, GATE_WIDTH + 1.0)
    box(top, layout, GATPOLY, -0.1, GATE_WIDTH + 0.6, 0.26, GATE_WIDTH + 1.0)
    box(top, layout, CONT, -0.015, GATE_WIDTH + 0.7, 0.145, GATE_WIDTH + 0.86)
    # Metal1 plate from the contact, of the given ratio to the gate area
    height = 2.0
    area = ratio * GATE_AREA
    length = area / height
    box(top, layout, METAL1, -0.1, GATE_WIDTH + 0.6, length - 0.1, GATE_WIDTH + 0.6 + height)
    if diode_layer:
        # Diode: plain Activ away from the gate, 1 um2, with a contact and Metal1 on it
        dx, dy = 2.0, -6.0
        box(top, layout, ACTIV, dx, dy, dx + 1.0, dy + 1.0)
        box(top, layout, CONT, dx + 0.42, dy + 0.42, dx + 0.58, dy + 0.58)
        box(top, layout, METAL1, dx + 0.3, dy + 0.3, dx + 0.7, dy + 0.7)
        if diode_layer == "metal1":
            box(top, layout, METAL1, dx + 0.3, dy + 0.3, dx + 0.7, GATE_WIDTH + 1.0)
        else:
            # Metal2 from a via on the diode's Metal1 to a via on the plate
            box(top, layout, VIA1, dx + 0.405, dy + 0.405, dx + 0.595, dy + 0.595)
            box(top, layout, VIA1, dx + 0.405, GATE_WIDTH + 1.405, dx + 0.595, GATE_WIDTH + 1.595)
            box(top, layout, METAL2, dx + 0.3, dy + 0.3, dx + 0.7, GATE_WIDTH + 1.7)
    layout.write(os.path.join(folder, f"{name}.gds"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_case(folder, "ratio_230", 230, None)
    write_case(folder, "ratio_210", 210, None)
    write_case(folder, "diode_metal1", 230, "metal1")
    write_case(folder, "diode_metal2", 230, "metal2")


if __name__ == "__main__":
    main()
