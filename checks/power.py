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
                     Netlist, copy_without_empty_cells, kit_cells, parse_liberty)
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
SHIFT_SCOPE = "power_shift_tb/dut"
SHIFT_SDC = os.path.join(REPOSITORY, "constraints", "shift.sdc")
SIMULATOR = os.path.join(REPOSITORY, "tools", "power_sim.sh")
WRAPPER = os.path.join(REPOSITORY, "checks", "power_tb.sv")
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")
MACRO_ENABLES = {"A_CLK": "A_MEN", "A_BIST_CLK": "A_BIST_MEN"}
MACRO_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN", "A_CLK", "A_BIST_CLK")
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

# March phases of the memory BIST in their order, each window from its macros' first
# A_BIST_EN rise to their fall in the whole jtag run
PHASES = {
    "phase1": ("u_snap0", "u_snap1"),
    "phase2": ("u_snap2", "u_snap3"),
    "phase3": ("u_code", "u_part0", "u_part1"),
    "phase4": ("u_acc0", "u_acc1"),
    "phase5": ("u_acc2", "u_acc3"),
}

# Scan shift at 20 MHz: its own bench in power_tb.sv, with a window after the chains
# have filled with the streams (2,972 flops at most)
SHIFT_WINDOW = (160000, 260000)

# bench test of each window run
TESTS = {**{run: run for run in RUNS}, **{phase: "jtag" for phase in PHASES}, "shift": "shift"}

# Supplies at the typical corner, from the pad Liberty's voltage_map
SUPPLIES = {"VDD": ("vdd", 1.2), "IOVDD": ("iovdd", 3.3)}
CORNER = "typical, 1.2 V core and 3.3 V I/O, 25 C (typ_1p20V_25C, typ_1p2V_3p3V_25C)"


def scope_of(run):
    return SHIFT_SCOPE if run == "shift" else SCOPE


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
    sources = [generated, *hand_files, copy, *bench, WRAPPER]

    # the nets on each macro's enable and clock pins
    macro_pins = {}
    macro_cells = {}
    for instance in netlist.instances.values():
        if instance.cell.startswith("RM_IHPSG13"):
            macro_pins[instance.name] = {pin: netlist.pin_net(instance, pin) for pin in MACRO_PINS}
            macro_cells[instance.name] = instance.cell
    return sources, macro_pins, macro_cells


def simulate(sources, run, name, work, activity, from_ns, stop_ns, timeout):
    """Runs one bench test on the netlist from the repository root, writing the activity
    from from_ns to the end of the run, which stop_ns (when given) sets."""
    log_path = os.path.join(work, f"{name}.log")
    top = scope_of(run).split("/")[0]
    command = [SIMULATOR, activity, scope_of(run).replace("/", "."), str(int(round(from_ns * 1000))),
               "--top", top, "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-I" + os.path.join(REPOSITORY, "tb"),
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


# MACRO CLOCK ENERGY
# Liberty conditions: names, 0 and 1, with ! and ' for not, ^ for xor, & and * for and,
# | and + for or, in that order of precedence.
CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*|[01])|([!'^&*|+()]))")


def parse_condition(text):
    """A Liberty `when` expression as a tree of tuples, or CheckError for anything else."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read condition {text!r} at {text[position:]!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    tokens.append(None)
    place = [0]

    def take():
        token = tokens[place[0]]
        place[0] += 1
        return token

    def peek():
        return tokens[place[0]]

    def operand():
        token = take()
        if token == "(":
            tree = either()
            if take() != ")":
                raise CheckError(f"cannot read condition {text!r}: unbalanced parentheses")
        elif token == "!":
            tree = ("not", operand())
        elif token in ("0", "1"):
            tree = ("constant", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise CheckError(f"cannot read condition {text!r} at {token!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = operand()
        while peek() == "^":
            take()
            tree = ("xor", tree, operand())
        return tree

    def both():
        tree = exclusive()
        while peek() in ("&", "*"):
            take()
            tree = ("and", tree, exclusive())
        return tree

    def either():
        tree = both()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, both())
        return tree

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read condition {text!r} at {peek()!r}")
    return tree


def evaluate(tree, values, text):
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "pin":
        if tree[1] not in values:
            raise CheckError(f"condition {text!r} names {tree[1]}, which the testbench does not count")
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values, text)
    left = evaluate(tree[1], values, text)
    right = evaluate(tree[2], values, text)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def clock_pin_conditions(paths, added_condition):
    """Each macro cell's clock pins as lists of (condition text, tree, rise energy in J),
    from the internal_power groups of the Liberty."""
    cells = {}
    for path in paths:
        library = parse_liberty(path).find("library")
        if not library:
            raise CheckError(f"{path}: no library group")
        library = library[0]
        load_unit = library.attributes.get("capacitive_load_unit")
        voltage_unit = re.fullmatch(r"(\d+(?:\.\d+)?)([munp]?)V", library.attributes.get("voltage_unit", ""))
        if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1][:-1].lower() not in UNITS \
                or load_unit[1][-1:].lower() != "f" or not voltage_unit:
            raise CheckError(f"{path}: cannot read capacitive_load_unit {load_unit} and voltage_unit")
        farads = float(load_unit[0]) * UNITS[load_unit[1][:-1].lower()]
        volts = float(voltage_unit.group(1)) * UNITS[voltage_unit.group(2)]
        joules = farads * volts * volts
        for cell in library.find("cell"):
            pins = {pin.args[0]: pin for pin in cell.find("pin")}
            cells[cell.args[0]] = {}
            for name in MACRO_CLOCKS:
                if name not in pins or not pins[name].find("internal_power"):
                    raise CheckError(f"{path}: {cell.args[0]} has no internal power on {name}")
                conditions = []
                for power in pins[name].find("internal_power"):
                    energies = {}
                    for kind in ("rise_power", "fall_power"):
                        tables = power.find(kind)
                        values = tables[0].attributes.get("values") if len(tables) == 1 else None
                        numbers = re.split(r"[,\s]+", " ".join(values).strip()) if values else []
                        if len(numbers) != 1:
                            raise CheckError(f"{path}: {cell.args[0]}/{name} {kind} is not one scalar value")
                        energies[kind] = float(numbers[0]) * joules
                    if energies["fall_power"] != 0.0:
                        raise CheckError(f"{path}: {cell.args[0]}/{name} has fall energy, and only rising "
                                         f"edges are counted")
                    when = power.attributes.get("when")
                    tree = parse_condition(when) if when is not None else ("constant", True)
                    conditions.append((when, tree, energies["rise_power"]))
                if added_condition is not None:
                    conditions.append((added_condition, parse_condition(added_condition), 1e-12))
                cells[cell.args[0]][name] = conditions
    return cells


EDGE_LINE = re.compile(r"^POWER macro_edges (.+?) (A_CLK|A_BIST_CLK) (unknown|(?:\w+=[01] ?)+) (\d+)\s*$")
BIST_EN_LINE = re.compile(r"^POWER bist_en (.+?) rise (none|\d+\.\d+) fall (none|\d+\.\d+)\s*$")


def macro_of(run, scope, line, macro_pins):
    """The netlist macro that a bound counter's scope names."""
    prefix = scope_of(run).replace("/", ".") + "."
    scope = scope.replace("\\", "").replace(" ", "")
    if not scope.startswith(prefix) or "." not in scope[len(prefix):]:
        raise CheckError(f"{run}: macro line outside the chip, {line!r}")
    macro = scope[len(prefix):].rsplit(".", 1)[0]
    if macro not in macro_pins:
        raise CheckError(f"{run}: macro line for {macro}, which is no macro of the netlist")
    return macro


def read_edges(run, text, macro_pins):
    """The window run's rising edges of each macro clock pin by enable state."""
    edges = {}
    for line in text.splitlines():
        if not line.startswith("POWER macro_edges"):
            continue
        match = EDGE_LINE.match(line)
        if not match:
            raise CheckError(f"{run}: cannot read {line!r}")
        macro = macro_of(run, match.group(1), line, macro_pins)
        counts = edges.setdefault(macro, {}).setdefault(match.group(2), {"states": {}, "unknown": None})
        if match.group(3) == "unknown":
            counts["unknown"] = int(match.group(4))
        else:
            state = tuple((name, value == "1") for name, value in re.findall(r"(\w+)=([01])", match.group(3)))
            if state in counts["states"]:
                raise CheckError(f"{run}: {macro}/{match.group(2)} counted twice for {match.group(3).strip()}")
            counts["states"][state] = int(match.group(4))
    for macro in macro_pins:
        for pin in MACRO_CLOCKS:
            counts = edges.get(macro, {}).get(pin)
            widths = {len(state) for state in counts["states"]} if counts else set()
            if counts is None or counts["unknown"] is None or len(widths) != 1 \
                    or len(counts["states"]) != 2 ** widths.pop():
                raise CheckError(f"{run}: no complete edge count for {macro}/{pin} in the window run")
            if counts["unknown"]:
                raise CheckError(f"{run}: {macro}/{pin} rose {counts['unknown']} times with an unknown clock "
                                 f"or enable")
    return edges


def read_bist_enables(run, text, macro_pins):
    """Each macro's first A_BIST_EN rise and the fall after it in ns, None where missing."""
    spans = {}
    for line in text.splitlines():
        if not line.startswith("POWER bist_en"):
            continue
        match = BIST_EN_LINE.match(line)
        if not match:
            raise CheckError(f"{run}: cannot read {line!r}")
        macro = macro_of(run, match.group(1), line, macro_pins)
        if macro in spans:
            raise CheckError(f"{run}: two A_BIST_EN lines for {macro}")
        spans[macro] = tuple(None if value == "none" else float(value) for value in match.group(2, 3))
    missing = sorted(set(macro_pins) - set(spans))
    if missing:
        raise CheckError(f"{run}: no A_BIST_EN line for {missing[0]} and {len(missing) - 1} more macros")
    return spans


def unit_of(macro):
    """The design unit that holds a macro (u_snap0 for u_core.u_snap0.u_macro)."""
    return macro.split(".")[-2] if "." in macro else macro


def phase_windows(text, macro_pins, march):
    """Each phase's window in whole ns, from the whole jtag run's A_BIST_EN rises and falls,
    after holding them against the grouping of PHASES."""
    spans = read_bist_enables("jtag", text, macro_pins)
    units = {}
    for macro in macro_pins:
        units.setdefault(unit_of(macro), []).append(macro)
    grouped = [unit for members in PHASES.values() for unit in members]
    strays = sorted(set(units) - set(grouped))
    absent = sorted(set(grouped) - set(units))
    doubled = sorted(unit for unit, macros in units.items() if len(macros) > 1)
    if strays or absent or doubled:
        raise CheckError(f"jtag: the netlist's macros do not match the march phases: {strays} in no phase, "
                         f"{absent} missing, {doubled} more than once")

    period = float(PERIOD_NS)
    windows = {}
    spans_of = {}
    for phase, members in PHASES.items():
        macros = [units[unit][0] for unit in members]
        for macro in macros:
            rise, fall = spans[macro]
            if rise is None or fall is None:
                raise CheckError(f"jtag: {macro}/A_BIST_EN has no {'rise' if rise is None else 'fall'} "
                                 f"in the whole run")
            if not march[0] <= rise < fall <= march[1]:
                raise CheckError(f"jtag: {macro}/A_BIST_EN high from {rise} to {fall} ns, outside the march "
                                 f"{march[0]} to {march[1]} ns")
        rises = [spans[macro][0] for macro in macros]
        falls = [spans[macro][1] for macro in macros]
        if max(rises) - min(rises) >= period or max(falls) - min(falls) >= period:
            raise CheckError(f"jtag: the macros of {phase} do not march together, A_BIST_EN rises from "
                             f"{min(rises)} to {max(rises)} ns and falls from {min(falls)} to {max(falls)} ns")
        spans_of[phase] = (min(rises), max(falls))
        windows[phase] = (int(min(rises)), int(max(falls)) + 1)

    # one phase after another, in the order of PHASES
    names = list(PHASES)
    for earlier, later in zip(names, names[1:]):
        if spans_of[earlier][1] > spans_of[later][0] or windows[earlier][1] > windows[later][0]:
            raise CheckError(f"jtag: {earlier} ({spans_of[earlier][0]} to {spans_of[earlier][1]} ns) and {later} "
                             f"({spans_of[later][0]} to {spans_of[later][1]} ns) overlap or are out of order")
    return windows, spans


def port_edges(counts, enable):
    """Rising edges of one clock pin with its port enable high."""
    return sum(count for state, count in counts["states"].items() if dict(state).get(enable))


def clock_pin_power(run, edges, macro_cells, conditions, window_ps):
    """Counted clock-pin power in mW and edges with the memory enabled, per macro."""
    powers = {}
    enabled_edges = {}
    for macro, pins in edges.items():
        energy = 0.0
        enabled_edges[macro] = 0
        for pin, counts in pins.items():
            for state, count in counts["states"].items():
                values = dict(state)
                try:
                    matched = [rise for when, tree, rise in conditions[macro_cells[macro]][pin]
                               if evaluate(tree, values, when)]
                except CheckError as error:
                    raise CheckError(f"{run}: {macro_cells[macro]}/{pin}: {error}")
                if not matched:
                    raise CheckError(f"{run}: no condition of {macro_cells[macro]}/{pin} covers "
                                     + " ".join(f"{name}={int(value)}" for name, value in state))
                energy += count * sum(matched)
                if values.get(MACRO_ENABLES[pin]):
                    enabled_edges[macro] += count
        powers[macro] = energy / (window_ps * 1e-12) * 1000.0
    return powers, enabled_edges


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
def openroad(work, name, environment, timeout, libraries=None):
    log_path = os.path.join(work, f"{name}.openroad.log")
    env = dict(os.environ, **environment)
    env["POWER_LEFS"] = " ".join(LEFS)
    env["POWER_LIBS"] = " ".join(libraries or LIBERTY)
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


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse_groups(text, name, log_path):
    groups = {}
    for line in section(text, name, log_path).splitlines():
        match = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = float(match.group(5)) * 1000.0
    missing = set(GROUPS) - set(groups)
    if missing:
        raise CheckError(f"power report {name.lower()} without {sorted(missing)} in {log_path}")
    return groups


def parse_macros(text, name, log_path):
    macros = {}
    for line in section(text, name, log_path).splitlines():
        match = re.match(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match and re.match(r"[-+0-9.eE]+$", match.group(4)) and "IHPSG13" not in match.group(5) and match.group(5) != "Power":
            try:
                macros[match.group(5).replace("\\", "")] = float(match.group(4)) * 1000.0
            except ValueError:
                continue
    return macros


def parse_power(text, log_path, macro_pins):
    """The tool's groups and macros, the same with the macro clock pins stopped, and the
    share of annotated pins."""
    groups = parse_groups(text, "GROUPS", log_path)
    macros = parse_macros(text, "MACROS", log_path)
    stopped_groups = parse_groups(text, "GROUPS STOPPED", log_path)
    stopped_macros = parse_macros(text, "MACROS STOPPED", log_path)

    # the stopped pins must be exactly the macro clocks, at no activity
    stopped = {}
    for line in section(text, "STOPPED PINS", log_path).splitlines():
        match = re.match(r"^(\S+)/(\w+) (\S+) (\S+) (\w+)\s*$", line)
        if not match:
            raise CheckError(f"cannot read stopped pin {line!r} in {log_path}")
        stopped[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(3))
    expected = {(macro, pin) for macro in macro_pins for pin in MACRO_CLOCKS}
    if set(stopped) != expected:
        raise CheckError(f"{log_path}: stopped pins {sorted(set(stopped) ^ expected)[:4]} differ from the macro clocks")
    running = [f"{macro}/{pin}" for (macro, pin), density in stopped.items() if density != 0.0]
    if running:
        raise CheckError(f"{log_path}: {running[0]} still has activity after it was stopped")

    # stopping them may change the macros only
    for group in GROUPS:
        if group not in ("Macro", "Total") and abs(groups[group] - stopped_groups[group]) > 1e-4 + 1e-5 * groups[group]:
            raise CheckError(f"{log_path}: stopping the macro clock pins changed the {group.lower()} group "
                             f"from {groups[group]:.6f} to {stopped_groups[group]:.6f} mW")

    annotation = section(text, "ANNOTATION", log_path)
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"cannot read the annotation report in {log_path}")
    annotated = int(counts["saif"])
    total = annotated + int(counts["unannotated"])
    return groups, macros, stopped_groups, stopped_macros, 100.0 * annotated / total if total else 0.0


def parse_columns(text, name, log_path):
    """Internal, switching, leakage and total power of each group in mW."""
    columns = {}
    for line in section(text, name, log_path).splitlines():
        match = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and match.group(1) in GROUPS:
            values = [float(value) * 1000.0 for value in match.group(2, 3, 4, 5)]
            columns[match.group(1)] = dict(zip(("internal", "switching", "leakage", "total"), values))
    missing = set(GROUPS) - set(columns)
    if missing:
        raise CheckError(f"power report {name.lower()} without {sorted(missing)} in {log_path}")
    return columns


def parse_pads(text, log_path):
    """Each pad's cell and its internal, switching, leakage and total power in mW."""
    cells = {}
    pads = {}
    for line in section(text, "PADS", log_path).splitlines():
        named = re.match(r"^(\S+) (sg13g2_IOPad\w+)\s*$", line)
        row = re.match(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$", line)
        if named:
            cells[named.group(1).replace("\\", "")] = named.group(2)
        elif row:
            values = [float(value) * 1000.0 for value in row.group(1, 2, 3, 4)]
            pads[row.group(5).replace("\\", "")] = dict(zip(("internal", "switching", "leakage", "total"), values))
    if not cells or set(cells) != set(pads):
        raise CheckError(f"{log_path}: {len(cells)} pads listed and {len(pads)} in the pad report")
    for name, cell in cells.items():
        pads[name]["cell"] = cell
    return pads


def pad_liberty(source, supply, target):
    """A copy of the pad Liberty that keeps the internal and leakage power groups of one
    supply pin and drops those of the others."""
    with open(source) as handle:
        text = handle.read()
    kept = dropped = 0
    pieces = []
    position = 0
    for match in re.finditer(r"\b(?:internal_power|leakage_power)\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            raise CheckError(f"{source}: a power group inside another at offset {match.start()}")
        depth = 0
        end = match.end() - 1
        while True:
            if end >= len(text):
                raise CheckError(f"{source}: unbalanced braces after offset {match.start()}")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        pin = re.findall(r"related_pg_pin\s*:\s*\"?(\w+)", text[match.start():end])
        if len(pin) != 1:
            raise CheckError(f"{source}: a power group at offset {match.start()} names {len(pin)} supply pins")
        pieces.append(text[position:match.start()])
        if pin[0] == supply:
            pieces.append(text[match.start():end])
            kept += 1
        else:
            dropped += 1
        position = end
    pieces.append(text[position:])
    if not kept or not dropped:
        raise CheckError(f"{source}: {kept} power groups of {supply} and {dropped} of other supplies")
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return kept, dropped


def supply_split(pads, io_pads):
    """Power of the pads on the I/O supply in mW: the internal and leakage power of the
    session with the iovdd groups alone, and the switching power of the nets that a pad
    drives at its pad pin. An input pad drives only the core side (p2c, on vdd)."""
    io_mw = 0.0
    for name, pad in pads.items():
        if name not in io_pads:
            raise CheckError(f"pad {name} is missing from the iovdd session")
        io = io_pads[name]
        if abs(io["switching"] - pad["switching"]) > 1e-9 + 1e-6 * pad["switching"]:
            raise CheckError(f"pad {name}: the iovdd session gives other switching power, {io['switching']} "
                             f"against {pad['switching']} mW")
        cell = pad["cell"]
        if "InOut" in cell:
            raise CheckError(f"pad {name}: {cell} drives both supplies' nets, which the split does not separate")
        drives_pad = "Out" in cell
        io_mw += io["internal"] + io["leakage"] + (pad["switching"] if drives_pad else 0.0)
    return io_mw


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
    parser.add_argument("--add-condition", metavar="WHEN",
                        help="give every macro clock pin one more condition of 1 pJ, to see the check fail on "
                             "one that it cannot read or price")
    arguments = parser.parse_args()
    started = time.time()
    started_text = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(started))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    times = {}
    notes = []

    try:
        for path in (arguments.netlist, arguments.layout, SDC, EXTRACTION_RULES, SIMULATOR, WRAPPER, *LEFS, *LIBERTY):
            if not os.path.exists(path):
                raise CheckError(f"no input {path}")
        conditions = clock_pin_conditions(MACRO_LIBERTY, arguments.add_condition)
        wrapper_digest = digest(WRAPPER)
        inputs = {path: (os.path.getmtime(path), os.path.getsize(path)) for path in (arguments.netlist, arguments.layout)}
        netlist_digest = digest(arguments.netlist)
        layout_digest = digest(arguments.layout)
        commit = subprocess.run(["git", "-C", REPOSITORY, "log", "-1", "--format=%h"], capture_output=True,
                                text=True).stdout.strip()
        check_files = [os.path.relpath(path, REPOSITORY) for path in
                       (os.path.abspath(__file__), os.path.join(REPOSITORY, "checks", "power.tcl"), WRAPPER)]
        modified = subprocess.run(["git", "-C", REPOSITORY, "status", "--porcelain", "--", *check_files],
                                  capture_output=True, text=True).stdout.split("\n")
        modified = sorted(line[3:] for line in modified if line.strip())
        overrides = {}
        for text in arguments.window:
            match = re.fullmatch(r"(\w+)=(\d+):(\d+)", text)
            if not match or match.group(1) not in TESTS:
                raise CheckError(f"cannot read window {text!r}")
            overrides[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            notes.append(f"{match.group(1)}: window {match.group(2)} to {match.group(3)} ns given on the command line")

        models_started = time.time()
        sources, macro_pins, macro_cells = prepare_sources(arguments.netlist, work)
        unknown = sorted(set(macro_cells.values()) - set(conditions))
        if unknown:
            raise CheckError(f"no Liberty for the macros {unknown}")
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

        # march phases, from the macros' A_BIST_EN in the whole jtag run
        found, bist_spans = phase_windows(wholes["jtag"], macro_pins, windows["jtag"])
        for phase, window in found.items():
            windows[phase] = overrides.get(phase, window)
        windows["shift"] = overrides.get("shift", SHIFT_WINDOW)
        for run, (first, last) in windows.items():
            if last <= first:
                raise CheckError(f"{run}: empty window {first} to {last}")

        # window runs: activity from the window's start, the run ending at its end
        def windowed(run):
            first, last = windows[run]
            saif = os.path.join(work, f"{run}.saif")
            stamp_path = os.path.join(work, f"{run}.window")
            stamp = f"{first} {last} {netlist_digest} {wrapper_digest}"
            if arguments.reuse and os.path.exists(saif) and os.path.exists(stamp_path):
                with open(stamp_path) as handle:
                    if handle.read().strip() == stamp:
                        with open(os.path.join(work, f"{run}.log")) as log:
                            return run, log.read(), 0.0
            raw = os.path.join(work, f"{run}.raw.saif")
            text, seconds = simulate(sources, TESTS[run], run, work, raw, float(first), float(last), 3600)
            nets = {net for pins in macro_pins.values() for net in pins.values() if net}
            enables = clean_saif(raw, saif, (last - first) * 1000, nets)
            os.remove(raw)
            with open(os.path.join(work, f"{run}.enables.json"), "w") as handle:
                json.dump(enables, handle)
            with open(stamp_path, "w") as handle:
                handle.write(stamp + "\n")
            return run, text, seconds

        logs = {}
        shift_delays = {}
        for run, text, seconds in pool.map(windowed, windows):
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
            elif run == "shift":
                chains = re.findall(r"^POWER shift chain (\d) delay (\d+) checked (\d+) mismatches (\d+) unknown (\d+)",
                                    text, re.M)
                if sorted(int(chain[0]) for chain in chains) != [0, 1, 2, 3]:
                    raise CheckError(f"shift: the run reported {len(chains)} of 4 chains, see {work}/shift.log")
                for chain, delay, checked, mismatches, unknown in chains:
                    if int(delay) == 0 or int(checked) == 0 or int(mismatches) or int(unknown):
                        raise CheckError(f"shift: scan_out[{chain}] does not repeat scan_in in the window (delay "
                                         f"{delay}, {mismatches} of {checked} bits differ, {unknown} unknown)")
                shift_delays = {int(chain[0]): int(chain[1]) for chain in chains}
            elif run in PHASES:
                spans = read_bist_enables(run, text, macro_pins)
                for macro in macro_pins:
                    if unit_of(macro) in PHASES[run] and spans[macro] != bist_spans[macro]:
                        raise CheckError(f"{run}: the window run raised {macro}/A_BIST_EN over {spans[macro]} ns, "
                                         f"the whole run over {bist_spans[macro]} ns")
            else:
                seen = re.search(r"^POWER bist_start_ns 1 (\d+)", text, re.M)
                if not seen or int(seen.group(1)) != first:
                    raise CheckError(f"jtag: the window run started its march at {seen.group(1) if seen else 'no time'}")

        # macro enables over each window
        enables = {}
        for run in windows:
            with open(os.path.join(work, f"{run}.enables.json")) as handle:
                by_net = json.load(handle)
            enables[run] = {}
            for macro, pins in macro_pins.items():
                for pin, net in pins.items():
                    if net not in by_net:
                        raise CheckError(f"{run}: no activity for {macro}/{pin} (net {net})")
                    enables[run].setdefault(macro, {})[pin] = by_net[net]

        # macro clock edges, held against the activity of the same pins
        edges = {}
        clock_pins = {}
        enabled_edges = {}
        for run, (first, last) in windows.items():
            edges[run] = read_edges(run, logs[run], macro_pins)
            for macro, pins in edges[run].items():
                for pin, counts in pins.items():
                    rises = sum(counts["states"].values())
                    toggles = enables[run][macro][pin][1]
                    if abs(rises - toggles / 2) > 2:
                        raise CheckError(f"{run}: {macro}/{pin} rose {rises} times in the count and toggled "
                                         f"{toggles} times in the activity")
                    enable = MACRO_ENABLES[pin]
                    enabled = port_edges(counts, enable)
                    if enables[run][macro][enable][0] > 0 and enabled == 0:
                        raise CheckError(f"{run}: {macro}/{enable} was high in the window, but {pin} never rose "
                                         f"with it")
            clock_pins[run], enabled_edges[run] = clock_pin_power(run, edges[run], macro_cells, conditions,
                                                                  (last - first) * 1000)

            # A phase window must hold its own macros' march and no other macro's
            if run not in PHASES:
                continue
            window_ps = (last - first) * 1000
            for macro in macro_pins:
                marching = unit_of(macro) in PHASES[run]
                high = enables[run][macro]["A_BIST_EN"][0]
                bist_edges = port_edges(edges[run][macro]["A_BIST_CLK"], "A_BIST_MEN")
                if marching and (bist_edges == 0 or not window_ps - 2000 <= high <= window_ps):
                    raise CheckError(f"{run}: {macro} marches in this phase, but its window has {bist_edges} "
                                     f"counted A_BIST_CLK edges with A_BIST_MEN high and A_BIST_EN high for "
                                     f"{high} of {window_ps} ps")
                if not marching and (bist_edges or high or enabled_edges[run][macro]):
                    raise CheckError(f"{run}: {macro} is not in this phase, but its window has {bist_edges} BIST "
                                     f"edges, {enabled_edges[run][macro]} enabled edges and A_BIST_EN high for "
                                     f"{high} ps")

        # parasitics once, then power of every run side by side
        spef = os.path.abspath(arguments.spef) if arguments.spef else os.path.join(work, "final.spef")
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

        io_liberty = os.path.join(work, "pads_iovdd.lib")
        pad_groups = pad_liberty(PAD_LIBERTY, SUPPLIES["IOVDD"][0], io_liberty)
        notes.append(f"pads by supply: a second session per window with {pad_groups[0]} iovdd power groups of the "
                     f"pad Liberty and without its {pad_groups[1]} vdd groups")

        def power(run):
            environment = dict(common, POWER_SAIF=os.path.join(work, f"{run}.saif"))
            if run == "shift":
                environment.update(POWER_SDC=SHIFT_SDC, POWER_SCOPE=SHIFT_SCOPE)
            run_started = time.time()
            text, log_path = openroad(work, run, environment, 3600)
            parsed = parse_power(text, log_path, macro_pins)
            io_text, io_log = openroad(work, f"{run}.iovdd", dict(environment, POWER_PADS_ONLY="1"), 3600,
                                       [io_liberty if path == PAD_LIBERTY else path for path in LIBERTY])
            details = {"groups": parse_columns(text, "GROUPS", log_path),
                       "stopped": parse_columns(text, "GROUPS STOPPED", log_path),
                       "pads": parse_pads(text, log_path), "io_pads": parse_pads(io_text, io_log)}
            return run, parsed, details, time.time() - run_started

        results = {}
        details = {}
        for run, result, detail, seconds in pool.map(power, windows):
            results[run] = result
            details[run] = detail
            times[f"{run} power"] = seconds
        pool.shutdown()

        for path, stamp in inputs.items():
            if (os.path.getmtime(path), os.path.getsize(path)) != stamp:
                raise CheckError(f"{path} changed during the check")

    except CheckError as error:
        print(f"{CHECK} FAIL: {error}")
        sys.exit(1)

    # FIGURES
    # The tool's macro power is replaced by its figure with the macro clock pins stopped
    # plus their counted energy, and the total moves by the same amount.
    problems = []
    figures = {}
    report = [f"Power of {arguments.netlist} and {arguments.layout}",
              f"netlist md5 {netlist_digest}, repository at {commit}",
              f"typical corner, func constraints (shift constraints for the shift run), parasitics {spef}",
              "macros: the power tool's figure with the macro clock pins stopped, plus the clock pins' counted "
              "energy over the window; 'tool' columns are the power tool's own figures", ""]
    report.append(f"{'run':<10}{'window ns':>22}{'total mW':>10}{'cells mW':>10}{'macros mW':>11}{'pads mW':>9}"
                  f"{'tool total':>12}{'tool macros':>13}{'clock pins':>12}{'annotated':>11}{'A_MEN':>7}"
                  f"{'BIST_MEN':>9}{'bench fails':>12}")
    for run in windows:
        groups, macros, stopped_groups, stopped_macros, annotated_pct = results[run]
        first, last = windows[run]
        cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        counted = sum(clock_pins[run].values())
        macro_mw = stopped_groups["Macro"] + counted
        total_mw = stopped_groups["Total"] + counted
        macro_each = {name: stopped_macros[name] + clock_pins[run][name]
                      for name in macro_pins if name in stopped_macros}
        enabled = sorted(name for name, pins in enables[run].items() if pins["A_MEN"][0] > 0)
        bist_enabled = sorted(name for name, pins in enables[run].items() if pins["A_BIST_MEN"][0] > 0)
        whole_text = wholes[TESTS[run]] if TESTS[run] in wholes else logs[run]
        failures = bench_failures(whole_text, last)
        if annotated_pct < ANNOTATED_MIN_PCT:
            problems.append(f"{run}: {annotated_pct:.1f}% of pins annotated, under {ANNOTATED_MIN_PCT:g}%")
        for report_name, found in (("instance report", macros), ("instance report with stopped clocks", stopped_macros)):
            if set(found) != set(macro_pins):
                problems.append(f"{run}: {len(found)} macros in the {report_name}, {len(macro_pins)} in the netlist")
        if failures:
            problems.append(f"{run}: the netlist run failed the testbench {len(failures)} times up to the window's "
                            f"end, first {failures[0]}")
        passed = re.search(r"^BENCH PASS\s*$", whole_text, re.M) is not None and "BENCH FAIL" not in whole_text
        figures[run] = {"window_ns": [first, last], "total_mw": total_mw, "cells_mw": cells, "macro_mw": macro_mw,
                        "pad_mw": groups["Pad"], "tool_total_mw": groups["Total"], "tool_macro_mw": groups["Macro"],
                        "stopped_macro_mw": stopped_groups["Macro"], "clock_pin_mw": counted,
                        "annotated_pct": annotated_pct, "macros_men": enabled, "macros_bist_men": bist_enabled,
                        "macro_each_mw": macro_each, "tool_macro_each_mw": macros,
                        "stopped_macro_each_mw": stopped_macros, "clock_pin_each_mw": clock_pins[run],
                        "enabled_edges": enabled_edges[run],
                        "edges": {macro: {pin: {" ".join(f"{name}={int(value)}" for name, value in state): count
                                                for state, count in counts["states"].items()}
                                          for pin, counts in pins.items()}
                                  for macro, pins in edges[run].items()},
                        "bench_failures_in_window": len(failures), "whole_run_passed": passed}

        # breakdown by group, the macros corrected, and by supply
        columns = details[run]["groups"]
        corrected = {group.lower(): dict(values) for group, values in columns.items()}
        corrected["macro"] = dict(details[run]["stopped"]["Macro"])
        corrected["total"] = dict(details[run]["stopped"]["Total"])
        for group in ("macro", "total"):
            corrected[group]["internal"] += counted
            corrected[group]["total"] += counted
        io_mw = supply_split(details[run]["pads"], details[run]["io_pads"])
        supplies = {}
        for supply, (pin, volts) in SUPPLIES.items():
            power_mw = io_mw if supply == "IOVDD" else total_mw - io_mw
            supplies[supply] = {"pg_pin": pin, "volts": volts, "power_mw": power_mw, "current_ma": power_mw / volts}
        figures[run]["breakdown"] = {
            "tool": {group.lower(): values for group, values in columns.items()},
            "corrected": corrected,
            "leakage_mw": corrected["total"]["leakage"],
            "pad_mw": {"total": columns["Pad"]["total"], "iovdd": io_mw, "vdd": columns["Pad"]["total"] - io_mw},
            "supplies": supplies,
            "pads": details[run]["pads"],
            "io_pads": details[run]["io_pads"],
        }
        figures[run]["sdc"] = os.path.relpath(SHIFT_SDC if run == "shift" else SDC, REPOSITORY)
        figures[run]["scope"] = scope_of(run)
        if run == "shift":
            figures[run]["chain_delays"] = shift_delays
            figures[run]["whole_run_passed"] = None
        report.append(f"{run:<10}{f'{first}-{last}':>22}{total_mw:>10.3f}{cells:>10.3f}{macro_mw:>11.3f}"
                      f"{groups['Pad']:>9.3f}{groups['Total']:>12.3f}{groups['Macro']:>13.3f}{counted:>12.3f}"
                      f"{annotated_pct:>10.1f}%{len(enabled):>7}{len(bist_enabled):>9}{len(failures):>12}")

    # per macro, runs and phases apart to keep the lines short
    def macro_tables(names):
        report.append("")
        report.append("Macros: the power tool's figure and the corrected one in mW, then A_MEN and A_BIST_MEN high "
                      "time in % of the window")
        report.append(f"{'':<26}" + "".join(f"{run:>34}" for run in names))
        report.append(f"{'':<26}" + f"{'tool':>10}{'mW':>10}{'MEN':>7}{'BIST':>7}" * len(names))
        for name in sorted(macro_pins):
            row = f"{name:<26}"
            for run in names:
                window_ps = (windows[run][1] - windows[run][0]) * 1000
                pins = enables[run][name]
                row += (f"{figures[run]['tool_macro_each_mw'].get(name, float('nan')):>10.3f}"
                        f"{figures[run]['macro_each_mw'].get(name, float('nan')):>10.3f}"
                        f"{100.0 * pins['A_MEN'][0] / window_ps:>7.1f}"
                        f"{100.0 * pins['A_BIST_MEN'][0] / window_ps:>7.1f}")
            report.append(row)
        report.append("")
        report.append("Macro clock edges with the port enabled (A_MEN or A_BIST_MEN high), and the clock pins' mean "
                      "energy per such edge in pJ")
        report.append(f"{'':<26}" + "".join(f"{run:>20}" for run in names))
        for name in sorted(macro_pins):
            row = f"{name:<26}"
            for run in names:
                count = enabled_edges[run][name]
                window_s = (windows[run][1] - windows[run][0]) * 1e-9
                energy = f"{clock_pins[run][name] * 1e-3 * window_s / count * 1e12:.1f}" if count else "-"
                row += f"{count:>12}{energy:>8}"
            report.append(row)

    macro_tables(list(RUNS) + ["shift"])

    # groups and supplies, the macros corrected
    report.append("")
    report.append("Breakdown in mW, macros and total corrected, and supply currents in mA at "
                  + " and ".join(f"{volts:g} V ({name})" for name, (_, volts) in SUPPLIES.items()))
    report.append(f"{'run':<10}{'clock':>9}{'seq':>9}{'comb':>9}{'macro':>9}{'pad':>9}{'leakage':>9}{'total':>9}"
                  f"{'pad io':>9}{'VDD mA':>9}{'IOVDD mA':>10}")
    for run in windows:
        breakdown = figures[run]["breakdown"]
        corrected = breakdown["corrected"]
        report.append(f"{run:<10}" + "".join(f"{corrected[group]['total']:>9.3f}" for group in
                                              ("clock", "sequential", "combinational", "macro", "pad"))
                      + f"{breakdown['leakage_mw']:>9.3f}{corrected['total']['total']:>9.3f}"
                      f"{breakdown['pad_mw']['iovdd']:>9.3f}{breakdown['supplies']['VDD']['current_ma']:>9.3f}"
                      f"{breakdown['supplies']['IOVDD']['current_ma']:>10.3f}")
    macro_tables(list(PHASES))

    # march phases against full load
    full = figures["workload"]
    report.append("")
    report.append("March phases of the first BIST run, each over its macros' A_BIST_EN high time in the whole "
                  "jtag run")
    report.append(f"{'phase':<8}{'macros':<42}{'window ns':>16}{'total mW':>10}{'cells mW':>10}{'macros mW':>11}"
                  f"{'of full load':>14}{'enabled edges':>15}")
    for phase, members in PHASES.items():
        figure = figures[phase]
        first, last = windows[phase]
        figure["full_load_pct"] = 100.0 * figure["total_mw"] / full["total_mw"]
        figure["units"] = list(members)
        bist_edges = sum(enabled_edges[phase].values())
        report.append(f"{phase:<8}{' '.join(members):<42}{f'{first}-{last}':>16}{figure['total_mw']:>10.3f}"
                      f"{figure['cells_mw']:>10.3f}{figure['macro_mw']:>11.3f}{figure['full_load_pct']:>13.2f}%"
                      f"{bist_edges:>15}")
    report.append("")
    for run in RUNS:
        report.append(f"{run}: whole netlist run {'passes' if figures[run]['whole_run_passed'] else 'fails'} the testbench")
    report.extend(notes)
    report.append("run times (s): " + ", ".join(f"{name} {seconds:.0f}" for name, seconds in times.items()))
    report.append("")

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
                     f"tracking alone {track['total_mw']:.3f} mW = {track_pct:.2f}% of full load "
                     f"{full['total_mw']:.3f} mW (limit {arguments.track_limit_pct:g}%), "
                     f"{len(track['macros_men'])} macros enabled"))
    highest = max(PHASES, key=lambda phase: figures[phase]["total_mw"])
    peak = figures[highest]
    verdicts.append((peak["total_mw"] <= full["total_mw"],
                     f"BIST {highest} ({', '.join(PHASES[highest])}) {peak['total_mw']:.3f} mW = "
                     f"{peak['full_load_pct']:.2f}% of full load {full['total_mw']:.3f} mW (limit 100%), the highest "
                     f"of {len(PHASES)} march phases"))
    for ok, text in verdicts:
        report.append(f"{CHECK} {'PASS' if ok else 'FAIL'} {text}")
    grid_point = 1.25 * full["total_mw"]
    report.append(f"{CHECK} info: BIST {highest} {peak['total_mw']:.3f} mW = "
                  f"{100.0 * peak['total_mw'] / grid_point:.1f}% of 1.25 times full load, {grid_point:.3f} mW")
    report.append(f"{CHECK} info: BIST mean over the whole march {bist['total_mw']:.3f} mW = "
                  f"{100.0 * bist['total_mw'] / full['total_mw']:.1f}% of full load")
    report.append(f"{CHECK} info: BIST {highest} macros {peak['macro_mw']:.3f} mW, mean over the march "
                  f"{bist['macro_mw']:.3f} mW, against full-load macros {full['macro_mw']:.3f} mW (the power tool "
                  f"alone over the march: {bist['tool_macro_mw']:.3f} against {full['tool_macro_mw']:.3f} mW)")
    shift = figures["shift"]
    report.append(f"{CHECK} info: scan shift at 20 MHz {shift['total_mw']:.3f} mW = "
                  f"{100.0 * shift['total_mw'] / full['total_mw']:.1f}% of full load, no budget")
    report.append("")
    report.append("problems:" if problems else "problems: none")
    report.extend("  " + problem for problem in problems)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(work, "figures.json"), "w") as handle:
        json.dump({"netlist_md5": netlist_digest, "commit": commit, "windows": windows, "runs": figures,
                   "bist_enable_ns": bist_spans, "times_s": times, "netlist": os.path.abspath(arguments.netlist),
                   "def": os.path.abspath(arguments.layout), "def_md5": layout_digest, "spef": spef,
                   "corner": CORNER, "supplies": {name: volts for name, (_, volts) in SUPPLIES.items()},
                   "wrapper_md5": wrapper_digest, "phases": PHASES, "started": started_text,
                   "check_files_modified": modified, "elapsed_s": time.time() - started},
                  handle, indent=1)
    print("\n".join(report))
    seconds = time.time() - started
    if problems or not all(ok for ok, _ in verdicts):
        print(f"{CHECK} FAIL {sum(not ok for ok, _ in verdicts)} of {len(verdicts)} budgets failed, "
              f"{len(problems)} problems, {seconds:.0f} s")
        sys.exit(1)
    print(f"{CHECK} PASS {len(verdicts)} budgets, {seconds:.0f} s")


if __name__ == "__main__":
    main()
