#!/usr/bin/env python3
# Layout picture from a DEF
"""Draw a placed or routed level from its DEF, for run records.

    layout_image.py DEF PNG WIDTH LEF...
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def load_view(definition, lefs):
    """Read a DEF on the kit's GDS layers, with cell outlines and macros drawn from their LEF."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True

    # Draw macros from their LEF, since the GDS of a FOREIGN cell is not read here
    config.macro_resolution_mode = 1
    print(f"layout_image: reading {definition}", flush=True)

    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    return view


def main():
    definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = load_view(definition, sys.argv[4:])

    # Show the cells by their Metal1, with pins and outlines, or the layers that LAYOUT_LAYERS
    # names (a routed level is drawn by its signal layers, since its straps hide the rest)
    shown = tuple(os.environ.get("LAYOUT_LAYERS", "Metal1.drawing,OUTLINE,PIN,pin").split(","))
    for layer in view.each_layer():
        layer.visible = any(name in layer.name for name in shown)

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"layout_image: wrote {picture} ({width} x {height})", flush=True)


if __name__ == "__main__":
    main()
