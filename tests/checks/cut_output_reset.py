#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist import Netlist, kit_cells  # noqa: E402

parser = argparse.ArgumentParser(description="Copy a netlist with the reset pin of the register behind one output tied high.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="trx_agc[0]")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist, kit_cells())
pad = netlist.pad_of_port(arguments.port)
kind, register, _, _ = netlist.source(netlist.pin_net(pad, "c2p"))
if kind != "cell" or not netlist.is_flop(netlist.instances[register]):
    sys.exit(f"{arguments.port} is not driven by a register ({kind} {register})")

with open(arguments.netlist) as handle:
    text = handle.read()
start = text.find("\\" + register + " ")
end = text.index(";", start)
block, count = re.subn(r"\.RESET_B\((?:\\\S+\s|[^()])*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"{register} has {count} reset pins")
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + block + text[end:])
print(f"{arguments.port}: reset of {register} tied high")
