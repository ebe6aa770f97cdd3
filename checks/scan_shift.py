#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, INVERTER, CheckError, Netlist, copy_without_empty_cells, fail, kit_cells  # noqa: E402
from cell_models import macro_stub, port_list, write_models  # noqa: E402

CHECK = "scan_shift"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 4
MARGIN = 200
SCAN_EXCLUDE = "u_core.u_jtag_tap*"
SYNC_FIRST_STAGE = "*.stage1*"
SCAN_ENABLE = "scan_en"
MACROS = 11
MACRO_ENABLES = ["A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
HOLD_LINE = re.compile(r"^scan-hold (.+?) edges (\d+)((?: A_\w+ \d+ \d+)+)$")


# CHAIN TRACE
def scan_loads(netlist, net):
    """The scan endpoints that a net reaches through buffers and inverters: a scan
    flop's SCD, a latch's D or a scan_out pad. Returns (kind, name, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell_of(instance)
            if pin == "SCD" and "SCD" in cell.pins:
                found.append(("flop", instance.name, inversions))
            elif pin == "D" and netlist.is_latch(instance):
                found.append(("latch", instance.name, inversions))
            elif pin == "c2p" and str(netlist.pin_net(instance, "pad")).startswith("scan_out["):
                found.append(("port", netlist.pin_net(instance, "pad"), inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = "Y" if INVERTER.match(instance.cell) else "X"
                step = 1 if INVERTER.match(instance.cell) else 0
                pending.append((netlist.pin_net(instance, output), inversions + step))
    return found


def trace_chain(netlist, chain, problems):
    start = netlist.pin_net(netlist.pad_of_port(f"scan_in[{chain}]"), "p2c")
    elements = []
    inversions = 0
    net = start
    seen = set()
    while True:
        loads = scan_loads(netlist, net)
        if len(loads) != 1:
            where = elements[-1][1] if elements else f"scan_in[{chain}]"
            if not loads:
                problems.append(f"chain {chain}: {where} reaches no scan input and no scan_out")
            else:
                names = ", ".join(load[1] for load in loads[:4])
                problems.append(f"chain {chain}: {where} forks to {len(loads)} scan inputs ({names})")
            return elements, None, inversions
        kind, name, steps = loads[0]
        inversions += steps
        if kind == "port":
            return elements, name, inversions
        if name in seen:
            problems.append(f"chain {chain}: loops back to {name}")
            return elements, None, inversions
        seen.add(name)
        elements.append((kind, name))
        net = netlist.pin_net(netlist.instances[name], "Q")


def domain_of(netlist, name):
    kind, source, inversions, gates = netlist.clock_source(netlist.instances[name],
                                                           "GATE_N" if netlist.is_latch(netlist.instances[name]) else "CLK")
    if kind != "port":
        return f"{kind}:{source}"
    return source + ("(falling)" if inversions % 2 else "")


def first_stage(netlist, name, domains):
    if fnmatch.fnmatchcase(name, SYNC_FIRST_STAGE):
        return "named as a synchronizer's first stage"
    instance = netlist.instances[name]
    kind, source, _, _ = netlist.source(netlist.pin_net(instance, "D"))
    if kind == "cell" and netlist.is_flop(netlist.instances[source]):
        if domains.get(source, domain_of(netlist, source)) != domains[name]:
            return f"samples {source} of another clock"
    return None


def read_flow_chains(path):
    chains = {}
    lockups = {}
    if not os.path.exists(path):
        raise CheckError(f"no chain list {path}")
    with open(path) as handle:
        current = None
        for line in handle:
            if line.startswith("  "):
                if current is None:
                    raise CheckError(f"{path}: member before any chain line")
                chains[current].append(line.strip().replace("\\", ""))
                continue
            match = re.match(r"chain (\d+) length (\d+) ", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
                continue
            match = re.match(r"chain (\d+) lockup (\S+) after (\S+)", line)
            if match:
                lockups.setdefault(int(match.group(1)), []).append(
                    (match.group(2), match.group(3).replace("\\", "")))
                continue
            raise CheckError(f"{path}: cannot read line {line.strip()!r}")
    return chains, lockups


# MACRO MODELS
def write_macro_models(path, cells, names):
    """Stubs that drive 0 and count, at every rising edge of the bench's shift clock,
    the edges at which each enable is not low, with the first such edge."""
    with open(path, "w") as out:
        for name in sorted(names):
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"no Liberty cell for the macro {name}")
            missing = [pin for pin in MACRO_ENABLES if pin not in cell.pins]
            if missing:
                raise CheckError(f"the macro {name} has no pin {missing[0]}")
            ports, declarations = port_list(cell)
            lines = declarations + macro_stub(cell)
            lines += ["", "  // SHIFT HOLD COUNT", "  int edges = 0;"]
            for pin in MACRO_ENABLES:
                lines += [f"  int {pin}_high = 0;", f"  int {pin}_first = 0;"]
            lines += ["  always @(posedge scan_shift_tb.clk) begin", "    edges++;"]
            for pin in MACRO_ENABLES:
                lines += [f"    if ({pin} !== 1'b0) begin",
                          f"      {pin}_high++;",
                          f"      if ({pin}_first == 0)",
                          f"        {pin}_first = edges;",
                          "    end"]
            lines.append("  end")
            counts = " ".join(f"{pin} %0d %0d" for pin in MACRO_ENABLES)
            values = ", ".join(f"{pin}_high, {pin}_first" for pin in MACRO_ENABLES)
            lines.append(f'  final $display("scan-hold %m edges %0d {counts}", edges, {values});')
            out.write(f"module {name} ({', '.join(ports)});\n")
            out.write("\n".join(lines) + "\nendmodule\n\n")


def read_hold_counts(path):
    """The macros' count lines of the run log, by instance name."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("scan-hold "):
                continue
            match = HOLD_LINE.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}: cannot read line {line.strip()!r}")
            scope, edges, fields = match.groups()
            name = scope.replace("\\", "").replace(" ", "")
            if not name.startswith("scan_shift_tb.dut."):
                raise CheckError(f"{path}: count line outside the netlist: {scope}")
            name = name[len("scan_shift_tb.dut."):]
            values = fields.split()
            pins = {values[index]: (int(values[index + 1]), int(values[index + 2]))
                    for index in range(0, len(values), 3)}
            if name in counts:
                raise CheckError(f"{path}: two count lines for {name}")
            if sorted(pins) != sorted(MACRO_ENABLES):
                raise CheckError(f"{path}: count line for {name} names {sorted(pins)}")
            counts[name] = (int(edges), pins)
    return counts


# SIMULATION
def simulate(netlist_path, netlist, cells, work, cycles, threads):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    os.makedirs(work, exist_ok=True)

    copy = os.path.join(work, "netlist.v")
    copy_without_empty_cells(netlist_path, copy)

    models = os.path.join(REPOSITORY, "tests", "models")
    hand = os.path.join(REPOSITORY, "checks", "models")
    hand_files = [os.path.join(models, "sg13g2_pads.v"), os.path.join(models, "sg13g2_slgcp_1.v"),
                  os.path.join(hand, "sg13g2_dllrq_1.v"), os.path.join(hand, "bondpad_70x70.v")]
    hand_written = set()
    for path in hand_files:
        with open(path) as handle:
            hand_written.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = {instance.cell for instance in netlist.instances.values() if instance.pins}
    stubbed = {name for name in used if name.startswith("RM_IHPSG13")}
    generated = os.path.join(work, "cells.v")
    write_models(generated, cells, used, hand_written | stubbed, set())
    macro_models = os.path.join(work, "macros.v")
    write_macro_models(macro_models, cells, stubbed)

    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift_tb",
               generated, macro_models, *hand_files, copy, os.path.join(REPOSITORY, "checks", "scan_shift_tb.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"simulator build failed, see {work}/build.log")
    trace = os.path.join(work, "shift_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as log:
        result = subprocess.run([os.path.join(build, "scan_shift_tb"), f"+cycles={cycles}",
                                 "+verilator+rand+reset+2", "+verilator+seed+7"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not os.path.exists(trace):
        raise CheckError(f"simulation ended with code {result.returncode}, see {work}/run.log")
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(trace) as handle:
        for line in handle:
            driven, seen = line.split()
            for chain in range(CHAINS):
                inputs[chain].append(driven[CHAINS - 1 - chain])
                outputs[chain].append(seen[CHAINS - 1 - chain])
    if len(inputs[0]) != cycles:
        raise CheckError(f"trace has {len(inputs[0])} cycles, {cycles} expected")
    return inputs, outputs, read_hold_counts(run_log)


def shift_delays(driven, seen, window):
    """Every delay at which scan_out repeats scan_in, straight or inverted, over at
    least `window` cycles to the end of the run."""
    found = []
    total = len(driven)
    for delay in range(0, total - window + 1):
        pairs = range(delay, total)
        if all(seen[cycle] == driven[cycle - delay] for cycle in pairs):
            found.append((delay, False))
        elif all(seen[cycle] + driven[cycle - delay] in ("01", "10") for cycle in pairs):
            found.append((delay, True))
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="the flow's chain list (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "scan_shift"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--macro-hold", action="store_true",
                        help="fail when a macro enable is high at a shift edge (release 1.1 on)")
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    chain_list = arguments.chains or os.path.join(os.path.dirname(arguments.netlist), "scan_chains.txt")

    try:
        cells = kit_cells()
        netlist = Netlist(arguments.netlist, cells)
        problems = []
        if netlist.unknown_cells - {"bondpad_70x70"}:
            problems.append(f"cells without Liberty: {sorted(netlist.unknown_cells)}")

        # the macros and their enables
        macros = sorted(instance.name for instance in netlist.instances.values()
                        if instance.cell.startswith("RM_IHPSG13"))
        if len(macros) != MACROS:
            problems.append(f"{len(macros)} SRAM macros in the netlist, {MACROS} expected")
        for name in macros:
            for pin in MACRO_ENABLES:
                if netlist.pin_net(netlist.instances[name], pin) is None:
                    problems.append(f"{name}/{pin} is not connected")

        # trace every chain from its scan_in pad
        traced = {}
        for chain in range(CHAINS):
            elements, end_port, inversions = trace_chain(netlist, chain, problems)
            traced[chain] = (elements, end_port, inversions)
            if end_port is not None and end_port != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {end_port}")

        # membership, enables, domains and ends
        on_chain = {name for elements, _, _ in traced.values() for kind, name in elements if kind == "flop"}
        scan_flops = {instance.name for instance in netlist.flops() if "SCD" in netlist.cell_of(instance).pins}
        left_off = sorted(scan_flops - on_chain)
        if left_off:
            problems.append(f"{len(left_off)} scan flops on no chain, first {left_off[0]}")
        tap_on_chain = sorted(name for name in on_chain if fnmatch.fnmatchcase(name, SCAN_EXCLUDE))
        if tap_on_chain:
            problems.append(f"{len(tap_on_chain)} TAP flops on a chain, first {tap_on_chain[0]}")
        tap_flops = [instance.name for instance in netlist.flops() if fnmatch.fnmatchcase(instance.name, SCAN_EXCLUDE)]

        domains = {}
        bad_enables = []
        for elements, _, _ in traced.values():
            for kind, name in elements:
                domains[name] = domain_of(netlist, name)
                if kind == "flop":
                    source = netlist.source(netlist.pin_net(netlist.instances[name], "SCE"))
                    if source[0] != "port" or source[1] != SCAN_ENABLE or source[2] % 2:
                        bad_enables.append(name)
        if bad_enables:
            problems.append(f"{len(bad_enables)} chain flops whose SCE is not {SCAN_ENABLE}, first {bad_enables[0]}")

        report = []
        summary = []
        lockup_lines = []
        for chain, (elements, end_port, inversions) in traced.items():
            flops = [name for kind, name in elements if kind == "flop"]
            runs = []
            previous_domain = None
            previous_flop = None
            pending_latch = None
            for kind, name in elements:
                if kind == "latch":
                    pending_latch = name
                    continue
                domain = domains[name]
                if previous_domain is not None and domain != previous_domain:
                    if pending_latch is None:
                        problems.append(f"chain {chain}: {previous_flop} ({previous_domain}) to {name} ({domain}) without a lockup latch")
                    else:
                        if domains[pending_latch] != previous_domain:
                            problems.append(f"chain {chain}: lockup latch {pending_latch} is clocked by {domains[pending_latch]}, not by the launching {previous_domain}")
                        lockup_lines.append(f"chain {chain}: {pending_latch} ({netlist.instances[pending_latch].cell}) after {previous_flop}, {previous_domain} to {domain}")
                elif pending_latch is not None:
                    lockup_lines.append(f"chain {chain}: {pending_latch} ({netlist.instances[pending_latch].cell}) after {previous_flop}, within {domain}")
                pending_latch = None
                if not runs or runs[-1][0] != domain:
                    runs.append([domain, 0])
                runs[-1][1] += 1
                previous_domain = domain
                previous_flop = name
            last = flops[-1] if flops else None
            ending = first_stage(netlist, last, domains) if last else None
            if ending:
                problems.append(f"chain {chain} ends on {last}, which is {ending}")
            summary.append((chain, len(flops), end_port, inversions, runs, last))

        # the flow's own list
        flow_chains, flow_lockups = read_flow_chains(chain_list)
        for chain, (elements, _, _) in traced.items():
            flops = [name for kind, name in elements if kind == "flop"]
            listed = flow_chains.get(chain)
            if listed is None:
                problems.append(f"chain {chain} is missing from {chain_list}")
            elif listed != flops:
                position = next((index for index, (a, b) in enumerate(zip(listed, flops)) if a != b),
                                min(len(listed), len(flops)))
                problems.append(f"chain {chain} differs from the flow's list at position {position} "
                                f"(netlist {len(flops)} flops, list {len(listed)})")
        if set(flow_chains) != set(range(CHAINS)):
            problems.append(f"the flow's list has chains {sorted(flow_chains)}")

        # simulation, expecting the traced length, or the listed one where the trace broke
        expected = {}
        for chain, length, end_port, inversions, _, _ in summary:
            if end_port is not None:
                expected[chain] = (length, inversions % 2 == 1)
            else:
                expected[chain] = (len(flow_chains.get(chain, [])), False)
        cycles = max(length for length, _ in expected.values()) + MARGIN
        simulated_at = time.time()
        inputs, outputs, hold_counts = simulate(arguments.netlist, netlist, cells, work, cycles, arguments.threads)
        simulated = time.time() - simulated_at
        results = {}
        for chain in range(CHAINS):
            delays = shift_delays(inputs[chain], outputs[chain], MARGIN // 2)
            results[chain] = delays
            length, inverted = expected[chain]
            if delays != [(length, inverted)]:
                if delays:
                    seen = ", ".join(f"{delay}{' inverted' if flipped else ''}" for delay, flipped in delays)
                    problems.append(f"chain {chain}: scan_out repeats scan_in after {seen} cycles, {length} expected")
                else:
                    problems.append(f"chain {chain}: scan_out never repeats scan_in, {length} cycles expected")

        # macro enables at every rising shift edge, unknown counted as high
        hold_rows = []
        hold_edges = 0
        hold_enabled = 0
        first_enabled = None
        for name in macros:
            if name not in hold_counts:
                problems.append(f"{name} has no scan-hold count line")
                continue
            edges, pins = hold_counts[name]
            if edges != cycles:
                problems.append(f"{name} counted {edges} shift edges, {cycles} expected")
            hold_edges += edges * len(MACRO_ENABLES)
            hold_enabled += sum(high for high, _ in pins.values())
            firsts = [(first, pin) for pin, (high, first) in pins.items() if high]
            if firsts and (first_enabled is None or min(firsts)[0] < first_enabled[0]):
                first_enabled = (min(firsts)[0], f"{name}/{min(firsts)[1]}")
            hold_rows.append((name, edges, pins, min(firsts)[0] if firsts else None))
        for name in sorted(set(hold_counts) - set(macros)):
            problems.append(f"count line for {name}, which is no macro of the netlist")
        enabled_macros = sum(1 for row in hold_rows if row[3] is not None)
        if hold_enabled and arguments.macro_hold:
            problems.append(f"macro enables high in shift: {hold_enabled} of {hold_edges} macro-port edges "
                            f"on {enabled_macros} macros, first {first_enabled[1]} at shift edge {first_enabled[0]}")

    except CheckError as error:
        fail(CHECK, str(error))

    # REPORT
    lengths = [length for _, length, _, _, _, _ in summary]
    report.append(f"Scan shift on {arguments.netlist}")
    report.append(f"chain list {chain_list}")
    report.append("")
    report.append(f"{'chain':<6}{'flops':>7}{'shift':>8}  {'end':<12}{'domains (in order, flops)':<40}last flop")
    for chain, length, end_port, inversions, runs, last in summary:
        shift = ",".join(str(delay) for delay, _ in results[chain]) or "none"
        domains_text = " > ".join(f"{domain} {count}" for domain, count in runs)
        report.append(f"{chain:<6}{length:>7}{shift:>8}  {str(end_port):<12}{domains_text:<40}{last}")
    report.append("")
    report.append(f"balance: longest {max(lengths)}, shortest {min(lengths)}, difference {max(lengths) - min(lengths)}")
    report.append(f"lockup latches: {len(lockup_lines)}")
    report.extend("  " + line for line in lockup_lines)
    report.append(f"TAP flops ({SCAN_EXCLUDE}): {len(tap_flops)} in the netlist, {len(tap_on_chain)} on a chain")
    report.append(f"scan flops on no chain: {len(left_off)}")
    report.append(f"simulated {cycles} shift cycles at 20 MHz in {simulated:.1f} s")
    report.append("")
    report.append(f"scan-hold: {hold_enabled} enabled macro-port edges of {hold_edges} in shift")
    report.append(f"{'macro':<26}{'edges':>7}" + "".join(f"{pin:>12}" for pin in MACRO_ENABLES) + "  first")
    for name, edges, pins, first in hold_rows:
        report.append(f"{name:<26}{edges:>7}" + "".join(f"{pins[pin][0]:>12}" for pin in MACRO_ENABLES)
                      + f"  {first if first is not None else '-'}")
    report.append("")
    report.append("problems:" if problems else "problems: none")
    report.extend("  " + problem for problem in problems)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    figure = (f"{len(lengths)} chains, {'/'.join(str(length) for length in lengths)} flops, "
              f"{hold_enabled} of {hold_edges} macro-port edges enabled, {time.time() - started:.0f} s")
    if problems:
        print(f"{CHECK} FAIL {figure}: {len(problems)} problems, see {work}/report.txt")
        sys.exit(1)
    print(f"{CHECK} PASS {figure}")


if __name__ == "__main__":
    main()
