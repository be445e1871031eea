# Picture of a layout from its DEF, drawn by KLayout without a window
import os
import pya

# KLayout takes relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in lefs.split()]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, int(width), int(int(width) / 2 + 40))
