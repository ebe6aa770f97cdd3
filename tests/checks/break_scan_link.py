#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a stitched netlist with the scan data pin of one chain member tied low.")
parser.add_argument("netlist")
parser.add_argument("chains", help="the flow's chain list")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=1000)
arguments = parser.parse_args()

members = []
current = None
with open(arguments.chains) as handle:
    for line in handle:
        match = re.match(r"chain (\d+) length", line)
        if match:
            current = int(match.group(1))
        elif line.startswith("  ") and current == arguments.chain:
            members.append(line.strip().replace("\\", ""))
target = members[arguments.position]

with open(arguments.netlist) as handle:
    text = handle.read()
start = text.find("\\" + target + " ")
if start < 0:
    sys.exit(f"no instance {target}")
end = text.index(";", start)
block = text[start:end]
broken, count = re.subn(r"\.SCD\((?:\\\S+\s|[^()])*\)", ".SCD(1'b0)", block)
if count != 1:
    sys.exit(f"{target} has {count} SCD pins")
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + broken + text[end:])
print(f"chain {arguments.chain} position {arguments.position}: SCD of {target} tied low")
