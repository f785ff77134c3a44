#!/usr/bin/env python3
# Copy of a GDS without its metal fill, which must fail the window minimum on Metal2 to Metal5

import sys

import klayout.db as db

# Fill datatype of Metal1 to Metal5 in the kit's stream map
FILL_LAYERS = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22), "Metal5": (67, 22)}

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    sys.exit(f"{source} has {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]

# Each layer must lose some fill, or the copy proves nothing
for name, (layer, datatype) in FILL_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    if count == 0:
        sys.exit(f"{source} has no {name} fill on {layer}/{datatype}")
    layout.clear_layer(index)
    print(f"{name} {layer}/{datatype}: {count} fill shapes removed")

layout.write(target)
