#!/usr/bin/env python3
"""Reads both netlist views in Yosys and compares their cells."""
import argparse
import os
import re
import subprocess
import sys

FILL = re.compile(r"sg13g2_fill_\d+")


def stubs(lefs, path):
    """Black boxes with every LEF pin, supplies included, for the netlist with supply pins."""
    with open(path, "w") as out:
        for lef in lefs:
            text = open(lef).read()
            for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
                buses = {}
                order = []
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                    direction = re.search(r"DIRECTION (\w+)", pin_body)
                    kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction.group(1) if direction else "", "inout")
                    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    name = bit.group(1) if bit else pin
                    if name not in buses:
                        order.append(name)
                        buses[name] = [kind, []]
                    if bit:
                        buses[name][1].append(int(bit.group(2)))
                escaped = {name: (f"\\{name} " if not re.fullmatch(r"\w+", name) else name) for name in order}
                out.write(f"(* blackbox *)\nmodule {macro} ({', '.join(escaped[name] for name in order)});\n")
                for name in order:
                    kind, bits = buses[name]
                    width = f"[{max(bits)}:{min(bits)}] " if bits else ""
                    out.write(f"  {kind} {width}{escaped[name]};\n")
                out.write("endmodule\n")


def cells(netlist, reads, log):
    script = "; ".join(reads + [f"read_verilog {netlist}", "hierarchy -check -top hatysa_eq", "stat"])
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
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    plain = cells(args.netlist, [f"read_liberty -lib {lib}" for lib in args.liberty],
                  os.path.join(args.out, "netlist.log"))
    stub_file = os.path.join(args.out, "lef_cells.v")
    stubs(args.lef, stub_file)
    powered = cells(args.pg_netlist, [f"read_verilog {stub_file}"], os.path.join(args.out, "pg_netlist.log"))

    failures = 0
    for name in sorted(set(plain) | set(powered)):
        if FILL.fullmatch(name):
            continue
        if plain.get(name, 0) != powered.get(name, 0):
            print(f"NETLIST FAIL: {name}: {plain.get(name, 0)} in {args.netlist}, {powered.get(name, 0)} in {args.pg_netlist}")
            failures += 1
    fill = sum(count for name, count in powered.items() if FILL.fullmatch(name))
    if any(FILL.fullmatch(name) for name in plain):
        print(f"NETLIST FAIL: {args.netlist} holds fill cells")
        failures += 1
    sram = plain.get("RM_IHPSG13_1P_256x64_c2_bm_bist", 0)
    if sram != 4:
        print(f"NETLIST FAIL: {sram} SRAMs, not 4")
        failures += 1
    print(f"{sum(plain.values())} cells of {len(plain)} kinds in both netlists, {sram} SRAMs; "
          f"{fill} fill cells in the one with supply pins")
    print("NETLIST PASS" if failures == 0 else f"NETLIST FAIL: {failures} differences")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
