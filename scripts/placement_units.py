# Placed cells of hatysa_eq by unit, shared by the placement pictures
import collections
import os
import re
import sys
import types

import numpy
import odb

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
    ("spare cells", "#202020"),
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


def rgb(colour):
    return [int(colour[position:position + 2], 16) for position in (1, 3, 5)]


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced parentheses")


def fail(message):
    # The Python shell of OpenROAD prints a traceback for SystemExit, so the
    # message goes out plainly and the process ends here.
    sys.stdout.flush()
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


def read_block(database_path):
    if not os.path.isfile(database_path):
        fail(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    return database.getChip().getBlock()


def label_cells(block, source_paths, database_path):
    """Unit of every placed standard cell, from hierarchy names and the netlist around them."""

    # Output ports of every module
    module_text = {}
    outputs = {}
    for path in source_paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)", text):
            module_text[match.group(1)] = text
            outputs[match.group(1)] = set(re.findall(r"^\s*output\b[^;\n]*?(\w+)\s*,?\s*$", text, re.MULTILINE))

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
        if name.startswith("spare_"):
            label = unit_index["spare cells"]
        elif kind != "CORE" or added_cell.search(name):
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
        fail(f"no placed cells in {database_path}")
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
        fail("no cells found for " + ", ".join(missing))
    return types.SimpleNamespace(block=block, cells=cells, macros=macros, drawn=drawn,
                                 seeded=int(numpy.count_nonzero(seeded)), sweeps=sweep + 1, unassigned=unassigned)


class Raster:
    """Die area mapped onto a picture of a given width, sampled at four points per pixel."""

    def __init__(self, block, picture_width):
        self.die = block.getDieArea()
        self.picture_width = picture_width
        self.oversample = 4
        self.scale = picture_width * self.oversample / self.die.dx()
        self.picture_height = int(round(self.die.dy() * self.scale / self.oversample))
        self.microns = block.getDbUnitsPerMicron()

    def pixel_box(self, box):
        left = int((box.xMin() - self.die.xMin()) * self.scale)
        right = max(left + 1, int((box.xMax() - self.die.xMin()) * self.scale))
        top = int((self.die.yMax() - box.yMax()) * self.scale)
        bottom = max(top + 1, int((self.die.yMax() - box.yMin()) * self.scale))
        return left, right, top, bottom

    def pixel_point(self, x, y):
        return ((x - self.die.xMin()) * self.scale / self.oversample,
                (self.die.yMax() - y) * self.scale / self.oversample)

    def pixels_per_micron(self):
        return self.microns * self.scale / self.oversample


def cell_image(placement, raster):
    """RGB image of the cells in their unit colours, over a pale tint of each unit's extent."""
    width = raster.picture_width
    height = raster.picture_height
    oversample = raster.oversample
    samples = numpy.full((height * oversample, width * oversample), len(units) + 1, dtype=numpy.uint8)
    for instance, label in zip(placement.cells, placement.drawn):
        left, right, top, bottom = raster.pixel_box(instance.getBBox())
        samples[top:bottom, left:right] = label

    # Cells over a pale tint of the unit that fills their neighbourhood
    # Whitespace at this scale breaks every unit into speckle, so the tint shows
    # the extent of each unit. A pixel takes the most common label among its samples.
    palette = numpy.array([rgb(colour) for name, colour in units] + [rgb(neutral_colour)], dtype=numpy.float32)
    counts = numpy.stack([(samples == label).reshape(height, oversample, width, oversample).sum(axis=(1, 3))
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
    return numpy.where((counts.sum(axis=2) >= oversample ** 2 / 2)[:, :, None], palette[counts.argmax(axis=2)], tint)


def draw_macros(placement, raster, image):
    """Macros as grey boxes and the die outline, drawn into the image; returns name and pixel box of each macro."""
    oversample = raster.oversample
    macro_boxes = []
    for macro in sorted(placement.macros, key=lambda instance: instance.getName()):
        left, right, top, bottom = (value // oversample for value in raster.pixel_box(macro.getBBox()))
        image[top:bottom, left:right] = rgb(macro_fill)
        image[top:bottom, [left, right - 1]] = rgb(macro_edge)
        image[[top, bottom - 1], left:right] = rgb(macro_edge)
        macro_boxes.append((macro.getName().split(".")[0], left, right, top, bottom))
    image[:, [0, -1]] = 0
    image[[0, -1], :] = 0
    return macro_boxes
