#!/usr/bin/env python3
"""The masks that a metal-only ECO changed, from gds_xor.py's report: only
Metal1 to Metal5 and Via1 to Via4 may differ from the base."""
import re
import sys

ALLOWED = re.compile(r"^(Metal[1-5]|Via[1-4])\.")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_masks.py MASKS_REPORT")
    rows = []
    changed_line = None
    for line in open(sys.argv[1]):
        if line.startswith("#") or line.startswith("layer "):
            continue
        if line.startswith("changed: "):
            changed_line = line.split()[1:]
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit("MASKS FAIL: unparsed line: %s" % line.strip())
        rows.append((fields[0], fields[1], int(fields[2])))
    if not rows or changed_line is None:
        sys.exit("MASKS FAIL: %s has no layer rows or no changed line" % sys.argv[1])
    changed = ["%s %s" % (name, number) for name, number, count in rows if count]
    outside = [entry for entry in changed if not ALLOWED.match(entry)]
    print("changed masks: %s" % (", ".join(changed) or "none"))
    if outside:
        sys.exit("MASKS FAIL: %d layers outside Metal1 to Metal5 and their vias changed: %s"
                 % (len(outside), ", ".join(outside)))
    print("MASKS PASS: %d of %d layers changed, all in Metal1 to Metal5 and their vias" % (len(changed), len(rows)))


if __name__ == "__main__":
    main()
