#!/usr/bin/env python3
"""Worst slack of each path group in the ECO engine's own report against
sign-off's reports of the same database, setup and hold at the slow corner."""
import argparse
import os
import re
import sys


def worst_by_group(path):
    """Worst slack of each path group, by delay type, in an OpenSTA report."""
    worst = {}
    group = None
    kind = None
    for line in open(path):
        match = re.match(r"\s*Path Group: (.+?)\s*$", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"\s*Path Type: (max|min)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group and kind:
            key = (kind, group)
            worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))
            group = None
            kind = None
    if not worst:
        sys.exit("COMPARE FAIL: no slack read from %s" % path)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's reports/final.rpt")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--tolerance", type=float, default=0.05, help="the largest difference to func (ns)")
    parser.add_argument("--apart", action="append", default=[], metavar="CHECK:GROUP",
                        help="a class that the engine's constraints time apart from sign-off's, not compared")
    args = parser.parse_args()

    engine = worst_by_group(args.engine)
    signoff = {}
    for mode in ("func", "shift"):
        for name in ("setup.rpt", "hold.rpt"):
            path = os.path.join(args.signoff, mode, args.corner, name)
            if not os.path.exists(path):
                sys.exit("COMPARE FAIL: no %s" % path)
            for key, slack in worst_by_group(path).items():
                signoff[(mode,) + key] = slack

    print("%-6s %-14s %10s %10s %10s" % ("check", "group", "engine", "func", "shift"))
    apart = set(tuple(entry.split(":", 1)) for entry in args.apart)
    differ = []
    for kind, label in (("max", "setup"), ("min", "hold")):
        groups = sorted(set(group for check, group in engine if check == kind)
                        | set(group for mode, check, group in signoff if check == kind))
        for group in groups:
            cells = []
            for value in (engine.get((kind, group)), signoff.get(("func", kind, group)),
                          signoff.get(("shift", kind, group))):
                cells.append("%10.3f" % value if value is not None else "%10s" % "-")
            note = ""
            mine, theirs = engine.get((kind, group)), signoff.get(("func", kind, group))
            if (label, group) in apart:
                note = "  apart"
            elif mine is None or theirs is None or abs(mine - theirs) > args.tolerance:
                note = "  differs"
                differ.append("%s %s" % (label, group))
            print("%-6s %-14s %s%s" % (label, group, " ".join(cells), note))
    if differ:
        sys.exit("COMPARE FAIL: %d classes differ from sign-off's func by more than %.3f ns: %s"
                 % (len(differ), args.tolerance, ", ".join(differ)))
    print("COMPARE PASS: every class within %.3f ns of sign-off's func, %d apart" % (args.tolerance, len(apart)))


if __name__ == "__main__":
    main()
