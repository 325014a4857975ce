# ======================================================================
# eco_png.py  Close picture of the freeze ECO's cells and wires
# ======================================================================
# $PYTHON_EXE scripts/eco_png.py GDS OBJECTS PNG

import sys

import klayout.db as db
import klayout.lay as lay

gds, objects, png = sys.argv[1:4]

cells = []
wires = []
with open(objects) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "cell":
            cells.append([float(value) for value in fields[1:5]])
        elif fields[0] == "wire":
            wires.append((fields[1], [float(value) for value in fields[2:6]]))
if not cells:
    sys.exit(f"eco_png: no ECO cell in {objects}")

# Window around the new cells
margin = 4.0
left = min(box[0] for box in cells) - margin
bottom = min(box[1] for box in cells) - margin
right = max(box[2] for box in cells) + margin
top = max(box[3] for box in cells) + margin

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top_cell = view.cellview(0).cell

# The block's own metals stay pale, so that the ECO's wires and cells,
# drawn on layers of their own, stand out.
pale = {20: 0xdddddd, 30: 0xd5e3f0, 40: 0xdcebd5, 50: 0xf7e3cf, 60: 0xf2d0d0, 70: 0xe0daf0}
strong = {"M1": 0x808080, "M2": 0x1f6fbf, "M3": 0x2e8b2e, "M4": 0xd97a00, "M5": 0xc00000, "M6": 0x7030a0,
          "M7": 0x404040}
scale = layout.dbu
eco_layers = {}
for name, box in wires:
    if name not in strong:
        continue
    if name not in eco_layers:
        eco_layers[name] = layout.layer(1000 + len(eco_layers), 0)
    top_cell.shapes(eco_layers[name]).insert(db.DBox(*box))
cell_layer = layout.layer(1100, 0)
for box in cells:
    top_cell.shapes(cell_layer).insert(db.DBox(*box))

view.set_config("background-color", "#ffffff")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source_layer
    properties.visible = source in pale and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = pale[source]
        properties.frame_color = pale[source]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

def show(index, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

for name, index in eco_layers.items():
    show(index, strong[name], 0)
show(cell_layer, 0xff0000, 1)

view.zoom_box(db.DBox(left, bottom, right, top))
view.save_image(png, 1000, int(1000 * (top - bottom) / (right - left)))
print(f"eco_png: {len(cells)} cells, {len(wires)} wire shapes, window {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")
