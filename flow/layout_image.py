# Layout picture
import os
import pya

boxes_file = os.environ["BOXES_FILE"]
image = os.environ["IMAGE_FILE"]

# Colour each unit
colours = {
    "macro": 0x505050,
    "u_fifo": 0x1f77b4,
    "u_decoder": 0x17becf,
    "u_endpoints": 0x9edae5,
    "u_sequencer": 0x7f7f7f,
    "u_geometry": 0xbcbd22,
    "u_leg_tx": 0xd62728,
    "u_leg_rx": 0xff9896,
    "u_range": 0x2ca02c,
    "u_pattern": 0x98df8a,
    "u_gain": 0x9467bd,
    "u_rotation": 0xff7f0e,
    "u_tap_map": 0x8c564b,
    "u_tap_accum": 0xe377c2,
    "u_output": 0xf7b6d2,
    "other": 0xc7c7c7,
    "core": 0x000000,
}

# Draw the boxes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ray_engine")
layers = {}
for index, name in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0, name)
with open(boxes_file) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        group = group if group in colours else "other"
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "core":
            top.shapes(layers[group]).insert(pya.Path([box.p1, pya.Point(box.right, box.bottom), box.p2,
                                                       pya.Point(box.left, box.top), box.p1], 300))
        else:
            top.shapes(layers[group]).insert(box)

# Render with solid fills
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(colours).index(name) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 820)
print("Wrote " + image)
