#!/usr/bin/env python3
"""Find nets of a routed netlist that compute given functions of its registers.

A metal-only ECO can only reuse what the base already computes. This script
simulates the fan-in cone of the named registers' inputs, bit-parallel, on
vectors that a Python function draws, and lists every net whose value (or
its complement) equals one of the target functions on every vector. A
match is a candidate only: the ECO's equivalence check proves the result.
"""
import argparse
import importlib.util
import random
import re
import sys

OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^"}


def read_liberty(path):
    """Cell name -> (inputs, {output: python expression}, is_register)."""
    cells = {}
    name = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": [], "functions": {}, "register": False}
            continue
        if name is None:
            continue
        if re.match(r"\s*(ff|latch)\s*\(", line):
            cells[name]["register"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cells[name]["inputs"].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and pin and direction == "output":
            text = match.group(1)
            expression = "".join(OPERATORS.get(ch, ch) for ch in text)
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            cells[name]["functions"][pin] = expression
    return cells


def read_netlist(path):
    """Instances as (master, name, {pin: net}); nets keep their escaped names."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", body):
            pins[pin] = net.strip()
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True,
                        help="Python file with registers(), draw(rng) and targets(values)")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE",
                        help="an option of the targets file, such as lane=1")
    parser.add_argument("--pairs", action="store_true",
                        help="for a target that no net gives, search two nets and a 2-input gate")
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("targets", args.targets)
    job = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(job)
    if hasattr(job, "configure"):
        job.configure(dict(item.split("=", 1) for item in args.set))

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    # Drivers of every net, and the registers' outputs by instance name
    driver = {}
    register_q = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None:
            continue
        if cell["register"]:
            register_q[name] = pins.get("Q")
            continue
        for pin, net in pins.items():
            if pin in cell["functions"]:
                driver[net] = (master, name, pins)

    # Cone of the endpoints, back to registers, ties and ports
    endpoints = job.endpoints(instances)
    cone = []
    seen = set()
    stack = list(endpoints)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            master, name, pins = driver[net]
            for pin in cells[master]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
    sources = [net for net in seen if net not in driver]

    # Topological order of the cone's gates
    order = []
    done = set(sources)
    pending = [net for net in seen if net in driver]
    while pending:
        progress = []
        rest = []
        for net in pending:
            master, name, pins = driver[net]
            if all(pins.get(pin) in done for pin in cells[master]["inputs"] if pin in pins):
                progress.append(net)
            else:
                rest.append(net)
        if not progress:
            sys.exit("combinational loop or unknown source in the cone: %s" % rest[:5])
        for net in progress:
            done.add(net)
            order.append(net)
        pending = rest

    # Vectors: each source net gets one bit per vector
    rng = random.Random(args.seed)
    mask = (1 << args.vectors) - 1
    values = {net: 0 for net in sources}
    draws = []
    named = job.sources(register_q)
    if not named or not endpoints:
        sys.exit("no %s found in %s" % ("endpoints" if not endpoints else "source registers", args.netlist))
    for index in range(args.vectors):
        draw = job.draw(rng)
        draws.append(draw)
        for source, bit in job.assign(draw).items():
            if source not in named:
                sys.exit("register %s %s is not in %s" % (source[0], source[1], args.netlist))
            if bit:
                net = named[source]
                values[net] = values.get(net, 0) | (1 << index)
    drawn = set(named.values())
    unset = [net for net in sources if net not in drawn and not net.startswith("1'b")]
    for net in sources:
        if net == "1'b1":
            values[net] = mask
    for net in order:
        master, name, pins = driver[net]
        env = {pin: values.get(pins.get(pin), 0) for pin in cells[master]["inputs"]}
        output = [pin for pin in cells[master]["functions"] if pins.get(pin) == net][0]
        values[net] = eval(cells[master]["functions"][output], {}, {"v": env}) & mask

    # Targets: a function, or (function, care) where only the care set counts
    print("cone: %d nets, %d gates, %d sources (%d not drawn: %s)" %
          (len(seen), len(order), len(sources), len(unset), " ".join(sorted(unset)[:8])))
    nets = order + sources
    for label, target in job.targets().items():
        function, care_function = target if isinstance(target, tuple) else (target, lambda draw: True)
        word = 0
        care = 0
        for index, draw in enumerate(draws):
            if function(draw):
                word |= 1 << index
            if care_function(draw):
                care |= 1 << index
        found = []
        for net in nets:
            value = values.get(net, 0)
            if (value ^ word) & care == 0:
                found.append(net)
            elif (value ^ word ^ mask) & care == 0:
                found.append("~" + net)
        described = ["%s (%s %s)" % (net, driver[net.lstrip("~")][0], driver[net.lstrip("~")][1])
                     if net.lstrip("~") in driver else net for net in found]
        print("%-24s %5d of %d cared vectors true: %s" % (label, bin(word & care).count("1"),
              bin(care).count("1"), "; ".join(described[:6]) if described else "no net"))
        if found or not args.pairs:
            continue

        # Two nets and a gate: AND of either polarity covers OR by De Morgan
        literals = []
        for net in nets:
            value = values.get(net, 0)
            literals.append((net, value))
            literals.append(("~" + net, value ^ mask))
        pairs = []
        for first in range(len(literals)):
            name_a, value_a = literals[first]
            for second in range(first + 1, len(literals)):
                name_b, value_b = literals[second]
                both = value_a & value_b
                if (both ^ word) & care == 0:
                    pairs.append("AND(%s, %s)" % (name_a, name_b))
                elif (both ^ word ^ mask) & care == 0:
                    pairs.append("NAND(%s, %s)" % (name_a, name_b))
                either = value_a ^ value_b
                if (either ^ word) & care == 0:
                    pairs.append("XOR(%s, %s)" % (name_a, name_b))
            if len(pairs) > 20:
                break
        print("%-24s pairs: %s" % ("", "; ".join(pairs[:12]) if pairs else "none"))


if __name__ == "__main__":
    main()
