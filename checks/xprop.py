#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import KIT_REF, MACRO_NAMES, CheckError, copy_without_empty_cells, fail  # noqa: E402

CHECK = "xprop"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.path.join(REPOSITORY, "tools", "netlist_sim.sh")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "xprop"))
    parser.add_argument("--rst-ns", type=float, default=100.0, help="rst_n low time (specification minimum)")
    parser.add_argument("--trst-ns", type=float, default=100.0, help="trst_n low time (specification minimum)")
    parser.add_argument("--window-us", type=float, default=25.0, help="checked time after the release")
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        if not os.path.exists(arguments.netlist):
            raise CheckError(f"no netlist {arguments.netlist}")
        copy = os.path.join(work, "netlist.v")
        copy_without_empty_cells(arguments.netlist, copy)
        with open(copy) as handle:
            uses_bondpads = "bondpad_70x70" in handle.read()

        # kit cell, pad and memory models
        sources = [os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
                   os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
                   os.path.join(KIT_REF, "sg13g2_io", "verilog", "sg13g2_io.v"),
                   os.path.join(KIT_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
        sources += [os.path.join(KIT_REF, "sg13g2_sram", "verilog", name + ".v") for name in MACRO_NAMES]
        if uses_bondpads:
            sources.append(os.path.join(REPOSITORY, "checks", "models", "bondpad_70x70.v"))
        sources += [copy, os.path.join(REPOSITORY, "checks", "xprop_tb.sv")]
        for source in sources:
            if not os.path.exists(source):
                raise CheckError(f"no model file {source}")

        command = [SIMULATOR, "--top", "xprop_tb", "--timescale", "1ns/1ps", *sources,
                   f"+rst_ns={arguments.rst_ns}", f"+trst_ns={arguments.trst_ns}",
                   f"+window_ns={arguments.window_us * 1000.0}"]
        log_path = os.path.join(work, "sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=900)
        with open(log_path) as handle:
            log = handle.read()
    except CheckError as error:
        fail(CHECK, str(error))
    except subprocess.TimeoutExpired:
        fail(CHECK, "simulation timed out")

    # RESULT
    summary = re.search(r"XPROP SUMMARY .*", log)
    reads = re.findall(r"XPROP (?:READ|IDCODE).*", log)
    unknown = re.findall(r"XPROP UNKNOWN.*", log)
    for line in reads + unknown[:10] + ([summary.group(0)] if summary else []):
        print(line)
    seconds = time.time() - started
    if summary is None:
        fail(CHECK, f"the run printed no summary (exit {result.returncode}), see {log_path}")
    errors = int(re.search(r"(\d+) errors", summary.group(0)).group(1))
    samples = int(re.search(r"(\d+) samples", summary.group(0)).group(1))
    figure = f"{errors} unknown or wrong in {samples} samples over {arguments.window_us:g} us, {seconds:.0f} s"
    if result.returncode != 0 or errors != 0 or len(reads) != 4 or samples == 0:
        print(f"{CHECK} FAIL {figure} (exit {result.returncode}, see {log_path})")
        sys.exit(1)
    print(f"{CHECK} PASS {figure}")


if __name__ == "__main__":
    main()
