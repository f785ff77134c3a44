#!/usr/bin/env python3
"""Netlist copy with the scan inputs of two registers on chains 2 and 3 swapped, which scan-shift must fail."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import read_netlist, trace_chains  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
chains = trace_chains(read_netlist(source))
first = chains[2]["members"][100]
second = chains[3]["members"][300]
text = open(source).read()

# Each register's statement, with its SCD connection
connection = {}
for name in (first, second):
    statement = re.search(r"\s" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    connection[name] = (statement, re.search(r"\.SCD\((\\\S+ |[^()]*?)\s*\)", statement.group(0)))

# Later statement first, so that the earlier offsets stay valid
edits = []
for name, other in ((first, second), (second, first)):
    statement, scd = connection[name]
    start = statement.start() + scd.start()
    end = statement.start() + scd.end()
    edits.append((start, end, connection[other][1].group(0)))
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as out:
    out.write(text)
print(f"swapped the SCD nets of {first} (chain 2, register 100) and {second} (chain 3, register 300)")
