#!/usr/bin/env python3
import os
import re
import sys

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.05
LEAST_HALO = 40.0
SIGNAL_LAYERS = ("Metal1", "Metal5")
CHAINS = 4

# Orientation of each large memory by its edge of the pinwheel.
MACRO_ROLES = {
    "snap0": ("R90", "west"), "snap1": ("R90", "west"),
    "snap2": ("MX", "south"), "snap3": ("MX", "south"),
    "acc0": ("R0", "north"), "acc1": ("R0", "north"),
    "acc2": ("R270", "east"), "acc3": ("R270", "east"),
}
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_lef(paths):
    """Size, class and signal pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "boxes": []}
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin:
                    masters[name]["pins"][pin]["boxes"].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, rows, components with places, top pins and net connections."""
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.S | re.M):
        name, net, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        pins[name] = (float(place.group(1)) / units if place else None,
                      float(place.group(2)) / units if place else None, layers)
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M).group(1)
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, rest = match.groups()
            net = nets.setdefault(name, {"pins": [], "layers": set(), "special": kind == "SPECIALNETS"})
            net["pins"] += re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            if kind == "NETS":
                net["layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    return die, rows, components, pins, nets


def placed_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_point(master, x, y, orient, px, py):
    width, height = master["size"]
    return {
        "N": (px, py), "S": (width - px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FN": (width - px, py), "FS": (px, height - py),
        "FW": (py, px), "FE": (height - py, width - px),
    }[orient] if orient else (px, py)


def main():
    def_path = sys.argv[1]
    settings = os.environ
    faults = []

    # SETTINGS
    if abs(float(settings["CORE_UTILIZATION"]) - TARGET_UTILIZATION) > 1e-6:
        faults.append(f"settings: CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not {TARGET_UTILIZATION}")
    if float(settings["MACRO_HALO"]) < LEAST_HALO:
        faults.append(f"settings: MACRO_HALO {settings['MACRO_HALO']} is under {LEAST_HALO} um")
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    if layers != SIGNAL_LAYERS:
        faults.append(f"settings: signal layers {layers[0]}-{layers[1]}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")

    lefs = [settings["TECH_LEF"], settings["CELL_LEF"]] + settings["PAD_LEF"].split() + settings["MACRO_LEF"].split()
    masters = read_lef(lefs)
    die, rows, components, pins, nets = read_def(def_path)

    # CORE AND UTILIZATION
    if not rows:
        faults.append("core: no rows")
        core = die
    else:
        heights = sorted({r[1] for r in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(core_width - core_height) > 4.0:
        faults.append(f"core: {core_width:.2f} x {core_height:.2f} um is not square")
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, (master_name, x, y, orient) in components.items():
        master = masters.get(master_name)
        if master is None:
            faults.append(f"component {name}: no LEF for {master_name}")
            continue
        if x is None:
            faults.append(f"placement: {name} is not placed")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros[name] = (master, x, y, orient)
        elif master["class"] == "CORE":
            cell_area += area
            cells.append((name, master, x, y, orient))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"core: utilization {utilization:.3f}, target {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")

    # MACROS
    halo = float(settings["MACRO_HALO"])
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    boxes = {}
    found_roles = set()
    for name, (master, x, y, orient) in macros.items():
        box = placed_box(master, x, y, orient)
        boxes[name] = box
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            faults.append(f"macro {name}: outside the core")
        signal = [b for p in master["pins"].values() if p["use"] == "SIGNAL" for b in p["boxes"]]
        points = [placed_point(master, x, y, orient, (b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in signal]
        pin_x = sum(p[0] for p in points) / len(points) + x
        pin_y = sum(p[1] for p in points) / len(points) + y
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        role = re.search(r"(snap\d|acc\d|part\d|code)", name)
        role = role.group(1) if role else None
        if role:
            found_roles.add(role)
        target = centre
        if role in MACRO_ROLES:
            wanted, edge = MACRO_ROLES[role]
            if DEF_ORIENT[orient] != wanted:
                faults.append(f"macro {name}: orientation {DEF_ORIENT[orient]}, not {wanted}")
            flush = {"west": box[0] - core[0], "east": core[2] - box[2],
                     "south": box[1] - core[1], "north": core[3] - box[3]}[edge]
            if abs(flush) > 0.01:
                faults.append(f"macro {name}: {flush:.2f} um off the {edge} edge")
        elif role in ("part0", "part1"):
            other = [n for n in macros if re.search("part1" if role == "part0" else "part0", n)]
            if other:
                other_box = placed_box(*macros[other[0]])
                target = ((other_box[0] + other_box[2]) / 2, (other_box[1] + other_box[3]) / 2)
        facing = (pin_x - middle[0]) * (target[0] - middle[0]) + (pin_y - middle[1]) * (target[1] - middle[1])
        if facing <= 0:
            faults.append(f"macro {name}: pins face away from the core")
    missing = set(MACRO_ROLES) | {"part0", "part1", "code"}
    if missing - found_roles:
        faults.append(f"macros: none found for {sorted(missing - found_roles)}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart = max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])
            if apart < 2 * halo - 0.01:
                faults.append(f"macros {first} and {second}: {apart:.2f} um apart, under two halos")

    # HALOS
    inside = 0
    for name, master, x, y, orient in cells:
        cell = placed_box(master, x, y, orient)
        for box in boxes.values():
            reach = halo - 0.001
            if cell[2] > box[0] - reach and cell[0] < box[2] + reach and cell[3] > box[1] - reach and cell[1] < box[3] + reach:
                inside += 1
                if inside <= 5:
                    faults.append(f"halo: cell {name} lies within {halo} um of a macro")
                break
    if inside > 5:
        faults.append(f"halo: {inside} cells in all lie within a macro halo")

    # PAD SIDES
    for side in ("NORTH", "SOUTH", "EAST", "WEST"):
        for pad in settings[f"PADS_{side}"].split():
            if pad not in components or components[pad][1] is None:
                faults.append(f"pad {pad}: missing or not placed")
                continue
            master, x, y, orient = components[pad]
            box = placed_box(masters[master], x, y, orient)
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"WEST": middle[0] - die[0], "EAST": die[2] - middle[0],
                         "SOUTH": middle[1] - die[1], "NORTH": die[3] - middle[1]}
            if min(distances, key=distances.get) != side:
                faults.append(f"pad {pad}: on the {min(distances, key=distances.get).lower()} side, not {side.lower()}")
    pad_of_port = {}
    for net in nets.values():
        ports = [pin for inst, pin in net["pins"] if inst == "PIN"]
        pads = [inst for inst, pin in net["pins"] if pin == "pad"]
        for port in ports:
            pad_of_port[port.replace("\\", "")] = pads[0] if pads else None
    for port, (px, py, port_layers) in pins.items():
        if port in ("VDD", "VSS", "IOVDD", "IOVSS"):
            continue
        pad = pad_of_port.get(port.replace("\\", ""))
        if pad is None:
            faults.append(f"port {port}: no pad")
        elif px is None:
            faults.append(f"port {port}: not placed")

    # SIGNAL LAYERS
    allowed = {f"Metal{n}" for n in range(1, 6)}
    for name, net in nets.items():
        high = net["layers"] - allowed
        if high:
            faults.append(f"net {name}: wires on {sorted(high)}")

    # SCAN CHAINS
    driver_of = {}
    loads_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            master = masters.get(components.get(inst, ("",))[0])
            if master and pin in master["pins"] and pin in ("Q", "X", "p2c", "L_HI", "L_LO", "Y"):
                driver_of[name] = (inst, pin)
        for inst, pin in net["pins"]:
            loads_of.setdefault((inst, pin), name)
    chained = set()
    scan_flops = {n for n, c in components.items() if re.match(r"sg13g2_sdf", c[0])}
    for chain in range(CHAINS):
        out_net = loads_of.get((f"u_pad_scan_out_{chain}", "c2p"))
        in_net = loads_of.get((f"u_pad_scan_in_{chain}", "p2c"))
        length = 0
        net = out_net
        steps = 0
        while net and net != in_net and steps < 100000:
            steps += 1
            inst, pin = driver_of.get(net, (None, None))
            if inst is None:
                break
            master = components[inst][0]
            if re.match(r"sg13g2_sdf", master):
                if inst in chained:
                    faults.append(f"scan: {inst} sits on two chains")
                    break
                chained.add(inst)
                length += 1
                net = loads_of.get((inst, "SCD"))
            elif re.match(r"sg13g2_(buf|dlygate|dllrq)", master):
                net = loads_of.get((inst, "A" if "dllrq" not in master else "D"))
            else:
                break
        if net != in_net or length == 0:
            faults.append(f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        else:
            print(f"scan chain {chain}: {length} flops")
    if scan_flops and len(chained) < len(scan_flops):
        loose = sorted(scan_flops - chained)
        faults.append(f"scan: {len(loose)} scan flops on no chain, such as {loose[0]}")

    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} um, "
          f"utilization {utilization:.3f}, {len(macros)} macros, {len(cells)} cells")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"floorplan check: {len(faults)} faults")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
