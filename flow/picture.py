# Layout picture

import os

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
gds = os.environ["GDS"]
picture = os.environ["PICTURE"]

# Draw the layout
# The two top metals are hidden, since the wide straps of the grid would cover the rest.
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer in (126, 134):
        layer.visible = False
view.zoom_fit()
view.save_image(picture, 900, 620)
print(f"picture: wrote {picture}")
