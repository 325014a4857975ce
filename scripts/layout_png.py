# ======================================================================
# layout_png.py  Picture of the routed layout from its GDS
# ======================================================================
# $PYTHON_EXE scripts/layout_png.py GDS LYP PNG

import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal metals only, in one colour each; cells, implants, cuts and the
# M8 and M9 straps hide the wiring at this scale
colours = {20: 0xb0b0b0, 30: 0x6fa8dc, 40: 0x93c47d, 50: 0xf6b26b, 60: 0xe06666, 70: 0x8e7cc3}
view.set_config("background-color", "#ffffff")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source_layer
    properties.visible = source in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 800, 1200)
