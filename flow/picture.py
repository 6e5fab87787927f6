import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# technology first, then the cells and the macros
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "fakeregfile_128x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
# a routed design shows its wires, which the cell outlines would cover
config.produce_cell_outlines = not routed
config.produce_placement_blockages = False
config.produce_regions = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 960, 608)
