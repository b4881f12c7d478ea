# Spare group picture

import importlib.machinery
import importlib.util
import os
import sys

import pya


def load_spares_check():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "check", "spares")
    loader = importlib.machinery.SourceFileLoader("spares", path)
    spec = importlib.util.spec_from_loader("spares", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


# Read the views and the placements
spares = load_spares_check()
report = spares.Report()
macros = spares.read_lefs(os.environ["PICTURE_LEFS"].split(), report)
design = spares.read_def(os.environ["PICTURE_DEF"], report, with_nets=False)
if report.faults:
    sys.exit(1)

# Find the middle of each group
points = {}
for name, (master, place) in design.components.items():
    if name.startswith("spare_") and place and master in macros:
        points.setdefault(name.split("_")[1], []).append(spares.centre_of((master, place), macros))
if not points:
    print(f"picture: no placed spare in {os.environ['PICTURE_DEF']}")
    sys.exit(1)

# Draw the die and the blocks as outlines, each group as a square with its number above
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
die, block, marker, label = (layout.layer(number, 0) for number in (1, 2, 3, 4))
x0, y0, x1, y1 = design.die
top.shapes(die).insert(pya.DBox(x0, y0, x1, y1))
for master, place in design.components.values():
    if place and master in macros and macros[master].kind.startswith("BLOCK"):
        top.shapes(block).insert(pya.DBox(*spares.outline_of((master, place), macros)))
side = 0.025 * (x1 - x0)
generator = pya.TextGenerator.default_generator()
for group, centres in sorted(points.items()):
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    top.shapes(marker).insert(pya.DBox(x - side / 2, y - side / 2, x + side / 2, y + side / 2))
    glyphs = generator.text(group, layout.dbu, side)
    box = glyphs.bbox()
    glyphs.move(pya.Vector(round(x / layout.dbu) - box.center().x, round((y + 0.7 * side) / layout.dbu) - box.bottom))
    top.shapes(label).insert(glyphs)
print(f"picture: {len(points)} spare groups in {os.environ['PICTURE_DEF']}")

# Colour the layers and write the picture at the given resolution
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, dither, width in ((die, 0x606060, 1, 2), (block, 0x3060c0, 1, 2), (marker, 0xd02020, 0, 1),
                                     (label, 0x000000, 0, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.frame_color = node.fill_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
margin = 0.01 * (x1 - x0)
view.zoom_box(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + 2 * side))
resolution = float(os.environ["PICTURE_RESOLUTION"])
view.save_image(os.environ["PICTURE_OUTPUT"], round((x1 - x0 + 2 * margin) / resolution),
                round((y1 - y0 + margin + 2 * side) / resolution))
print(f"picture: wrote {os.environ['PICTURE_OUTPUT']}")
