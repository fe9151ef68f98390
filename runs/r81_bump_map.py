# Bump map picture
# Scratch picture for run r81: the top's die and macro outlines with the
# bump pads of a bump list, VDD in red and VSS in blue, each pad over the M9
# straps of its net that it feeds.
# Run: $PYTHON_EXE runs/r81_bump_map.py BUMPS DEF PNG PARTITION_LEF

import sys

import klayout.db as db
import klayout.lay as lay

bumps_file, def_file, png_file, partition_lef = sys.argv[1:5]
pad = 16.0

# Group the bump lines into pads, one pad per net and row in a column band
pads = {}
straps = []
with open(bumps_file) as bumps:
    for line in bumps:
        net, _, x, y = line.split()
        x, y = float(x), float(y)
        straps.append((net, x, y))
        key = next((k for k in pads if k[0] == net and k[2] == y and abs(k[1] - x) < pad), None)
        if key is None:
            pads[(net, x, y)] = [x]
        else:
            pads[key].append(x)
print(f"bump_map: {len(pads)} pads from {len(straps)} lines in {bumps_file}")

# Read the placed DEF for the die and macro outlines
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
import glob
import os
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))) + [os.path.abspath(partition_lef)]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.max_hier()

# Draw the pads and the strap pieces under them
dbu = layout.dbu
shapes = {}
for net, number in (("VDD", 1), ("VSS", 2)):
    shapes[net] = (layout.layer(300 + number, 0, f"{net}_PAD"), layout.layer(310 + number, 0, f"{net}_STRAP"))
for (net, _, y), xs in pads.items():
    centre = (min(xs) + max(xs)) / 2.0
    top.shapes(shapes[net][0]).insert(db.DBox(centre - pad / 2, y - pad / 2, centre + pad / 2, y + pad / 2).to_itype(dbu))
for net, x, y in straps:
    top.shapes(shapes[net][1]).insert(db.DBox(x - 1.0, y - pad / 2, x + 1.0, y + pad / 2).to_itype(dbu))
view.add_missing_layers()

# Colour the outlines, pads and straps
colours = {"OUTLINE": 0x5080d0, "VDD_PAD": 0xe04040, "VSS_PAD": 0x40a0ff, "VDD_STRAP": 0xff9090, "VSS_STRAP": 0x90d0ff}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = next((name for name in colours if node.source.startswith(name) or node.name.startswith(name)), None)
    if key:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 5 if key == "OUTLINE" else (1 if key.endswith("PAD") else 0)
    else:
        node.visible = False
    layer.next()

# Write the picture
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 700)
print(f"bump_map: wrote {png_file}")
