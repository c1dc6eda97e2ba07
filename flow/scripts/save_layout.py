# ------------------------------------------------------------------------------
# save_layout.py : small picture of a placed partition
# ------------------------------------------------------------------------------

# The GUI of this OpenROAD build writes no images offscreen, so the placed
# DEF is drawn with KLayout instead. Drawn with their own geometry, standard
# cells hide each other and the macros, so every instance is reduced to its
# LEF outline: standard cells in blue, SRAMs in grey and keep-outs hatched.

import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# LEF sizes and DEF placement
# ------------------------------------------------------------------------------

sizes = {}
for lef in os.environ["LAYOUT_LEFS"].split():
    with open(lef) as stream:
        text = stream.read()
    for name, width, height in re.findall(
            r"^\s*MACRO\s+(\S+)(?:(?!^\s*END\s).)*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
            text, re.M | re.S):
        sizes[name] = (float(width), float(height))

with open(os.environ["LAYOUT_DEF"]) as stream:
    definition = stream.read()

units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition).group(1))
die = [int(value) for value in
       re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", definition, re.M | re.S).group(0)
placements = re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        components, re.M)
blockage_section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", definition, re.M | re.S)
blockages = []
if blockage_section:
    blockages = re.findall(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           blockage_section.group(0))

# ------------------------------------------------------------------------------
# Outlines by kind
# ------------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = 1.0 / units
block = picture.create_cell("placed")
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
blockage_layer = picture.layer(4, 0)

block.shapes(outline_layer).insert(db.Box(*die))

macro_boxes = db.Region()
cell_boxes = db.Region()
for master, x, y, orient in placements:
    if master not in sizes:
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fakeram"):
        macro_boxes.insert(box)
    else:
        cell_boxes.insert(box)

keepout_boxes = db.Region()
for corners in blockages:
    keepout_boxes.insert(db.Box(*(int(value) for value in corners)))

block.shapes(cell_layer).insert(cell_boxes.merged())
block.shapes(macro_layer).insert(macro_boxes)
block.shapes(blockage_layer).insert(keepout_boxes - macro_boxes)

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

styles = [
    (cell_layer, "standard cells", 0x5a8fd0, 0),
    (blockage_layer, "keep-out", 0xd9a441, 5),
    (macro_layer, "macros", 0x707070, 0),
    (outline_layer, "outline", 0x000000, 1),
]

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.oas")
    picture.write(path)

    view = lay.LayoutView()
    view.load_layout(path, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, name, color, pattern in styles:
        info = picture.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.environ["LAYOUT_PNG"], 640, 600)
