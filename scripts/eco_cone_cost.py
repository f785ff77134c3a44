#!/usr/bin/env python3
"""Count the gates that a changed register's cone needs beyond the base netlist.

Both netlists are simulated on the same register values: the words that the
given match files draw (products, shifts, taps) and random bits for every
other register. A net of the new netlist whose value, or its complement,
some net of the base also has is taken as available. The gates of the new
register's cone that lie between its input and the available nets are what
a metal-only change would have to build from spares, in the new netlist's
own cell types. The count is an estimate, since another structure may need
fewer gates, and equal values on the vectors are not a proof.
"""
import argparse
import collections
import importlib.util
import random
import sys

import eco_net_match

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def load(path, cells):
    drivers = {}
    register_q = {}
    instances = {}
    for master, name, pins in eco_net_match.read_netlist(path):
        cell = cells.get(master)
        instances[name] = (master, pins)
        if cell is None:
            continue
        if cell["register"]:
            register_q[name.split("$")[0]] = pins.get("Q")
            continue
        for pin, net in pins.items():
            if pin in cell["functions"]:
                drivers[net] = (master, name, pins)
    return drivers, register_q, instances


def simulate(cells, drivers, register_q, endpoints, register_values):
    values = {"1'b1": MASK, "1'b0": 0}
    register_of = {q: name for name, q in register_q.items()}
    seen = set()
    order = []
    for endpoint in endpoints:
        stack = [(endpoint, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                stack.append((net, True))
                master, name, pins = drivers[net]
                stack.extend((pins[pin], False) for pin in cells[master]["inputs"] if pin in pins)
    for net in seen:
        if net not in drivers and net in register_of:
            values[net] = register_values.get(register_of[net], 0)
    for net in order:
        master, name, pins = drivers[net]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cells[master]["inputs"]}
        output = [pin for pin in cells[master]["functions"] if pins.get(pin) == net][0]
        values[net] = eval(cells[master]["functions"][output], {}, {"v": inputs}) & MASK
    return values, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's netlist, from its routed database")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register", required=True, help="new register, by the name before its $ suffix")
    parser.add_argument("--prefix", required=True, help="the base registers whose inputs are searched")
    parser.add_argument("--match", action="append", default=[], help="match file whose draws set register words")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    cells = eco_net_match.read_liberty(args.liberty)
    base_drivers, base_q, base_instances = load(args.base, cells)
    new_drivers, new_q, new_instances = load(args.new, cells)
    registers = [name for name in new_instances if name.split("$")[0] == args.register]
    if len(registers) != 1:
        sys.exit("register %s: %d matches in %s" % (args.register, len(registers), args.new))
    register = registers[0]

    # Register words from the match files, random bits elsewhere
    rng = random.Random(args.seed)
    values = collections.defaultdict(int)
    options = dict(item.split("=", 1) for item in args.set)
    for path in args.match:
        spec = importlib.util.spec_from_file_location("match", path)
        job = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(job)
        job.configure(options)
        named = {key: name.split("$")[0] for key, name in
                 ((key, register) for key, register in job_names(job, base_q).items())}
        for index in range(VECTORS):
            for key, bit in job.assign(job.draw(rng)).items():
                if bit and key in named:
                    values[named[key]] |= 1 << index
    for name in set(base_q) | set(new_q):
        if name not in values:
            values[name] = rng.getrandbits(VECTORS)

    new_values, new_cone = simulate(cells, new_drivers, new_q, [new_instances[register][1]["D"]], values)
    endpoints = [pins[pin] for name, (master, pins) in base_instances.items()
                 if name.startswith(args.prefix) for pin in ("D", "GATE") if pin in pins]
    endpoints += [pins["D"] for name, (master, pins) in base_instances.items()
                  if name.startswith("bank_write_data") and "D" in pins]
    base_values, base_cone = simulate(cells, base_drivers, base_q, endpoints, values)
    available = set()
    for net in base_cone:
        available.add(base_values.get(net, 0))
        available.add(base_values.get(net, 0) ^ MASK)

    needed = {}
    stack = [new_instances[register][1]["D"]]
    while stack:
        net = stack.pop()
        if new_values.get(net, 0) in available or net not in new_drivers or net in needed:
            continue
        master, name, pins = new_drivers[net]
        needed[net] = master
        stack.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)
    print("%s: %d cone nets, %d gates to build beyond the base" % (register, len(new_cone), len(needed)))
    for master, count in collections.Counter(needed.values()).most_common():
        print("  %-20s %d" % (master, count))


def job_names(job, base_q):
    """The match file's register keys, mapped to register names."""
    named = job.sources(base_q)
    register_of = {q: name for name, q in base_q.items()}
    return {key: register_of[q] for key, q in named.items()}


if __name__ == "__main__":
    main()
