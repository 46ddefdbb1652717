"""Picture of the metal-only change: the die, the macros, the spare groups and the new wires.

Run as: DEF=6_final.def CHANGES=changes.json PICTURE=out.png klayout -zz -r scripts/eco_picture.py
"""

import json
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import Def, read_lef  # noqa: E402

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
macros = read_lef([os.path.join(platform, "sg13g2_stdcell.lef")] +
                  [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size)
                   for size in ("512x32", "512x16", "256x64")])
layout_def = Def(os.environ["DEF"])
changes = json.load(open(os.environ["CHANGES"]))

# Draw into a layout of its own, a layer for each kind of shape
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "macro", "spare", "used", "Metal1", "Metal2", "Metal3"], start=1)}
x0, y0, x1, y1 = layout_def.die
top.shapes(layers["die"]).insert(pya.Box(x0, y0, x1, y1))

# Mark the macros, the spare groups and the spare cells in use
used = set(changes["cells"])
for name, (master, origin, _) in layout_def.components.items():
    if origin is None or master not in macros:
        continue
    width, height = macros[master]["size"]
    box = pya.Box(origin[0], origin[1], origin[0] + width, origin[1] + height)
    if master.startswith("RM_"):
        top.shapes(layers["macro"]).insert(box)
    elif name.startswith("spare_"):
        top.shapes(layers["used" if name in used else "spare"]).insert(box.enlarged(3000, 3000))

# Draw the wires of every changed net, widened to show at this scale
for net in changes["nets"]:
    for words in layout_def.routing(net):
        layer = words[0]
        points = []
        for index, word in enumerate(words):
            if word == "(" and words[index - 1] != "RECT":
                x = words[index + 1]
                y = words[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(points) >= 2 and layer in layers:
            path = pya.Path([pya.Point(*point) for point in points], 2500)
            top.shapes(layers[layer]).insert(path)

# Colour the layers and save the picture
print("picture: %s" % ", ".join("%s %d" % (name, top.shapes(index).size()) for name, index in layers.items()))
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x808080, "macro": 0x4060a0, "spare": 0xb0b0b0, "used": 0xff8000,
           "Metal1": 0x00a000, "Metal2": 0xd00000, "Metal3": 0x0060ff}
for name, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(index).layer
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name in ("die", "macro", "spare") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("WIDTH", "1800")), int(os.environ.get("HEIGHT", "480")))
print("picture: %s" % os.environ["PICTURE"])
