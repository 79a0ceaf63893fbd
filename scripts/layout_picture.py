# Draws the placed block from layout_dump.tcl's boxes: flops by unit, logic in grey, macros outlined.
import os
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_unpacker": 0x1f77b4,
    "u_folder": 0xff7f0e,
    "u_sequencer": 0x8c564b,
    "u_score": 0xd62728,
    "u_softmax": 0x9467bd,
    "u_value": 0x2ca02c,
    "u_normalizer": 0x17becf,
    "u_reg_port": 0xe377c2,
    "top": 0x7f7f7f,
}


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"layout_picture: FAIL, {name} is not set")
    return value


boxes_path = need("PICTURE_BOXES")
out_path = need("PICTURE_PNG")
width = int(os.environ.get("PICTURE_WIDTH", "900"))
if not os.path.isfile(boxes_path):
    sys.exit(f"layout_picture: FAIL, {boxes_path} not found")

# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("attn_engine")
layers = {}
die = None
counts = {}
with open(boxes_path) as boxes:
    for number, line in enumerate(boxes, 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"layout_picture: FAIL, line {number} of {boxes_path} is not 'kind unit x0 y0 x1 y1'")
        kind, unit = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
            continue
        key = "logic" if kind == "cell" else ("macro" if kind == "macro" else unit)
        if key not in layers:
            layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0, key))
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))
        counts[key] = counts.get(key, 0) + 1
if die is None or not counts:
    sys.exit(f"layout_picture: FAIL, {boxes_path} holds no die or no instance")
outline = layout.layer(db.LayerInfo(100, 0, "die"))
top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                     db.DPoint(die.right, die.bottom), die.p1], 0.5))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for key, layer_index in list(layers.items()) + [("die", outline)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0@1"
    if key == "logic":
        colour, pattern = 0xc8c8c8, 0
    elif key in ("macro", "die"):
        colour, pattern = 0x000000, 1
    else:
        colour, pattern = UNIT_COLOURS.get(key, 0x555555), 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 2 if key in ("macro", "die") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_box(die.enlarged(2, 2))
height = int(width * (die.height() + 4) / (die.width() + 4))
view.save_image(out_path, width, height)
print(f"layout_picture: {out_path} {width}x{height}; " +
      ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
