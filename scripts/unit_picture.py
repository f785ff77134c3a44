# Placement picture coloured by unit, run as: openroad -python unit_picture.py DB PNG RTL...
import collections
import os
import re
import subprocess
import sys

import numpy
import odb

database_path, picture_path = sys.argv[1:3]
source_paths = sys.argv[3:]

# Units and colours
units = [
    ("lane 0", "#4e79a7"),
    ("lane 1", "#f28e2b"),
    ("beam power", "#59a14f"),
    ("control", "#b07aa1"),
    ("snapshot port", "#e15759"),
    ("tap port", "#17becf"),
    ("bank ports", "#edc948"),
    ("ring node", "#9c755f"),
]
prefixes = {
    "u_lane_0": "lane 0",
    "gen_lane_1": "lane 1",
    "u_lane_1": "lane 1",
    "u_beam_power": "beam power",
    "u_control": "control",
    "u_core_config": "control",
    "u_reset_sync": "control",
    "u_snapshot_port": "snapshot port",
    "u_tap_port": "tap port",
    "u_bank_0": "bank ports",
    "u_bank_1": "bank ports",
    "u_bank_2": "bank ports",
    "u_bank_3": "bank ports",
    "u_ring_node": "ring node",
}
neutral_label = "clock tree, buffers, diodes"
neutral_colour = "#c8c8c8"
macro_fill = "#e8e8e8"
macro_edge = "#606060"
unit_index = {name: index for index, (name, colour) in enumerate(units)}
neutral = len(units)

# Cells that the flow adds after synthesis
added_cell = re.compile(r"^(clkbuf|clkload|delaybuf|ANTENNA|bank_diode)|"
                        r"^(place|fanout|hold|rebuffer|wire|input|output|split|max_cap|max_length|load_slew)\d+$")


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced parentheses")


# Output ports of every module
module_text = {}
outputs = {}
for path in source_paths:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)", text):
        module_text[match.group(1)] = text
        outputs[match.group(1)] = set(re.findall(r"^\s*output\b[^;\n]*?(\w+)\s*,?\s*$", text, re.MULTILINE))

if not os.path.isfile(database_path):
    sys.exit(f"no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# Top-level nets driven by an instance
# The flattened netlist names a register on an output port by the top-level
# net, so such a register is found from the instance that drives that net.
# Packed arrays lose their index in the register name, so a net driven from
# several instances of one unit also stands by its base name.
net_unit = {}
top = module_text[block.getName()]
for module in outputs:
    for match in re.finditer(r"\b%s\s*(#\s*\()?" % module, top):
        position = match.end()
        if match.group(1):
            position = balanced(top, position - 1)
        instance = re.match(r"\s*(\w+)\s*\(", top[position:])
        if not instance:
            continue
        position += instance.end() - 1
        connections = top[position:balanced(top, position)]
        for port, net in re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_][\w\[\]:]*)\s*\)", connections):
            if port in outputs[module] and instance.group(1) in prefixes:
                net_unit[net] = prefixes[instance.group(1)]
base_units = collections.defaultdict(set)
for net, unit in net_unit.items():
    base_units[net.split("[")[0]].add(unit)
for base, found in base_units.items():
    if len(found) == 1:
        net_unit.setdefault(base, found.pop())
print(f"{len(net_unit)} top-level nets with a driving unit")

# Cells and seed labels
cells = []
macros = []
labels = []
index_of = {}
for instance in block.getInsts():
    kind = instance.getMaster().getType()
    if kind == "BLOCK":
        macros.append(instance)
        continue
    if kind not in ("CORE", "CORE_ANTENNACELL") or not instance.isPlaced():
        continue
    name = instance.getName()
    label = -1
    if kind != "CORE" or added_cell.search(name):
        label = neutral
    elif "." in name:
        label = unit_index.get(prefixes.get(name.split(".")[0]), -1)
    else:
        plain = name.replace("\\", "")
        for net, unit in net_unit.items():
            if plain[:len(net) + 1] in (net + "[", net + "$"):
                label = unit_index[unit]
    index_of[name] = len(cells)
    cells.append(instance)
    labels.append(label)
if not cells:
    sys.exit(f"no placed cells in {database_path}")
labels = numpy.array(labels)
seeded = (labels >= 0) & (labels < neutral)

# Cell graph over signal nets
# Clock nets are left out because a clock buffer joins every unit it feeds,
# and scan pins because the chains cross units. A register learns its unit
# only from the logic on its data input.
sources = []
targets = []
weights = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = {}
    for term in net.getITerms():
        pin = term.getMTerm().getName()
        if term.getInst().getName() in index_of and pin not in ("SCD", "SCE"):
            listening = pin == "D" or not term.getInst().getMaster().isSequential()
            members[index_of[term.getInst().getName()]] = listening
    for first in members:
        for second, listening in members.items():
            if first != second and listening:
                sources.append(first)
                targets.append(second)
                weights.append(1.0 / (len(members) - 1))
sources = numpy.array(sources, dtype=numpy.int64)
targets = numpy.array(targets, dtype=numpy.int64)
weights = numpy.array(weights)

# Label propagation
# A flat netlist names most gates by number only. Such a gate takes the unit
# that carries the most weight among its labelled neighbours, one ring of
# neighbours per sweep. Added buffers take part, so a unit reaches across
# them, but they are drawn in the neutral colour.
propagated = numpy.where(seeded, labels, -1)
for sweep in range(1000):
    scores = numpy.zeros((len(cells), len(units)))
    known = propagated[sources] >= 0
    numpy.add.at(scores, (targets[known], propagated[sources[known]]), weights[known])
    reached = (propagated < 0) & (scores.max(axis=1) > 0)
    if not reached.any():
        break
    propagated[reached] = scores[reached].argmax(axis=1)
drawn = numpy.where(labels == neutral, neutral, propagated)
unassigned = int(numpy.count_nonzero(drawn < 0))
drawn[drawn < 0] = neutral
missing = [name for index, (name, colour) in enumerate(units) if not numpy.any(drawn == index)]
if missing:
    sys.exit("no cells found for " + ", ".join(missing))

# Raster at four samples per pixel
picture_width = 920
margin = 20
oversample = 4
scale = picture_width * oversample / die.dx()
picture_height = int(round(die.dy() * scale / oversample))
raster = numpy.full((picture_height * oversample, picture_width * oversample), len(units) + 1, dtype=numpy.uint8)


def pixel_box(box):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
    return left, right, top, bottom


for instance, label in zip(cells, drawn):
    left, right, top, bottom = pixel_box(instance.getBBox())
    raster[top:bottom, left:right] = label


def rgb(colour):
    return [int(colour[position:position + 2], 16) for position in (1, 3, 5)]


# Cells over a pale tint of the unit that fills their neighbourhood
# Whitespace at this scale breaks every unit into speckle, so the tint shows
# the extent of each unit. A pixel takes the most common label among its samples.
palette = numpy.array([rgb(colour) for name, colour in units] + [rgb(neutral_colour)], dtype=numpy.float32)
counts = numpy.stack([(raster == label).reshape(picture_height, oversample, picture_width, oversample).sum(axis=(1, 3))
                      for label in range(len(palette))], axis=2).astype(numpy.float32)
window = 5
padded = numpy.pad(counts.cumsum(axis=0).cumsum(axis=1),
                   [(window + 1, window), (window + 1, window), (0, 0)], mode="edge")
padded[:window + 1] = 0
padded[:, :window + 1] = 0
around = (padded[2 * window + 1:, 2 * window + 1:] - padded[:-2 * window - 1, 2 * window + 1:]
          - padded[2 * window + 1:, :-2 * window - 1] + padded[:-2 * window - 1, :-2 * window - 1])
around[:, :, neutral] *= 0.5
density = around.sum(axis=2) / ((2 * window + 1) ** 2 * oversample ** 2)
tint = numpy.where((density > 0.05)[:, :, None], 255 - 0.3 * (255 - palette[around.argmax(axis=2)]), 255)
image = numpy.where((counts.sum(axis=2) >= oversample ** 2 / 2)[:, :, None], palette[counts.argmax(axis=2)], tint)

# Macros and die outline
macro_boxes = []
for macro in sorted(macros, key=lambda instance: instance.getName()):
    left, right, top, bottom = (value // oversample for value in pixel_box(macro.getBBox()))
    image[top:bottom, left:right] = rgb(macro_fill)
    image[top:bottom, [left, right - 1]] = rgb(macro_edge)
    image[[top, bottom - 1], left:right] = rgb(macro_edge)
    macro_boxes.append((macro.getName().split(".")[0], left, right, top, bottom))
image[:, [0, -1]] = 0
image[[0, -1], :] = 0

canvas = numpy.full((picture_height + 2 * margin, picture_width + 2 * margin, 3), 255, dtype=numpy.uint8)
canvas[margin:margin + picture_height, margin:margin + picture_width] = numpy.round(image).astype(numpy.uint8)

# Legend, scale bar and bank names
legend_top = picture_height + 2 * margin
row_height = 22
columns = 4
column_width = picture_width // columns
draw = ["-font", "DejaVu-Sans", "-pointsize", "13", "-stroke", "none", "-gravity", "NorthWest"]
for position, (name, colour) in enumerate(units + [(neutral_label, neutral_colour)]):
    x = margin + (position % columns) * column_width
    y = legend_top + (position // columns) * row_height
    draw += ["-fill", colour, "-draw", f"rectangle {x},{y} {x + 16},{y + 14}",
             "-fill", "black", "-annotate", f"+{x + 24}+{y - 1}", name]

scale_microns = 200
bar_length = int(round(scale_microns * block.getDbUnitsPerMicron() * scale / oversample))
bar_x = margin + picture_width - bar_length
bar_y = legend_top + 2 * row_height
draw += ["-fill", "black", "-draw", f"rectangle {bar_x},{bar_y + 5} {bar_x + bar_length},{bar_y + 8}",
         "-annotate", f"+{bar_x - 70}+{bar_y - 1}", f"{scale_microns} \u00b5m"]

draw += ["-gravity", "Center", "-fill", "#303030"]
for name, left, right, top, bottom in macro_boxes:
    offset_x = margin + (left + right) // 2 - canvas.shape[1] // 2
    offset_y = margin + (top + bottom) // 2 - (legend_top + 3 * row_height) // 2
    draw += ["-annotate", f"{offset_x:+d}{offset_y:+d}", "SRAM bank " + name[-1]]

pixels = b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]) + canvas.tobytes()
comment = f"Generated by scripts/unit_picture.py from {database_path}"
frame = ["-background", "white", "-gravity", "NorthWest", "-extent", f"{canvas.shape[1]}x{legend_top + 3 * row_height}"]
label = ["-define", "png:exclude-chunks=date,time", "-set", "comment", comment]
subprocess.run(["convert", "ppm:-"] + frame + draw + label + [picture_path], input=pixels, check=True)

# Summary
counts = collections.Counter(drawn.tolist())
print(f"units.png: {canvas.shape[1]} px wide, {len(cells)} cells, {numpy.count_nonzero(seeded)} named by hierarchy, "
      f"{sweep + 1} sweeps, {unassigned} without a unit")
for index, (name, colour) in enumerate(units + [(neutral_label, neutral_colour)]):
    print(f"  {name:28s} {counts.get(index, 0):6d}")
