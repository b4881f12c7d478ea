# Metal fix picture

import os
import re
import sys

import pya

# Read both streams
before = pya.Layout()
before.read(os.environ["PICTURE_BEFORE"])
after = pya.Layout()
after.read(os.environ["PICTURE_AFTER"])
names = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
             re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", open(os.environ["PICTURE_TECHNOLOGY"]).read()))

# Window around the changed shapes of M2 to M4
layers = ["M2", "M3", "M4"]
window = pya.Box()
changed = {}
unchanged = {}
for name in layers:
    regions = []
    for layout in (before, after):
        index = layout.find_layer(*names[name])
        regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else pya.Region())
    changed[name] = regions[1] - regions[0]
    window += changed[name].bbox()
if window.empty():
    print("picture: no changed shape on M2 to M4")
    sys.exit(1)
margin = round(5 / after.dbu)
window = window.enlarged(margin, margin)
for name in layers:
    index = after.find_layer(*names[name])
    region = pya.Region(after.top_cell().begin_shapes_rec_touching(index, window))
    unchanged[name] = (region & pya.Region(window)) - changed[name]
print(f"picture: window {window.left * after.dbu:.1f} {window.bottom * after.dbu:.1f} "
      f"{window.right * after.dbu:.1f} {window.top * after.dbu:.1f} um")

# Draw held wires light and the fix's wires strong, one colour a layer
picture = pya.Layout()
picture.dbu = after.dbu
top = picture.create_cell("fix")
colours = {"M2": 0x2060d0, "M3": 0x20a040, "M4": 0xd03020}
entries = []
for number, name in enumerate(layers):
    held = picture.layer(10 + number, 0)
    top.shapes(held).insert(unchanged[name])
    entries.append((held, 0xd8d8d8, 1))
for number, name in enumerate(layers):
    fix = picture.layer(20 + number, 0)
    top.shapes(fix).insert(changed[name] & pya.Region(window))
    entries.append((fix, colours[name], 0))
frame = picture.layer(30, 0)
top.shapes(frame).insert(window)
entries.append((frame, 0x606060, 1))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, colour, dither in entries:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0@1"
    node.frame_color = node.fill_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(window.to_dtype(picture.dbu))
resolution = float(os.environ["PICTURE_RESOLUTION"])
width = window.width() * picture.dbu
height = window.height() * picture.dbu
view.save_image(os.environ["PICTURE_OUTPUT"], round(width / resolution), round(height / resolution))
print(f"picture: wrote {os.environ['PICTURE_OUTPUT']}")
