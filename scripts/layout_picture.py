#!/usr/bin/env python3
# Layout picture

import os
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png")
layout, picture = sys.argv[1:]
if not os.path.isfile(layout):
    sys.exit(f"layout-picture: FAIL: {layout} does not exist")

# Draw every level with the kit's layer colours
print(f"layout-picture: drawing {layout} ...")
view = lay.LayoutView()
view.load_layout(layout, 0)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
print(f"layout-picture: {picture} written, 900 x 620")
