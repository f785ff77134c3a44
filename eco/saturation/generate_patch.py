#!/usr/bin/env python3
"""Write the saturation trial's patch from the base's netlist and placement.

Each lane's flag cone is written in Verilog over nets that the base already
has (the clamp selects, rounding bits and the other terms found by make
eco-net-match, the product and shift registers, the stage enables), mapped
by Yosys and ABC onto the two-input kinds that the spare clusters hold, and
placed gate by gate on the nearest free spare of a kind that can serve.
The sticky flag in control, the two status bits of the crossing and the ring
node's load of bit 9 are written by hand. Every new register takes a spare
flop, a clock leaf of its own domain with room, a reset and a scan enable net
with room, and a place in a scan chain next to it.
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
# its tie-low cell: an a21oi with B1 low is a NAND2, an o21ai with A2 low is
# a NAND2, a mux2 with A0 low is an AND2, an xnor2 with B low is an inverter
# and an xor2 with B low is a buffer.
SERVES = {
    "nand2": [("nand2", ("A", "B"), "Y"), ("a21oi", ("A1", "A2"), "Y"), ("o21ai", ("A1", "B1"), "Y")],
    "nor2": [("nor2", ("A", "B"), "Y")],
    "and2": [("and2", ("A", "B"), "X"), ("mux2", ("S", "A1"), "X")],
    "or2": [("or2", ("A", "B"), "X")],
    "inv": [("inv", ("A",), "Y"), ("xnor2", ("A",), "Y")],
    "buf": [("xor2", ("A",), "X"), ("buffer", ("A",), "X")],
}
MAPPED = {"sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_and2_1": "and2", "sg13g2_or2_1": "or2",
          "sg13g2_inv_1": "inv", "sg13g2_buf_1": "buf"}
ALLOWED = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_inv_1", "sg13g2_buf_1"]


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

    def gate(self, cell, inputs, place, output=None):
        """Build one mapped cell on a spare; inputs are nets. Returns its output net."""
        for kind, pins, out_pin in SERVES[cell]:
            spare = self.take(kind, place, near=260)
            if spare:
                break
        else:
            for kind, pins, out_pin in SERVES[cell]:
                spare = self.take(kind, place)
                if spare:
                    break
            else:
                sys.exit("no spare left for a %s near %s" % (cell, place))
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


def lane_cone(design, patch, lane, work, liberty, negative_clamp=False):
    """Map the lane's flag cone with Yosys and build it on spares; returns the flag's D net."""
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

    # The cone over the base's nets, each port taking its net's own value
    body = []
    for name, (pin, inverted) in sorted(ports.items()):
        body.append("    input n_%s;" % name)
        body.append("    wire %s = %sn_%s;" % (name, "~" if inverted else "", name))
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
    body.append("    wire [3:0] s = {s_3, s_2, s_1, s_0};")
    for component in "iq":
        body.append("    reg ho16_%s;" % component)
        body.append("    always @* case (s)")
        for shift, term in enumerate(upper[component]):
            body.append("        4'd%d: ho16_%s = %s;" % (shift, component, term))
        body.append("    endcase")
        if negative_clamp:
            body.append("    wire sat_%s = (pc_%s & (rnd_%s | big_%s)) | nc_%s;" % ((component,) * 5))
        else:
            body.append("    wire sat_%s = (pc_%s & (rnd_%s | big_%s)) | (nc_%s & ~(rnd_%s & low_%s & ~t15_%s & ho16_%s));"
                        % ((component,) * 9))
    kept_tap = "uns" if "uns" in terms else "(upd8 & ~start8)"
    body.append("    assign flag_d = (e7 & ~start6 & (sat_i | sat_q)) | (e9 & %s & (tpos_i | tneg_i | tov_q));" % kept_tap)
    verilog = "module lane_flag (%s, flag_d);\n    output flag_d;\n%s\nendmodule\n" % (
        ", ".join("n_" + name for name in sorted(ports)), "\n".join(body))
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "lane_%d.v" % lane)
    mapped = os.path.join(work, "lane_%d_mapped.v" % lane)
    open(source, "w").write(verilog)
    cells = re.findall(r"cell \((sg13g2_\w+)\)", open(liberty).read())
    dont_use = " ".join("-dont_use " + cell for cell in cells if cell not in ALLOWED)
    script = ("read_verilog %s; synth -top lane_flag -flatten; abc -liberty %s %s; opt_clean; "
              "write_verilog -noattr %s" % (source, liberty, dont_use, mapped))
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # Mapped cells, in an order where every input is driven first
    text = open(mapped).read()
    gates = []
    for master, name, body_text in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body_text))
        gates.append((MAPPED[master], {pin: net.strip() for pin, net in pins.items()}))
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))
    nets = {}
    places = {}
    for name, (pin, inverted) in ports.items():
        nets["n_" + name] = ("base", pin)
    uses = collections.Counter(net for kind, pins in gates for pin, net in pins.items() if pin in ("A", "B"))
    for name, (pin, inverted) in ports.items():
        if uses["n_" + name]:
            patch.widen(pin, uses["n_" + name])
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
            counts[kind] += 1
            pending.remove(entry)
            progress = True
        if not progress:
            sys.exit("lane %d: mapped cells with undriven inputs: %s" % (lane, pending[:3]))
    flag = assigns.get("flag_d", "flag_d")
    return nets[flag], places, counts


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

    def build(self, new_name, clock_net, d_net, reset_flops, chain_clock, qnet_name, near):
        design = self.design
        patch = self.patch
        flop = patch.take("flop", near)
        where = design.place[flop]
        patch.say()
        patch.say("# %s on %s" % (new_name, flop))
        patch.use(flop, ("D", "CLK", "RESET_B", "SCE", "SCD"))
        driver = design.drivers[clock_net]
        patch.connect("%s/CLK" % flop, ("base", "%s/%s" % driver))
        patch.connect("%s/D" % flop, d_net, where)
        reset, reset_driver = self.nearest_net(where, "RESET_B", reset_flops)
        patch.connect("%s/RESET_B" % flop, ("base", "%s/%s" % reset_driver))
        scan_enable, enable_driver = self.nearest_net(where, "SCE", reset_flops)
        patch.connect("%s/SCE" % flop, ("base", "%s/%s" % enable_driver))

        # Into the nearest chain of the domain: the next register's scan input
        # moves to the new flop, whose output then feeds it
        candidates = [(math.dist(where, design.place[name]), name) for name in self.flops
                      if self.chain_of.get(name) in chain_clock and name not in self.scan_taken]
        distance, successor = min(candidates)
        self.scan_taken.add(successor)
        self.inserted[self.chain_of[successor]] += 1
        patch.say("eco_move %s %s/SCD" % (tcl_name(successor + "/SCD"), flop))
        patch.say("eco_drive %s/Q %s" % (flop, qnet_name))
        patch.say("eco_connect %s %s" % (tcl_name(successor + "/SCD"), qnet_name))
        patch.renames.append((flop, new_name))
        return ("new", qnet_name), where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="the chain lengths after the ECO, written here")
    parser.add_argument("--negative-clamp", action="store_true",
                        help="count the negative clamp as a saturation, as the specification does not")
    parser.add_argument("--antennas", action="append", default=[],
                        help="an engine antenna report of an earlier build; each violating pin gets a spare diode")
    args = parser.parse_args()

    design = Design(args.netlist, args.netlist + ".places")
    patch = Patch(design)
    patch.renames = []
    patch.say("# Saturation trial: generated by eco/saturation/generate_patch.py from run 25's filled")
    patch.say("# database (make eco-trial-patch ECO=saturation).")

    chains = scan_shift.trace_chains(scan_shift.read_netlist(args.netlist))
    clock_chains = {chain["chain"] for chain in chains if chain["clock"] == "clk"}
    ring_chains = {chain["chain"] for chain in chains if chain["clock"] == "ring_clk"}
    registers = Registers(design, patch, chains)
    core_flops = [name for name in registers.flops if registers.chain_of.get(name) in clock_chains]
    ring_flops = [name for name in registers.flops if name.startswith("u_ring_node.")]

    # Lane flags, on a free-running leaf of the lane with room
    flags = []
    for lane in (0, 1):
        patch.say()
        patch.say("# Lane %d flag cone" % lane)
        flag, places, counts = lane_cone(design, patch, lane, args.work, args.liberty, args.negative_clamp)
        print("lane %d: %s" % (lane, dict(counts)))
        prefix = LANES[lane]
        leaf = design.instances[design.register(prefix + "write_enable")][1]["CLK"]
        q, where = registers.build(prefix + "saturated$_DFF_PN0_", leaf, flag, core_flops, clock_chains,
                                   "eco_%ssaturated" % prefix.replace(".", "_"), design.place[design.drivers[leaf][0]])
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
                                    "eco_status_hold_9", design.place[design.drivers[leaf][0]])
    copy = [name for name in design.instances if name.startswith("u_ring_node.status_copy[")
            and design.instances[name][0].startswith("sg13g2_sdfrbpq")]
    leaves = leaf_nets(design, copy)
    leaf = min(leaves, key=lambda net: design.loads[net])
    copy_q, where = registers.build("u_ring_node.status_copy[9]$_DFF_PN0_", leaf, hold_q, ring_flops, ring_chains,
                                    "eco_u_ring_node_status_copy_9", design.place[design.drivers[leaf][0]])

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

    # New registers take the names that synthesis gives them
    patch.say()
    patch.say("# Names")
    for flop, name in patch.renames:
        patch.say("eco_rename %s %s" % (flop, tcl_name(name)))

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
