#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one enable pin of one memory macro tied high.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("instance", help="the macro's instance, such as u_core.u_code.u_macro")
parser.add_argument("pin", help="the enable pin, such as A_MEN")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
match = re.search(r"(?m)^\s*\S+\s+\\?" + re.escape(arguments.instance) + r"\s*\(", text)
if not match:
    sys.exit(f"no instance {arguments.instance}")
start = match.start()
end = text.index(";", start)
block = text[start:end]
tied, count = re.subn(r"\." + re.escape(arguments.pin) + r"\((?:\\\S+\s|[^()])*\)", f".{arguments.pin}(1'b1)", block)
if count != 1:
    sys.exit(f"{arguments.instance} has {count} {arguments.pin} pins")
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + tied + text[end:])
print(f"{arguments.pin} of {arguments.instance} tied high")
