# ==============================================================
# layout_image.py  PNG of a placed DEF through KLayout
# ==============================================================

import os

import pya

def_file = os.environ["IMAGE_DEF"]
png_file = os.environ["IMAGE_PNG"]
lef_files = os.environ["IMAGE_LEFS"].split()
layer_props = os.environ["IMAGE_LYP"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
width, height = (int(v) for v in os.environ.get("IMAGE_SIZE", "800 600").split())
view.save_image(png_file, width, height)
