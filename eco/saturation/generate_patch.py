#!/usr/bin/env python3
"""Write the saturation ECO's patch from the base's netlist and placement.

Each lane's product test is written in Verilog over nets that the base
already has (the clamp selects, rounding bits and the other terms found by
make eco-net-match, the product and shift registers, the stage enables),
mapped by Yosys and ABC onto the two-input kinds that the spare clusters
hold, and placed gate by gate on the nearest free spare of a kind that can
serve. The tap test sits on the tap update's overflow nets, which arrive
late in their cycle, so it is built by hand in two levels and registered
in a flop beside the update on a free-running clock. The sticky flag in
control, the two status bits of the crossing and the ring node's load of
bit 9 are written by hand. Every new register takes a spare flop, a clock
of its own domain with room, a reset and a scan enable net with room, and a
place in a scan chain next to it.
"""
import argparse
import collections
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift  # noqa: E402

FANOUT_LIMIT = 8
LANES = {0: "u_lane_0.", 1: "gen_lane_1.u_lane_1."}

# Base nets of each lane's terms, by driver and pin, with their polarity.
# The driver names come from make eco-net-match on run 25's database.
TERMS = {
    0: {
        "pc_i": ("_26807_/Y", True), "nc_i": ("_26690_/Y", False), "rnd_i": ("_41448_/Y", True),
        "big_i": ("_26806_/Y", False), "low_i": ("_26798_/Y", False), "t15_i": ("_26683_/X", False),
        "pc_q": ("_41425_/Y", False), "nc_q": ("_26899_/Y", False), "rnd_q": ("_41430_/Y", True),
        "big_q": ("_27005_/Y", True), "low_q": ("_26998_/Y", True), "t15_q": ("_26884_/Y", False),
        "tpos_i": ("_27196_/Y", False), "tneg_i": ("_27192_/Y", True), "tov_q": ("_27435_/Y", True),
        "e7": ("_41469_/Y", False), "e9": ("_41383_/Y", False),
    },
    1: {
        "pc_i": ("_28327_/Y", False), "nc_i": ("_28337_/Y", True), "rnd_i": ("_41502_/Y", True),
        "big_i": ("_28326_/Y", True), "low_i": ("_28317_/Y", True), "t15_i": ("_28318_/X", False),
        "pc_q": ("_28529_/X", True), "nc_q": ("_28427_/Y", False), "rnd_q": ("_41373_/Y", False),
        "big_q": ("_28528_/Y", True), "low_q": ("_28520_/Y", True), "t15_q": ("_28416_/Y", False),
        "tpos_i": ("_27731_/Y", False), "tneg_i": ("_27733_/Y", True), "tov_q": ("_27987_/X", False),
        "e7": ("_41347_/Y", False), "e9": ("_41341_/Y", False), "uns": ("_27736_/Y", False),
    },
}

# Spare kinds that can serve each mapped cell, first choice first, with the
# spare's pins for the cell's inputs and output. An input left out stays on
# its tie-low cell: a mux2 with A0 low is an AND2, an xnor2 with B low is an
# inverter and an xor2 with B low is a buffer.
SERVES = {
    "nand2": [("nand2", ("A", "B"), "Y")],
    "nor2": [("nor2", ("A", "B"), "Y")],
    "and2": [("and2", ("A", "B"), "X"), ("mux2", ("S", "A1"), "X")],
    "or2": [("or2", ("A", "B"), "X")],
    "inv": [("inv", ("A",), "Y"), ("xnor2", ("A",), "Y")],
    "buf": [("xor2", ("A",), "X"), ("buffer", ("A",), "X")],
    "aoi21": [("aoi21", ("A1", "A2", "B1"), "Y")],
    "oai21": [("oai21", ("A1", "A2", "B1"), "Y")],
}
MAPPED = {"sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_and2_1": "and2", "sg13g2_or2_1": "or2",
          "sg13g2_inv_1": "inv", "sg13g2_buf_1": "buf"}
ALLOWED = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_inv_1", "sg13g2_buf_1"]


# Clocks of the tap flops, from make eco-clock-budget on run 25 (run 30):
# each lane's flop takes the leaf of a free-running register, tap_valid's in
# lane 0, 74 um from the overflow nets, and write_enable's in lane 1, 314 um
# away, whose wire the flop's clock pin then extends. A spare clock gate on
# the trunk served lane 1 as well, but sign-off counts it as a cell added to
# the clock tree (run 30).
TAP_CLOCKS = {0: ("leaf", "u_lane_0.tap_valid"), 1: ("leaf", "gen_lane_1.u_lane_1.write_enable")}


def tcl_name(name):
    """An instance or pin name as Tcl gives it to the database, brackets escaped."""
    if re.search(r"[\[\]$]", name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"
    return name


class Design:
    def __init__(self, netlist, places):
        self.instances = {}
        text = open(netlist).read()
        statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
        for master, name, body in statement.findall(text):
            pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
            self.instances[name.lstrip("\\")] = (master, pins)
        self.loads = collections.Counter()
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "X", "Q", "GCLK", "L_HI", "L_LO"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net] += 1
        # Nets that carry the same signal through buffers, for spreading loads
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net
        for name, (master, pins) in self.instances.items():
            if re.fullmatch(r"sg13g2_buf_\d+", master) and "A" in pins and "X" in pins:
                parent[root(pins["X"])] = root(pins["A"])
        self.copies = collections.defaultdict(list)
        for net in self.drivers:
            self.copies[root(net)].append(net)
        self.root = root
        self.place = {}
        self.properties = {}
        for line in open(places):
            name, master, x, y, dont_touch, slot, enable = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            self.place[name] = (float(x), float(y))
            self.properties[name] = (slot, enable)

    def net_of(self, pin):
        name, pin_name = pin.rsplit("/", 1)
        return self.instances[name][1][pin_name]

    def register(self, name):
        found = [inst for inst, (master, pins) in self.instances.items()
                 if inst.split("$")[0] == name and master.startswith("sg13g2_sdfrbpq")]
        if len(found) != 1:
            sys.exit("register %s: %d matches" % (name, len(found)))
        return found[0]


class Patch:
    """The patch's lines, the spares it takes and the loads it adds."""

    def __init__(self, design):
        self.design = design
        self.lines = []
        self.used = set()
        self.added = collections.Counter()
        self.serial = 0
        self.fresh = set()
        self.places = {}
        self.late = set()
        self.distances = []
        self.kinds = collections.Counter()
        self.spares = collections.defaultdict(list)
        for name, place in design.place.items():
            match = re.fullmatch(r"(spare_c\d+)_(\w+)_(\d+)", name)
            if match and match.group(2) not in ("tielo", "tiehi"):
                self.spares[match.group(2)].append((name, place))

    def say(self, line=""):
        self.lines.append(line)

    def new_net(self, stem="eco_saturation"):
        self.serial += 1
        return "%s_%d" % (stem, self.serial)

    def take(self, kind, place, near=None):
        candidates = [(math.dist(place, where), name) for name, where in self.spares[kind] if name not in self.used]
        if not candidates:
            return None
        distance, name = min(candidates)
        if near is not None and distance > near:
            return None
        self.used.add(name)
        self.distances.append(distance)
        self.kinds[kind] += 1
        return name

    def room(self, base_net):
        design = self.design
        return sum(max(0, FANOUT_LIMIT - design.loads[copy] - self.added[copy])
                   for copy in design.copies[design.root(base_net)])

    def widen(self, value, needed):
        """Buffer a base net on spare buf_8s until it has room for needed more loads."""
        design = self.design
        base_net = design.net_of(value)
        while self.room(base_net) < needed:
            driver = design.drivers[base_net]
            spare = self.take("buffer", design.place[driver[0]]) or self.take("xor2", design.place[driver[0]])
            if spare is None:
                sys.exit("no spare buffer for %s" % base_net)
            output = self.new_net()
            self.use(spare, ("A",))
            self.connect("%s/A" % spare, ("base", value), design.place[spare])
            pin = "X"
            self.say("eco_drive %s/%s %s" % (spare, pin, output))
            # The buffer's net joins the copies of the signal
            design.drivers[output] = (spare, pin)
            design.copies[design.root(base_net)].append(output)
            self.fresh.add(output)

    def connect(self, pin, net, where=None):
        """net is ('base', DRIVER/PIN) or ('new', NAME). A base net that is
        full takes its load on the nearest buffered copy with room."""
        source, value = net
        if source == "base":
            design = self.design
            base_net = design.net_of(value)
            choices = []
            for copy in design.copies[design.root(base_net)]:
                room = FANOUT_LIMIT - design.loads[copy] - self.added[copy]
                if room > 0:
                    driver = design.drivers[copy]
                    distance = math.dist(where, design.place[driver[0]]) if where else 0
                    choices.append((copy != base_net, distance, copy))
            if not choices:
                sys.exit("no copy of %s has room for %s" % (base_net, pin))
            # The named net first while it has room, then the nearest copy
            choices.sort()
            _, _, copy = choices[0]
            self.added[copy] += 1
            if copy in self.fresh:
                self.say("eco_connect %s %s" % (tcl_name(pin), copy))
            else:
                self.say("eco_connect %s [eco_net %s]" % (tcl_name(pin), tcl_name("%s/%s" % design.drivers[copy])))
        else:
            self.say("eco_connect %s %s" % (tcl_name(pin), value))

    def use(self, spare, inputs):
        self.say("eco_use %s" % spare)
        for pin in inputs:
            self.say("eco_cut %s/%s" % (spare, pin))

    def reserve(self, cell, place):
        """Take the nearest spare that can serve a cell, for a later gate.
        A kind of its own comes first unless another is 40 um nearer."""
        choices = []
        for rank, (kind, pins, out_pin) in enumerate(SERVES[cell]):
            free = [(math.dist(place, where), name) for name, where in self.spares[kind] if name not in self.used]
            if free:
                distance, name = min(free)
                choices.append((distance + (40 if rank else 0), name, kind, pins, out_pin))
        if not choices:
            sys.exit("no spare left for a %s near %s" % (cell, place))
        score, name, kind, pins, out_pin = min(choices)
        self.take(kind, self.design.place[name])
        self.distances[-1] = math.dist(place, self.design.place[name])
        return name, pins, out_pin

    def gate(self, cell, inputs, place, output=None, reserved=None):
        """Build one mapped cell on a spare; inputs are nets. Returns its output net."""
        spare, pins, out_pin = reserved or self.reserve(cell, place)
        self.use(spare, pins)
        for pin, net in zip(pins, inputs):
            self.connect("%s/%s" % (spare, pin), net, self.design.place[spare])
        output = output or self.new_net()
        self.say("eco_drive %s/%s %s" % (spare, out_pin, output))
        return ("new", output), spare


def _late(self, cell, inputs, place):
    """A two-input gate whose last input is a net that does not exist yet."""
    for kind, pins, out_pin in SERVES[cell]:
        spare = self.take(kind, place)
        if spare:
            break
    else:
        sys.exit("no spare left for a %s near %s" % (cell, place))
    self.use(spare, pins)
    for pin, net in zip(pins, inputs):
        self.connect("%s/%s" % (spare, pin), net, self.design.place[spare])
    self.pending_late = "%s/%s" % (spare, pins[len(inputs)])
    output = self.new_net()
    self.say("eco_drive %s/%s %s" % (spare, out_pin, output))
    return ("new", output), spare


def _finish_late(self, net):
    self.connect(self.pending_late, net)


Patch.gate_late = _late
Patch.finish_late = _finish_late


def place_of(design, patch_places, net):
    source, value = net
    if source == "base":
        return design.place[value.rsplit("/", 1)[0]]
    return patch_places[value]


def lane_ports(design, lane):
    """Base nets of the lane's terms and registers, as (pin, inverted)."""
    prefix = LANES[lane]
    terms = TERMS[lane]
    ports = {}
    for bit in range(17, 31):
        for component in "iq":
            ports["p_%s_%d" % (component, bit)] = (
                "%s/Q" % design.register("%sproduct_%s_6[%d]" % (prefix, component, bit)), False)
    for bit in range(4):
        ports["s_%d" % bit] = ("%s/Q" % design.register("%sshift_6[%d]" % (prefix, bit)), False)
    ports["start6"] = ("%s/Q" % design.register(prefix + "start_6"), False)
    if "uns" not in terms:
        ports["upd8"] = ("%s/Q" % design.register(prefix + "update_8"), False)
        ports["start8"] = ("%s/Q" % design.register(prefix + "start_8"), False)
    ports.update(terms)
    return ports


def map_cone(design, patch, name, ports, body, outputs, new_ports, work, liberty):
    """Map a cone over base nets (ports) and new nets (new_ports, name to net)
    with Yosys and ABC and build it on spares; returns each output's net."""
    lines = []
    used = {port: value for port, value in ports.items() if re.search(r"\b%s\b" % port, body)}
    for port, (pin, inverted) in sorted(used.items()):
        lines.append("    input n_%s;" % port)
        lines.append("    wire %s = %sn_%s;" % (port, "~" if inverted else "", port))
    for port in sorted(new_ports):
        lines.append("    input n_%s;" % port)
        lines.append("    wire %s = n_%s;" % (port, port))
    for output in outputs:
        lines.append("    output %s;" % output)
    lines.append(body)
    names = ["n_" + port for port in sorted(used)] + ["n_" + port for port in sorted(new_ports)] + list(outputs)
    verilog = "module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(names), "\n".join(lines))
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "%s.v" % name)
    mapped = os.path.join(work, "%s_mapped.v" % name)
    open(source, "w").write(verilog)
    cells = re.findall(r"cell \((sg13g2_\w+)\)", open(liberty).read())
    dont_use = " ".join("-dont_use " + cell for cell in cells if cell not in ALLOWED)
    script = ("read_verilog %s; synth -top %s -flatten; abc -liberty %s %s; opt_clean; "
              "write_verilog -noattr %s" % (source, name, liberty, dont_use, mapped))
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # Mapped cells, in an order where every input is driven first
    text = open(mapped).read()
    gates = []
    for master, instance, body_text in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body_text))
        gates.append((MAPPED[master], {pin: net.strip() for pin, net in pins.items()}))
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))
    nets = {}
    places = {}
    for port, (pin, inverted) in used.items():
        nets["n_" + port] = ("base", pin)
    for port, net in new_ports.items():
        nets["n_" + port] = ("new", net)
        places[net] = patch.places[net]
    uses = collections.Counter(net for kind, pins in gates for pin, net in pins.items() if pin in ("A", "B"))
    for port, (pin, inverted) in used.items():
        if uses["n_" + port]:
            patch.widen(pin, uses["n_" + port])
    pending = list(gates)
    counts = collections.Counter()
    while pending:
        progress = False
        for entry in list(pending):
            kind, pins = entry
            output_pin = "Y" if "Y" in pins else "X"
            inputs = [pins[pin] for pin in ("A", "B") if pin in pins]
            if not all(net in nets for net in inputs):
                continue
            input_nets = [nets[net] for net in inputs]
            where = [place_of(design, places, net) for net in input_nets]
            centre = (sum(x for x, y in where) / len(where), sum(y for x, y in where) / len(where))
            output, spare = patch.gate(kind, input_nets, centre)
            nets[pins[output_pin]] = output
            places[output[1]] = design.place[spare]
            patch.places[output[1]] = design.place[spare]
            counts[kind] += 1
            pending.remove(entry)
            progress = True
        if not progress:
            sys.exit("%s: mapped cells with undriven inputs: %s" % (name, pending[:3]))
    results = []
    for output in outputs:
        net = assigns.get(output, output)
        if net not in nets:
            sys.exit("%s: output %s is not driven by a mapped cell" % (name, output))
        results.append(nets[net])
    return results, counts


def product_cone(design, patch, lane, tap_flag, work, liberty, rule):
    """The lane flag's input: a kept product that saturates, or the tap flop."""
    ports = lane_ports(design, lane)
    body = []
    upper = {}
    for component in "iq":
        bits = ["p_%s_%d" % (component, bit) for bit in range(17, 31)]
        # Bits 30 down to 16 + shift all ones, for shifts 1 to 14; a shift of
        # 0 has no rounding bit and one of 15 or more no negative clamp, so
        # those take the neighbouring entries.
        cases = []
        for shift in range(16):
            low = 16 + min(max(shift, 1), 14)
            cases.append("(%s)" % " & ".join(bits[low - 17:]))
        upper[component] = cases
    if rule == "exact":
        body.append("    wire [3:0] s = {s_3, s_2, s_1, s_0};")
        for component in "iq":
            body.append("    reg ho16_%s;" % component)
            body.append("    always @* case (s)")
            for shift, term in enumerate(upper[component]):
                body.append("        4'd%d: ho16_%s = %s;" % (shift, component, term))
            body.append("    endcase")
    for component in "iq":
        if rule == "exact":
            body.append("    wire sat_%s = (pc_%s & (rnd_%s | big_%s)) | (nc_%s & ~(rnd_%s & low_%s & ~t15_%s & ho16_%s));"
                        % ((component,) * 9))
        else:
            body.append("    wire sat_%s = (pc_%s & (rnd_%s | big_%s)) | nc_%s;" % ((component,) * 5))
    body.append("    assign flag_d = (e7 & ~start6 & (sat_i | sat_q)) | tapq;")
    (flag,), counts = map_cone(design, patch, "lane_%d_flag" % lane, ports, "\n".join(body), ["flag_d"],
                               {"tapq": tap_flag}, work, liberty)
    return flag, counts


def flag_cone(design, patch, lane, tap_flag, work, liberty):
    """The lane flag's input by hand: tapq | K & (S_i | S_q), where
    S_c = (pc_c & (rnd_c | big_c)) | nc_c and K = e7 & ~start6.

    The clamp selects arrive late, so each passes three gates: one that
    forms S_c or its complement, one that takes K, and the OR with the tap
    flop. Returns the flag's D net and the spare flop chosen for the flag,
    which lies between the two components' clamp logic."""
    ports = lane_ports(design, lane)
    terms = TERMS[lane]
    body = "    assign enable_n = ~(e7 & ~start6);"
    (enable_n,), counts = map_cone(design, patch, "lane_%d_flag_enable" % lane, ports, body,
                                   ["enable_n"], {}, work, liberty)

    def literal(name):
        pin, inverted = terms[name]
        return ("base", pin), inverted

    def place(net):
        return place_of(design, patch.places, net)

    def centre(nets, extra=()):
        where = [place(net) for net in nets] + list(extra)
        return (sum(x for x, y in where) / len(where), sum(y for x, y in where) / len(where))

    def build(cell, inputs, where):
        output, spare = patch.gate(cell, inputs, where)
        patch.places[output[1]] = design.place[spare]
        patch.late.add(output[1])
        counts[cell] += 1
        return output

    def polarity(name, want_complement):
        """The term, or its complement, as a net; an inverter where needed."""
        net, inverted = literal(name)
        if inverted == want_complement:
            return net
        return build("inv", [net], place(net))

    results = {}
    arrival_order = []
    for component in "iq":
        pc, pc_inverted = literal("pc_" + component)
        # P = rnd | big, or its complement, in one gate where the two terms
        # come in the same polarity
        rounding, rounding_inverted = literal("rnd_" + component)
        above, above_inverted = literal("big_" + component)
        if rounding_inverted == above_inverted:
            pair = [rounding, above]
            if not pc_inverted:
                either = build("nand2" if rounding_inverted else "or2", pair, centre(pair))
            else:
                either = build("and2" if rounding_inverted else "nor2", pair, centre(pair))
        else:
            pair = [polarity("rnd_" + component, False), polarity("big_" + component, False)]
            either = build("nor2" if pc_inverted else "or2", pair, centre(pair))
        if not pc_inverted:
            # ~S = ~((pc & P) | nc)
            negative = polarity("nc_" + component, False)
            inputs = [pc, either, negative]
            results[component] = (build("aoi21", inputs, centre(inputs)), True)
        else:
            # S = ~((~pc | ~P) & ~nc)
            negative = polarity("nc_" + component, True)
            inputs = [pc, either, negative]
            results[component] = (build("oai21", inputs, centre(inputs)), False)
        arrival_order.append(component)

    # Both components as complements, then K and the tap flop in the nearest
    # cluster between them that holds an aoi21, an or2 and a flop
    for component in "iq":
        net, complement = results[component]
        if not complement:
            results[component] = (build("inv", [net], place(net)), True)
    middle = centre([results["i"][0], results["q"][0]])
    clusters = collections.defaultdict(dict)
    for kind in ("aoi21", "or2", "flop"):
        for name, where in patch.spares[kind]:
            if name not in patch.used:
                clusters[name.split("_")[1]].setdefault(kind, (name, where))
    distance, cluster = min((math.dist(middle, spares["aoi21"][1]), cluster)
                            for cluster, spares in clusters.items() if len(spares) == 3)
    chosen = clusters[cluster]
    for kind in ("aoi21", "or2", "flop"):
        patch.used.add(chosen[kind][0])
        patch.kinds[kind] += 1
        patch.distances.append(distance)
    inputs = [results["i"][0], results["q"][0], enable_n]
    kept, spare = patch.gate("aoi21", inputs, None, reserved=(chosen["aoi21"][0], ("A1", "A2", "B1"), "Y"))
    patch.places[kept[1]] = design.place[spare]
    tap_net = ("new", tap_flag)
    flag, spare = patch.gate("or2", [kept, tap_net], None, reserved=(chosen["or2"][0], ("A", "B"), "X"))
    patch.places[flag[1]] = design.place[spare]
    counts.update({"aoi21": 1, "or2": 1})
    patch.late.update(net[1] for net, complement in results.values())
    patch.late.update([kept[1], flag[1]])
    return flag, counts, chosen["flop"][0]


def tap_cone(design, patch, lane, work, liberty):
    """A kept tap that saturates: E & (above_i | below_i | overflow_q).

    The three overflow nets are late, so each passes two gates at most. The
    early enable E = e9 & kept and its complement are mapped apart."""
    ports = lane_ports(design, lane)
    terms = TERMS[lane]
    late = [terms[name] for name in ("tpos_i", "tneg_i", "tov_q")]
    true_nets = [("base", pin) for pin, inverted in late if not inverted]
    complement_nets = [("base", pin) for pin, inverted in late if inverted]
    where = [place_of(design, patch.places, net) for net in true_nets + complement_nets]
    middle = (sum(x for x, y in where) / len(where), sum(y for x, y in where) / len(where))

    # The late gates take the spares nearest the overflow nets before the
    # enable's gates take theirs
    if len(true_nets) == 1 and len(complement_nets) == 2:
        cells = ("aoi21", "and2", "or2")
    elif len(true_nets) == 2 and len(complement_nets) == 1:
        cells = ("oai21", "or2", "nand2")
    else:
        sys.exit("lane %d: no two-level tap test for %d true and %d complemented overflow nets"
                 % (lane, len(true_nets), len(complement_nets)))
    reserved = [patch.reserve(cell, middle) for cell in cells]
    kept = "uns" if "uns" in terms else "(upd8 & ~start8)"
    body = "    assign enable = e9 & %s;\n    assign enable_n = ~(e9 & %s);" % (kept, kept)
    (enable, enable_n), counts = map_cone(design, patch, "lane_%d_tap_enable" % lane, ports, body,
                                          ["enable", "enable_n"], {}, work, liberty)
    for source, pin in true_nets + complement_nets:
        patch.widen(pin, 1)

    if cells[0] == "aoi21":
        # E & (t | ~c1 | ~c2) = ~((c1 & c2) | ~E) | (E & t)
        either, spare = patch.gate("aoi21", complement_nets + [enable_n], None, reserved=reserved[0])
        patch.places[either[1]] = design.place[spare]
        single, spare = patch.gate("and2", [enable, true_nets[0]], None, reserved=reserved[1])
        patch.places[single[1]] = design.place[spare]
        tap_d, spare = patch.gate("or2", [either, single], None, reserved=reserved[2])
    else:
        # E & (t1 | t2 | ~c) = ~(~(E & (t1 | t2)) & (~E | c))
        either, spare = patch.gate("oai21", true_nets + [enable], None, reserved=reserved[0])
        patch.places[either[1]] = design.place[spare]
        single, spare = patch.gate("or2", [enable_n, complement_nets[0]], None, reserved=reserved[1])
        patch.places[single[1]] = design.place[spare]
        tap_d, spare = patch.gate("nand2", [either, single], None, reserved=reserved[2])
    patch.places[tap_d[1]] = design.place[spare]
    patch.late.update([either[1], single[1], tap_d[1]])
    counts.update({"tap": 3})
    return tap_d, counts


def leaf_nets(design, registers):
    """Clock nets of the given registers, with their drivers."""
    nets = {}
    for name in registers:
        net = design.instances[name][1]["CLK"]
        nets[net] = design.drivers[net]
    return nets


class Registers:
    """New registers on spare flops: clock, reset, scan enable and scan."""

    def __init__(self, design, patch, chains):
        self.design = design
        self.patch = patch
        self.chain_of = {}
        for chain in chains:
            for member in chain["members"]:
                self.chain_of[member.lstrip("\\")] = chain["chain"]
        self.inserted = collections.Counter()
        flops = [name for name, (master, pins) in design.instances.items()
                 if master.startswith("sg13g2_sdfrbpq") and not name.startswith("spare_")]
        self.flops = flops
        self.scan_taken = set()

    def nearest_net(self, where, pin, flops, extra=1):
        """The net on pin of the given flops with room for extra loads, nearest where."""
        design = self.design
        seen = {}
        for name in flops:
            net = design.instances[name][1].get(pin)
            if net is None or net in seen or net not in design.drivers:
                continue
            driver = design.drivers[net]
            if design.instances[driver[0]][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            if design.loads[net] + self.patch.added[net] + extra > FANOUT_LIMIT:
                continue
            seen[net] = math.dist(where, design.place[driver[0]])
        net = min(seen, key=seen.get)
        return net, design.drivers[net]

    def free_running(self, net):
        """True when no clock gate lies between the net and its port."""
        design = self.design
        while net in design.drivers:
            driver, pin = design.drivers[net]
            master, pins = design.instances[driver]
            if "lgcp" in master:
                return False
            if "A" not in pins:
                return True
            net = pins["A"]
        return True

    def trunk_clock(self, gate, net_name, buffered):
        """A spare clock gate on its trunk slot with its enable tied high, and
        optionally the cluster's buf_8 after it for hold. Returns the clock net."""
        design = self.design
        patch = self.patch
        slot, enable = design.properties[gate]
        if enable != "clk" or not slot:
            sys.exit("%s has no slot on the clk trunk" % gate)
        cluster = gate.rsplit("_", 3)[0]
        tie = cluster + "_tiehi_0"
        patch.say()
        patch.say("# Free-running clock from %s on the trunk" % gate)
        patch.use(gate, ("CLK", "GATE"))
        patch.say("eco_connect %s/CLK [eco_net %s/X]" % (gate, slot))
        patch.say("eco_use %s" % tie)
        patch.say("eco_tie %s/GATE %s" % (gate, tie))
        patch.say("eco_drive %s/GCLK %s" % (gate, net_name))
        patch.used.add(gate)
        patch.places[net_name] = design.place[gate]
        patch.late.update([net_name, net_name + "_buffered"])
        if not buffered:
            return ("new", net_name)
        buffer = cluster + "_buffer_0"
        if buffer in patch.used:
            sys.exit("%s is taken" % buffer)
        patch.used.add(buffer)
        patch.use(buffer, ("A",))
        patch.say("eco_connect %s/A %s" % (buffer, net_name))
        patch.say("eco_drive %s/X %s_buffered" % (buffer, net_name))
        patch.places[net_name + "_buffered"] = design.place[buffer]
        return ("new", net_name + "_buffered")

    def build(self, new_name, clock_net, d_net, reset_flops, chain_clock, qnet_name, near, free=True, flop=None):
        design = self.design
        patch = self.patch
        flop = flop or patch.take("flop", near)
        where = design.place[flop]
        patch.say()
        patch.say("# %s on %s" % (new_name, flop))
        patch.use(flop, ("D", "CLK", "RESET_B", "SCE", "SCD"))
        if isinstance(clock_net, tuple):
            patch.connect("%s/CLK" % flop, clock_net)
        else:
            if free and not self.free_running(clock_net):
                sys.exit("%s: clock %s is gated" % (new_name, clock_net))
            driver = design.drivers[clock_net]
            patch.connect("%s/CLK" % flop, ("base", "%s/%s" % driver))
        patch.connect("%s/D" % flop, d_net, where)
        reset, reset_driver = self.nearest_net(where, "RESET_B", reset_flops)
        patch.connect("%s/RESET_B" % flop, ("base", "%s/%s" % reset_driver))
        scan_enable, enable_driver = self.nearest_net(where, "SCE", reset_flops)
        patch.connect("%s/SCE" % flop, ("base", "%s/%s" % enable_driver))

        # Into the nearest chain of the domain: the next register's scan input
        # moves to the new flop, whose output then feeds it
        # A register on the flop's own leaf within 100 um comes first, since
        # its clock arrives with the flop's and the shift path holds
        leaf = clock_net if isinstance(clock_net, str) else None
        candidates = []
        for name in self.flops:
            if self.chain_of.get(name) not in chain_clock or name in self.scan_taken:
                continue
            distance = math.dist(where, design.place[name])
            other_leaf = design.instances[name][1].get("CLK") != leaf or distance > 100
            candidates.append((other_leaf, distance, name))
        other_leaf, distance, successor = min(candidates)
        self.scan_taken.add(successor)
        self.inserted[self.chain_of[successor]] += 1
        patch.say("eco_move %s %s/SCD" % (tcl_name(successor + "/SCD"), flop))
        patch.say("eco_drive %s/Q %s" % (flop, qnet_name))
        patch.say("eco_connect %s %s" % (tcl_name(successor + "/SCD"), qnet_name))
        patch.renames.append((flop, new_name))
        patch.places[qnet_name] = where
        return ("new", qnet_name), where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="the chain lengths after the ECO, written here")
    parser.add_argument("--rule", choices=("specification", "exact"), default="specification",
                        help="the product rule: the specification's, or the exact rounded one of run 27")
    parser.add_argument("--antennas", action="append", default=[],
                        help="an engine antenna report of an earlier build; each violating pin gets a spare diode")
    parser.add_argument("--base-tap-span", type=float, default=60.0,
                        help="the longest new branch of a base net to an early spare before a repeater (um)")
    parser.add_argument("--repeat-span", type=float, default=150.0,
                        help="the longest straight run from a new net's driver or repeater to a load (um)")
    parser.add_argument("--no-hold-buffer", dest="hold_buffer", action="store_false",
                        help="leave out the cluster's buf_8 after each spare clock gate that clocks a tap flop")
    parser.add_argument("--tap-leaf", action="append", default=[], metavar="LANE=REGISTER",
                        help="clock a lane's tap flop from the leaf of this register instead")
    parser.add_argument("--tap-trunk", action="append", default=[], metavar="LANE=GATE",
                        help="clock a lane's tap flop from this spare clock gate on the trunk instead")
    args = parser.parse_args()
    for entry in args.tap_leaf:
        lane, register = entry.split("=", 1)
        TAP_CLOCKS[int(lane)] = ("leaf", register)
    for entry in args.tap_trunk:
        lane, gate = entry.split("=", 1)
        TAP_CLOCKS[int(lane)] = ("trunk", gate)

    design = Design(args.netlist, args.netlist + ".places")
    patch = Patch(design)
    patch.renames = []
    patch.say("# Saturation flag of release 1.4 on run 25's filled database. Generated by")
    patch.say("# eco/saturation/generate_patch.py (make eco-patch ECO=saturation); do not edit.")

    chains = scan_shift.trace_chains(scan_shift.read_netlist(args.netlist))
    clock_chains = {chain["chain"] for chain in chains if chain["clock"] == "clk"}
    ring_chains = {chain["chain"] for chain in chains if chain["clock"] == "ring_clk"}
    registers = Registers(design, patch, chains)
    core_flops = [name for name in registers.flops if registers.chain_of.get(name) in clock_chains]
    ring_flops = [name for name in registers.flops if name.startswith("u_ring_node.")]

    # Tap flops beside each tap update, then the lane flags on a free-running
    # leaf of the lane with room
    flags = []
    for lane in (0, 1):
        prefix = LANES[lane]
        stem = "eco_%s" % prefix.replace(".", "_")
        patch.say()
        patch.say("# Lane %d tap test" % lane)
        tap_d, counts = tap_cone(design, patch, lane, args.work, args.liberty)
        kind, name = TAP_CLOCKS[lane]
        if kind == "leaf":
            clock = design.instances[design.register(name)][1]["CLK"]
        else:
            clock = registers.trunk_clock(name, stem + "tap_clock", args.hold_buffer)
        tap_q, where = registers.build(prefix + "tap_saturated$_DFF_PN0_", clock, tap_d, core_flops, clock_chains,
                                       stem + "tap_saturated", patch.places[tap_d[1]])
        patch.say()
        patch.say("# Lane %d flag cone" % lane)
        if args.rule == "exact":
            flag, flag_counts = product_cone(design, patch, lane, tap_q[1], args.work, args.liberty, args.rule)
            flop = None
        else:
            flag, flag_counts, flop = flag_cone(design, patch, lane, tap_q[1], args.work, args.liberty)
        counts.update(flag_counts)
        print("lane %d: %s" % (lane, dict(counts)))
        leaf = design.instances[design.register(prefix + "write_enable")][1]["CLK"]
        q, where = registers.build(prefix + "saturated$_DFF_PN0_", leaf, flag, core_flops, clock_chains,
                                   stem + "saturated", design.place[design.drivers[leaf][0]], flop=flop)
        flags.append((q, where))

    # Sticky flag in control: set by either lane, cleared by start_begun
    begun = "%s/Q" % design.register("u_control.start_begun")
    begun_place = design.place[begun.split("/")[0]]
    patch.say()
    patch.say("# Sticky flag")
    either, spare = patch.gate("or2", [flag for flag, where in flags], begun_place)
    sticky_q = ("new", "eco_u_control_saturated")
    held, spare = patch.gate_late("nor2", [either], begun_place)
    next_state, spare = patch.gate("nor2", [("base", begun), held], begun_place)
    leaves = leaf_nets(design, [design.register("u_control.start_begun"), design.register("u_control.update_done")])
    leaves.update(leaf_nets(design, [name for name in design.instances if name.startswith("status[")
                                     and design.instances[name][0].startswith("sg13g2_sdfrbpq")]))
    room = [net for net in leaves if design.loads[net] + patch.added[net] < FANOUT_LIMIT]
    leaf = min(room, key=lambda net: math.dist(begun_place, design.place[design.drivers[net][0]]))
    q, where = registers.build("u_control.saturated$_DFFE_PN0P_", leaf, next_state, core_flops, clock_chains,
                               sticky_q[1], design.place[design.drivers[leaf][0]])
    patch.finish_late(q)

    # Status bit 9 on the core's status gate, then on the ring's
    hold = [name for name in design.instances if name.startswith("status_hold[")
            and design.instances[name][0].startswith("sg13g2_sdfrbpq")]
    leaves = leaf_nets(design, hold)
    leaf = min(leaves, key=lambda net: design.loads[net])
    hold_q, where = registers.build("status_hold[9]$_DFF_PN0_", leaf, q, core_flops, clock_chains,
                                    "eco_status_hold_9", design.place[design.drivers[leaf][0]], free=False)
    copy = [name for name in design.instances if name.startswith("u_ring_node.status_copy[")
            and design.instances[name][0].startswith("sg13g2_sdfrbpq")]
    leaves = leaf_nets(design, copy)
    leaf = min(leaves, key=lambda net: design.loads[net])
    copy_q, where = registers.build("u_ring_node.status_copy[9]$_DFF_PN0_", leaf, hold_q, ring_flops, ring_chains,
                                    "eco_u_ring_node_status_copy_9", design.place[design.drivers[leaf][0]], free=False)

    # The shift register's bit 9 loads the copy at a frame. Its old gate
    # (frame low and bit 10) gives its pins to a spare mux2 and is tied off.
    bit = design.register("u_ring_node.shift_register[9]")
    old_net = design.instances[bit][1]["D"]
    old, old_pin = design.drivers[old_net]
    mux = patch.take("mux2", design.place[old])
    tie = design.drivers[design.instances[mux][1]["S"]][0]
    patch.say()
    patch.say("# Ring node: bit 9 of the shift register loads the status copy at a frame")
    patch.use(mux, ("S", "A0", "A1"))
    old_pins = design.instances[old][1]
    patch.say("eco_move %s/A %s/S" % (old, mux))
    patch.say("eco_move %s/B_N %s/A0" % (old, mux))
    patch.say("eco_move %s/%s %s/X" % (old, old_pin, mux))
    patch.connect("%s/A1" % mux, copy_q)
    patch.say("eco_tie %s/A %s" % (old, tie))
    patch.say("eco_tie %s/B_N %s" % (old, tie))

    # Spare diodes on the pins that an earlier build left over the antenna ratio
    diodes = set()
    renamed = {name: flop for flop, name in patch.renames}
    for report in args.antennas:
        net = None
        pin = None
        for line in open(report):
            match = re.match(r"Net:\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            match = re.match(r"\s+Pin:\s+(\S+)", line)
            if match:
                pin = match.group(1).replace("\\", "")
            if "VIOLATED" in line and (net, pin) not in diodes:
                diodes.add((net, pin))
    if diodes:
        patch.say()
        patch.say("# Spare diodes on pins over the antenna ratio")
    for net, pin in sorted(diodes):
        instance, pin_name = pin.rsplit("/", 1)
        instance = renamed.get(instance, instance)
        pin = "%s/%s" % (instance, pin_name)
        diode = patch.take("diode", design.place[instance])
        patch.say("eco_use %s" % diode)
        if design.instances[diode][1].get("A"):
            patch.say("eco_cut %s/A" % diode)
        patch.say("eco_diode %s %s" % (tcl_name(pin), diode))

    # Repeaters on long new nets: a load further than the span from its
    # driver is reached through spare buffers on the straight line between,
    # so that no wire run grows long enough to break the antenna ratio at a
    # spare's small gate
    drivers = {}
    for line in patch.lines:
        match = re.match(r"eco_drive (\S+)/\w+ (\S+)$", line)
        if match:
            drivers[match.group(2)] = match.group(1)
    # A tap of a base net to a far spare is repeated the same way, unless the
    # spare is a gate of a late test
    late_gates = set(drivers[net] for net in patch.late if net in drivers)
    lines = []
    repeaters = 0
    for line in patch.lines:
        match = re.match(r"eco_connect (\{?(\S+?)\}?/(\w+)) (eco_\S+|\[eco_net (\{?\S+?\}?)/\w+\])$", line)
        if not match or (match.group(5) is None and match.group(4) not in drivers):
            lines.append(line)
            continue
        pin, instance, net = match.group(1), match.group(2).replace("\\", ""), match.group(4)
        if net in patch.late or instance in late_gates or match.group(3) in ("CLK", "RESET_B", "SCE"):
            lines.append(line)
            continue
        target = design.place[instance]
        points = []
        if match.group(5) is not None:
            # A base net takes its first repeater next to its driver, so that
            # its own loads see little new wire
            source = design.place[match.group(5).strip("{}").replace("\\", "")]
            if math.dist(source, target) > args.base_tap_span:
                points.append(source)
        else:
            source = design.place[drivers[net]]
        start = source
        segments = math.ceil(math.dist(start, target) / args.repeat_span)
        points += [(start[0] + (target[0] - start[0]) * step / segments,
                    start[1] + (target[1] - start[1]) * step / segments) for step in range(1, segments)]
        for point in points:
            spare, pins, out_pin = patch.reserve("buf", point)
            if math.dist(point, design.place[spare]) > 200:
                # No spare buffer near the point: the run stays as it is, and
                # the engine's antenna check judges it
                print("no repeater within 200 um of (%.0f, %.0f) on %s" % (point[0], point[1], net))
                patch.used.discard(spare)
                patch.kinds[spare.split("_")[2]] -= 1
                patch.distances.pop()
                continue
            repeated = "%s_r%d" % (net if net.startswith("eco_") else "eco_tap", repeaters)
            repeaters += 1
            lines.append("eco_use %s" % spare)
            lines.append("eco_cut %s/A" % spare)
            lines.append("eco_connect %s/A %s" % (spare, net))
            lines.append("eco_drive %s/%s %s" % (spare, out_pin, repeated))
            net = repeated
        lines.append("eco_connect %s %s" % (pin, net))
    patch.lines = lines
    print("repeaters: %d" % repeaters)

    # New registers take the names that synthesis gives them
    patch.say()
    patch.say("# Names")
    for flop, name in patch.renames:
        patch.say("eco_rename %s %s" % (flop, tcl_name(name)))

    # Every new net must reach a load
    driven = [line.split()[-1] for line in patch.lines if line.startswith("eco_drive ")]
    loaded = set(line.split()[-1] for line in patch.lines
                 if line.startswith("eco_connect ") and not line.endswith("]"))
    dangling = [net for net in driven if net not in loaded]
    if dangling:
        sys.exit("new nets without a load: %s" % " ".join(dangling))

    print("spares by kind: %s" % dict(patch.kinds))
    distances = sorted(patch.distances)
    print("spare distance from its inputs' centre: median %.0f um, 90%% %.0f um, largest %.0f um" % (
        distances[len(distances) // 2], distances[int(len(distances) * 0.9)], distances[-1]))
    over = {net: design.loads[net] + count for net, count in patch.added.items()
            if design.loads[net] + count > FANOUT_LIMIT}
    print("base nets over %d loads: %s" % (FANOUT_LIMIT, over))
    if over:
        sys.exit("the patch would overload base nets")
    open(args.out, "w").write("\n".join(patch.lines) + "\n")
    lengths = {chain["chain"]: chain["length"] + registers.inserted[chain["chain"]] for chain in chains}
    with open(args.chains, "w") as out:
        out.write("# Scan chain lengths after the saturation ECO, written by eco/saturation/generate_patch.py\n")
        for chain in sorted(lengths):
            out.write("chain %d: %d\n" % (chain, lengths[chain]))
    print("chains: %s" % lengths)


if __name__ == "__main__":
    main()
