#!/usr/bin/env python3
"""The kit's whole DRC on a GDS, run by the kit's own runner (run_drc.py).

Sign-off runs the kit's main rules on every run and leaves the extra ones
out at a release over 10,000 cells; it runs no recommended rule. This check
runs, on the same GDS, every deck that the kit's runner starts by default:
the main deck (ihp-sg13g2.drc, split into its tables, recommended rules
included), its density deck and the extra rules (sg13g2_maximal.drc, filler
rules included). Any marker fails the check. A deck whose log is missing,
which did not end, or whose results were not merged also fails it, as does
a time-out, so that a run that could not finish never reads as clean.

--known FILE names misses that the project cannot mend, each a rule pattern
with the most markers it may have and its reason: they are printed on every
run as known misses and do not fail the check, while more markers than the
file allows do.

--expect RULE (repeatable) turns it round for a bad input: the check then
passes only if the run fails with markers of each rule named.
"""
import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def markers(report):
    """Items of the merged report by category name, with their first places."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"the merged report {report} cannot be read: {error}")
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = (category.findtext("description") or "").strip()
    found = {}
    items = root.find("items")
    if items is None:
        raise CheckError(f"the merged report {report} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if not name:
            raise CheckError(f"an item of {report} has no category")
        places = [value.text for value in item.iter("value") if value.text]
        found.setdefault(name, []).append(places[0] if places else "")
    return found, descriptions


def run(arguments):
    runner = KIT_DRC / "run_drc.py"
    if not runner.is_file():
        raise CheckError(f"the kit's DRC runner {runner} is missing")
    # The runner needs a Python with the klayout module: PYTHON_EXE where it
    # is set, else the one that runs this check.
    python = os.environ.get("PYTHON_EXE") or sys.executable
    if subprocess.run([python, "-c", "import klayout.db"], capture_output=True).returncode != 0:
        raise CheckError(f"{python} cannot import the klayout module, which the kit's runner needs")
    if shutil.which("klayout") is None:
        raise CheckError("klayout is not on PATH")
    gds = Path(arguments.gds).resolve()
    if not gds.is_file():
        raise CheckError(f"the GDS {gds} is missing")
    work = Path(arguments.work)
    command = [python, str(runner), f"--path={gds}", f"--topcell={arguments.top}", f"--run_dir={work.resolve()}",
               f"--mp={arguments.parts}", "--run_mode=deep"]
    if arguments.reuse:
        # Judge an earlier run of the same GDS again, with all the checks below.
        stamp = work / "gds.sha256"
        if not stamp.is_file() or stamp.read_text().split()[0] != sha256(gds):
            raise CheckError(f"{work} holds no run of this GDS ({stamp} missing or for another file)")
        returncode = int((work / "runner.rc").read_text())
        minutes = float((work / "runner.minutes").read_text())
        print(f"kit-drc: judging the earlier run in {work} again", flush=True)
    else:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        (work / "gds.sha256").write_text(f"{sha256(gds)}  {gds}\n")
        print("kit-drc: " + " ".join(command), flush=True)
        started = time.time()
        with open(work / "runner.log", "w") as log:
            try:
                returncode = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=arguments.timeout * 60).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"the kit's DRC did not end within {arguments.timeout} min")
        minutes = (time.time() - started) / 60
        (work / "runner.rc").write_text(f"{returncode}\n")
        (work / "runner.minutes").write_text(f"{minutes:.2f}\n")
    runner_log = (work / "runner.log").read_text(errors="replace")

    # Every deck the runner started must have written its log and ended.
    stem = f"{gds.stem}_{arguments.top}_"
    logs = sorted(work.glob(f"{stem}*.log"))
    decks = [path.name[len(stem):-len(".log")] for path in logs]
    for needed in ("density", "sg13g2_maximal"):
        if needed not in decks:
            raise CheckError(f"no log of the {needed} deck in {work}")
    tables = [deck for deck in decks if deck not in ("density", "sg13g2_maximal", "antenna")]
    if not tables:
        raise CheckError(f"no log of any table of the main deck in {work}")
    for path in logs:
        text = path.read_text(errors="replace")
        if not re.search(r"KLayout DRC run for .* completed in [0-9.]+ seconds", text):
            raise CheckError(f"the deck's log {path.name} has no line saying that the run completed")
    if "generated an exception" in runner_log or "Traceback" in runner_log:
        raise CheckError(f"a deck stopped with an exception (see {work / 'runner.log'})")
    reports = sorted(work.glob(f"{stem}full.lyrdb"))
    if not reports:
        raise CheckError(f"the runner merged no report ({stem}full.lyrdb) in {work}")
    found, descriptions = markers(reports[0])
    total = sum(len(places) for places in found.values())
    if returncode not in (0, 1) or (returncode == 1 and total == 0) or (returncode == 0 and total):
        raise CheckError(f"the runner ended with {returncode} and its report holds {total} markers")

    lines = [f"kit-drc: {gds} ({arguments.top}), decks: main tables {' '.join(tables)}, density, sg13g2_maximal; "
             f"{minutes:.1f} min at {arguments.parts} parts"]
    for name in sorted(found):
        places = found[name]
        lines.append(f"kit-drc: {name}: {len(places)} markers ({descriptions.get(name, '')}); "
                     f"first at {'; '.join(places[:3])}")
    lines.append(f"kit-drc: {total} markers in {len(found)} rules")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", type=int, default=8, help="the runner's --mp")
    parser.add_argument("--timeout", type=float, default=240, help="minutes")
    parser.add_argument("--expect", action="append", default=[], help="a rule the bad input must break")
    parser.add_argument("--known", help="a TOML file of known misses")
    parser.add_argument("--reuse", action="store_true", help="judge the earlier run in --work of the same GDS again")
    arguments = parser.parse_args()
    try:
        found = run(arguments)
    except CheckError as error:
        print(f"kit-drc: FAIL (cannot judge): {error}")
        return 1
    if arguments.expect:
        missing = [rule for rule in arguments.expect if rule not in found]
        if missing:
            print(f"kit-drc: the bad input was expected to break {' '.join(missing)}, and did not")
            return 1
        print(f"kit-drc: the check fails on the bad input, with {' '.join(arguments.expect)} among its rules")
        return 0
    known = []
    if arguments.known:
        try:
            with open(arguments.known, "rb") as handle:
                known = tomllib.load(handle).get("known", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"kit-drc: FAIL (cannot judge): the known misses {arguments.known} cannot be read: {error}")
            return 1
    unexplained = dict(found)
    for entry in known:
        if not {"rules", "max", "reason"} <= set(entry):
            print(f"kit-drc: FAIL (cannot judge): a known miss lacks rules, max or reason: {entry}")
            return 1
        rules = [name for name in unexplained if fnmatch.fnmatchcase(name, entry["rules"])]
        count = sum(len(unexplained[name]) for name in rules)
        if count > entry["max"]:
            print(f"kit-drc: {entry['rules']}: {count} markers, more than the {entry['max']} known")
            continue
        if count:
            print(f"kit-drc: known miss {entry['rules']}: {count} markers (at most {entry['max']}): {entry['reason']}")
        for name in rules:
            del unexplained[name]
    if unexplained:
        count = sum(len(places) for places in unexplained.values())
        print(f"kit-drc: FAIL: {count} markers in {len(unexplained)} rules beyond the known misses: "
              f"{' '.join(sorted(unexplained))}")
        return 1
    if found:
        print("kit-drc: PASS apart from the known misses above")
    else:
        print("kit-drc: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
