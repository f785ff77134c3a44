#!/usr/bin/env python3
"""Rewrites the obstructions of an abstract LEF from write_abstract_lef."""
import argparse
import os
import re
import sys

import klayout.db as db

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DBU = 1000


def read_macro(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if not macro:
        sys.exit("abstract_lef: no MACRO in the raw LEF")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S)
    if not size or not pins:
        sys.exit("abstract_lef: the raw LEF has no SIZE or no PIN")
    return macro, (float(size.group(1)), float(size.group(2))), pins


def pin_shapes(body):
    """(layer, box) of every RECT in a PIN block."""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(word) * DBU) for word in words[1:5])
            shapes.append((layer, db.Box(x1, y1, x2, y2)))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            sys.exit(f"abstract_lef: unexpected {words[0]} in a pin")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--clearance", action="append", default=[], metavar="LAYER=UM")
    args = parser.parse_args()
    clearance = {layer: round(float(value) * DBU) for layer, value in (entry.split("=") for entry in args.clearance)}
    if set(clearance) != set(OBSTRUCTED):
        sys.exit(f"abstract_lef: clearances for {sorted(clearance)}, not {OBSTRUCTED}")

    text = open(args.raw).read()
    macro, (width, height), pins = read_macro(text)
    die = db.Box(0, 0, round(width * DBU), round(height * DBU))

    # Die area on every signal layer, less each pin and its clearance
    cutouts = {layer: db.Region() for layer in OBSTRUCTED}
    for name, body in pins:
        for layer, box in pin_shapes(body):
            if layer in cutouts:
                # The clearance runs along the edge only, because the block's own
                # wire leaves the pin on its inner side and must stay obstructed.
                if box.bottom == die.bottom or box.top == die.top:
                    cutouts[layer].insert(box.enlarged(clearance[layer], 0))
                elif box.left == die.left or box.right == die.right:
                    cutouts[layer].insert(box.enlarged(0, clearance[layer]))
                else:
                    sys.exit(f"abstract_lef: pin {name} is not on the die edge")
            elif layer != "TopMetal1":
                sys.exit(f"abstract_lef: pin {name} on {layer}")
    obstruction = ["  OBS"]
    for layer in OBSTRUCTED:
        obstruction.append(f"    LAYER {layer} ;")
        free = (db.Region(die) - cutouts[layer]).merged()
        for polygon in free.each_merged():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    sys.exit(f"abstract_lef: the {layer} obstruction is not rectilinear")
                box = piece.bbox()
                obstruction.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(
                    box.left / DBU, box.bottom / DBU, box.right / DBU, box.top / DBU))
    obstruction.append("  END")

    # Pins as written, then the new obstructions
    body = macro.group(2)
    body = re.sub(r"^  OBS\n.*?^  END\n", "", body, flags=re.M | re.S)
    if "\n  OBS" in body:
        sys.exit("abstract_lef: more than one OBS block in the raw LEF")
    lines = body.rstrip("\n").split("\n") + obstruction
    out = text[:macro.start(2)] + "\n".join(lines) + "\n" + text[macro.end(2):]
    with open(args.out + ".part", "w") as file:
        file.write(out)
    os.replace(args.out + ".part", args.out)
    print(f"abstract_lef: {len(pins)} pins, obstructions on {', '.join(OBSTRUCTED)}")


if __name__ == "__main__":
    main()
