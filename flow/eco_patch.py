#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new synthesis that the start layout lacks.

Reads the start layout's netlist and a netlist synthesised from the changed
RTL. Both are simulated on the same random words: every register, latch,
clock gate, memory output and input port gets a word of its own, keyed by its
instance and pin, so that the two netlists see equal values wherever they
share a register. Nets of equal words are taken as equal.

The changed endpoints are the register, clock-gate and memory inputs and the
output ports whose words differ. For each, the new netlist's cone is copied
back from the endpoint until it reaches a net whose word the start netlist
already has, and the start's net is used there. Start cells that then drive
nothing are swept. Cells of the new netlist whose names match --free are
taken as free inputs in the simulation (tie cells whose value a later metal
change may set), so that the logic that reads them is copied, and all of them
are copied, read or not.

The result is a Tcl script on the layout database (create nets and cells,
rewire the endpoints, destroy the swept cells and the wires of every touched
net) and a report. A changed endpoint that can't be mended, a cone through a
register, or a net that the start does not have fails the run.

    eco_patch.py --start START.v --new NEW.v --tcl PATCH.tcl --report PATCH.txt
"""
import argparse
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import BUFFER, INVERTER, CheckError, Netlist, kit_cells  # noqa: E402
from cell_models import to_verilog  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco-patch: FAIL {message}")
    sys.exit(1)


def word(key):
    """A random word that depends on the key alone."""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the words of its inputs."""
    expression = to_verilog(text)
    # Python's ~ on the words is exact once the result is masked.
    expression = expression.replace("1'b1", "(-1)").replace("1'b0", "0")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", expression)
    return compile(expression, text, "eval")


class Simulation:
    """Words of every net of one netlist."""

    def __init__(self, netlist, free):
        self.netlist = netlist
        self.free = free
        self.functions = {}
        self.values = {}
        self.leaf = {}

    def leaf_key(self, instance, pin, index):
        cell = self.netlist.cell_of(instance)
        kind = "port"
        if cell is not None and cell.sequential is not None:
            function = cell.pins.get(pin, (None, None, None))[1] or ""
            state, inverse = cell.sequential[1][0], cell.sequential[1][1] if len(cell.sequential[1]) > 1 else None
            key = f"{instance.name}/state"
            if inverse and function.strip() in (inverse, f"!{state}", f"{state}'"):
                return key, True
            return key, False
        del kind
        return f"{instance.name}/{pin}/{index}", False

    def is_logic(self, instance):
        cell = self.netlist.cell_of(instance)
        if cell is None or cell.sequential is not None or cell.clock_gate or cell.buses:
            return False
        if any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in self.free):
            return False
        outputs = [pin for pin, (direction, _, _) in cell.pins.items() if direction == "output"]
        return bool(outputs) and all(cell.pins[pin][1] for pin in outputs)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = word(f"net/{current}")
                stack.pop()
                continue
            instance, pin = driver
            if not self.is_logic(instance):
                connected = instance.pins[pin]
                index = 0
                if isinstance(connected, list):
                    index = len(connected) - 1 - connected.index(current)
                key, inverted = self.leaf_key(instance, pin, index)
                value = word(key)
                self.values[current] = (MASK ^ value) if inverted else value
                stack.pop()
                continue
            cell = self.netlist.cell_of(instance)
            inputs = [p for p, (direction, _, _) in cell.pins.items() if direction == "input"]
            missing = []
            for input_pin in inputs:
                input_net = self.netlist.pin_net(instance, input_pin)
                if input_net is None:
                    raise CheckError(f"{instance.name} pin {input_pin} is open")
                if input_net not in self.values:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise CheckError(f"loop of logic through {instance.name}")
                stack.extend(missing)
                continue
            v = {p: self.values[self.netlist.pin_net(instance, p)] for p in inputs}
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.pins[pin][1], inputs)
            self.values[current] = eval(self.functions[key], {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]


def endpoints(netlist, simulation):
    """(instance, pin) -> net for the inputs of registers, latches, clock gates and memories,
    and ('port', name) for output ports. Clock pins are left to the tree."""
    found = {}
    for instance in netlist.instances.values():
        cell = netlist.cell_of(instance)
        if cell is None:
            continue
        if simulation.is_logic(instance) and not cell.buses:
            continue
        if cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("sg13g2_tie"):
            continue
        clock_pins = set()
        if cell.sequential is not None:
            clocked = cell.sequential[2].get("clocked_on") or cell.sequential[2].get("enable") or ""
            clock_pins = set(re.findall(r"\w+", clocked))
        if cell.clock_gate:
            clock_pins = {"CLK"}
        for pin, connected in instance.pins.items():
            if cell.direction(pin) != "input" or pin in clock_pins or pin.endswith("CLK"):
                continue
            nets = connected if isinstance(connected, list) else [connected]
            for index, net in enumerate(reversed(nets)):
                if net is not None:
                    found[(instance.name, pin, index)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port, 0)] = port
    return found


def escape(name):
    """A Verilog name as the layout database spells it, in a Tcl word."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--free", action="append", default=[])
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout rewires (scan outputs): not compared")
    parser.add_argument("--target", action="append", default=[],
                        help="INSTANCE/PIN patterns of the endpoints that the RTL change reaches")
    parser.add_argument("--suffix", default="_eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=2000)
    arguments = parser.parse_args()

    try:
        cells = kit_cells()
        start = Netlist(arguments.start, cells)
        new = Netlist(arguments.new, cells)
        start_sim = Simulation(start, [])
        new_sim = Simulation(new, arguments.free)

        # WORDS OF THE START
        by_word = {}
        for net in list(start.drivers):
            by_word.setdefault(start_sim.value(net), []).append(net)
        for port, direction in start.ports.items():
            if direction == "input":
                by_word.setdefault(start_sim.value(port), []).append(port)

        # CHANGED ENDPOINTS
        new_ends = endpoints(new, new_sim)
        start_ends = endpoints(start, start_sim)
        changed = []
        elsewhere = []
        missing = []
        for key, net in sorted(new_ends.items()):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], p) for p in arguments.inserted):
                continue
            if key not in start_ends:
                missing.append(key)
                continue
            if new_sim.value(net) != start_sim.value(start_ends[key]):
                if any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", p) for p in arguments.target):
                    changed.append(key)
                else:
                    elsewhere.append(key)
        for pattern in arguments.target:
            if not any(fnmatch.fnmatchcase(f"{k[0]}/{k[1]}", pattern) for k in changed):
                raise CheckError(f"no changed endpoint matches the target {pattern}")
        if missing:
            raise CheckError(f"{len(missing)} endpoints of the new netlist are not in the start, "
                             f"such as {missing[:3]}")

        # COPIED CONES
        copied = {}          # new instance name -> (cell, {pin: start net})
        made = {}            # new net -> start-side net name
        new_nets = []
        reused = {}

        def start_net_for(net, preferred=None):
            if net in made:
                return made[net]
            value = new_sim.value(net)
            candidates = by_word.get(value)
            if candidates:
                if preferred in candidates:
                    choice = preferred
                else:
                    plain = [c for c in candidates
                             if c in start.drivers and not BUFFER.match(start.drivers[c][0].cell)
                             and not INVERTER.match(start.drivers[c][0].cell)]
                    choice = sorted(plain or candidates)[0]
                made[net] = choice
                reused[choice] = reused.get(choice, 0) + 1
                return choice
            driver = new.drivers.get(net)
            if driver is None:
                raise CheckError(f"new net {net} has no driver and no equal in the start")
            instance, _ = driver
            if not (new_sim.is_logic(instance) or
                    any(fnmatch.fnmatchcase(instance.name, p) for p in arguments.free)):
                raise CheckError(f"the cone of {net} passes {instance.name} ({instance.cell}), "
                                 "which is no logic cell")
            name = instance.name + arguments.suffix
            made[net] = net + arguments.suffix
            new_nets.append(made[net])
            pins = {}
            cell = new.cell_of(instance)
            for pin in instance.pins:
                pin_net = new.pin_net(instance, pin)
                if pin_net is None:
                    continue
                if cell.direction(pin) == "output":
                    if pin_net != net:
                        raise CheckError(f"{instance.name} has two used outputs")
                    pins[pin] = made[net]
                else:
                    pins[pin] = start_net_for(pin_net)
            copied[name] = (instance.cell, pins)
            if len(copied) > arguments.max_cells:
                raise CheckError(f"more than {arguments.max_cells} cells copied")
            return made[net]

        # RECTIFICATION
        # Where the new function is the start's net gated by one net of the
        # new netlist, a single gate on the start's net mends the endpoint,
        # and the start's cone (with its hold buffers) stays as it is.
        cost_memo = {}

        def cone_cost(net):
            if net in made or new_sim.value(net) in by_word:
                return 0
            if net in cost_memo:
                return cost_memo[net]
            cost_memo[net] = 10 ** 6
            driver = new.drivers.get(net)
            if driver is None or not new_sim.is_logic(driver[0]):
                return cost_memo[net]
            instance = driver[0]
            cell = new.cell_of(instance)
            total = 1
            for pin in instance.pins:
                if cell.direction(pin) == "input" and new.pin_net(instance, pin) is not None:
                    total += cone_cost(new.pin_net(instance, pin))
            cost_memo[net] = min(total, 10 ** 6)
            return cost_memo[net]

        new_words = [(net, new_sim.value(net)) for net in new.drivers]
        forms = [  # cell, pin of the start's net, pin of the gating net, function
            ("sg13g2_and2_1", "A", "B", lambda o, g: o & g),
            ("sg13g2_nor2b_1", "B_N", "A", lambda o, g: o & (MASK ^ g)),
            ("sg13g2_or2_1", "A", "B", lambda o, g: o | g),
            ("sg13g2_nand2b_1", "B_N", "A", lambda o, g: o | (MASK ^ g)),
        ]
        gates = {}
        rectified = {}
        for key in changed:
            old_word = start_sim.value(start_ends[key])
            wanted = new_sim.value(new_ends[key])
            best = None
            for cell_name, start_pin, gate_pin, function in forms:
                for net, value in new_words:
                    if function(old_word, value) == wanted:
                        candidate = (cone_cost(net), net, cell_name, start_pin, gate_pin)
                        if best is None or candidate < best:
                            best = candidate
            if best is not None and best[0] < 10 ** 6:
                rectified[key] = best

        rewired = []
        for key in changed:
            instance_name, pin, index = key
            net = new_ends[key]
            old_net = start_ends[key]
            if key in rectified:
                _, gate_net, cell_name, start_pin, gate_pin = rectified[key]
                suffix = f"[{index}]" if index else ""
                name = f"{instance_name.rsplit('.', 1)[0]}.eco_{pin.lower()}{suffix}"
                target = name + "_out"
                new_nets.append(target)
                copied[name] = (cell_name, {start_pin: old_net, gate_pin: start_net_for(gate_net),
                                            "X" if cell_name.endswith(("and2_1", "or2_1")) else "Y": target})
                gates[name] = key
                rewired.append((instance_name, pin, index, old_net, target))
                continue
            target = start_net_for(net, preferred=None)
            if target == old_net:
                raise CheckError(f"endpoint {key} maps back to its own net")
            if instance_name == "port":
                raise CheckError(f"output port {pin} changed; ports are not rewired by this script")
            rewired.append((instance_name, pin, index, old_net, target))

        # Free cells that nothing reads are copied too, with nets of their own.
        for instance in new.instances.values():
            if any(fnmatch.fnmatchcase(instance.name, p) for p in arguments.free):
                name = instance.name + arguments.suffix
                if name in copied:
                    continue
                pins = {}
                for pin in instance.pins:
                    pin_net = new.pin_net(instance, pin)
                    if pin_net is None:
                        continue
                    made.setdefault(pin_net, pin_net + arguments.suffix)
                    if made[pin_net] not in new_nets:
                        new_nets.append(made[pin_net])
                    pins[pin] = made[pin_net]
                copied[name] = (instance.cell, pins)

        # DEAD START CELLS
        loads = {net: len(items) for net, items in start.loads.items()}
        for instance_name, pin, index, old_net, target in rewired:
            loads[old_net] -= 1
        for name, (_, pins) in copied.items():
            for pin, net in pins.items():
                cell = cells[copied[name][0]]
                if cell.direction(pin) != "output" and not net.endswith(arguments.suffix):
                    loads[net] = loads.get(net, 0) + 1
        swept = []
        queue = [net for net, count in loads.items() if count == 0]
        while queue:
            net = queue.pop()
            if start.ports.get(net) == "output" or net not in start.drivers:
                continue
            instance, _ = start.drivers[net]
            if not start_sim.is_logic(instance) or instance.name in swept:
                continue
            cell = start.cell_of(instance)
            outputs = [start.pin_net(instance, p) for p in instance.pins if cell.direction(p) == "output"]
            if any(loads.get(o, 0) > 0 for o in outputs if o):
                continue
            if instance.cell.startswith("sg13g2_IOPad"):
                continue
            swept.append(instance.name)
            for p in instance.pins:
                if cell.direction(p) == "input":
                    input_net = start.pin_net(instance, p)
                    if input_net is not None:
                        loads[input_net] -= 1
                        if loads[input_net] == 0:
                            queue.append(input_net)
    except CheckError as error:
        fail(str(error))

    # TCL
    touched = set()
    lines = ["# Generated by flow/eco_patch.py from", f"#   start {arguments.start}",
             f"#   new   {arguments.new}", "set block [ord::get_db_block]", "set db [ord::get_db]",
             "proc eco_net {name} {", "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} { puts \"STAGE FAIL: no net $name\"; exit 1 }", "  return $net", "}",
             "proc eco_inst {name} {", "  set inst [[ord::get_db_block] findInst $name]",
             "  if {$inst eq \"NULL\"} { puts \"STAGE FAIL: no cell $name\"; exit 1 }", "  return $inst", "}",
             "set eco_new_cells {}", "set eco_touched_nets {}"]
    lines.append("# nets")
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {escape(net)}")
    lines.append("# cells")
    for name, (cell, pins) in sorted(copied.items()):
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {escape(name)}]")
        lines.append("lappend eco_new_cells $inst")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {escape(net)}]")
            touched.add(net)
    lines.append("# rewired endpoints")
    for instance_name, pin, index, old_net, target in rewired:
        cell = cells[start.instances[instance_name].cell]
        pin_name = pin if pin in cell.pins else f"{pin}[{index}]"
        lines.append(f"set iterm [[eco_inst {escape(instance_name)}] findITerm {{{pin_name}}}]")
        lines.append(f"$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {escape(target)}]")
        touched.update([old_net, target])
    lines.append("# swept cells")
    for name in swept:
        instance = start.instances[name]
        for pin in instance.pins:
            net = start.pin_net(instance, pin)
            if net is not None:
                touched.add(net)
        lines.append(f"odb::dbInst_destroy [eco_inst {escape(name)}]")
    lines.append("# touched nets lose their wires")
    for net in sorted(touched):
        lines.append(f"set net [$block findNet {escape(net)}]")
        lines.append("if {$net ne \"NULL\"} { lappend eco_touched_nets $net; "
                     "if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] } }")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_cell = {}
    for cell, _ in copied.values():
        by_cell[cell] = by_cell.get(cell, 0) + 1
    report = [f"start {arguments.start}", f"new {arguments.new}",
              f"changed endpoints {len(changed)}", f"endpoints mended by one gate {len(rectified)}",
              f"other endpoints whose next-state logic differs {len(elsewhere)} (left to the equivalence check)",
              f"cells copied {len(copied)}",
              f"cells swept {len(swept)}", f"nets created {len(new_nets)}", f"nets touched {len(touched)}",
              "copied by kind " + " ".join(f"{c}:{n}" for c, n in sorted(by_cell.items()))]
    report += [f"endpoint {i} {p}[{x}] from {o} to {t}" for i, p, x, o, t in rewired]
    report += [f"swept {name} ({start.instances[name].cell})" for name in swept]
    report += [f"copied {name} ({cell})" for name, (cell, _) in sorted(copied.items())]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    report += [f"differs outside the targets {i}/{p}[{x}]" for i, p, x in elsewhere]
    for line in report[2:10]:
        print(f"eco-patch: {line}")


if __name__ == "__main__":
    main()
