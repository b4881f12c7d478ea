#!/usr/bin/env python3
# Layers changed between two layouts

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology):
    names = {}
    if technology:
        text = open(technology).read()
        for name, layer, datatype in re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--technology", help="KLayout technology whose layer map names the layers")
    arguments = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"layers: read {path}, top cell {layout.top_cell().name}", flush=True)
    before, after = layouts

    # Compare each layer in deep mode, so that identical cells are compared once
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    names = layer_names(arguments.technology)
    numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = 0
    changed_names = []
    for layer, datatype in numbers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        state = "changed" if count else "same"
        if count:
            changed += 1
            changed_names.append(names.get((layer, datatype), f"{layer}/{datatype}"))
        name = names.get((layer, datatype), "unnamed")
        print(f"layers: {layer}/{datatype} ({name}) {state}, {count} differing polygons, {area:.4f} um2", flush=True)
    print(f"layers: {changed} of {len(numbers)} layers changed: {' '.join(changed_names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
