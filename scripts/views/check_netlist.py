#!/usr/bin/env python3
"""Reads both netlist views in Yosys and holds them to each other and to the block's LEF."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

DESIGN = "hatysa_eq"
FILL = re.compile(r"sg13g2_fill_\d+")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 20


class Check:
    def __init__(self):
        self.findings = collections.Counter()

    def fail(self, kind, message):
        self.findings[kind] += 1
        if self.findings[kind] <= SHOWN:
            print(f"NETLIST FAIL: {message}")

    def total(self):
        for kind, count in sorted(self.findings.items()):
            if count > SHOWN:
                print(f"NETLIST FAIL: {count - SHOWN} more {kind} findings not shown")
        return sum(self.findings.values())


def lef_macros(lefs):
    """Pins of every LEF macro, one entry a bit, with direction and use."""
    macros = {}
    for lef in lefs:
        text = open(lef).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (DIRECTIONS.get(direction.group(1) if direction else "", "inout"),
                             use.group(1) if use else "SIGNAL")
            if not pins:
                sys.exit(f"NETLIST FAIL: MACRO {macro} in {lef} has no pins")
            macros[macro] = pins
    return macros


def stubs(macros, path):
    """Black boxes with every LEF pin, supplies included, for the netlist with supply pins."""
    with open(path, "w") as out:
        for macro, pins in macros.items():
            buses = {}
            for pin, (kind, _) in pins.items():
                bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                name = bit.group(1) if bit else pin
                buses.setdefault(name, [kind, []])
                if bit:
                    buses[name][1].append(int(bit.group(2)))
            escaped = {name: (f"\\{name} " if not re.fullmatch(r"\w+", name) else name) for name in buses}
            out.write(f"(* blackbox *)\nmodule {macro} ({', '.join(escaped.values())});\n")
            for name, (kind, bits) in buses.items():
                width = f"[{max(bits)}:{min(bits)}] " if bits else ""
                out.write(f"  {kind} {width}{escaped[name]};\n")
            out.write("endmodule\n")


def read(netlist, reads, log, dump):
    """Cell counts and the top module as Yosys reads the netlist."""
    script = "; ".join(reads + [f"read_verilog {netlist}", f"hierarchy -check -top {DESIGN}", "stat",
                                f"write_json {dump}"])
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        errors = re.findall(r"^ERROR:.*$", text, re.M)
        sys.exit(f"NETLIST FAIL: Yosys exited with {result.returncode} on {netlist}: "
                 f"{errors[0] if errors else 'no message'} (log {log})")
    stat = text[text.rindex("Printing statistics."):]
    counts = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+(?:\S+\s+)?(\w+)$", stat, re.M)
              if name.startswith(("sg13g2_", "RM_"))}
    if not counts:
        sys.exit(f"NETLIST FAIL: no cells in the statistics of {netlist} (log {log})")
    module = json.load(open(dump))["modules"].get(DESIGN)
    if module is None:
        sys.exit(f"NETLIST FAIL: no module {DESIGN} in the Yosys dump of {netlist}")
    os.remove(dump)
    return counts, module


def bit_names(name, entry):
    width = len(entry["bits"])
    if width == 1 and "offset" not in entry and "upto" not in entry:
        return [name]
    offset = entry.get("offset", 0)
    if entry.get("upto"):
        return [f"{name}[{offset + width - 1 - index}]" for index in range(width)]
    return [f"{name}[{offset + index}]" for index in range(width)]


def nets(module, netlist):
    """Net name of every bit. Yosys drops the escapes, so escaped and plain names compare equal."""
    names = collections.defaultdict(list)
    for name, entry in module["netnames"].items():
        for bit, label in zip(entry["bits"], bit_names(name, entry)):
            if not isinstance(bit, str):
                names[bit].append(label)
    result = {bit: min(labels) for bit, labels in names.items()}

    def name_of(bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit not in result:
            sys.exit(f"NETLIST FAIL: {netlist} has a net without a name (Yosys bit {bit})")
        return result[bit]
    return name_of


def ports(module):
    result = {}
    for name, entry in module["ports"].items():
        netname = module["netnames"].get(name, entry)
        for label in bit_names(name, netname):
            result[label] = entry["direction"]
    return result


def compare_ports(check, netlist, found, lef, expected):
    for name in sorted(set(found) | set(expected)):
        if name not in found:
            check.fail("port", f"LEF pin {name} is not a port of {netlist}")
        elif name not in expected:
            check.fail("port", f"port {name} of {netlist} is not a pin of {lef}")
        elif found[name] != expected[name]:
            check.fail("port", f"port {name} is {found[name]} in {netlist} and {expected[name]} in {lef}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    check = Check()

    # Both netlists through Yosys
    macros = lef_macros(args.lef)
    plain_counts, plain = read(args.netlist, [f"read_liberty -lib {lib}" for lib in args.liberty],
                               os.path.join(args.out, "netlist.log"), os.path.join(args.out, "netlist.json"))
    stub_file = os.path.join(args.out, "lef_cells.v")
    stubs(macros, stub_file)
    powered_counts, powered = read(args.pg_netlist, [f"read_verilog {stub_file}"],
                                   os.path.join(args.out, "pg_netlist.log"), os.path.join(args.out, "pg_netlist.json"))

    # Cell counts
    for name in sorted(set(plain_counts) | set(powered_counts)):
        if FILL.fullmatch(name):
            continue
        if plain_counts.get(name, 0) != powered_counts.get(name, 0):
            check.fail("count", f"{name}: {plain_counts.get(name, 0)} in {args.netlist}, "
                                f"{powered_counts.get(name, 0)} in {args.pg_netlist}")
    if any(FILL.fullmatch(name) for name in plain_counts):
        check.fail("count", f"{args.netlist} holds fill cells")
    sram = plain_counts.get("RM_IHPSG13_1P_256x64_c2_bm_bist", 0)
    if sram != 4:
        check.fail("count", f"{sram} SRAMs, not 4")

    # Ports against the block's LEF
    block = lef_macros([args.block_lef]).get(DESIGN)
    if block is None:
        sys.exit(f"NETLIST FAIL: {args.block_lef} has no MACRO {DESIGN}")
    supplies = {use: sorted(pin for pin, (_, pin_use) in block.items() if pin_use == use) for use in SUPPLY_USES}
    if any(len(pins) != 1 for pins in supplies.values()):
        sys.exit(f"NETLIST FAIL: {args.block_lef} has not exactly one power and one ground pin: {supplies}")
    supply_net = {use: pins[0] for use, pins in supplies.items()}
    compare_ports(check, args.netlist, ports(plain), args.block_lef,
                  {pin: kind for pin, (kind, use) in block.items() if use not in SUPPLY_USES})
    compare_ports(check, args.pg_netlist, ports(powered), args.block_lef,
                  {pin: kind for pin, (kind, use) in block.items()})

    # Every instance, pin by pin
    plain_net = nets(plain, args.netlist)
    powered_net = nets(powered, args.pg_netlist)
    compared = 0
    for instance, cell in sorted(plain["cells"].items()):
        other = powered["cells"].get(instance)
        if other is None:
            check.fail("instance", f"{instance} ({cell['type']}) is missing from {args.pg_netlist}")
            continue
        if other["type"] != cell["type"]:
            check.fail("instance", f"{instance} is {cell['type']} in {args.netlist} and {other['type']} "
                                   f"in {args.pg_netlist}")
            continue
        pins = macros.get(cell["type"])
        if pins is None:
            check.fail("instance", f"{instance}: no LEF macro {cell['type']}")
            continue
        supply_pins = {pin: use for pin, (_, use) in pins.items() if use in SUPPLY_USES}
        left = {pin: [plain_net(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        right = {pin: [powered_net(bit) for bit in bits] for pin, bits in other["connections"].items()
                 if pin not in supply_pins}
        for pin in sorted(set(left) | set(right)):
            if left.get(pin) != right.get(pin):
                shown = [", ".join(side[pin]) if pin in side else "unconnected" for side in (left, right)]
                check.fail("connection", f"{instance} ({cell['type']}) pin {pin}: {shown[0]} in {args.netlist}, "
                                         f"{shown[1]} in {args.pg_netlist}")
        for pin, use in supply_pins.items():
            connected = [powered_net(bit) for bit in other["connections"].get(pin, [])]
            if connected != [supply_net[use]]:
                check.fail("supply", f"{instance} ({cell['type']}) pin {pin}: "
                                     f"{', '.join(connected) or 'unconnected'}, not {supply_net[use]}")
        compared += 1

    # Fill is the only addition of the netlist with supply pins
    fill = 0
    for instance, cell in sorted(powered["cells"].items()):
        if instance in plain["cells"]:
            continue
        if not FILL.fullmatch(cell["type"]):
            check.fail("instance", f"{instance} ({cell['type']}) is missing from {args.netlist}")
            continue
        pins = macros.get(cell["type"])
        if pins is None:
            check.fail("instance", f"{instance}: no LEF macro {cell['type']}")
            continue
        for pin, (_, use) in pins.items():
            connected = [powered_net(bit) for bit in cell["connections"].get(pin, [])]
            if use not in SUPPLY_USES or connected != [supply_net[use]]:
                check.fail("supply", f"fill {instance} pin {pin}: {', '.join(connected) or 'unconnected'}")
        fill += 1

    failures = check.total()
    print(f"{compared} instances compared pin by pin, {len(ports(plain))} ports against {args.block_lef}, "
          f"{sram} SRAMs; {fill} fill cells in the one with supply pins")
    print("NETLIST PASS" if failures == 0 else f"NETLIST FAIL: {failures} differences")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
