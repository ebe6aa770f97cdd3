#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (CELL_LIBERTY, KIT_REF, MACRO_LIBERTY, MACRO_NAMES, PAD_LIBERTY, CheckError,  # noqa: E402
                     Netlist, copy_without_empty_cells, kit_cells)
from cell_models import write_models  # noqa: E402

CHECK = "power"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
EXTRACTION_RULES = os.path.join(PLATFORM, "IHP_rcx_patterns.rules")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
LEFS += [os.path.join(KIT_REF, "sg13g2_sram", "lef", name + ".lef") for name in MACRO_NAMES]
LIBERTY = [CELL_LIBERTY, PAD_LIBERTY] + MACRO_LIBERTY
SDC = os.path.join(REPOSITORY, "constraints", "func.sdc")
SCOPE = "power_tb/bench/dut"
SIMULATOR = os.path.join(REPOSITORY, "tools", "power_sim.sh")
MACRO_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN", "A_CLK")
PERIOD_NS = "8.695"
ANNOTATED_MIN_PCT = 95.0

# Each run's window: the FIGURE names that bound it in the testbench, or the march
# that the wrapper follows at the pads.
RUNS = {
    "workload": ("window_start_ns", "window_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "track": ("track_start_ns", "track_end_ns"),
    "jtag": ("bist_start_ns", "bist_done_ns"),
}


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# SIMULATION
def prepare_sources(netlist_path, work):
    """Cell models from the kit's Liberty, the kit's memory models and the netlist without
    its empty cells, followed by the testbench and its wrapper."""
    build = os.path.join(work, "sim")
    os.makedirs(build, exist_ok=True)
    cells = kit_cells()
    copy = os.path.join(build, "netlist.v")
    copy_without_empty_cells(netlist_path, copy)
    netlist = Netlist(copy, cells)
    if netlist.unknown_cells - {"bondpad_70x70"}:
        raise CheckError(f"cells without Liberty: {sorted(netlist.unknown_cells)}")
    memory_models = os.path.join(KIT_REF, "sg13g2_sram", "verilog")
    hand_files = [os.path.join(REPOSITORY, "tests", "models", "sg13g2_pads.v"),
                  os.path.join(REPOSITORY, "tests", "models", "sg13g2_slgcp_1.v"),
                  os.path.join(REPOSITORY, "checks", "models", "sg13g2_dllrq_1.v"),
                  os.path.join(REPOSITORY, "checks", "models", "bondpad_70x70.v"),
                  os.path.join(memory_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    hand_files += [os.path.join(memory_models, name + ".v") for name in MACRO_NAMES]
    hand_written = set()
    for path in hand_files:
        if not os.path.exists(path):
            raise CheckError(f"no model file {path}")
        with open(path) as handle:
            hand_written.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = {instance.cell for instance in netlist.instances.values() if instance.pins}
    generated = os.path.join(build, "cells.v")
    write_models(generated, cells, used, hand_written, set())
    bench = [os.path.join(REPOSITORY, "tb", name) for name in ("spi_host.sv", "jtag_host.sv", "trx_source.sv", "bowsprit_tb.sv")]
    sources = [generated, *hand_files, copy, *bench, os.path.join(REPOSITORY, "checks", "power_tb.sv")]

    # the nets on each macro's enable and clock pins
    macro_pins = {}
    for instance in netlist.instances.values():
        if instance.cell.startswith("RM_IHPSG13"):
            macro_pins[instance.name] = {pin: netlist.pin_net(instance, pin) for pin in MACRO_PINS}
    return sources, macro_pins


def simulate(sources, run, name, work, activity, from_ns, stop_ns, timeout):
    """Runs one bench test on the netlist from the repository root, writing the activity
    from from_ns to the end of the run, which stop_ns (when given) sets."""
    log_path = os.path.join(work, f"{name}.log")
    command = [SIMULATOR, activity, SCOPE.replace("/", "."), str(int(round(from_ns * 1000))),
               "--top", "power_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-I" + os.path.join(REPOSITORY, "tb"),
               *sources, f"+test={run}", f"+window_from_ns={from_ns}"]
    if stop_ns is not None:
        command.append(f"+stop_ns={stop_ns}")
    command.append(f"+period_ns={PERIOD_NS}")
    with open(log_path + ".cmd", "w") as handle:
        handle.write("cd " + REPOSITORY + " && " + " ".join(command) + "\n")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{run}: simulation timed out after {timeout} s, see {log_path}")
    with open(log_path) as handle:
        return handle.read(), time.time() - started


# ACTIVITY
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (?:\(TZ (\d+)\) )?\(TX (\d+)\).*?\(TC (\d+)\)")


def clean_saif(source, target, window_ps, nets):
    """Drops the escapes that the simulator puts before '.', '[', ']' and '$' in flat names,
    which the power tool would not match, checks the duration and returns the high time
    and toggles of the given nets."""
    if not os.path.exists(source):
        raise CheckError(f"no activity file {source}")
    found = {}
    duration = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if "\\" in line:
                line = line.replace("\\", "")
            if line.startswith("(DURATION"):
                duration = int(re.search(r"\d+", line).group(0))
            match = SAIF_NET.match(line)
            if match and match.group(1) in nets:
                found[match.group(1)] = (int(match.group(3)), int(match.group(6)))
            out.write(line)
    if duration is None or abs(duration - window_ps) > 1000:
        raise CheckError(f"{source}: duration {duration} ps, the window is {window_ps} ps")
    return found


# POWER
def openroad(work, name, environment, timeout):
    log_path = os.path.join(work, f"{name}.openroad.log")
    env = dict(os.environ, **environment)
    env["POWER_LEFS"] = " ".join(LEFS)
    env["POWER_LIBS"] = " ".join(LIBERTY)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(REPOSITORY, "checks", "power.tcl")]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: OpenROAD timed out, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError(f"{name}: OpenROAD ended with code {result.returncode}, see {log_path}")
    return text, log_path


def section(text, name, log_path):
    match = re.search(rf"POWER {name} BEGIN\n(.*?)POWER {name} END", text, re.S)
    if not match:
        raise CheckError(f"no {name.lower()} section in {log_path}")
    return match.group(1)


def parse_power(text, log_path):
    groups = {}
    for line in section(text, "GROUPS", log_path).splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5)) * 1000.0
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise CheckError(f"power report without {sorted(missing)} in {log_path}")

    macros = {}
    for line in section(text, "MACROS", log_path).splitlines():
        match = re.match(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match and re.match(r"[-+0-9.eE]+$", match.group(4)) and "IHPSG13" not in match.group(5) and match.group(5) != "Power":
            try:
                macros[match.group(5).replace("\\", "")] = float(match.group(4)) * 1000.0
            except ValueError:
                continue

    annotation = section(text, "ANNOTATION", log_path)
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"cannot read the annotation report in {log_path}")
    annotated = int(counts["saif"])
    total = annotated + int(counts["unannotated"])
    return groups, macros, 100.0 * annotated / total if total else 0.0


def bench_failures(text, before_ns):
    failures = []
    for line in text.splitlines():
        match = re.match(r"BENCH FAIL: ([\d.]+) ns", line)
        if match and float(match.group(1)) <= before_ns:
            failures.append(line)
    return failures


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Power of each workload on the routed netlist.")
    parser.add_argument("--netlist", default=os.path.join(REPOSITORY, "build", "flow", "stages", "final.v"))
    parser.add_argument("--def", dest="layout", default=os.path.join(REPOSITORY, "build", "flow", "stages", "final.def"))
    parser.add_argument("--spef", help="parasitics to read in place of extraction")
    parser.add_argument("--window", action="append", default=[], metavar="RUN=FROM:TO",
                        help="take this window in ns for a run instead of the one its run prints")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    parser.add_argument("--track-limit-pct", type=float, default=30.0)
    parser.add_argument("--reuse", action="store_true",
                        help="keep the activity of an earlier run on the same netlist and window")
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    times = {}
    notes = []

    try:
        for path in (arguments.netlist, arguments.layout, SDC, EXTRACTION_RULES, SIMULATOR, *LEFS, *LIBERTY):
            if not os.path.exists(path):
                raise CheckError(f"no input {path}")
        inputs = {path: (os.path.getmtime(path), os.path.getsize(path)) for path in (arguments.netlist, arguments.layout)}
        netlist_digest = digest(arguments.netlist)
        commit = subprocess.run(["git", "-C", REPOSITORY, "log", "-1", "--format=%h"], capture_output=True,
                                text=True).stdout.strip()
        overrides = {}
        for text in arguments.window:
            match = re.fullmatch(r"(\w+)=(\d+):(\d+)", text)
            if not match or match.group(1) not in RUNS:
                raise CheckError(f"cannot read window {text!r}")
            overrides[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            notes.append(f"{match.group(1)}: window {match.group(2)} to {match.group(3)} ns given on the command line")

        models_started = time.time()
        sources, macro_pins = prepare_sources(arguments.netlist, work)
        times["models"] = time.time() - models_started
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads))

        # whole runs, for the windows and the bench result
        def whole(run):
            stamp_path = os.path.join(work, f"{run}.whole.stamp")
            if arguments.reuse and os.path.exists(stamp_path):
                with open(stamp_path) as handle:
                    if handle.read().strip() == netlist_digest:
                        with open(os.path.join(work, f"{run}.whole.log")) as log:
                            return run, log.read(), 0.0
            scratch = os.path.join(work, f"{run}.whole.saif")
            text, seconds = simulate(sources, run, f"{run}.whole", work, scratch, 0.0, None, 3600)
            if os.path.exists(scratch):
                os.remove(scratch)
            with open(stamp_path, "w") as handle:
                handle.write(netlist_digest + "\n")
            return run, text, seconds

        wholes = {}
        for run, text, seconds in pool.map(whole, RUNS):
            wholes[run] = text
            times[f"{run} whole run"] = seconds
        windows = {}
        for run, (first, last) in RUNS.items():
            text = wholes[run]
            if run == "jtag":
                start = re.search(r"^POWER bist_start_ns 1 (\d+)", text, re.M)
                done = re.search(r"^POWER bist_done_ns 1 (\d+) (\w+)", text, re.M)
                printed = (int(start.group(1)), int(done.group(1))) if start and done else None
                if done:
                    notes.append("jtag: no FIGURE bounds the BIST, so its window runs from Update-DR of the first "
                                 "MBIST start to the " + ("irq rise of BIST_DONE" if done.group(2) == "irq" else
                                                          "poll that read done") + ", both seen at the pads")
            else:
                values = dict(re.findall(r"^FIGURE (\w+) (\d+)", text, re.M))
                printed = (int(values[first]), int(values[last])) if first in values and last in values else None
            windows[run] = overrides.get(run, printed)
            if windows[run] is None:
                raise CheckError(f"{run}: the netlist run printed no {first} and {last}, see {work}/{run}.whole.log")
            if windows[run][1] <= windows[run][0]:
                raise CheckError(f"{run}: empty window {windows[run]}")

        # window runs: activity from the window's start, the run ending at its end
        def windowed(run):
            first, last = windows[run]
            saif = os.path.join(work, f"{run}.saif")
            stamp_path = os.path.join(work, f"{run}.window")
            stamp = f"{first} {last} {netlist_digest}"
            if arguments.reuse and os.path.exists(saif) and os.path.exists(stamp_path):
                with open(stamp_path) as handle:
                    if handle.read().strip() == stamp:
                        with open(os.path.join(work, f"{run}.log")) as log:
                            return run, log.read(), 0.0
            raw = os.path.join(work, f"{run}.raw.saif")
            text, seconds = simulate(sources, run, run, work, raw, float(first), float(last), 3600)
            nets = {net for pins in macro_pins.values() for net in pins.values() if net}
            enables = clean_saif(raw, saif, (last - first) * 1000, nets)
            os.remove(raw)
            with open(os.path.join(work, f"{run}.enables.json"), "w") as handle:
                json.dump(enables, handle)
            with open(stamp_path, "w") as handle:
                handle.write(stamp + "\n")
            return run, text, seconds

        logs = {}
        for run, text, seconds in pool.map(windowed, RUNS):
            logs[run] = text
            times[f"{run} window run"] = seconds

        # the window runs must meet their windows as the whole runs did
        for run, (first, last) in windows.items():
            text = logs[run]
            if "POWER stopped_ns" not in text:
                raise CheckError(f"{run}: the window run ended before the window's end, see {work}/{run}.log")
            if run in overrides:
                continue
            if run in ("idle", "track"):
                seen = re.search(rf"^FIGURE {RUNS[run][0]} (\d+)", text, re.M)
                if not seen or int(seen.group(1)) != first:
                    raise CheckError(f"{run}: the window run started its window at "
                                     f"{seen.group(1) if seen else 'no time'}, the whole run at {first}")
            elif run == "workload":
                rises = [float(value) for value in re.findall(r"^POWER irq_rise_ns (\S+)", text, re.M)]
                for edge in (first, last - 1):
                    if not any(abs(rise - edge) <= 1.0 for rise in rises):
                        raise CheckError(f"workload: no irq rise at {edge} ns in the window run")
            else:
                seen = re.search(r"^POWER bist_start_ns 1 (\d+)", text, re.M)
                if not seen or int(seen.group(1)) != first:
                    raise CheckError(f"jtag: the window run started its march at {seen.group(1) if seen else 'no time'}")

        # macro enables over each window
        enables = {}
        for run in RUNS:
            with open(os.path.join(work, f"{run}.enables.json")) as handle:
                by_net = json.load(handle)
            enables[run] = {}
            for macro, pins in macro_pins.items():
                for pin, net in pins.items():
                    if net not in by_net:
                        raise CheckError(f"{run}: no activity for {macro}/{pin} (net {net})")
                    enables[run].setdefault(macro, {})[pin] = by_net[net]

        # parasitics once, then power of every run side by side
        spef = arguments.spef or os.path.join(work, "final.spef")
        common = {"POWER_DEF": os.path.abspath(arguments.layout), "POWER_SDC": SDC, "POWER_SPEF": spef,
                  "POWER_RULES": EXTRACTION_RULES, "POWER_SCOPE": SCOPE}
        if not os.path.exists(spef) or os.path.getmtime(spef) < os.path.getmtime(arguments.layout):
            if arguments.spef:
                raise CheckError(f"{spef} is missing or older than the layout")
            if os.path.exists(spef):
                os.remove(spef)
            extraction_started = time.time()
            openroad(work, "extraction", common, 3600)
            times["extraction"] = time.time() - extraction_started
            if not os.path.exists(spef):
                raise CheckError("extraction wrote no SPEF")
        else:
            notes.append(f"parasitics read from {spef}, newer than the layout")

        def power(run):
            environment = dict(common, POWER_SAIF=os.path.join(work, f"{run}.saif"))
            run_started = time.time()
            text, log_path = openroad(work, run, environment, 3600)
            return run, parse_power(text, log_path), time.time() - run_started

        results = {}
        for run, result, seconds in pool.map(power, RUNS):
            results[run] = result
            times[f"{run} power"] = seconds
        pool.shutdown()

        for path, stamp in inputs.items():
            if (os.path.getmtime(path), os.path.getsize(path)) != stamp:
                raise CheckError(f"{path} changed during the check")

    except CheckError as error:
        print(f"{CHECK} FAIL: {error}")
        sys.exit(1)

    # FIGURES
    problems = []
    figures = {}
    report = [f"Power of {arguments.netlist} and {arguments.layout}",
              f"netlist md5 {netlist_digest}, repository at {commit}",
              f"typical corner, func constraints, parasitics {spef}", ""]
    report.append(f"{'run':<10}{'window ns':>22}{'total mW':>10}{'cells mW':>10}{'macros mW':>11}"
                  f"{'pads mW':>9}{'annotated':>11}{'A_MEN':>7}{'BIST_MEN':>9}{'bench fails':>12}")
    for run in RUNS:
        groups, macros, annotated_pct = results[run]
        first, last = windows[run]
        cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        enabled = sorted(name for name, pins in enables[run].items() if pins["A_MEN"][0] > 0)
        bist_enabled = sorted(name for name, pins in enables[run].items() if pins["A_BIST_MEN"][0] > 0)
        failures = bench_failures(wholes[run], last)
        if annotated_pct < ANNOTATED_MIN_PCT:
            problems.append(f"{run}: {annotated_pct:.1f}% of pins annotated, under {ANNOTATED_MIN_PCT:g}%")
        if len(macros) != len(macro_pins):
            problems.append(f"{run}: {len(macros)} macros in the instance report, {len(macro_pins)} in the netlist")
        if failures:
            problems.append(f"{run}: the netlist run failed the testbench {len(failures)} times up to the window's "
                            f"end, first {failures[0]}")
        passed = re.search(r"^BENCH PASS\s*$", wholes[run], re.M) is not None and "BENCH FAIL" not in wholes[run]
        figures[run] = {"window_ns": [first, last], "total_mw": groups["Total"], "cells_mw": cells,
                        "macro_mw": groups["Macro"], "pad_mw": groups["Pad"], "annotated_pct": annotated_pct,
                        "macros_men": enabled, "macros_bist_men": bist_enabled, "macro_each_mw": macros,
                        "bench_failures_in_window": len(failures), "whole_run_passed": passed}
        report.append(f"{run:<10}{f'{first}-{last}':>22}{groups['Total']:>10.3f}{cells:>10.3f}{groups['Macro']:>11.3f}"
                      f"{groups['Pad']:>9.3f}{annotated_pct:>10.1f}%{len(enabled):>7}{len(bist_enabled):>9}"
                      f"{len(failures):>12}")
    report.append("")
    report.append("Macros: power in mW, then A_MEN and A_BIST_MEN high time in % of the window")
    report.append(f"{'':<26}" + "".join(f"{run:>24}" for run in RUNS))
    for name in sorted(macro_pins):
        row = f"{name:<26}"
        for run in RUNS:
            window_ps = (windows[run][1] - windows[run][0]) * 1000
            pins = enables[run][name]
            row += (f"{figures[run]['macro_each_mw'].get(name, float('nan')):>10.3f}"
                    f"{100.0 * pins['A_MEN'][0] / window_ps:>7.1f}{100.0 * pins['A_BIST_MEN'][0] / window_ps:>7.1f}")
        report.append(row)
    report.append("")
    for run in RUNS:
        report.append(f"{run}: whole netlist run {'passes' if figures[run]['whole_run_passed'] else 'fails'} the testbench")
    report.extend(notes)
    report.append("run times (s): " + ", ".join(f"{name} {seconds:.0f}" for name, seconds in times.items()))
    report.append("")

    full = figures["workload"]
    idle = figures["idle"]
    track = figures["track"]
    bist = figures["jtag"]
    verdicts = []
    idle_pct = 100.0 * idle["cells_mw"] / full["total_mw"]
    idle_enabled = sorted(set(idle["macros_men"]) | set(idle["macros_bist_men"]))
    verdicts.append((idle_pct <= arguments.idle_limit_pct and not idle_enabled,
                     f"idle standard cells {idle['cells_mw']:.3f} mW = {idle_pct:.1f}% of full load "
                     f"{full['total_mw']:.3f} mW (limit {arguments.idle_limit_pct:g}%), "
                     f"{len(idle_enabled)} macros enabled"))
    track_pct = 100.0 * track["total_mw"] / full["total_mw"]
    verdicts.append((track_pct <= arguments.track_limit_pct,
                     f"tracking alone {track['total_mw']:.3f} mW = {track_pct:.1f}% of full load "
                     f"(limit {arguments.track_limit_pct:g}%), {len(track['macros_men'])} macros enabled"))
    verdicts.append((bist["macro_mw"] <= full["macro_mw"],
                     f"BIST macros {bist['macro_mw']:.3f} mW against full-load macros {full['macro_mw']:.3f} mW, "
                     f"{len(bist['macros_bist_men'])} macros marched in the window"))
    for ok, text in verdicts:
        report.append(f"{CHECK} {'PASS' if ok else 'FAIL'} {text}")
    report.append("")
    report.append("problems:" if problems else "problems: none")
    report.extend("  " + problem for problem in problems)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(work, "figures.json"), "w") as handle:
        json.dump({"netlist_md5": netlist_digest, "commit": commit, "windows": windows, "runs": figures,
                   "times_s": times}, handle, indent=1)
    print("\n".join(report))
    seconds = time.time() - started
    if problems or not all(ok for ok, _ in verdicts):
        print(f"{CHECK} FAIL {sum(not ok for ok, _ in verdicts)} of 3 budgets failed, {len(problems)} problems, "
              f"{seconds:.0f} s")
        sys.exit(1)
    print(f"{CHECK} PASS 3 budgets, {seconds:.0f} s")


if __name__ == "__main__":
    main()
