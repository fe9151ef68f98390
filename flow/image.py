# Layout picture

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

# Read the DEF with the kit and block LEFs
print(f"image: reading {def_file}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))) + extra_lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show cell and macro outlines, and the M4 pins of the SRAMs and ports
colours = {"OUTLINE": 0x5080d0, "M4": 0xffa000}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = next((name for name in colours if node.source.startswith(name) or node.name.startswith(name)), None)
    if key:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 5 if key == "OUTLINE" else 0
    else:
        node.visible = False
    layer.next()

# Write the picture
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 800)
print(f"image: wrote {png_file}")
