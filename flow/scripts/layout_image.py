# Layout picture from a DEF
import glob
import os

import pya

# Read the kit's LEFs and the design's own views
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = ([platform + "/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [platform + "/fakeram_256x64.lef", platform + "/fakeram7_256x32.lef"]
                    + [os.path.abspath(path) for path in os.environ.get("IMAGE_LEFS", "").split()])
lefdef.macro_resolution_mode = 1

# Draw the whole block at about 1200 pixels across
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(1200 * box.height() / box.width()))
view.save_image(os.environ["IMAGE_PNG"], 1200, height)
print(f"layout_image: wrote {os.environ['IMAGE_PNG']} (1200 x {height})")
