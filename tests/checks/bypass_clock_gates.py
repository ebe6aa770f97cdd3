#!/usr/bin/env python3
import argparse
import fnmatch
import re

parser = argparse.ArgumentParser(description="Copy a netlist with the named clock gates replaced by buffers.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("patterns", nargs="+", help="instance names of the gates to bypass (glob)")
arguments = parser.parse_args()

GATE = re.compile(r"^(\s*)sg13g2_slgcp_1(\s+)(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
bypassed = 0


def bypass(match):
    global bypassed
    name = match.group(3).strip().lstrip("\\")
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.patterns):
        return match.group(0)
    pins = dict(PIN.findall(match.group(4)))
    bypassed += 1
    return f"{match.group(1)}sg13g2_buf_1{match.group(2)}{match.group(3)} (.A({pins['CLK']} ), .X({pins['GCLK']} ));"


with open(arguments.netlist) as handle:
    text = GATE.sub(bypass, handle.read())
with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"{bypassed} clock gates replaced by buffers")
