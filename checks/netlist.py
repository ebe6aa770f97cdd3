import os
import re
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
PAD_LIBERTY = os.path.join(KIT_REF, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
MACRO_NAMES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist"]
MACRO_LIBERTY = [os.path.join(KIT_REF, "sg13g2_sram", "lib", name + "_typ_1p20V_25C.lib")
                 for name in MACRO_NAMES]

BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class CheckError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    if not os.path.exists(path):
        raise CheckError(f"no Liberty file {path}")
    with open(path) as handle:
        tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1
        else:
            raise CheckError(f"{path}: unexpected Liberty token {following!r} after {name!r}")
    return root


class Cell:
    def __init__(self, group, types):
        self.name = group.args[0]
        self.pins = {}                 # name -> (direction, function, three_state)
        self.buses = {}                # name -> direction
        self.sequential = None
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = (pin.attributes.get("direction"), pin.attributes.get("function"),
                                   pin.attributes.get("three_state"))
        self.widths = {}
        for bus in group.find("bus"):
            self.buses[bus.args[0]] = bus.attributes.get("direction")
            self.widths[bus.args[0]] = types.get(bus.attributes.get("bus_type"))
        for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            found = group.find(kind)
            if found:
                self.sequential = (kind, found[0].args, found[0].attributes)

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin][0]
        return self.buses.get(pin)


def load_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            types = {}
            for group in library.find("type"):
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group, types)
    return cells


def kit_cells():
    return load_cells([CELL_LIBERTY, PAD_LIBERTY] + MACRO_LIBERTY)


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if not text:
        return None
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", text[1:text.rindex("}")])
        return [net_name(part) for part in parts]
    return net_name(text)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        if not os.path.exists(path):
            raise CheckError(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.path = path
        self.cells = cells
        self.ports = {}
        body_start = text.index(";", text.index("module")) + 1
        for direction, _, msb, lsb, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    high, low = int(msb), int(lsb)
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        self.drivers = {}              # net -> (instance, pin)
        self.loads = {}                # net -> [(instance, pin)]
        self.unknown_cells = set()
        body = text[body_start:]
        for match in INSTANCE.finditer(body):
            cell_name, instance_name, connections = match.groups()
            if cell_name in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
                continue
            instance_name = net_name(instance_name)
            pins = {}
            for pin, connected in CONNECTION.findall(connections):
                pins[pin] = split_connection(connected)
            instance = Instance(instance_name, cell_name, pins)
            self.instances[instance_name] = instance
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    self.unknown_cells.add(cell_name)
                continue
            for pin, connected in pins.items():
                if connected is None:
                    continue
                direction = cell.direction(pin)
                for net in (connected if isinstance(connected, list) else [connected]):
                    if direction == "output":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
            raise CheckError(f"{path}: assign statements are not read by this check")
        if not self.instances:
            raise CheckError(f"{path}: no instances read")

    def cell_of(self, instance):
        return self.cells.get(instance.cell)

    def pin_net(self, instance, pin):
        net = instance.pins.get(pin)
        return net if isinstance(net, str) else None

    def is_flop(self, instance):
        cell = self.cell_of(instance)
        return cell is not None and cell.sequential is not None and cell.sequential[0] == "ff"

    def is_latch(self, instance):
        cell = self.cell_of(instance)
        return cell is not None and cell.sequential is not None and cell.sequential[0] == "latch"

    def flops(self):
        return [instance for instance in self.instances.values() if self.is_flop(instance)]

    def pad_of_port(self, port):
        for instance, pin in self.loads.get(port, []) + [self.drivers.get(port, (None, None))]:
            if instance is not None and pin == "pad" and instance.cell.startswith("sg13g2_IOPad"):
                return instance
        raise CheckError(f"port {port} has no pad cell")

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates if asked) to the
        first other driver. Returns (kind, name, inversions, gates): kind is 'port' for an
        input pad, 'cell' for any other driver, 'tie' or 'none'."""
        inversions = 0
        gates = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                return ("tie", net, inversions, gates)
            driver = self.drivers.get(net)
            if driver is None:
                if self.ports.get(net) == "input":
                    return ("port", net, inversions, gates)
                return ("none", net, inversions, gates)
            instance, pin = driver
            if instance.cell == "sg13g2_IOPadIn":
                pad_net = self.pin_net(instance, "pad")
                return ("port", pad_net, inversions, gates)
            if BUFFER.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE.match(instance.cell):
                gates.append(instance.name)
                net = self.pin_net(instance, "CLK")
            elif instance.cell.startswith("sg13g2_tie"):
                return ("tie", instance.cell, inversions, gates)
            else:
                return ("cell", instance.name, inversions, gates)
        return ("none", net, inversions, gates)

    def clock_source(self, instance, pin="CLK"):
        return self.source(self.pin_net(instance, pin), through_gates=True)


def copy_without_empty_cells(source, target):
    """Cells without pins (fill, corner and pad-ring fillers) only slow a simulator's build."""
    empty = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$")
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if not empty.match(line):
                out.write(line)


def fail(check, message, figure=""):
    print(f"{check} FAIL {figure}: {message}".replace("  ", " "))
    sys.exit(1)
