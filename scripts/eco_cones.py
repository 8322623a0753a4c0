#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, from two synthesized netlists.

  eco_cones.py BASE.v PATCHED.v LEF.. --edits EDITS.tcl --report REPORT.txt

Registers keep their names through synthesis, so a register of the patched netlist is changed when the
structure of its data cone differs from that of the register of the same name in the base netlist, and new
when the base has no such register. The cones of both kinds, down to registers, ports, macros and ties, are
written as Tcl lists that the ECO stage builds into the routed database.
"""
import argparse
import hashlib
import re
import sys

SEQUENTIAL_PINS = {"CLK"}
CLOCK_GATE_PREFIX = "ICG"


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"no module in {path}")
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in (part.strip() for part in names.split(",")):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"{path} has assign statements, which this script does not read")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"{path}: no LEF view of {master}")
            name = unescape(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = unescape(net.strip())
                if net == "":
                    continue
                pins[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)
        self.directions = directions

    def is_register(self, name):
        master, pins = self.cells[name]
        return "CLK" in pins and "D" in pins and not master.startswith(CLOCK_GATE_PREFIX)

    def is_macro(self, name):
        return self.cells[name][0].startswith("fakeregfile")

    def is_gate(self, name):
        master, pins = self.cells[name]
        return not self.is_register(name) and not self.is_macro(name) and not master.startswith(CLOCK_GATE_PREFIX)

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    def leaf(self, net):
        """The cone's end for a net, or None where a gate drives it."""
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_gate(name):
            return None
        if self.is_register(name):
            return ("register", name, pin)
        if self.is_macro(name):
            return ("macro", name, pin)
        return ("clock_gate", name, pin)


class Signatures:
    """Structural hash of each net's cone, with registers, ports and macros by name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            missing = [child for child in inputs.values() if child not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.cells[name][0]
            text = master + "." + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in sorted(inputs.items())) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Every point where a cone ends: register data and clock pins, clock gate and macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_gate(name):
            continue
        for pin, net in netlist.inputs_of(name).items():
            points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def cone_gates(netlist, net, gates):
    stack = [net]
    while stack:
        current = stack.pop()
        if netlist.leaf(current) is not None:
            continue
        name, _ = netlist.driver[current]
        if name in gates:
            continue
        gates.add(name)
        stack.extend(netlist.inputs_of(name).values())


def kind(netlist, net):
    leaf = netlist.leaf(net)
    return leaf[0] if leaf else "gate"


def tcl_word(text):
    if re.fullmatch(r"[\w.:\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"cannot quote {text!r}")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lefs)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    base_signatures = Signatures(base)
    patched_signatures = Signatures(patched)

    base_points = endpoints(base)
    patched_points = endpoints(patched)
    changed = []
    new = []
    refused = []
    for point, net in sorted(patched_points.items()):
        name, pin = point
        if point not in base_points:
            if name in patched.cells and patched.is_register(name) and name not in base.cells:
                if pin == "D":
                    new.append(name)
                continue
            refused.append(f"{name}/{pin} is new and not on a new register")
            continue
        if base_signatures.of(base_points[point]) == patched_signatures.of(net):
            continue
        if name in patched.cells and patched.is_register(name) and pin == "D":
            changed.append(name)
        elif name in patched.cells and patched.is_register(name) and pin == "CLK" and \
                kind(patched, net) == "clock_gate" and kind(base, base_points[point]) == "clock_gate":
            # a clock gate's name follows its place in the netlist; its enable is compared below
            continue
        else:
            refused.append(f"{name}/{pin} changed")
    for point in sorted(set(base_points) - set(patched_points)):
        refused.append(f"{point[0]}/{point[1]} is gone")

    # clock gates are matched by the registers they clock, and their enables must be equal
    clock_gates = {}
    for name in sorted(set(changed) | {cell for cell in patched.cells if cell in base.cells and patched.is_register(cell)}):
        patched_leaf = patched.leaf(patched.cells[name][1]["CLK"])
        base_leaf = base.leaf(base.cells[name][1]["CLK"])
        if patched_leaf and base_leaf and patched_leaf[0] == "clock_gate" and base_leaf[0] == "clock_gate":
            clock_gates.setdefault(patched_leaf[1], set()).add(base_leaf[1])
    for gate, matched in sorted(clock_gates.items()):
        if len(matched) != 1:
            refused.append(f"clock gate {gate} clocks registers of {len(matched)} base clock gates")
            continue
        old = matched.pop()
        for pin in ("ENA", "CLK"):
            if base_signatures.of(base.cells[old][1][pin]) != patched_signatures.of(patched.cells[gate][1][pin]):
                refused.append(f"clock gate {gate} ({old} in the base) has another {pin}")

    with open(arguments.report, "w") as report:
        report.write(f"changed registers {len(changed)}\n")
        for name in changed:
            report.write(f"  changed {name}\n")
        report.write(f"new registers {len(new)}\n")
        for name in new:
            report.write(f"  new {name} {patched.cells[name][0]}\n")
        for line in refused:
            report.write(f"refused {line}\n")
    if refused:
        sys.exit(f"the change is not a register cone change: {len(refused)} points, see {arguments.report}")

    gates = set()
    for name in changed + new:
        cone_gates(patched, patched.cells[name][1]["D"], gates)

    # references: a cone net, or the point in the database that gives the net
    cone_nets = {}

    def reference(net):
        leaf = patched.leaf(net)
        if leaf is None:
            if net not in cone_nets:
                cone_nets[net] = f"eco1_net_{len(cone_nets)}"
            return f"{{cone {cone_nets[net]}}}"
        kind = leaf[0]
        if kind == "register":
            return f"{{register {tcl_word(leaf[1])} {leaf[2]}}}"
        if kind == "port":
            return f"{{port {tcl_word(leaf[1])}}}"
        if kind == "macro":
            return f"{{macro {tcl_word(leaf[1])} {leaf[2]}}}"
        sys.exit(f"a cone reads {net}, a {kind}")

    gate_names = {}
    lines = []
    for index, name in enumerate(sorted(gates)):
        gate_names[name] = f"eco1_cell_{index}"
    cells = []
    for name in sorted(gates):
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                connections += [pin, reference(net)]
            else:
                connections += [pin, reference(net)]
        cells.append(f"  {{{gate_names[name]} {master} {tcl_word(name)} {{{tcl_list(connections)}}}}}")
    registers = [f"  {{{tcl_word(name)} {reference(patched.cells[name][1]['D'])}}}" for name in changed]
    created = []
    for name in new:
        master, pins = patched.cells[name]
        clock = pins["CLK"]
        peers = sorted(cell for cell, _ in patched.loads.get(clock, [])
                       if cell in base.cells and patched.is_register(cell))
        if not peers:
            sys.exit(f"no register of the base shares the clock of {name}")
        created.append(f"  {{{tcl_word(name)} {master} {reference(pins['D'])} {{{tcl_list(tcl_word(p) for p in peers)}}}}}")

    lines.append(f"# written by scripts/eco_cones.py from {arguments.base} and {arguments.patched}")
    lines.append("set cone_cells {\n" + "\n".join(cells) + "\n}")
    lines.append("set changed_registers {\n" + "\n".join(registers) + "\n}")
    lines.append("set new_registers {\n" + "\n".join(created) + "\n}")
    open(arguments.edits, "w").write("\n".join(lines) + "\n")
    with open(arguments.report, "a") as report:
        masters = {}
        for name in gates:
            masters[patched.cells[name][0]] = masters.get(patched.cells[name][0], 0) + 1
        report.write(f"cone cells {len(gates)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")


if __name__ == "__main__":
    main()
