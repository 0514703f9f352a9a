#!/usr/bin/env python3
# Picture of the placed strip
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layout_image import load_view  # noqa: E402

definition, picture = sys.argv[1], sys.argv[2]
view = load_view(definition, sys.argv[3:])
view.set_config("grid-visible", "false")

# Show the cells' and macros' outlines (prBoundary, 189/4) and the supply taps, which are the
# only TopMetal2 pins (134/2)
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in {(189, 4), (134, 2)}
shown = sum(layer.visible for layer in view.each_layer())
if shown != 2:
    sys.exit(f"image: expected the outline and TopMetal2 pin layers, found {shown}")

# Draw the whole strip 4,000 pixels wide
box = view.active_cellview().cell.dbbox()
width = 4000
view.zoom_box(box)
view.save_image(picture, width, max(1, int(width * box.height() / box.width())))
print(f"Wrote {picture}")

# The top region lies at the middle of the strip, 1,200 um wide
middle = box.center().x
region = db.DBox(middle - 700, box.bottom, middle + 700, box.top)
detail = picture.replace(".png", "_region.png")
view.zoom_box(region)
view.save_image(detail, 1600, int(1600 * region.height() / region.width()))
print(f"Wrote {detail}")
