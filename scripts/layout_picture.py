"""Layout picture of a DEF, drawn by KLayout.

Run as: DEF=placed.def PICTURE=out.png klayout -zz -r scripts/layout_picture.py
"""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"),
                                   os.path.join(platform, "sg13g2_stdcell.lef")] + \
    [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size) for size in ("512x32", "512x64", "512x16", "256x64")]
options.lefdef_config.produce_cell_outlines = True

# Draw the whole block
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("WIDTH", "1800")), int(os.environ.get("HEIGHT", "480")))
print("picture: %s" % os.environ["PICTURE"])
