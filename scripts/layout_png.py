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

# Metal drawing layers only: cells, implants and cuts hide the wiring at
# this scale
metals = {20, 30, 40, 50, 60, 70, 80, 90}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 800, 1200)
