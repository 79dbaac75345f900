# Static drop map

import csv
import os
import re
import sys
import zlib

import numpy

SUPPLY = 1.2
PANEL_WIDTH = 560
MARGIN = 12
TITLE_HEIGHT = 22
BAR_HEIGHT = 40

# Colour ramp from no drop to the worst drop
RAMP = numpy.array([(48, 18, 59), (70, 107, 227), (40, 188, 235), (50, 241, 152),
                    (164, 252, 60), (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3)], float)

# Digits and letters of the labels, 5 by 7
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10101 10101", "d": "00001 00001 01101 10011 10001 10011 01101",
    "r": "00000 00000 10110 11001 10000 10000 10000", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "a": "00000 00000 01110 00001 01111 10001 01111",
    "t": "01000 01000 11100 01000 01000 01001 00110", "x": "00000 00000 10001 01010 00100 01010 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "s": "00000 00000 01111 10000 01110 00001 11110",
    "e": "00000 00000 01110 10001 11111 10000 01110", "w": "00000 00000 10001 10001 10101 10101 01010",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "c": "00000 00000 01110 10000 10000 10001 01110", "l": "01100 00100 00100 00100 00100 00100 01110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "n": "00000 00000 10110 11001 10001 10001 10001",
}


def fail(message):
    print(f"drop_map: FAIL: {message}")
    sys.exit(1)


def read_voltages(path):
    # Cell pins with their voltage
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [field.strip() for field in next(rows, [])]
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: header is not Instance,Terminal,Layer,X location,Y location,Voltage")
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read {row}")
    if not points:
        fail(f"{path}: no voltages")
    return numpy.array(points)


def read_layout(def_path, lef_paths):
    # Die and macro outlines
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    units, die, macros = None, None, []
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [float(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)), float(match.group(4))
                macros.append((x, y, width, height))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{def_path}: no UNITS or DIEAREA")
    if not macros:
        fail(f"{def_path}: no macro of the LEF files is placed")
    die = [value / units for value in die]
    macros = [(x / units, y / units, width, height) for x, y, width, height in macros]
    return die, macros


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    fraction = (position - low)[..., None]
    return RAMP[low] * (1 - fraction) + RAMP[high] * fraction


def text(image, x, y, label, scale=2):
    for character in label:
        rows = GLYPHS[character].split()
        for j, row in enumerate(rows):
            for i, bit in enumerate(row):
                if bit == "1":
                    image[y + j * scale:y + (j + 1) * scale, x + i * scale:x + (i + 1) * scale] = 0
        x += 6 * scale


def write_png(path, image):
    # Write an 8-bit RGB PNG
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        fail("usage: drop_map.py IR_FOLDER LAYOUT.def OUT.png MACRO.lef ...")
    ir_folder, def_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    tables = {rail: os.path.join(ir_folder, f"{rail}.voltage.csv") for rail in ("VDD", "VSS")}
    for path in list(tables.values()) + [def_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    die, macros = read_layout(def_path, lef_paths)
    x0, y0, x1, y1 = die
    scale = PANEL_WIDTH / (x1 - x0)
    panel_height = int(round((y1 - y0) * scale))

    # Bin the worst drop of each pixel
    drops = {}
    for rail, path in tables.items():
        points = read_voltages(path)
        drop = SUPPLY - points[:, 2] if rail == "VDD" else points[:, 2]
        columns = numpy.clip(((points[:, 0] - x0) * scale).astype(int), 0, PANEL_WIDTH - 1)
        rows = numpy.clip(((y1 - points[:, 1]) * scale).astype(int), 0, panel_height - 1)
        grid = numpy.full((panel_height, PANEL_WIDTH), numpy.nan)
        order = numpy.argsort(drop)
        grid[rows[order], columns[order]] = drop[order]

        # Close the gaps between cell rows
        # A pixel is smaller than a row, so every few pixel rows stay empty. Each empty pixel
        # takes the larger drop of its neighbours above and below.
        above = numpy.vstack([grid[1:], numpy.full((1, PANEL_WIDTH), numpy.nan)])
        below = numpy.vstack([numpy.full((1, PANEL_WIDTH), numpy.nan), grid[:-1]])
        neighbours = numpy.fmax(above, below)
        grid = numpy.where(numpy.isnan(grid), neighbours, grid)
        drops[rail] = grid
        worst = numpy.argmax(drop)
        print(f"drop_map: {rail}: {len(points)} pins, worst drop {drop[worst] * 1e3:.2f} mV "
              f"({drop[worst] / SUPPLY * 100:.2f}%) at ({points[worst, 0]:.2f}, {points[worst, 1]:.2f})")
    top = max(numpy.nanmax(grid) for grid in drops.values())

    # Draw both panels and the colour bar
    width = 2 * PANEL_WIDTH + 3 * MARGIN
    height = TITLE_HEIGHT + panel_height + BAR_HEIGHT + 2 * MARGIN
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    for index, (rail, grid) in enumerate(drops.items()):
        left = MARGIN + index * (PANEL_WIDTH + MARGIN)
        panel = numpy.full((panel_height, PANEL_WIDTH, 3), 200.0)
        filled = ~numpy.isnan(grid)
        panel[filled] = colour(grid[filled] / top)
        for mx, my, mw, mh in macros:
            c0 = int((mx - x0) * scale)
            c1 = min(int((mx + mw - x0) * scale), PANEL_WIDTH - 1)
            r0 = int((y1 - my - mh) * scale)
            r1 = min(int((y1 - my) * scale), panel_height - 1)
            panel[r0:r1 + 1, [c0, c1]] = 0
            panel[[r0, r1], c0:c1 + 1] = 0
        image[TITLE_HEIGHT + MARGIN:TITLE_HEIGHT + MARGIN + panel_height, left:left + PANEL_WIDTH] = panel
        worst = numpy.nanmax(grid)
        text(image, left, MARGIN // 2, f"{rail} worst {worst * 1e3:.2f} mV ({worst / SUPPLY * 100:.2f}%)")
    bar_top = TITLE_HEIGHT + MARGIN + panel_height + MARGIN
    ramp = colour(numpy.linspace(0.0, 1.0, PANEL_WIDTH))
    image[bar_top:bar_top + 12, MARGIN:MARGIN + PANEL_WIDTH] = ramp[None, :, :]
    text(image, MARGIN, bar_top + 16, "0")
    label = f"{top * 1e3:.2f} mV"
    text(image, MARGIN + PANEL_WIDTH - 12 * len(label), bar_top + 16, label)
    text(image, 2 * MARGIN + PANEL_WIDTH, bar_top, "drop at 1.2 V, macros outlined")

    write_png(out_path, image)
    print(f"drop_map: wrote {out_path}, {os.path.getsize(out_path) // 1024} kB")


main()
