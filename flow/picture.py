"""Layout picture of a stage's DEF, drawn from the LEF views with the kit's layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: picture.py DEF PNG LEF...")
def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
if not os.path.getsize(png_file):
    sys.exit(f"picture.py: {png_file} is empty")
