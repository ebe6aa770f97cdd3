#!/usr/bin/env python3
"""Writes the chip's pinout from the final DEF, or checks a copy against it."""

import argparse
import difflib
import re
import sys
import textwrap

SIDE_ORDER = ["north", "east", "south", "west"]


def fail(message):
    print(f"pinout: {message}")
    sys.exit(1)


# LEF MACROS
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": set()}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    macros[name]["pins"].add(words[1])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


# DEF SECTIONS
def read_def(path, masters):
    """Components of the pad ring, ports and the connections of every net."""
    die = None
    units = 1000.0
    components = {}
    ports = {}
    connections = {}
    section = None
    statement = ""
    net = None
    open_list = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS":
                if words[0] == "-" and words[2] in masters:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        fail(f"component {words[1]} of {words[2]} is not placed")
                    x, y, orient = match.groups()
                    components[words[1]] = (words[2], int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                statement = statement + " " + line.strip() if words[0] != "-" else line.strip()
                if statement.endswith(";"):
                    parts = statement.split()
                    port = {"net": parts[parts.index("NET") + 1] if "NET" in parts else parts[1],
                            "direction": parts[parts.index("DIRECTION") + 1].lower() if "DIRECTION" in parts else "",
                            "use": parts[parts.index("USE") + 1].lower() if "USE" in parts else "signal"}
                    ports[parts[1]] = port
                    statement = ""
            else:
                # Only the connection list of each net is read, up to its first option.
                if words[0] == "-":
                    net = words[1]
                    open_list = True
                elif not open_list:
                    continue
                head = line.split("+")[0].split(";")[0]
                connections.setdefault(net, []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in line or ";" in line:
                    open_list = False
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, components, ports, connections


# PADS
def side_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def drive_of(master, lef_class):
    kind = lef_class.split()[-1] if lef_class.split() else ""
    if kind == "POWER":
        return "supply"
    current = re.search(r"(\d+)mA", master)
    if current:
        return f"{current.group(1)} mA" + (" tristate" if "Tri" in master else "")
    if kind == "INPUT":
        return "input"
    fail(f"no drive known for pad cell {master}")


def pad_rows(die, components, ports, connections, lef):
    pad_pins = set()
    for macro in lef.values():
        if macro["class"].startswith("PAD"):
            pad_pins |= macro["pins"]
    port_of_net = {port["net"]: name for name, port in ports.items()}
    net_of_instance = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            net_of_instance.setdefault(instance, net)

    # A supply net belongs to the I/O ring when it reaches pad pins alone.
    io_nets = set()
    for net, pins in connections.items():
        wildcard = {pin for instance, pin in pins if instance == "*"}
        if wildcard and wildcard <= pad_pins:
            io_nets.add(net)

    rows = []
    for instance, (master, x, y, orient) in components.items():
        lef_class = lef[master]["class"]
        if not lef_class.startswith("PAD") or lef_class == "PAD SPACER":
            continue
        bond = f"IO_BOND_{instance}"
        if bond not in components:
            fail(f"pad {instance} has no bond pad {bond}")
        bond_master, bond_x, bond_y, bond_orient = components[bond]
        width, height = lef[bond_master]["size"]
        if bond_orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (bond_x + width / 2, bond_y + height / 2)
        net = net_of_instance.get(bond)
        if net is None or net not in port_of_net:
            fail(f"bond pad {bond} is on no port")
        port = ports[port_of_net[net]]
        if port["use"] in ("power", "ground"):
            direction = port["use"]
            rail = f"{net} ({'I/O' if net in io_nets else 'core'})"
        else:
            direction = port["direction"]
            rail = "I/O"
        rows.append({"port": port_of_net[net], "instance": instance, "side": side_of(*centre, die),
                     "master": master, "direction": direction, "drive": drive_of(master, lef_class),
                     "rail": rail, "x": centre[0], "y": centre[1]})

    if not rows:
        fail("the DEF holds no pad cells")

    # Clockwise from the north-west corner.
    def position(row):
        along = {"north": row["x"], "east": -row["y"], "south": -row["x"], "west": row["y"]}[row["side"]]
        return (SIDE_ORDER.index(row["side"]), along)
    rows.sort(key=position)

    signal_ports = {name for name, port in ports.items() if port["use"] not in ("power", "ground")}
    bonded = {row["port"] for row in rows}
    if signal_ports - bonded:
        fail(f"ports without a pad: {' '.join(sorted(signal_ports - bonded))}")
    return rows


# DOCUMENT
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def document(die, rows):
    signals = sum(1 for row in rows if row["direction"] not in ("power", "ground"))
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    paragraphs = [
        f"Bowsprit-ACQ has {len(rows)} pads, {signals} for signals and {len(rows) - signals} for supplies, "
        f"on a die of {die[0]:,.2f} um by {die[1]:,.2f} um. The north side holds {counts['north']} pads, "
        f"the east side {counts['east']}, the south side {counts['south']} and the west side {counts['west']}.",
        "The table runs clockwise from the north-west corner: the north side from west to east, the east "
        "side from north to south, the south side from east to west and the west side from south to north. "
        "X and Y give the centre of each bond pad in um from the lower left corner of the die. Signal pads "
        "switch at the I/O supply (IOVDD, IOVSS). VDD and VSS supply the core, and each supply pad is named "
        "after the net it bonds out.",
    ]
    lines = [
        ".. Generated by flow/pinout.py from the final DEF. make pinout rebuilds it, and make views",
        "   stops when it differs.",
        "",
        "Pinout",
        "======",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 88) + [""]
    header = ["No.", "Port", "Instance", "Side", "Cell", "Direction", "Drive", "Rail", "X", "Y"]
    cells = [[str(number), row["port"], row["instance"], row["side"], row["master"], row["direction"],
              row["drive"], row["rail"], f"{row['x']:.3f}", f"{row['y']:.3f}"]
             for number, row in enumerate(rows, 1)]
    lines += table(header, cells)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pad cells and bond pads")
    parser.add_argument("--output", help="where to write the pinout")
    parser.add_argument("--check", help="committed pinout that must equal the one from the DEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    die, components, ports, connections = read_def(args.def_path, lef)
    rows = pad_rows(die, components, ports, connections, lef)
    text = document(die, rows)

    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
        print(f"pinout: {len(rows)} pads written to {args.output}")
    if args.check:
        with open(args.check) as committed:
            old = committed.read()
        if old != text:
            diff = difflib.unified_diff(old.splitlines(), text.splitlines(), args.check, args.def_path, lineterm="", n=0)
            print("\n".join(list(diff)[:20]))
            fail(f"{args.check} differs from the pinout of {args.def_path}; make pinout rebuilds it")
        print(f"pinout: {args.check} equals the pinout of {args.def_path}")


if __name__ == "__main__":
    main()
