# ============================================================================
# layout_picture.py : PNG of the placement from a box dump
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd out=Y.png

import pya

boxes_path = globals()["boxes"]
png_path = globals()["out"]
width = int(globals().get("width", "600"))

# Kinds, drawn in this order with these colours
kinds = {
    "die":    (1, 0xffffff, 0x000000),
    "tap":    (2, 0xd8d8d8, 0xd8d8d8),
    "logic":  (3, 0x8fb3d9, 0x8fb3d9),
    "buffer": (4, 0xe0a040, 0xe0a040),
    "flop":   (5, 0x3a6ea5, 0x3a6ea5),
    "gate":   (6, 0xd02020, 0xd02020),
    "macro":  (7, 0x707070, 0x202020),
    "pin":    (8, 0x20a020, 0x20a020),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
die_height = 1.0

with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] not in kinds:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        if fields[0] == "die":
            die_height = max(y1 - y0, 1.0) / max(x1 - x0, 1.0)
            top.shapes(layers["die"]).insert(pya.DBox(x0, y0, x1, y1))
            continue
        if fields[0] == "pin":
            # Pins are drawn larger so that they show at this scale
            x0, y0, x1, y1 = x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))
        if fields[0] == "macro" and len(fields) > 5:
            label = fields[5].split(".")[-2] if "." in fields[5] else fields[5]
            top.shapes(layers["pin"]).insert(pya.DText(label, (x0 + x1) / 2, (y0 + y1) / 2))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind, (number, fill, frame) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, int(width * die_height))
