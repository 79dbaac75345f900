# GDS stream

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD"]
tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Read the final DEF
# STREAM_OUT names another output than 6_final.gds, for the antenna stage's check.
# The kit's .lyt would read every LEF that lies beside the DEF, and a missing one costs the
# signal vias with only a warning. LEFs beside the DEF are therefore ignored, and each LEF is
# named by its full path.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEF"].split()
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
print(f"stream: read {build}/6_final.def, {layout.cells()} cells")

# Replace abstracts by the kit's layouts
# Via cells come from the DEF and stay.
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split():
    layout.read(path)
    print(f"stream: merged {path}")

# Keep the design's tree only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# Check every cell has layout
# The SRAM layouts hold a few empty placeholder cells of their own.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR: cell {cell.name} is not used")
        errors += 1
if errors:
    sys.exit(1)

output = os.environ.get("STREAM_OUT") or os.path.join(build, "6_final.gds")
final.write(output)
print(f"stream: wrote {output}, top cell {design}, {final.cells()} cells")
