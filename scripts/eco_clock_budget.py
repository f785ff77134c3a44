#!/usr/bin/env python3
"""Setup budget and hold of each free-running clock near a late net, from the
slow and fast sessions of eco_clock_budget.tcl."""
import argparse
import statistics
import sys


def read(path):
    rows = {"leaf": [], "slot": [], "spare_flop": []}
    values = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind in rows:
            rows[kind].append(fields[1:])
        elif kind in ("late", "flag_hold_required"):
            values[kind] = float(fields[2])
        elif kind == "period":
            values[kind] = float(fields[1])
        elif kind != "unclocked_leaf":
            sys.exit("%s: unparsed line: %s" % (path, line.strip()))
    for kind in ("late", "flag_hold_required", "period"):
        if kind not in values:
            sys.exit("%s: no %s line" % (path, kind))
    return rows, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", action="append", required=True, help="LANE:SLOW_FILE:FAST_FILE")
    args = parser.parse_args()
    lanes = []
    for entry in args.lane:
        lane, slow, fast = entry.split(":")
        lanes.append((lane, read(slow), read(fast)))

    # The setup that a leaf's register asks for, clock included, from every
    # leaf seen; a trunk slot has no register to read it from
    setups = []
    to_q = []
    for lane, (slow_rows, slow), (fast_rows, fast) in lanes:
        for name, driver, loads, distance, early, late, clock_to_q, required, register in slow_rows["leaf"]:
            setups.append(slow["period"] + float(early) - float(required))
        for row in fast_rows["leaf"]:
            to_q.append(float(row[6]))
    if not setups or not to_q:
        sys.exit("no free-running leaf in any lane, so no setup or clock to output to apply to the slots")
    setup = statistics.median(setups)
    clock_to_q = min(to_q)
    print("setup of a register, clock uncertainty and derates included: median %.3f ns over %d leaves" % (setup, len(setups)))
    print("clock to output at the fast corner: least %.3f ns over %d leaves" % (clock_to_q, len(to_q)))
    for lane, (slow_rows, slow), (fast_rows, fast) in lanes:
        print()
        print("lane %s: overflow arrives at %.3f ns (slow); hold required at the flag's leaf %.3f ns (fast)"
              % (lane, slow["late"], fast["flag_hold_required"]))
        print("%-8s %-28s %5s %7s %9s %9s %9s" % ("kind", "clock", "loads", "um", "latency", "setup_ns", "hold_ns"))
        fast_leaves = {row[0]: row for row in fast_rows["leaf"]}
        for name, driver, loads, distance, early, late, q, required, register in slow_rows["leaf"]:
            if name not in fast_leaves:
                sys.exit("lane %s: leaf %s has no fast-corner line" % (lane, name))
            fast_row = fast_leaves[name]
            hold = float(fast_row[4]) + float(fast_row[6]) - fast["flag_hold_required"]
            print("%-8s %-28s %5s %7s %9s %9.3f %9.3f" % ("leaf", name, loads, distance, early,
                                                        float(required) - slow["late"], hold))
        fast_slots = {row[0]: row for row in fast_rows["slot"]}
        for row in slow_rows["slot"]:
            gate, trunk, distance, sibling = row[:4]
            if sibling == "none":
                print("%-8s %-28s %5s %7s %9s %9s %9s" % ("slot", gate, "-", distance, "-", "no gate", "on trunk"))
                continue
            early = float(row[4])
            fast_early = float(fast_slots[gate][4])
            budget = slow["period"] + early - setup - slow["late"]
            hold = fast_early + clock_to_q - fast["flag_hold_required"]
            print("%-8s %-28s %5s %7s %9.3f %9.3f %9.3f" % ("slot", gate, "-", distance, early, budget, hold))


if __name__ == "__main__":
    main()
