#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, fail, kit_cells  # noqa: E402

CHECK = "clock_gating"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = 0.90
UNIT_GATE = re.compile(r"^u_core\.((?:g_gate_channel\[\d+\]\.)?u_gate_\w+)\.u_cell$")

# UNIT ROOT GATES
# Each unit lists the root gates that its flops may sit below. Units marked
# always-on may also hold flops on the bare clock: the front-end pad registers
# and live count, the FIFO's status side and the BIST start handshake and result
# flags. The host units and the TAP are always-on as a whole.
SEARCH_UNITS = ["u_snapshot_store", "u_carrier_rotator", "u_correlator_array", "u_partial_store",
                "u_fft16", "u_power_accum", "u_peak_sort", "u_search_ctrl",
                "u_snap0", "u_snap1", "u_snap2", "u_snap3", "u_part0", "u_part1",
                "u_acc0", "u_acc1", "u_acc2", "u_acc3"]
UNIT_ROOTS = {unit: ({"u_gate_search"}, False) for unit in SEARCH_UNITS}
UNIT_ROOTS.update({
    "u_frontend": ({"u_gate_frontend"}, True),
    "u_sample_fifo": ({"u_gate_frontend", "u_gate_code"}, True),
    "u_code_store": ({"u_gate_code"}, False),
    "u_code": ({"u_gate_code"}, False),
    "u_track_loop": ({"u_gate_loop"}, False),
    "u_mbist": ({"u_gate_mbist"}, True),
})
for channel in range(4):
    UNIT_ROOTS[f"g_track[{channel}].u_track_channel"] = ({f"g_gate_channel[{channel}].u_gate_channel"}, False)
ALWAYS_ON_UNITS = {"core", "u_spi_slave", "u_regfile", "u_jtag_tap", "u_reset_sync_clk", "u_reset_sync_sample"}


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "core"
    if parts[1].startswith("g_") and len(parts) > 3:
        return f"{parts[1]}.{parts[2]}"
    return parts[1]


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "clock_gating"))
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        netlist = Netlist(arguments.netlist, kit_cells())
        flops = netlist.flops()
        if not flops:
            raise CheckError("no flops found")
    except CheckError as error:
        fail(CHECK, str(error))

    # TRACE EACH CLOCK PIN
    units = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "ungated": 0, "roots": collections.Counter()})
    problems = collections.defaultdict(list)
    spares = 0
    for flop in flops:
        kind, source, _, gates = netlist.clock_source(flop)
        # Spare flip-flops with their clock pin tied hold no state and are left
        # out; one that a metal fix has wired to a clock counts as any other.
        if flop.name.startswith("spare_") and kind == "tie":
            spares += 1
            continue
        unit = unit_of(flop.name)
        record = units[unit]
        record["flops"] += 1
        if kind != "port":
            problems[unit].append(f"{flop.name}: clock comes from {kind} {source}")
            continue
        root = None
        if gates:
            record["gated"] += 1
            match = UNIT_GATE.match(gates[-1])
            root = match.group(1) if match else "no unit gate"
            record["roots"][root] += 1
        else:
            record["ungated"] += 1
        if unit in ALWAYS_ON_UNITS:
            continue
        if unit not in UNIT_ROOTS:
            problems[unit].append(f"{flop.name}: unit has no root gate listed")
            continue
        allowed, always_on = UNIT_ROOTS[unit]
        if root is None and not always_on:
            problems[unit].append(f"{flop.name}: clocked from {source} without a gate")
        elif root is not None and root not in allowed:
            problems[unit].append(f"{flop.name}: below {root}, not {' or '.join(sorted(allowed))}")

    # REPORT
    total = sum(record["flops"] for record in units.values())
    gated = sum(record["gated"] for record in units.values())
    share = gated / total
    lines = [f"Clock gating on {arguments.netlist}", "",
             f"{'unit':<34}{'flops':>7}{'gated':>7}{'share':>8}  {'bare clock':>10}  root gates"]
    for unit in sorted(units):
        record = units[unit]
        roots = ", ".join(f"{root} {count}" for root, count in sorted(record["roots"].items())) or "-"
        lines.append(f"{unit:<34}{record['flops']:>7}{record['gated']:>7}"
                     f"{100.0 * record['gated'] / record['flops']:>7.1f}%  {record['ungated']:>10}  {roots}")
    lines.append("")
    lines.append(f"total {total} flops, {gated} behind a clock gate ({100.0 * share:.1f}%, target {100.0 * TARGET:.0f}%)")
    count = sum(len(found) for found in problems.values())
    lines.append(f"flops outside their unit's root gate: {count}")
    lines.append(f"spare flip-flops with a tied clock, left out: {spares}")
    for unit in sorted(problems):
        lines.append(f"  {unit}: {len(problems[unit])}, first {problems[unit][0]}")
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    figure = f"{100.0 * share:.1f}% of {total} flops gated"
    if share < TARGET or count:
        reasons = []
        if share < TARGET:
            reasons.append(f"below {100.0 * TARGET:.0f}%")
        if count:
            reasons.append(f"{count} flops outside their unit's root gate")
        print(f"{CHECK} FAIL {figure}: {', '.join(reasons)}")
        sys.exit(1)
    print(f"{CHECK} PASS {figure}")


if __name__ == "__main__":
    main()
