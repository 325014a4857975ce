# ======================================================================
# layout_png.py  PNG picture of a placed or routed DEF
# ======================================================================
# klayout -zz -r scripts/layout_png.py -rd design=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef"

import os

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ["FLOW_HOME"]
layer_properties = f"{flow_home}/platforms/asap7/KLayout/asap7.lyp"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 1300)
