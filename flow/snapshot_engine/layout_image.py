# ============================================================================
# layout_image.py
# Layout picture from instance boxes, drawn by KLayout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ----------------------------------------------------------------------------
# Boxes by kind
# ----------------------------------------------------------------------------

# kind: layer, fill, frame, dither pattern (0 solid, 1 hollow, 2 dense)
styles = {
    "die":         (1, 0xffffff, 0x000000, 1),
    "core":        (2, 0xffffff, 0x808080, 1),
    "tap":         (3, 0xc0c0c0, 0xc0c0c0, 0),
    "logic":       (4, 0x9a9a9a, 0x9a9a9a, 0),
    "flop":        (5, 0xd07020, 0xd07020, 0),
    "gate":        (6, 0xc01010, 0xc01010, 0),
    "passthrough": (7, 0x2a9a2a, 0x2a9a2a, 0),
    "macro":       (8, 0x3050c0, 0x203080, 2),
    "pin":         (9, 0x000000, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("snapshot_engine")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}

with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "pin":
            # Pins are a fraction of a micron: draw them as ticks that show
            # at the picture's scale.
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for kind, (number, fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
view.save_image(image_file, width, int(width * bounds.height() / bounds.width()))
