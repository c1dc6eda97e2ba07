# ------------------------------------------------------------------------------
# layout_image.py : small picture of the placed top
# ------------------------------------------------------------------------------

# Run as klayout -b -r layout_image.py -rd dump=... -rd png=...
# OpenROAD's save_image fails without a display here, so KLayout draws the
# instance outlines that layout_dump.tcl wrote: blocks, ring edge registers,
# other flops and other cells, each on a layer of its own.

import pya

layout = pya.Layout()
top = layout.create_cell("fac_top")
layers = {}
for index, kind in enumerate(("die", "block", "cell", "flop", "edge")):
    layers[kind] = layout.layer(index + 1, 0, kind)

with open(dump) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        low_x, low_y, high_x, high_y = (int(value) for value in fields[1:5])
        if kind == "die":
            layout.dbu = 1.0 / int(fields[5])
        top.shapes(layers[kind]).insert(pya.Box(low_x, low_y, high_x, high_y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# colour and dither pattern by layer
styles = {"die":   (0x000000, 1),
          "block": (0x4060c0, 5),
          "cell":  (0x70a070, 0),
          "flop":  (0xc08040, 0),
          "edge":  (0xd02020, 0)}
view.clear_layers()
for kind, (color, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (layout.get_info(layers[kind]).layer)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 1200, 640)
