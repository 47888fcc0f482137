"""Render a placed or routed DEF of eqrx to a PNG with KLayout.

usage: $PYTHON_EXE scripts/flow/layout_image.py DEF PNG [--routing]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
show_routing = "--routing" in sys.argv

sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
# supply straps hide the cells at this scale
lefdef.produce_special_routing = False
lefdef.produce_routing = show_routing

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1600, 440)
