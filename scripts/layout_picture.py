"""Draws a placed or routed DEF as a PNG with KLayout: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd out=Y.png -rd lefs='a.lef b.lef'"""

import pya

def_path = def_path if "def_path" in dir() else None
options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(globals().get("width", 1200)), int(globals().get("height", 860)))
