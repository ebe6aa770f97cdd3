#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys

KIT_CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                            "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
EXCLUDED_MASTERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
EXCLUDED_CLASSES = {"ANTENNACELL", "WELLTAP"}
GROUP_INDEX = re.compile(r"_g(\d+)(?=_|/|$)")

ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+.*)?;\s*$", re.S)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
PLACEMENT_KEYWORD = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")
ROTATED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    """Class and size of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
        macro = None
        site = None
        properties = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": (), "size": None}
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                    sites[site] = {"class": (), "size": None}
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "CLASS":
                    entry = masters[macro] if macro else sites.get(site)
                    if entry is not None and not entry["class"]:
                        entry["class"] = tuple(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    entry = masters[macro] if macro else sites.get(site)
                    if entry is not None:
                        entry["size"] = (float(words[1]), float(words[3]))
    for name, entry in list(masters.items()) + list(sites.items()):
        if entry["size"] is None:
            raise CheckError(f"LEF gives no SIZE for {name}")
    return masters, sites


# DEF
def read_def(path):
    """Units, rows and components, reading no further than END COMPONENTS."""
    units = None
    rows = []
    components = []
    declared = None
    section = None
    statement = ""
    finished = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    finished = True
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(statement.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: component not understood: {statement.strip()[:80]}")
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                if place:
                    components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
                elif PLACEMENT_KEYWORD.search(rest):
                    raise CheckError(f"{path}:{number}: placement of {name} not understood")
                else:
                    components.append((name, master, None, None, None))
                statement = ""
                continue
            stripped = line.strip()
            if statement or stripped.startswith("ROW "):
                statement += line
                if not stripped.endswith(";"):
                    continue
                match = ROW.match(statement.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: row not understood: {statement.strip()[:80]}")
                rows.append(match.groups())
                statement = ""
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                section = "COMPONENTS"
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not finished:
        raise CheckError(f"{path}: file ends inside COMPONENTS")
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, rows, components


def row_lines(rows, sites, units):
    """Centre line (y, x from, x to) and area of each standard-cell row, in um.

    A cell's centre always lies on the centre line of its row, so distances
    are measured from that line and not from the row's edges.
    """
    lines = []
    area = 0.0
    for name, site_name, x, y, orient, count_x, count_y, step_x, step_y in rows:
        site = sites.get(site_name)
        if site is None:
            raise CheckError(f"row {name}: no LEF gives site {site_name}")
        if site["class"][:1] != ("CORE",):
            continue
        width, height = site["size"]
        if orient in ROTATED:
            width, height = height, width
        count_x = int(count_x or 1)
        count_y = int(count_y or 1)
        step_x = int(step_x or 0) / units
        step_y = int(step_y or 0) / units
        if count_x > 1 and step_x < width - 1e-6 or count_y > 1 and step_y < height - 1e-6:
            raise CheckError(f"row {name}: step under the site size")
        for index in range(count_y):
            bottom = int(y) / units + index * step_y
            left = int(x) / units
            lines.append((bottom + height / 2, left, left + (count_x - 1) * step_x + width))
        area += count_x * count_y * width * height
    return lines, area


# DISTANCE
def farthest_point(centres, lines):
    """Largest distance from a point of the row lines to its nearest centre.

    Along a line at height y the squared distance to centre i, less x*x, is
    linear in x. The lower envelope of those lines gives the nearest centre
    piece by piece, and on each piece the distance peaks at an end, so only
    the row ends and the envelope's breaks need evaluating.
    """
    columns = sorted(centres)
    worst = (-1.0, None)
    for y, left, right in lines:
        envelope = []                  # (centre x, squared offset in y, start of its piece)
        for cx, cy in columns:
            offset = (y - cy) ** 2
            if envelope and envelope[-1][0] == cx:
                if envelope[-1][1] <= offset:
                    continue
                envelope.pop()
            start = -math.inf
            while envelope:
                px, poffset, pstart = envelope[-1]
                start = ((cx * cx + offset) - (px * px + poffset)) / (2 * (cx - px))
                if start > pstart:
                    break
                envelope.pop()
                start = -math.inf
            envelope.append((cx, offset, start))
        for index, (cx, offset, start) in enumerate(envelope):
            end = envelope[index + 1][2] if index + 1 < len(envelope) else math.inf
            if end <= left or start >= right:
                continue
            for x in (max(start, left), min(end, right)):
                squared = (x - cx) ** 2 + offset
                if squared > worst[0]:
                    worst = (squared, (x, y))
    return math.sqrt(worst[0]), worst[1]


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Count, reach and utilization of the spare cells in a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pattern", default="*spare*", help="instance name glob of the spare cells")
    parser.add_argument("--limit-um", type=float, default=200.0,
                        help="largest distance allowed from a row point to the nearest spare of each kind")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--exclude-masters", nargs="+", metavar="GLOB",
                        help="masters left out of the utilization, in place of the fill, decap, "
                             "tap and antenna cells")
    parser.add_argument("--lef", nargs="+", default=[], metavar="FILE",
                        help="LEF files read after the kit's cell LEF, for pads and macros")
    arguments = parser.parse_args()

    figures = {"def": arguments.def_path, "pattern": arguments.pattern, "limit_um": arguments.limit_um}
    faults = []
    try:
        faults = report(arguments, figures)
    except (CheckError, OSError, UnicodeDecodeError, ValueError) as error:
        faults.append(f"input: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    figures["faults"] = faults
    if arguments.json:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
        with open(arguments.json, "w") as file:
            json.dump(figures, file, indent=2)
            file.write("\n")
    if faults:
        print(f"spare report: {len(faults)} faults")
        return 1
    print("spare report: pass")
    return 0


def report(arguments, figures):
    faults = []
    masters, sites = read_lef([KIT_CELL_LEF] + arguments.lef)
    units, rows, components = read_def(arguments.def_path)

    # EXCLUDED MASTERS
    if arguments.exclude_masters:
        globs = arguments.exclude_masters
    else:
        globs = EXCLUDED_MASTERS + sorted(name for name, master in masters.items()
                                          if master["class"][:1] == ("CORE",)
                                          and EXCLUDED_CLASSES & set(master["class"][1:]))
    excluded = {name for name in masters if any(fnmatch.fnmatchcase(name, glob) for glob in globs)}
    figures["excluded_masters"] = globs

    # ROWS
    lines, row_area = row_lines(rows, sites, units)
    if not lines:
        raise CheckError("no standard-cell rows")

    # CELLS
    unknown = {}
    unplaced = []
    spares = []
    cell_area = 0.0
    spare_area = 0.0
    excluded_count = 0
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        spare = fnmatch.fnmatchcase(name, arguments.pattern)
        if master is None:
            unknown[master_name] = unknown.get(master_name, 0) + 1
            continue
        if master["class"][:1] != ("CORE",):
            if spare:
                faults.append(f"spare {name}: master {master_name} is not a standard cell")
            continue
        if x is None:
            unplaced.append((name, spare))
            continue
        width, height = master["size"]
        if orient in ROTATED:
            width, height = height, width
        if spare:
            spares.append((name, master_name, x / units + width / 2, y / units + height / 2))
        if master_name in excluded:
            excluded_count += 1
            continue
        cell_area += width * height
        if spare:
            spare_area += width * height
    for master_name, count in sorted(unknown.items()):
        faults.append(f"input: no LEF gives master {master_name} ({count} components)")
    if unplaced:
        spares_unplaced = [name for name, spare in unplaced if spare]
        faults.append(f"placement: {len(unplaced)} unplaced standard cells, {len(spares_unplaced)} of them spares, "
                      f"such as {(spares_unplaced or [unplaced[0][0]])[0]}")

    # FIGURES
    kinds = {}
    for name, master_name, cx, cy in spares:
        kinds.setdefault(master_name, []).append((cx, cy))
    indices = [GROUP_INDEX.findall(name) for name, *_ in spares]
    groups = {int(found[-1]) for found in indices if found}
    ungrouped = sum(1 for found in indices if not found)
    figures.update({
        "cells": len(spares),
        "groups": len(groups),
        "ungrouped": ungrouped,
        "rows": len(lines),
        "row_area_um2": round(row_area, 3),
        "cell_area_um2": round(cell_area, 3),
        "spare_area_um2": round(spare_area, 3),
        "excluded_cells": excluded_count,
        "utilization": round(cell_area / row_area, 5),
        "utilization_without_spares": round((cell_area - spare_area) / row_area, 5),
        "kinds": {},
    })
    for master_name in sorted(kinds):
        distance, point = farthest_point(kinds[master_name], lines)
        figures["kinds"][master_name] = {"cells": len(kinds[master_name]), "distance_um": round(distance, 3),
                                         "farthest_point_um": [round(point[0], 3), round(point[1], 3)]}
        if distance > arguments.limit_um:
            faults.append(f"distance: {master_name} is {distance:.2f} um from the row point "
                          f"({point[0]:.2f}, {point[1]:.2f}), over the {arguments.limit_um:g} um limit")

    for key in ("cells", "groups", "ungrouped", "rows", "row_area_um2", "cell_area_um2", "spare_area_um2",
                "excluded_cells", "utilization", "utilization_without_spares"):
        print(f"spare: {key} {figures[key]}")
    for master_name, kind in figures["kinds"].items():
        print(f"spare: cells.{master_name} {kind['cells']}")
        print(f"spare: distance_um.{master_name} {kind['distance_um']}")
    if not spares:
        faults.append(f"spares: no spare cells match {arguments.pattern}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
