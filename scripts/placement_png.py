# ======================================================================
# placement_png.py  Picture of the placement coloured by unit
# ======================================================================
# klayout -zz -r scripts/placement_png.py -rd boxes=IN.txt -rd png=OUT.png
# Lines "region NAME X0 Y0 X1 Y1" of IN.txt are drawn as outlines.

import klayout.db as db
import klayout.lay as lay

colours = {
    "other":        0xd8d8d8,
    "macro":        0x404040,
    "u_capture":    0x1f77b4,
    "u_regressor":  0xff7f0e,
    "g_lane":       0x2ca02c,
    "u_pass_ctrl":  0xd62728,
    "u_solver":     0x9467bd,
    "u_tap_port":   0x8c564b,
    "u_regs":       0xe377c2,
}

# Flat synthesis keeps unit names on registers only, so logic cells are grey.
aliases = {"g_bank": "macro", "u_history_ram": "macro"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            outline = layout.layer(100, 0)
            top.shapes(outline).insert(db.DBox(0, 0, float(fields[1]), float(fields[2])))
            continue
        if fields[0] == "region":
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            top.shapes(layout.layer(100, 0)).insert(db.DBox(x0, y0, x1, y1))
            continue
        unit = aliases.get(fields[0], fields[0])
        unit = unit if unit in layers else "other"
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

for unit, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

frame = lay.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)

view.max_hier()
view.zoom_fit()
view.save_image(png, 700, 1000)
