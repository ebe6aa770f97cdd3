#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy the whole runs of a power check's folder with the A_BIST_EN "
                                 "of some macros moved into another macro's phase, or with their fall taken out.")
parser.add_argument("work", help="folder of a finished power check")
parser.add_argument("copy")
parser.add_argument("--units", nargs="+", default=["u_snap2"])
parser.add_argument("--like", default="u_snap0", help="the unit whose rise and fall they take")
parser.add_argument("--drop-fall", action="store_true", help="give the units no fall instead")
arguments = parser.parse_args()

os.makedirs(arguments.copy, exist_ok=True)
for name in os.listdir(arguments.work):
    if name.endswith((".whole.log", ".whole.stamp")):
        shutil.copy(os.path.join(arguments.work, name), arguments.copy)

# first march of each unit in the whole jtag run
path = os.path.join(arguments.copy, "jtag.whole.log")
with open(path) as handle:
    lines = handle.read().splitlines()
spans = {}
for number, line in enumerate(lines):
    match = re.match(r"^POWER bist_en \S*\.(\w+)\.u_macro\.clock_edges rise (\S+) fall (\S+)$", line)
    if match:
        spans[match.group(1)] = (number, match.group(2), match.group(3))
for unit in (*arguments.units, arguments.like):
    if unit not in spans:
        sys.exit(f"no A_BIST_EN line for {unit} in {path}")

for unit in arguments.units:
    number, rise, fall = spans[unit]
    if arguments.drop_fall:
        fall = "none"
    else:
        _, rise, fall = spans[arguments.like]
    lines[number] = re.sub(r"rise \S+ fall \S+$", f"rise {rise} fall {fall}", lines[number])
    print(f"{unit}: A_BIST_EN from {rise} to {fall} ns in {path}")
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
