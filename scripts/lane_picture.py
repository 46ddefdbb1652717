"""Placement picture of a DEF with each lane's cells in a colour of their own, drawn by KLayout.

Run as: DEF=routed.def PICTURE=out.png klayout -zz -r scripts/lane_picture.py
"""

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_data  # noqa: E402

LANE = re.compile(r"lane[^0-9.]*\[?([0-9]+)\\?\]?\.u_lane")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp", "sg13g2_tapcell")
COLOURS = {"die": 0x202020, "macro": 0x808080, "shared": 0xf0c000, 0: 0xe04040, 1: 0x40c040, 2: 0x4080ff, 3: 0xc040c0}

# Sort the placed cells by lane
layout_def = floorplan_data.Def(os.environ["DEF"])
sizes = floorplan_data.lef_sizes()
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
counts = {}


def box_on(group, x0, y0, x1, y1):
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))


box_on("die", *layout_def.die)
for name, (master, status, x, y, orient) in layout_def.components.items():
    if master.startswith(PHYSICAL) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    if master.startswith("RM_"):
        group = "macro"
    else:
        found = LANE.search(name)
        group = int(found.group(1)) if found else "shared"
    counts[group] = counts.get(group, 0) + 1
    box_on(group, x, y, x + width, y + height)

# Draw each group in its colour, the die as an outline
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for group, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.fill_color = COLOURS[group]
    properties.frame_color = COLOURS[group]
    properties.dither_pattern = 1 if group == "die" else 0
    properties.name = str(group)
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("WIDTH", "1800")), int(os.environ.get("HEIGHT", "480")))
for group in sorted(counts, key=str):
    print("picture: %s, %d cells" % ("lane %d" % group if isinstance(group, int) else group, counts[group]))
print("picture: %s" % os.environ["PICTURE"])
