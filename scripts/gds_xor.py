#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the same block: the masks that differ."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(properties):
    """Layer and purpose names from the kit's KLayout layer properties."""
    names = {}
    name = None
    for line in open(properties):
        match = re.search(r"<name>(.*?)</name>", line)
        if match:
            name = match.group(1)
        match = re.search(r"<source>(\d+)/(\d+)", line)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
            name = None
    if not names:
        sys.exit("%s: no layer names read" % properties)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.names)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            sys.exit("%s: no cell %s" % (path, args.top))
        layouts.append((layout, cell))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("the two files have different database units")

    layers = set()
    for layout, cell in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("no layers in either file")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, cell in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(cell.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        count = difference.count()
        name = "%s %d/%d" % (names.get((layer, datatype), "unnamed"), layer, datatype)
        rows.append((name, count, area))

    with open(args.out, "w") as out:
        out.write("# XOR of %s against %s, cell %s\n" % (args.changed, args.base, args.top))
        out.write("%-28s %10s %14s\n" % ("layer", "polygons", "area_um2"))
        for name, count, area in rows:
            out.write("%-28s %10d %14.3f\n" % (name, count, area))
        changed = [name for name, count, area in rows if count]
        out.write("changed: %s\n" % (" ".join(changed) if changed else "none"))
    print("changed layers: %s" % (", ".join(name for name, count, area in rows if count) or "none"))


if __name__ == "__main__":
    main()
