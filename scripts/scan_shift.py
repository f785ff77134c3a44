#!/usr/bin/env python3
"""Scan shift simulation of the final hatysa_eq netlist through every chain."""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name)
               for name in (SRAM + ".v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
FILL_CELLS = "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
THREADS = os.environ.get("THREADS", "4")
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "+define+FUNCTIONAL", "--output-split", "20000", "--output-split-cfuncs", "1000", "-j", THREADS]

CHAINS = 9
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
# Cells that pass a shift path through, with their input, output and inversion
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
]
CLOCK_CELLS = [
    (re.compile(r"sg13g2_buf_\d+"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y"),
    (re.compile(r"sg13g2_slgcp_\d+"), "CLK", "GCLK"),
]
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


class ChainError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        instances[name] = (master, {pin: net.strip() for pin, net in connection.findall(pins)})
    if " assign " in body:
        raise ChainError("the netlist has assign statements, which the tracer does not follow")
    return instances


def driver_map(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
    return drivers


def trace_back(net, instances, drivers):
    """Follow a shift path backwards to a scan flop's Q or a port, counting inversions."""
    inversions = 0
    for _ in range(100):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_FLOP.fullmatch(master) and pin == "Q":
            return name, net, inversions
        for pattern, input_pin, output_pin, inverting in PASS_CELLS:
            if pattern.fullmatch(master) and pin == output_pin:
                net = pins[input_pin]
                inversions += inverting
                break
        else:
            raise ChainError(f"shift path through {master} {name} (net {net})")
    raise ChainError(f"shift path from {net} does not end")


def clock_port(flop, instances, drivers):
    net = instances[flop][1]["CLK"]
    for _ in range(100):
        if net not in drivers:
            return net
        name, pin = drivers[net]
        master, pins = instances[name]
        for pattern, input_pin, output_pin in CLOCK_CELLS:
            if pattern.fullmatch(master) and pin == output_pin:
                net = pins[input_pin]
                break
        else:
            raise ChainError(f"clock of {flop} passes {master} {name}")
    raise ChainError(f"clock of {flop} does not end")


def trace_chains(instances):
    drivers = driver_map(instances)
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.fullmatch(master)]
    # Spare flops have their scan pins tied and stay off the chains.
    spares = [name for name in flops if name.startswith("spare_")]
    flops = [name for name in flops if not name.startswith("spare_")]
    print(f"skipped {len(spares)} spare flops")

    # Predecessor of every scan flop
    successors = {}
    heads = {}
    inversions = {}
    for flop in flops:
        source, net, inverted = trace_back(instances[flop][1]["SCD"], instances, drivers)
        inversions[flop] = inverted
        if source is None:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not port:
                raise ChainError(f"SCD of {flop} comes from {net}, not from a scan flop or scan_in")
            chain = int(port.group(1))
            if chain in heads:
                raise ChainError(f"scan_in[{chain}] feeds both {heads[chain]} and {flop}")
            heads[chain] = flop
        elif source in successors:
            raise ChainError(f"{source} feeds both {successors[source]} and {flop}")
        else:
            successors[source] = flop

    # Chains from scan_in to scan_out
    chains = []
    visited = set()
    for chain in range(CHAINS):
        tail, net, tail_inverted = trace_back(f"scan_out[{chain}]", instances, drivers)
        if chain not in heads or tail is None:
            raise ChainError(f"chain {chain} has no scan flop between scan_in and scan_out")
        members = [heads[chain]]
        while members[-1] != tail:
            if members[-1] not in successors:
                raise ChainError(f"chain {chain} stops at {members[-1]} before reaching scan_out[{chain}]")
            members.append(successors[members[-1]])
            if members[-1] in visited or len(members) > len(flops):
                raise ChainError(f"chain {chain} loops at {members[-1]}")
        visited.update(members)
        clocks = {clock_port(flop, instances, drivers) for flop in members}
        if len(clocks) != 1:
            raise ChainError(f"chain {chain} mixes clocks {sorted(clocks)}")
        parity = (sum(inversions[flop] for flop in members) + tail_inverted) % 2
        chains.append({"chain": chain, "length": len(members), "clock": clocks.pop(), "inverted": parity,
                       "members": members})

    stray = [flop for flop in flops if flop not in visited]
    if stray:
        raise ChainError(f"{len(stray)} scan flops lie on no chain, first {stray[0]}")
    return chains


class CheckError(Exception):
    pass


def run(command, log, timeout, **options):
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT, **options)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{command[0]}: {error} (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")


def stale(target, sources):
    if not os.path.exists(target):
        return True
    return any(os.path.getmtime(source) > os.path.getmtime(target) for source in sources)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")


# Gate netlist and cell models
def gate_netlist(flow, out):
    """Verilog of the final database without fill, and Liberty models of the cells."""
    database = os.path.join(flow, "final.odb")
    netlist = os.path.join(out, "final.v")
    models = os.path.join(out, "cells.v")
    need(database, CELL_LIB)
    os.makedirs(out, exist_ok=True)
    if stale(netlist, [database]):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lef")
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as tcl:
            tcl.write(f"read_lef {platform}/sg13g2_tech.lef\n")
            tcl.write(f"read_lef {platform}/sg13g2_stdcell.lef\n")
            tcl.write(f"read_lef {platform}/{SRAM}.lef\n")
            tcl.write(f"read_db {database}\n")
            tcl.write(f"write_verilog -remove_cells {{{FILL_CELLS}}} {netlist}.part\n")
        run(["openroad", "-no_init", "-threads", THREADS, "-exit", script], os.path.join(out, "write_netlist.log"), 600)
        os.replace(netlist + ".part", netlist)
    # read_liberty leaves out the clock gate, a latch, so the simulations add its model from tb/models.
    if stale(models, [CELL_LIB]):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}"],
            os.path.join(out, "cells.log"), 120)
    return netlist, models


def read_lengths(path):
    need(path)
    lengths = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"chain (\d+): (\d+)", line)
        if not match:
            raise CheckError(f"{path} line {number} is not 'chain N: LENGTH': {line}")
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in lengths:
            raise CheckError(f"{path} gives chain {chain} twice")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def build(top, sources, directory, extra, log):
    binary = os.path.join(directory, "V" + top)
    command = VERILATOR + extra + ["--top-module", top, "-Mdir", directory] + sources
    record = os.path.join(directory, "command.txt")
    built = os.path.exists(record) and open(record).read() == " ".join(command)
    if not built or stale(binary, sources):
        run(command, log, 1800)
        with open(record, "w") as out:
            out.write(" ".join(command))
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default=os.environ.get("FLOW", "build/flow/hatysa_eq"),
                        help="flow folder with final.odb")
    parser.add_argument("--out", default="build/gate")
    parser.add_argument("--netlist", help="simulate this netlist in place of the final database's")
    parser.add_argument("--lengths-from", help="trace the chain lengths on this netlist")
    parser.add_argument("--chains", metavar="FILE",
                        help="expected chain lengths, in place of those in the flow folder's logs/place.log: "
                             "one line per chain, such as 'chain 3: 658', for chains 0 to 8; '#' starts a comment")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    try:
        stated = read_lengths(args.chains) if args.chains else None
        netlist, models = gate_netlist(args.flow, args.out)
        if args.netlist:
            need(args.netlist)
            netlist = args.netlist
        reference = args.lengths_from or netlist
        chains = trace_chains(read_netlist(reference))
        print(f"chains traced on {reference}")
        for entry in chains:
            print("  chain {chain}: {length} registers on {clock}".format(**entry))

        # The flow prints each chain as it stitches it. An ECO that changes the
        # chains states its own lengths instead.
        flow_log = os.path.join(args.flow, "logs", "place.log")
        if stated:
            wrong = [f"chain {entry['chain']} has {entry['length']}, not {stated[entry['chain']]}"
                     for entry in chains if entry["length"] != stated[entry["chain"]]]
            if wrong:
                raise CheckError(f"{args.chains}: {', '.join(wrong)}")
            print(f"  the same lengths as {args.chains}")
        elif os.path.exists(flow_log):
            stitched = re.findall(r"Scan chain (\d+) on (\w+): (\d+) registers", open(flow_log).read())
            expected = [(str(entry["chain"]), entry["clock"], str(entry["length"])) for entry in chains]
            if stitched != expected:
                raise CheckError(f"{flow_log} reports chains {stitched}")
            print(f"  the same nine chains as {flow_log}")
        else:
            print(f"  {flow_log} not found, so the lengths are not compared with the flow's")

        directory = os.path.join(args.out, "scan", "sim_" + re.sub(r"\W", "_", os.path.basename(netlist)))
        sources = ["tb/scan/hatysa_eq_scan_tb.sv", netlist, models, "tb/models/sg13g2_slgcp_1.v"] + SRAM_MODELS
        need(*sources)
        binary = build("hatysa_eq_scan_tb", sources, directory, [], directory + ".build.log")
        plusargs = [f"+seed={args.seed}"]
        for entry in chains:
            plusargs += ["+length{chain}={length}".format(**entry), "+inverted{chain}={inverted}".format(**entry)]
        log = directory + ".log"
        run([binary] + plusargs, log, 600)
        lines = open(log).read().splitlines()
        for line in lines:
            if line.startswith("chain"):
                print(line)
        verdicts = [line for line in lines if line.startswith("SCAN ")]
        if verdicts != ["SCAN PASS"]:
            detail = verdicts[-1].split(": ", 1)[-1] if verdicts else "the simulation gave no verdict"
            raise CheckError(f"{detail} (log {log})")
    except (CheckError, ChainError) as error:
        print(f"SCAN FAIL: {error}")
        print(f"time {time.time() - started:.0f} s")
        return 1
    print(f"time {time.time() - started:.0f} s")
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
