#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, from two synthesized netlists.

  eco_cones.py BASE.v PATCHED.v --lef LEF.. --liberty LIB.. --edits EDITS.tcl --report REPORT.txt

Registers keep their names through synthesis, but a small change moves the structure of logic far from it, so
cones are compared by value: both netlists are simulated on the same random words at their registers, ports
and macro outputs, at several densities of ones. A register is changed when its data input differs in any
word, and new when the base has no such register. The cones of both kinds, down to registers, ports, macros
and ties, are written as Tcl lists that the ECO stage builds into the routed database. A change that these
words miss is left to the equivalence check of the ECO netlist, which must fail on it.
"""
import gzip
import argparse
import random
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
        self.directions = directions
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"{path}: no LEF view of {master}")
            name = unescape(name)
            pins = {}
            for bus, text in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                text = text.strip()
                if text.startswith("{"):
                    bits = [unescape(part.strip()) for part in text[1:-1].split(",")]
                    wires = [(f"{bus}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    wires = [(bus, unescape(text))]
                for pin, net in wires:
                    self.connect(path, master, name, pins, pin, net)
            self.cells[name] = (master, pins)

    def connect(self, path, master, name, pins, pin, net):
        if net == "":
            return
        pins[pin] = net
        direction = self.directions[master].get(pin)
        if direction is None:
            sys.exit(f"{path}: {master} has no pin {pin}")
        if direction == "OUTPUT":
            if net in self.driver:
                sys.exit(f"{path}: net {net} has two drivers")
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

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


def read_functions(liberty_paths):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body_start = cell.end()
            following = re.search(r"\bcell\s*\(", text[body_start:])
            body = text[body_start:body_start + following.start()] if following else text[body_start:]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                after = body[pin.end():pin.end() + 400]
                function = re.search(r'function\s*:\s*"([^"]*)"', after)
                direction = re.search(r"direction\s*:\s*(\w+)", after)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = expression
            if pins:
                functions[cell.group(1)] = pins
    return functions


class Simulation:
    """Every net's value on the same random words, keyed by what drives it at the cone's ends."""

    def __init__(self, netlist, functions, words, densities):
        self.netlist = netlist
        self.width = words * len(densities)
        self.mask = (1 << self.width) - 1
        self.densities = densities
        self.words = words
        self.values = {}
        self.functions = functions
        self.compiled = {}

    def random(self, key):
        # a word of ones at density 1/2, 1/8, 7/8, 1/32 or 31/32: the AND or OR of one to five fair words
        generator = random.Random(repr(key))
        value = 0
        for terms, dense in self.densities:
            part = generator.getrandbits(self.words)
            for _ in range(terms - 1):
                other = generator.getrandbits(self.words)
                part = part | other if dense else part & other
            value = (value << self.words) | part
        return value

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[current] = self.mask if leaf[1] == "1" else 0
                else:
                    self.values[current] = self.random(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            missing = [child for child in inputs.values() if child not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.cells[name][0]
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"no function for {master} pin {pin}")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(self.functions[master][pin], master, "eval")
            scope = {input_pin: self.values[child] for input_pin, child in inputs.items()}
            self.values[current] = eval(self.compiled[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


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


def through_buffers(netlist, net):
    """The net behind any buffers: the copy leaves buffering to the repair in the layout."""
    while netlist.leaf(net) is None and netlist.cells[netlist.driver[net][0]][0].startswith("BUF"):
        net = netlist.inputs_of(netlist.driver[net][0])["A"]
    return net


def cone_gates(netlist, net, gates):
    stack = [through_buffers(netlist, net)]
    while stack:
        current = stack.pop()
        if netlist.leaf(current) is not None:
            continue
        name, _ = netlist.driver[current]
        if name in gates:
            continue
        gates.add(name)
        stack.extend(through_buffers(netlist, child) for child in netlist.inputs_of(name).values())


def next_state(netlist, values, name):
    """A register's next state: its data where its clock gates pass the edge, else its own value."""
    pins = netlist.cells[name][1]
    enable = values.mask
    clock = pins["CLK"]
    while clock in netlist.driver and netlist.cells[netlist.driver[clock][0]][0].startswith(CLOCK_GATE_PREFIX):
        gate = netlist.cells[netlist.driver[clock][0]][1]
        enable &= values.of(gate["ENA"]) | values.of(gate["SE"])
        clock = gate["CLK"]
    held = ~values.of(pins["QN"]) & values.mask if "QN" in pins else values.of(pins["Q"])
    return (enable & values.of(pins["D"])) | (~enable & held & values.mask)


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
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--words", type=int, default=2048)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rename", help="writes each base clock gate's name in the patched netlist, for equivalence")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    densities = ((1, False), (3, False), (3, True), (5, False), (5, True))
    base_values = Simulation(base, functions, arguments.words, densities)
    patched_values = Simulation(patched, functions, arguments.words, densities)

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
        if pin == "D" and name in patched.cells and patched.is_register(name):
            if next_state(base, base_values, name) == next_state(patched, patched_values, name):
                continue
        elif base_values.of(base_points[point]) == patched_values.of(net):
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
    renamed = {}
    for gate, matched in sorted(clock_gates.items()):
        if len(matched) != 1:
            refused.append(f"clock gate {gate} clocks registers of {len(matched)} base clock gates")
            continue
        old = matched.pop()
        if old in renamed:
            refused.append(f"base clock gate {old} matches {renamed[old]} and {gate}")
        renamed[old] = gate
        for pin in ("ENA", "CLK"):
            if base_values.of(base.cells[old][1][pin]) != patched_values.of(patched.cells[gate][1][pin]):
                refused.append(f"clock gate {gate} ({old} in the base) has another {pin}")

    if arguments.rename:
        with open(arguments.rename, "w") as names:
            names.write("".join(f"{old} {gate}\n" for old, gate in sorted(renamed.items())))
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
        net = through_buffers(patched, net)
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
    # what the change should cost: the cells above, the base gates that only the changed registers read, and the nets
    # that the edits touch
    removable = set()
    for name in changed:
        cone_gates(base, base.cells[name][1]["D"], removable)
    base_cones = len(removable)
    ends = {(name, "D") for name in changed}
    while True:
        outputs = {cell: [net for pin, net in base.cells[cell][1].items() if directions[base.cells[cell][0]][pin] == "OUTPUT"]
                   for cell in removable}
        shared = {cell for cell, nets in outputs.items()
                  if any(net in base.outputs or any(load not in removable and load not in ends for load in base.loads.get(net, []))
                         for net in nets)}
        if not shared:
            break
        removable -= shared
    leaf_nets = set()
    for name in gates:
        for net in patched.inputs_of(name).values():
            if patched.leaf(through_buffers(patched, net)) is not None:
                leaf_nets.add(through_buffers(patched, net))
    touched = len(cone_nets) + len(leaf_nets) + len(changed) + 3 * len(new)
    with open(arguments.report, "a") as report:
        report.write(f"estimate cells added {len(gates) + len(new)}, base cone gates {base_cones}, "
                     f"of them read only by changed registers {len(removable)}, nets touched {touched}\n")
        masters = {}
        for name in gates:
            masters[patched.cells[name][0]] = masters.get(patched.cells[name][0], 0) + 1
        report.write(f"cone cells {len(gates)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")


if __name__ == "__main__":
    main()
