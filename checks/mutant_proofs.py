#!/usr/bin/env python3
"""Proofs that named mutants of the RTL change no output.

Each proof in the table builds two copies of one module, the RTL as it is
(gold) and the RTL with the mutant's change (gate), and proves with a property
checker that no output of the two ever differs from a start of zeros, under
any inputs and any clock and reset sequence (every clock is a free input).
Where a mutant is equivalent only in the core's context, the table pins an
input to the value that the core gives it, or compares an output only while
the signal that qualifies it is high; each such assumption is a fact of the
table, proved on the flattened core or by a proof of its own.

Every text edit must match exactly once in its file. A proof passes only when
the checker prints that the property is proved; a counterexample, a time-out
or an unread answer fails. Exit 0 only when every proof and fact passes.

usage: mutant_proofs.py TABLE --source ROOT --work DIR --lib LIB [--lib LIB ...]
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def edit(text, edits, where):
    for change in edits:
        count = text.count(change["from"])
        if count != 1:
            raise ValueError(f"{where}: the text {change['from']!r} occurs {count} times, not once")
        text = text.replace(change["from"], change["to"])
    return text


def copy_sources(source, files, target, edits):
    """Copy FILES from SOURCE to TARGET, with the edits of each file applied."""
    target.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in files:
        text = (source / name).read_text()
        mine = [e for e in edits if e["file"] == name]
        text = edit(text, mine, name)
        path = target / Path(name).name
        path.write_text(text)
        paths.append(path)
    unused = {e["file"] for e in edits} - set(files)
    if unused:
        raise ValueError(f"edits name files outside the proof's list: {sorted(unused)}")
    return paths


def read_script(paths, top, name, pins):
    lines = [
        f"read_slang {' '.join(str(p) for p in paths)} --top {top} --ignore-assertions",
        f"hierarchy -top {top}",
        "proc; flatten; memory; opt_clean",
    ]
    for port, value in pins.items():
        width, number = value
        lines.append(f"delete -input w:{port}")
        lines.append(f"connect -set {port} {width}'d{number}")
    lines += ["opt_clean", f"rename {top} {name}", f"design -stash {name}"]
    return lines


def prove(entry, source, work, limit):
    """Return (passed, message) for one proof of the table."""
    folder = work / ("proof_" + re.sub(r"[^A-Za-z0-9]+", "_", entry["id"]).strip("_"))
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = entry["files"] + [f for f in entry.get("optional", []) if (source / f).exists()]
    view = entry.get("view", [])
    gold = copy_sources(source, files, folder / "gold", view)
    gate = copy_sources(source, files, folder / "gate", view + entry["mutate"])
    pins = {port: tuple(value) for port, value in entry.get("pins", {}).items()}
    top = entry["module"]
    script = read_script(gold, top, "gold", pins) + read_script(gate, top, "gate", pins) + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "clk2fflogic",
        "setundef -undriven -expose",
        "setundef -init -zero",
        "techmap; opt_clean; dffunmap; aigmap; opt_clean",
        "setundef -zero",
        "opt_clean",
        "write_aiger -zinit -map miter.map miter.aig",
    ]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=900)
    aig = folder / "miter.aig"
    if result.returncode != 0 or not aig.exists() or aig.stat().st_size == 0:
        return False, f"the miter was not built (see {folder / 'miter.log'})"
    # Reduce by signal correspondence first; a miter with no registers left
    # is then a combinational proof, else a property proof (PDR).
    started = time.time()
    log = []
    try:
        reduced = subprocess.run(
            ["yosys-abc", "-c", "read_aiger miter.aig; strash; &get; &lcorr; &scl; &scorr; &put; "
             "print_stats; write_aiger reduced.aig"],
            cwd=folder, capture_output=True, text=True, timeout=limit)
        log.append(reduced.stdout + reduced.stderr)
        registers = re.search(r"lat\s*=\s*(\d+)", reduced.stdout)
        if not registers or not (folder / "reduced.aig").exists():
            (folder / "abc.log").write_text("".join(log))
            return False, "the reduction gave no answer (see abc.log)"
        if int(registers.group(1)) == 0:
            command = "read_aiger reduced.aig; iprove"
        else:
            command = f"read_aiger reduced.aig; pdr -T {limit}"
        answer = subprocess.run(["yosys-abc", "-c", command], cwd=folder, capture_output=True, text=True,
                                timeout=limit + 300)
        log.append(answer.stdout + answer.stderr)
    except subprocess.TimeoutExpired:
        (folder / "abc.log").write_text("".join(log))
        return False, f"no answer within the limit of {limit} s"
    seconds = time.time() - started
    (folder / "abc.log").write_text("".join(log))
    if int(registers.group(1)) == 0:
        if "UNSATISFIABLE" in answer.stdout:
            return True, f"proved equivalent in {seconds:.0f} s (no register left after reduction)"
        if "SATISFIABLE" in answer.stdout:
            return False, "NOT equivalent: the reduced miter can be set"
    else:
        if "Property proved." in answer.stdout:
            return True, f"proved equivalent in {seconds:.0f} s"
        frame = re.search(r"was asserted in frame (\d+)", answer.stdout)
        if frame:
            return False, f"NOT equivalent: the outputs differ in frame {frame.group(1)}"
    return False, f"undecided after {seconds:.0f} s (limit {limit} s)"


def core_files(source, core):
    """The core's files in the order of the level's own file list."""
    names = []
    for line in (source / core["files_list"]).read_text().splitlines():
        name = line.split("#")[0].strip()
        if name and name not in core.get("exclude", []):
            names.append(name)
    return names


def core_netlist(source, libs, files, top, work):
    """The flattened core as JSON, with kit cells and macros as boxes."""
    folder = work / "core"
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [
        f"read_slang {' '.join(str(source / f) for f in files)} --top {top} --ignore-assertions",
        f"hierarchy -top {top}",
        "proc; flatten; memory -nomap; opt_expr; opt_clean",
        "write_json core.json",
    ]
    (folder / "core.ys").write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "core.log", "core.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"the core was not read (see {folder / 'core.log'})")
    module = json.loads((folder / "core.json").read_text())["modules"][top]
    return module


def net_bits(module, name):
    if name not in module["netnames"]:
        raise KeyError(f"no net {name} in the flattened core")
    return module["netnames"][name]["bits"]


def check_fact(fact, module):
    kind = fact["kind"]
    if kind == "constant":
        bits = net_bits(module, fact["net"])
        value = fact["value"]
        want = [str((value >> i) & 1) for i in range(len(bits))]
        if [str(b) for b in bits] == want:
            return True, f"{fact['net']} is the constant {value}"
        return False, f"{fact['net']} is not the constant {value}: bits {bits}"
    if kind == "same_net":
        a, b = net_bits(module, fact["a"]), net_bits(module, fact["b"])
        if a == b:
            return True, f"{fact['a']} and {fact['b']} are one net"
        return False, f"{fact['a']} and {fact['b']} are not one net"
    if kind == "loads_within":
        bits = set(b for b in net_bits(module, fact["net"]) if isinstance(b, int))
        if not bits:
            return False, f"{fact['net']} has no driven bits"
        outside = []
        for cell_name, cell in module["cells"].items():
            for pin, connected in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    continue
                if bits & set(b for b in connected if isinstance(b, int)):
                    sources = [part.split(":")[0] for part in cell["attributes"].get("src", "").split("|")]
                    if not sources or not all(any(path.endswith("/" + name) or path == name
                                                  for name in fact["within"]) for path in sources):
                        outside.append(cell_name)
        for port_name, port in module["ports"].items():
            if port["direction"] != "input" and bits & set(b for b in port["bits"] if isinstance(b, int)):
                outside.append(f"port {port_name}")
        scopes = " and ".join(fact["within"])
        if outside:
            return False, f"{fact['net']} is read by logic outside {scopes}: {', '.join(sorted(set(outside))[:5])}"
        return True, f"{fact['net']} is read only by logic of {scopes}"
    raise ValueError(f"unknown kind of fact: {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--source", default=".", help="root that holds rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the kit's cells and macros")
    parser.add_argument("--limit", type=int, default=600, help="seconds for each property proof")
    args = parser.parse_args()

    table = tomllib.loads(Path(args.table).read_text())
    source = Path(args.source)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = 0
    results = []

    for entry in table.get("proof", []):
        try:
            passed, message = prove(entry, source, work, args.limit)
        except (ValueError, OSError, subprocess.TimeoutExpired) as error:
            passed, message = False, str(error)
        results.append(("proof", entry["id"], passed, message))

    facts = table.get("fact", [])
    if facts:
        core = table["core"]
        try:
            module = core_netlist(source.resolve(), args.lib, core_files(source, core), core["top"], work)
        except (RuntimeError, subprocess.TimeoutExpired, KeyError, OSError) as error:
            module = None
            results.append(("fact", "core", False, str(error)))
        if module is not None:
            for fact in facts:
                try:
                    passed, message = check_fact(fact, module)
                except (KeyError, ValueError) as error:
                    passed, message = False, str(error)
                results.append(("fact", fact["for"], passed, message))

    if not results:
        print("mutant_proofs FAIL: the table holds no proof")
        return 1
    for kind, name, passed, message in results:
        print(f"{'pass' if passed else 'FAIL'}  {kind} {name}: {message}")
        problems += 0 if passed else 1
    verdict = "PASS" if problems == 0 else "FAIL"
    print(f"mutant_proofs {verdict}: {len(results)} items, {problems} problems")
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
