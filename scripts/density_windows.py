#!/usr/bin/env python3
# Worst-window density of the kit's window density rules on a GDS

import argparse
import json
import os
import re
import sys

import klayout.db as db

# Python ends with 1 on an exception, so a failed rule has its own status.
ERROR = 2
FAIL = 3

# KLayout's with_density counts a window as in range within 1e-10.
TOLERANCE = 1e-10

# Statements of the deck's with_density_backup that the window grid below
# follows. A deck whose window function no longer holds each of them is refused,
# since the grid would then be a guess.
GRID_STATEMENTS = [
    "base_origin_x = bbox.left + (bbox.width >= tile_width ? (tile_width - tile_step_x) / 2 : 0)",
    "base_origin_y = bbox.bottom + (bbox.height >= tile_height ? (tile_height - tile_step_y) / 2 : 0)",
    "tile_count_x = [1 + ((bbox.width - tile_width) / tile_step_x).floor, 1].max",
    "tile_count_y = [1 + ((bbox.height - tile_height) / tile_step_y).floor, 1].max",
    "result = merged_layer.with_density(range, tile_size_arg, tile_step_arg, base_tile_origin, base_tile_count, tile_boundary_arg)",
    "need_top_row = bbox.height > tile_height + (tile_count_y - 1) * tile_step_y",
    "need_right_column = bbox.width > tile_width + (tile_count_x - 1) * tile_step_x",
    "top_origin_y = base_origin_y + [bbox.height - tile_height, 0].max",
    "right_origin_x = base_origin_x + [bbox.width - tile_width, 0].max",
    "if need_top_row",
    "top_tile_origin = DRC::DRCTileOrigin::new(base_origin_x, top_origin_y)",
    "top_tile_count = DRC::DRCTileCount::new([2, tile_count_x].max, 1)",
    "if need_right_column",
    "right_tile_origin = DRC::DRCTileOrigin::new(right_origin_x, base_origin_y)",
    "right_tile_count = DRC::DRCTileCount::new(1, [2, tile_count_y].max)",
    "if (need_top_row && bbox.width > tile_width) || (need_right_column && bbox.height > tile_height)",
    "corner_tile_origin = DRC::DRCTileOrigin::new(right_origin_x, top_origin_y)",
    "corner_tile_count = DRC::DRCTileCount::new(1, 2)",
    "result.raw.select_inside(boundary_layer)",
]

# Chip area as the deck takes it: prBoundary, else EdgeSeal.boundary, else
# the layout extent
CHIP_STATEMENTS = [
    "if prboundary_count > 0",
    "chip_for_density = prboundary_drw",
    "if edgeseal_count > 0",
    "chip_for_density = edgeseal_bound",
    "chip_for_density = CHIP",
    "CHIP = extent.sized(0.0)",
    "chip_bbox = chip_for_density.bbox",
    "density_tile_boundary = tile_boundary(chip_for_density)",
]


class DeckError(Exception):
    pass


def fail(message):
    print(f"DENSITY ERROR: {message}", file=sys.stderr)
    sys.exit(ERROR)


# Deck text

def strip_comment(line):
    quote = None
    depth = 0
    escaped = False
    for position, char in enumerate(line):
        if quote:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char == quote and depth == 0:
                quote = None
            elif line.startswith("#{", position) and quote == '"':
                depth += 1
            elif char == "}" and depth:
                depth -= 1
        elif char in "'\"":
            quote = char
        elif char == "#":
            return line[:position]
    return line


def split_arguments(text):
    parts = []
    current = ""
    depth = 0
    quote = None
    for char in text:
        if quote:
            if char == quote:
                quote = None
        elif char in "'\"":
            quote = char
        elif char in "([":
            depth += 1
        elif char in ")]":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        current += char
    parts.append(current.strip())
    return parts


def paren_balance(text):
    text = re.sub(r"'[^']*'|\"(?:[^\"\\]|\\.)*\"", "", text)
    return text.count("(") + text.count("[") - text.count(")") - text.count("]")


def statements(code):
    """Statements with their line numbers, continuation lines joined."""
    result = []
    pending = None
    for number, line in enumerate(code.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if pending:
            pending[0] += " " + line
            if paren_balance(pending[0]) <= 0:
                result.append(tuple(pending))
                pending = None
        elif paren_balance(line) > 0 or line.endswith(("=", "||", "&&", ",")):
            pending = [line, number]
        else:
            result.append((line, number))
    if pending:
        raise DeckError(f"unbalanced statement at line {pending[1]}")
    return result


def normal(text):
    return re.sub(r"\s+", " ", re.sub(r"\(\s+", "(", re.sub(r"\s+\)", ")", text))).strip()


OPENERS = re.compile(r"^(if|unless|class|def|module|begin|case|while|until)\b|(\bdo\b(\s*\|[^|]*\|)?$)|(=\s*(if|unless|case)\b)")


def blocks(items):
    """Nests the statements by their openers and ends."""
    root = {"line": 0, "body": []}
    stack = [root]
    for text, number in items:
        if text == "end" or text.startswith("end."):
            if len(stack) == 1:
                raise DeckError(f"unmatched end at line {number}")
            stack.pop()
            continue
        node = {"text": text, "line": number, "body": None}
        stack[-1]["body"].append(node)
        if OPENERS.search(text) and not re.search(r"\bend$", text):
            node["body"] = []
            stack.append(node)
    if len(stack) != 1:
        raise DeckError(f"block opened at line {stack[-1]['line']} is not closed")
    return root["body"]


class Deck:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.code = "\n".join(strip_comment(line).rstrip() for line in self.text.splitlines())
        self.tree = blocks(statements(self.code))
        self.sources = {}
        self.layers = {}
        self.rules = []
        self.rule_values = self.read_rule_values()
        self.check_grid_function()
        self.check_chip()
        self.walk(self.tree, {}, conditional=False)
        if not self.rules:
            raise DeckError("no window rule (with_density_backup) found")
        outside = self.code.replace(self.grid_function, "")
        if re.search(r"\b(with|without)_density\(", outside):
            raise DeckError("a window rule outside with_density_backup")
        calls = len(re.findall(r"\.with_density_backup\(", self.code))
        sites = {rule["site"] for rule in self.rules}
        if calls != len(sites):
            raise DeckError(f"{calls} with_density_backup calls in the deck, {len(sites)} understood")
        for rule in self.rules:
            if not rule.get("name"):
                raise DeckError(f"window rule at line {rule['site']} has no report name")

    def read_rule_values(self):
        folder = os.path.dirname(os.path.abspath(self.path))
        default = re.search(r"\$drc_json_default\s*\|\|\s*File\.expand_path\(File\.join\(script_dir,\s*'([^']+)'\)\)", self.code)
        tech = re.search(r"\$drc_json\s*\|\|\s*File\.expand_path\(File\.join\(script_dir,\s*'([^']+)'\)\)", self.code)
        if not default or not tech or "default_rules.merge(tech_rules)" not in self.code:
            raise DeckError("can't find how the deck loads its rule values")
        values = {}
        self.value_files = []
        for name in (default.group(1), tech.group(1)):
            path = os.path.normpath(os.path.join(folder, name))
            try:
                with open(path) as handle:
                    values.update(json.load(handle)["drc_rules"])
            except (OSError, KeyError, ValueError) as error:
                raise DeckError(f"can't read rule values from {path}: {error}")
            self.value_files.append(path)
        return values

    def grid_function_text(self):
        match = re.search(r"^(\s*)def with_density_backup\(.*?^\1end$", self.code, re.M | re.S)
        if not match:
            raise DeckError("with_density_backup is not defined in the deck")
        self.grid_function = match.group(0)
        return normal(self.grid_function)

    def check_grid_function(self):
        grid_function = self.grid_function_text()
        missing = [statement for statement in GRID_STATEMENTS if normal(statement) not in grid_function]
        if missing:
            raise DeckError("the deck lays out its windows differently: " + "; ".join(missing))
        if re.search(r"padding_|with_density\(range, (?!tile_size_arg)", grid_function):
            raise DeckError("with_density_backup passes options that this script does not follow")

    def check_chip(self):
        flat = normal(self.code)
        missing = [statement for statement in CHIP_STATEMENTS if normal(statement) not in flat]
        if missing:
            raise DeckError("the deck takes its chip area differently: " + "; ".join(missing))

    # Expressions

    def value(self, expression, scope):
        expression = expression.strip()
        if re.fullmatch(r"-?\d+(\.\d+)?", expression):
            return float(expression)
        match = re.fullmatch(r"drc_rules\['(\w+)'\]\.to_f", expression)
        if match:
            key = match.group(1)
            if key not in self.rule_values:
                raise DeckError(f"rule value {key} is in none of {self.value_files}")
            return float(self.rule_values[key])
        match = re.fullmatch(r"(\w+)\.um", expression)
        if match:
            return self.value(match.group(1), scope)
        match = re.fullmatch(r"(.+?)\s*([*+])\s*(.+)", expression)
        if match:
            left = self.value(match.group(1), scope)
            right = self.value(match.group(3), scope)
            return left * right if match.group(2) == "*" else left + right
        match = re.fullmatch(r"(tile_size|tile_step)\((\w+)\)", expression)
        if match:
            size = self.value(match.group(2), scope)
            return (match.group(1), size, size)
        match = re.fullmatch(r"(tile_size|tile_step)\((\w+),\s*(\w+)\)", expression)
        if match:
            return (match.group(1), self.value(match.group(2), scope), self.value(match.group(3), scope))
        match = re.fullmatch(r"\[([\w\s,]+)\]", expression)
        if match:
            return [name.strip() for name in match.group(1).split(",")]
        if re.fullmatch(r"\w+", expression):
            if expression not in scope:
                raise DeckError(f"{expression} is not set where it is used")
            found = scope[expression]
            if isinstance(found, Exception):
                raise found
            return found
        raise DeckError(f"can't evaluate '{expression}'")

    def layer(self, name, scope):
        if name in scope and isinstance(scope[name], str):
            name = scope[name]
        if name not in self.layers:
            raise DeckError(f"layer {name} is not derived from the deck's sources")
        return name

    def text_value(self, literal, scope):
        if re.fullmatch(r"'[^']*'", literal):
            return literal[1:-1]
        if not re.fullmatch(r'"[^"]*"', literal):
            raise DeckError(f"can't read the name {literal}")
        def interpolate(match):
            found = self.value(match.group(1), scope)
            return str(int(found)) if isinstance(found, float) and found.is_integer() else str(found)
        return re.sub(r"#\{(\w+)\}", interpolate, literal[1:-1])

    # Statements

    def walk(self, nodes, scope, conditional):
        for node in nodes:
            text = node["text"]
            if text.startswith(("def ", "class ", "module ")):
                continue
            loop = re.fullmatch(r"(\w+)\.each_with_index do \|(\w+),\s*(\w+)\|", text)
            if loop:
                elements = self.value(loop.group(1), scope)
                if not isinstance(elements, list):
                    raise DeckError(f"line {node['line']}: {loop.group(1)} is not a list")
                for index, element in enumerate(elements):
                    inner = dict(scope)
                    inner[loop.group(2)] = element
                    inner[loop.group(3)] = float(index)
                    self.walk(node["body"], inner, conditional)
                    scope.update({key: inner[key] for key in inner if key in scope})
                continue
            if node["body"] is not None:
                self.walk(node["body"], scope, True)
                continue
            self.statement(node, scope, conditional)

    def statement(self, node, scope, conditional):
        text = node["text"]
        source = re.fullmatch(r"(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", text)
        if source:
            self.sources[source.group(1)] = (int(source.group(2)), int(source.group(3)))
            return
        derived = re.fullmatch(r"(\w+)\s*=\s*(\w+)((?:\.(?:join|not)\(\w+\))+)", text)
        if derived and derived.group(2) in self.sources:
            steps = [("join", derived.group(2))]
            steps += re.findall(r"\.(join|not)\((\w+)\)", derived.group(3))
            for _, name in steps:
                if name not in self.sources:
                    raise DeckError(f"line {node['line']}: {name} is not read from the layout")
            self.layers[derived.group(1)] = [(operation, self.sources[name]) for operation, name in steps]
            return
        window = re.fullmatch(r"(\w+)\s*=\s*(\w+)\.with_density_backup\((.*)\)", text)
        if window:
            if conditional:
                raise DeckError(f"line {node['line']}: window rule under a condition")
            arguments = split_arguments(window.group(3))
            if len(arguments) != 5:
                raise DeckError(f"line {node['line']}: with_density_backup takes 5 arguments here")
            span = re.fullmatch(r"(.+?)\.\.(.+)", arguments[0])
            if not span:
                raise DeckError(f"line {node['line']}: can't read the range {arguments[0]}")
            low, high = self.value(span.group(1), scope), self.value(span.group(2), scope)
            if low == 0.0 and 0.0 < high < 1.0:
                kind, limit = "min", high
            elif high == 1.0 and 0.0 < low < 1.0:
                kind, limit = "max", low
            else:
                raise DeckError(f"line {node['line']}: range {low}..{high} is neither a minimum nor a maximum")
            size = self.value(arguments[1], scope)
            step = self.value(arguments[2], scope)
            if size[0] != "tile_size" or step[0] != "tile_step":
                raise DeckError(f"line {node['line']}: window size and step are not tile_size and tile_step")
            if arguments[3] != "density_tile_boundary" or arguments[4] != "chip_bbox":
                raise DeckError(f"line {node['line']}: windows are not bounded by the chip area")
            rule = {"site": node["line"], "layer": self.layer(window.group(2), scope), "kind": kind,
                    "limit": limit, "size": size[1:], "step": step[1:]}
            self.rules.append(rule)
            scope[window.group(1)] = rule
            return
        report = re.fullmatch(r"output_local_density_violations\((.*)\)", text)
        if report:
            arguments = split_arguments(report.group(1))
            rule = scope.get(arguments[4])
            if not isinstance(rule, dict) or rule.get("name"):
                raise DeckError(f"line {node['line']}: report of {arguments[4]} matches no window rule")
            rule["name"] = self.text_value(arguments[2], scope)
            return
        assignment = re.fullmatch(r"(\w+)\s*=\s*(.+)", text)
        if assignment:
            try:
                scope[assignment.group(1)] = self.value(assignment.group(2), scope)
            except DeckError as error:
                scope[assignment.group(1)] = error


# Layout

def region(layout, top, steps):
    result = db.Region()
    for operation, (layer, datatype) in steps:
        index = layout.find_layer(layer, datatype)
        shapes = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if operation == "join":
            result += shapes
        else:
            result -= shapes
    return result.merged()


def chip_box(layout, top, deck):
    for name in ("prboundary_drw", "edgeseal_bound"):
        if name not in deck.sources:
            raise DeckError(f"{name} is not read from the layout")
        index = layout.find_layer(*deck.sources[name])
        if index is not None and not top.begin_shapes_rec(index).at_end():
            return db.Region(top.begin_shapes_rec(index)).bbox(), name
    return top.bbox(), "extent"


def windows(chip, dbu, size, step):
    """Window boxes in database units, as the deck's with_density_backup lays them."""
    left, bottom = chip.left * dbu, chip.bottom * dbu
    width, height = chip.width() * dbu, chip.height() * dbu
    tile_width, tile_height = size
    step_x, step_y = step
    border_x = 0.5 * (tile_width - step_x)
    border_y = 0.5 * (tile_height - step_y)

    base_x = left + ((tile_width - step_x) / 2 if width >= tile_width else 0)
    base_y = bottom + ((tile_height - step_y) / 2 if height >= tile_height else 0)
    count_x = max(1 + int((width - tile_width) // step_x), 1)
    count_y = max(1 + int((height - tile_height) // step_y), 1)
    fields = [(base_x, base_y, count_x, count_y)]

    need_top = height > tile_height + (count_y - 1) * step_y
    need_right = width > tile_width + (count_x - 1) * step_x
    top_y = base_y + max(height - tile_height, 0)
    right_x = base_x + max(width - tile_width, 0)
    if need_top:
        fields.append((base_x, top_y, max(2, count_x), 1))
    if need_right:
        fields.append((right_x, base_y, 1, max(2, count_y)))
    if (need_top and width > tile_width) or (need_right and height > tile_height):
        fields.append((right_x, top_y, 1, 2))

    boxes = []
    for origin_x, origin_y, columns, rows in fields:
        for column in range(columns):
            for row in range(rows):
                x = origin_x + column * step_x
                y = origin_y + row * step_y
                box = db.Box(round((x - border_x) / dbu), round((y - border_y) / dbu),
                             round((x + step_x + border_x) / dbu), round((y + step_y + border_y) / dbu))
                if chip.contains(box.p1) and chip.contains(box.p2) and box not in boxes:
                    boxes.append(box)
    return boxes


def flagged(rule, density):
    if rule["kind"] == "min":
        return density < rule["limit"] + TOLERANCE
    return density > rule["limit"] - TOLERANCE


def box_text(box, dbu):
    return f"{box.left * dbu:g},{box.bottom * dbu:g} {box.right * dbu:g},{box.top * dbu:g}"


def main():
    parser = argparse.ArgumentParser(description="Window density margins against the kit's density deck")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"))
    parser.add_argument("--summary", required=True, help="rule, limit, lowest, highest, margin and result per line")
    parser.add_argument("--windows", help="every window with its density, per rule")
    arguments = parser.parse_args()

    try:
        deck = Deck(arguments.deck)
    except (OSError, DeckError) as error:
        fail(f"{arguments.deck}: {error}")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"can't read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, give one with --top")
        top = tops[0]
    dbu = layout.dbu

    try:
        chip, chip_source = chip_box(layout, top, deck)
    except DeckError as error:
        fail(str(error))
    if chip.empty():
        fail(f"{arguments.gds}: {top.name} is empty")

    # Window densities
    results = []
    cache = {}
    for rule in deck.rules:
        if rule["layer"] not in cache:
            cache[rule["layer"]] = region(layout, top, deck.layers[rule["layer"]])
        material = cache[rule["layer"]]
        boxes = windows(chip, dbu, rule["size"], rule["step"])
        if not boxes:
            fail(f"{rule['name']}: no {rule['size'][0]:g} um window fits in the chip area {chip}")
        densities = [(material.area(box) / box.area(), box) for box in boxes]
        low = min(densities, key=lambda entry: entry[0])
        high = max(densities, key=lambda entry: entry[0])
        worst = low[0] if rule["kind"] == "min" else high[0]
        margin = 100.0 * (worst - rule["limit"] if rule["kind"] == "min" else rule["limit"] - worst)
        failing = [entry for entry in densities if flagged(rule, entry[0])]
        results.append({"rule": rule, "low": low, "high": high, "margin": margin,
                        "failing": failing, "densities": densities})

    # Report
    print(f"{arguments.gds} ({top.name}), chip area from {chip_source} {box_text(chip, dbu)} um")
    print(f"deck {arguments.deck}, values from {', '.join(deck.value_files)}")
    print()
    header = f"{'rule':<9} {'layer':<7} {'limit (%)':<10} {'lowest':>7}  {'window (um)':<24} " \
             f"{'highest':>7}  {'window (um)':<24} {'margin':>7}  {'windows':>7}  result"
    print(header)
    print("-" * len(header))
    lines = ["# rule kind limit_pct min_pct max_pct margin_pts result"]
    for result in results:
        rule = result["rule"]
        limit = f"{rule['kind']} {100 * rule['limit']:.2f}"
        verdict = "FAIL" if result["failing"] else "pass"
        print(f"{rule['name']:<9} {rule['layer'].capitalize():<7} {limit:<10} {100 * result['low'][0]:7.2f}  "
              f"{box_text(result['low'][1], dbu):<24} {100 * result['high'][0]:7.2f}  "
              f"{box_text(result['high'][1], dbu):<24} {result['margin']:7.2f}  {len(result['densities']):7d}  {verdict}")
        lines.append(f"{rule['name']} {rule['kind']} {100 * rule['limit']:.2f} {100 * result['low'][0]:.3f} "
                     f"{100 * result['high'][0]:.3f} {result['margin']:.3f} {verdict.lower()}")
    print()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.windows:
        with open(arguments.windows, "w") as handle:
            handle.write("# rule left bottom right top density_pct flagged\n")
            for result in results:
                for density, box in result["densities"]:
                    handle.write(f"{result['rule']['name']} {box_text(box, dbu).replace(',', ' ')} "
                                 f"{100 * density:.4f} {'yes' if flagged(result['rule'], density) else 'no'}\n")

    failed = [result for result in results if result["failing"]]
    for result in failed:
        rule = result["rule"]
        for density, box in result["failing"]:
            print(f"DENSITY FAIL: {rule['name']} window {box_text(box, dbu)} at {100 * density:.2f}% "
                  f"against {rule['kind']} {100 * rule['limit']:.2f}%")
    if failed:
        print(f"DENSITY FAIL: {len(failed)} of {len(results)} window rules")
        return FAIL
    print(f"DENSITY PASS: {len(results)} window rules, thinnest margin "
          f"{min(result['margin'] for result in results):.2f} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
