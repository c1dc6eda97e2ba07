# ------------------------------------------------------------------------------
# save_layout.py : small picture of a placed partition
# ------------------------------------------------------------------------------

# The GUI of this OpenROAD build writes no images offscreen, so the placed
# DEF is drawn with KLayout instead.

import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LAYOUT_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.max_hier()

# Lower metals hide the cells, so only the macros' M4 and the M5 and M6
# straps are drawn over the cell outlines.
for layer in view.each_layer():
    name = layer.source.split("/")[0].split("@")[0].strip()
    layer.visible = any(name.startswith(metal) for metal in ("M4.OBS", "M5", "M6")) or "OUTLINE" in name.upper() or "BOUNDARY" in name.upper()

view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 800, 640)
