# Draws the routed block from its GDS: the signal metals M2 to M7 and the supply straps on M8 and M9, with
# the macros' outlines, into a small PNG for the records. Run with the Python that has the klayout module.
import os
import sys

import klayout.db as db
import klayout.lay as lay


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds_picture: FAIL, {name} is not set")
    return value


gds_path = need("PICTURE_GDS")
out_path = need("PICTURE_PNG")
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
if not os.path.isfile(gds_path):
    sys.exit(f"gds_picture: FAIL, {gds_path} not found")

# LAYERS
# GDS numbers of the kit's metals (the platform's layer map): M2 20, M3 30, ... M9 90; the cell boundary 100.
METALS = [("M2", 20, 0xb0b0ff), ("M3", 30, 0x80c080), ("M4", 40, 0xffb060), ("M5", 50, 0xd080d0),
          ("M6", 60, 0x60c0c0), ("M7", 70, 0xc0c040), ("M8", 80, 0x8080ff), ("M9", 90, 0xff6060)]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds_picture: FAIL, {gds_path} has no single top cell")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
drawn = 0
for name, number, colour in METALS:
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    drawn += 1
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if name in ("M8", "M9") else 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
if drawn == 0:
    sys.exit(f"gds_picture: FAIL, {gds_path} holds none of the metal layers")
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(out_path, width, height)
print(f"gds_picture: wrote {out_path} ({width} x {height}) from {gds_path}, {drawn} metal layers")
