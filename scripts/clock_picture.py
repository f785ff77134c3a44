# Clock tree picture over the unit placement, run as: openroad -python clock_picture.py DB PNG RTL...
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

from placement_units import (Raster, cell_image, draw_macros, fail, label_cells, neutral_colour, neutral_label,
                             read_block, rgb, units)

database_path, picture_path = sys.argv[1:3]
source_paths = sys.argv[3:]

block = read_block(database_path)
buffer_master = re.compile(r"^sg13g2_(buf|inv)_\d+$")
gate_master = re.compile(r"^sg13g2_slgcp_\d+$")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Clock ports
ports = []
for name in ("clk", "ring_clk"):
    port = block.findBTerm(name)
    if port is not None and port.getNet() is not None:
        ports.append(port)
if not ports:
    fail(f"no clock port (clk or ring_clk) with a net in {database_path}")

# Tree cells level by level from each port
# A cell keeps the level at which it is first reached, so a loop or a
# reconverging branch cannot make the walk run on.
tree = {}
edges = []
register_level = {}
bank_level = {}
dummy_loads = collections.Counter()
other_loads = collections.Counter()
for port in ports:
    frontier = [(port.getNet(), centre(port.getBBox()), 0)]
    while frontier:
        reached = []
        for net, source, level in frontier:
            for term in net.getITerms():
                if term.isOutputSignal():
                    continue
                instance = term.getInst()
                master = instance.getMaster()
                pin = term.getMTerm().getName()
                if buffer_master.match(master.getName()) or (gate_master.match(master.getName()) and pin == "CLK"):
                    if instance.getName() in tree:
                        continue
                    kind = "gate" if gate_master.match(master.getName()) else "buffer"
                    point = centre(instance.getBBox())
                    tree[instance.getName()] = (point, level + 1, kind, master.getName(), port.getName())
                    edges.append((source, point))
                    outputs = [other for other in instance.getITerms() if other.isOutputSignal()]
                    if not outputs or outputs[0].getNet() is None:
                        dummy_loads[port.getName()] += 1
                    else:
                        reached.append((outputs[0].getNet(), point, level + 1))
                elif master.getType() == "BLOCK" and pin == "A_CLK":
                    point = centre(term.getBBox())
                    bank_level[instance.getName()] = (point, level, port.getName())
                    edges.append((source, point))
                elif master.getType() == "CORE" and master.isSequential() and term.getMTerm().getSigType() == "CLOCK":
                    register_level[(instance.getName(), pin)] = (centre(instance.getBBox()), level, port.getName())
                elif master.getType() != "CORE_ANTENNACELL":
                    other_loads[f"{master.getName()}/{pin}"] += 1
        frontier = reached
print(f"Clock tree of {database_path}")

# Every register clock pin must hang on a tree. Spare flops have their
# clock tied until a change uses them.
missing = []
register_count = 0
spare_count = 0
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() != "CORE" or not master.isSequential() or gate_master.match(master.getName()):
        continue
    if instance.getName().startswith("spare_"):
        spare_count += 1
        continue
    for term in instance.getITerms():
        if term.getMTerm().getSigType() != "CLOCK":
            continue
        register_count += 1
        if (instance.getName(), term.getMTerm().getName()) not in register_level:
            net = term.getNet()
            missing.append(f"{instance.getName()}/{term.getMTerm().getName()} on "
                           + (net.getName() if net is not None else "no net"))
print(f"{spare_count} spare flops left out")
if missing:
    fail(f"{len(missing)} of {register_count} register clock pins are not reached from "
         + " or ".join(port.getName() for port in ports) + ", for example:\n  " + "\n  ".join(missing[:5]))
banks = {instance.getName(): instance.findITerm("A_CLK") for instance in block.getInsts()
         if instance.getMaster().getType() == "BLOCK" and instance.findITerm("A_CLK") is not None}

# Level table
buffers = collections.Counter()
gates = collections.Counter()
registers = collections.Counter()
for point, level, kind, master, port in tree.values():
    if kind == "buffer":
        buffers[(port, level, master)] += 1
    else:
        gates[(port, level)] += 1
for point, level, port in register_level.values():
    registers[(port, level)] += 1


def by_master(counts):
    masters = collections.Counter()
    for key, count in counts.items():
        masters[key[-1]] += count
    return masters


def master_list(masters, short=False):
    return ", ".join(f"{master[7:] if short else master} {count}"
                     for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])))


for port in ports:
    name = port.getName()
    port_levels = sorted({key[1] for key in buffers if key[0] == name} | {key[1] for key in gates if key[0] == name}
                         | {key[1] for key in registers if key[0] == name})
    print(f"{name}")
    print(f"  {'level':>5s} {'gates':>5s} {'registers':>9s}  buffers")
    for level in port_levels:
        masters = {key: count for key, count in buffers.items() if key[:2] == (name, level)}
        print(f"  {level:5d} {gates[(name, level)]:5d} {registers[(name, level)]:9d}  "
              f"{master_list(by_master(masters)) or '-'}")
    reached_at = [level for point, level, owner in register_level.values() if owner == name]
    bank_at = [level for point, level, owner in bank_level.values() if owner == name]
    line = (f"  {len(reached_at)} registers reached at levels {min(reached_at, default=0)} to "
            f"{max(reached_at, default=0)}")
    if bank_at:
        line += f", {len(bank_at)} SRAM clock pins at levels {min(bank_at)} to {max(bank_at)}"
    if dummy_loads[name]:
        line += f", {dummy_loads[name]} dummy loads"
    print(line)
buffer_masters = by_master(buffers)
gate_count = sum(gates.values())
print(f"total: {sum(buffer_masters.values())} buffers ({master_list(buffer_masters)}), {gate_count} clock gates, "
      f"{register_count} registers, {len(bank_level)} of {len(banks)} SRAM clock pins reached")
for bank in sorted(banks):
    if bank not in bank_level:
        print(f"  {bank}/A_CLK is not reached from a clock port")
for load, count in sorted(other_loads.items()):
    print(f"  other load on a clock net: {load} {count}")

# Placement in pale, greyed unit colours
picture_width = 920
margin = 20
title_height = 46
raster = Raster(block, picture_width)
picture_height = raster.picture_height
placement = label_cells(block, source_paths, database_path)


def pale(colours):
    grey = colours @ numpy.array([0.299, 0.587, 0.114], dtype=numpy.float32)
    muted = grey[..., None] + 0.45 * (colours - grey[..., None])
    return 255 - 0.4 * (255 - muted)


image = pale(cell_image(placement, raster))
macro_boxes = draw_macros(placement, raster, image)
canvas_width = picture_width + 2 * margin
legend_top = title_height + picture_height + 14
row_height = 22
level_columns = 10
levels = sorted({level for point, level, kind, master, port in tree.values() if kind == "buffer"})
level_rows = (len(levels) + level_columns - 1) // level_columns
unit_columns = 5
unit_entries = units + [(neutral_label, neutral_colour)]
unit_rows = (len(unit_entries) + unit_columns - 1) // unit_columns
canvas_height = legend_top + (level_rows + 3 + unit_rows) * row_height + 8
canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
canvas[title_height:title_height + picture_height, margin:margin + picture_width] = \
    numpy.round(image).astype(numpy.uint8)

# Level colours
# Viridis at eleven points, from the root (dark) to the deepest level (light)
viridis = numpy.array([rgb(colour) for colour in ("#440154", "#482475", "#414487", "#355f8d", "#2a788e",
                                                  "#21918c", "#22a884", "#44bf70", "#7ad151", "#bddf26",
                                                  "#fde725")], dtype=float)


def hex_colour(values):
    return "#%02x%02x%02x" % tuple(int(round(value)) for value in values)


def level_colour(level):
    deepest = max(levels[-1], 2)
    position = (level - 1) / (deepest - 1) * (len(viridis) - 1)
    low = min(int(position), len(viridis) - 2)
    colour = viridis[low] + (position - low) * (viridis[low + 1] - viridis[low])
    return hex_colour(colour)


def at(point):
    x, y = raster.pixel_point(*point)
    return x + margin, y + title_height


# Tree drawing
# Registers are dots, each driver gets a straight line to every tree cell and
# SRAM clock pin that it drives, and buffers are drawn deepest first so that
# the trunk stays on top.
vector = [f"viewbox 0 0 {canvas_width} {canvas_height}", "stroke none", "fill #6a6a6a"]
for point, level, port in register_level.values():
    x, y = at(point)
    vector.append(f"point {x:.0f},{y:.0f}")
vector += ["fill none", "stroke #707070", "stroke-width 1"]
for source, load in edges:
    vector.append("line %.1f,%.1f %.1f,%.1f" % (*at(source), *at(load)))
vector += ["stroke #202020", "stroke-width 1"]
for point, level, kind, master, port in sorted(tree.values(), key=lambda cell: -cell[1]):
    x, y = at(point)
    if kind == "buffer":
        vector += [f"fill {level_colour(level)}",
                   f"rectangle {x - 2.5:.1f},{y - 2.5:.1f} {x + 2.5:.1f},{y + 2.5:.1f}"]
vector += ["fill white", "stroke black", "stroke-width 1"]
for point, level, kind, master, port in tree.values():
    x, y = at(point)
    if kind == "gate":
        vector.append(f"polygon {x:.1f},{y - 5:.1f} {x + 4:.1f},{y:.1f} {x:.1f},{y + 5:.1f} {x - 4:.1f},{y:.1f}")
vector += ["stroke #d62728", "stroke-width 1.5"]
for bank, term in sorted(banks.items()):
    x, y = at(centre(term.getBBox()))
    vector += [f"fill {'#d62728' if bank in bank_level else 'white'}", f"circle {x:.1f},{y:.1f} {x + 4:.1f},{y:.1f}"]

# Ports, with one label for ports that sit together
port_labels = []
for port in ports:
    x, y = at(centre(port.getBBox()))
    vector += ["fill black", "stroke none",
               f"polygon {x - 6:.1f},{y - 9:.1f} {x + 6:.1f},{y - 9:.1f} {x:.1f},{y + 1:.1f}"]
    for entry in port_labels:
        if abs(entry[1] - x) < 60 and abs(entry[2] - y) < 20:
            entry[0].append(port.getName())
            break
    else:
        port_labels.append([[port.getName()], x, y])

# Legend: buffer levels
draw = ["-font", "DejaVu-Sans", "-pointsize", "12", "-stroke", "none", "-gravity", "NorthWest"]
buffers_at = collections.Counter()
for (port, level, master), count in buffers.items():
    buffers_at[level] += count
column_width = picture_width // level_columns
y = legend_top
draw += ["-fill", "black", "-annotate", f"+{margin}+{y}", "Clock buffers by level from the port (root = 1), "
         "with the count at each level"]
for position, level in enumerate(levels):
    x = margin + (position % level_columns) * column_width
    y = legend_top + (1 + position // level_columns) * row_height
    vector += ["stroke #202020", "stroke-width 0.7", f"fill {level_colour(level)}",
               f"rectangle {x},{y + 1} {x + 12},{y + 13}"]
    draw += ["-fill", "black", "-annotate", f"+{x + 18}+{y}", f"{level}: {buffers_at[level]}"]

# Legend: markers
y = legend_top + (1 + level_rows) * row_height
x = margin
vector += ["fill white", "stroke black", "stroke-width 1",
           f"polygon {x + 6},{y + 1} {x + 11},{y + 7} {x + 6},{y + 13} {x + 1},{y + 7}"]
draw += ["-annotate", f"+{x + 18}+{y}", f"clock gate ({gate_count})"]
x += 140
vector += ["fill black", "stroke none", f"rectangle {x + 5},{y + 6} {x + 6},{y + 7}"]
draw += ["-annotate", f"+{x + 18}+{y}", f"register ({register_count})"]
x += 130
vector += ["fill #d62728", "stroke #d62728", "stroke-width 1.5", f"circle {x + 6},{y + 7} {x + 10},{y + 7}"]
draw += ["-annotate", f"+{x + 18}+{y}", f"SRAM clock pin, open if not reached ({len(bank_level)} of {len(banks)})"]
x += 330
vector += ["fill black", "stroke none", f"polygon {x},{y + 2} {x + 12},{y + 2} {x + 6},{y + 12}"]
draw += ["-annotate", f"+{x + 18}+{y}", "clock port"]
x += 110
vector += ["fill none", "stroke #303030", "stroke-width 0.8", f"line {x},{y + 7} {x + 14},{y + 7}"]
draw += ["-annotate", f"+{x + 20}+{y}", "driver to load"]

# Legend: units
column_width = picture_width // unit_columns
for position, (name, colour) in enumerate(unit_entries):
    x = margin + (position % unit_columns) * column_width
    y = legend_top + (2 + level_rows + position // unit_columns) * row_height
    shade = hex_colour(pale(numpy.array(rgb(colour), dtype=numpy.float32)))
    vector += ["stroke #909090", "stroke-width 0.7", f"fill {shade}", f"rectangle {x},{y + 1} {x + 12},{y + 13}"]
    draw += ["-fill", "black", "-annotate", f"+{x + 18}+{y}", name]

# Scale bar, bank names and title
scale_microns = 200
bar_length = int(round(scale_microns * raster.pixels_per_micron()))
bar_x = margin + picture_width - bar_length
bar_y = legend_top + (2 + level_rows + unit_rows) * row_height
vector += ["fill black", "stroke none", f"rectangle {bar_x},{bar_y + 5} {bar_x + bar_length},{bar_y + 8}"]
draw += ["-annotate", f"+{bar_x - 60}+{bar_y - 1}", f"{scale_microns} \u00b5m"]
title = (f"{database_path}: {sum(buffer_masters.values())} clock buffers "
         f"({master_list(buffer_masters, short=True)}), {gate_count} clock gates, {register_count} registers")
draw += ["-pointsize", "13", "-annotate", f"+{margin}+6", title]
for names, x, y in port_labels:
    draw += ["-pointsize", "12", "-annotate", f"+{x + 9:.0f}+{y - 22:.0f}", ", ".join(names)]
draw += ["-gravity", "Center", "-fill", "#303030"]
for name, left, right, top, bottom in macro_boxes:
    offset_x = margin + (left + right) // 2 - canvas_width // 2
    offset_y = title_height + (top + bottom) // 2 - canvas_height // 2
    draw += ["-annotate", f"{offset_x:+d}{offset_y:+d}", "SRAM bank " + name[-1]]

pixels = b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]) + canvas.tobytes()
comment = f"Generated by scripts/clock_picture.py from {database_path}"
label = ["-define", "png:exclude-chunks=date,time", "-set", "comment", comment]
# Everything is drawn without antialiasing, so the picture holds a few dozen
# colours and its 64-colour copy keeps every level colour apart.
with tempfile.TemporaryDirectory() as folder:
    vector_path = os.path.join(folder, "tree.mvg")
    with open(vector_path, "w") as stream:
        stream.write("\n".join(vector) + "\n")
    subprocess.run(["convert", "ppm:-", "+antialias", "(", "-background", "none", f"mvg:{vector_path}", ")",
                    "-composite"] + draw + label + [picture_path], input=pixels, check=True)
print(f"{picture_path}: {canvas.shape[1]} x {canvas.shape[0]} px, {len(edges)} driver-to-load lines")
