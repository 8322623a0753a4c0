#!/usr/bin/env python3
# usage: eco_map.py plan BASE.v CHANGES.json --lef LEF.. --liberty LIB.. --out DIR
#        eco_map.py splice BASE.v CHANGES.json DIR --lef LEF.. --netlist OUT.v --edits OUT.tcl --report OUT.txt
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, read_directions, read_functions  # noqa: E402

FUNCTIONS = {"INV": "inv", "BUF": "buf", "NAND2": "nand", "NOR2": "nor", "XOR2": "xor", "AOI22": "aoi", "OAI22": "oai"}


def register(netlist, prefix):
    names = [name for name in netlist.cells if name.startswith(prefix + "$") and netlist.is_register(name)]
    if len(names) != 1:
        sys.exit(f"register {prefix}: {len(names)} flops in the netlist")
    return names[0]


def repeaters_back(netlist, net):
    """The register output behind buffers and inverters, and the inversions on the way, or None."""
    inversions = 0
    while True:
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] != "register":
                return None
            return leaf[1], inversions + (1 if leaf[2] == "QN" else 0)
        name, _ = netlist.driver[net]
        master = netlist.cells[name][0]
        if not master.startswith(("INV", "BUF")):
            return None
        inversions += master.startswith("INV")
        net = netlist.inputs_of(name)["A"]


def cone_pins(netlist, net):
    """Every gate input pin in the data cone of a net, down to registers, ports and macros."""
    pins = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or netlist.leaf(current) is not None:
            continue
        seen.add(current)
        name, _ = netlist.driver[current]
        for pin, child in netlist.inputs_of(name).items():
            pins.append((name, pin, child))
            stack.append(child)
    return pins


class Tables:
    """Truth tables of nets over the bits of one register, for decodes of its value."""

    def __init__(self, netlist, functions, prefix, bits):
        self.netlist = netlist
        self.functions = functions
        self.size = 1 << bits
        self.mask = (1 << self.size) - 1
        self.leaves = {}
        for bit in range(bits):
            flop = register(netlist, f"{prefix}[{bit}]")
            one = sum(1 << value for value in range(self.size) if (value >> bit) & 1)
            self.leaves[netlist.cells[flop][1]["QN"]] = self.mask & ~one
        self.tables = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.tables:
                stack.pop()
                continue
            if current in self.leaves:
                self.tables[current] = self.leaves[current]
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.tables[current] = {"0": 0, "1": self.mask}.get(leaf[1]) if leaf[0] == "const" else None
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            missing = [child for child in inputs.values() if child not in self.tables]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.tables[child] for input_pin, child in inputs.items()}
            master = self.netlist.cells[name][0]
            if None in values.values() or master not in self.functions or pin not in self.functions[master]:
                self.tables[current] = None
            else:
                self.tables[current] = eval(self.functions[master][pin], {}, values) & self.mask
        return self.tables[net]

    def find(self, value):
        want = 1 << value
        found = {"positive": [], "negative": []}
        for net in self.netlist.driver:
            table = self.of(net)
            if table == want:
                found["positive"].append(net)
            elif table == self.mask & ~want:
                found["negative"].append(net)
        return found


def plan(arguments):
    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    netlist = Netlist(arguments.base, directions)
    changes = json.load(open(arguments.changes))
    os.makedirs(arguments.out, exist_ok=True)
    anchors = {}
    for change, spec in changes.items():
        flop = register(netlist, spec["register"])
        data = netlist.cells[flop][1]["D"]
        ports = {}
        lines = []

        # the point of the change: a pin of the data cone that reads the replaced register, or the data input
        if "replaces" in spec:
            replaced = register(netlist, spec["replaces"])
            reads = []
            for name, pin, net in cone_pins(netlist, data):
                behind = repeaters_back(netlist, net)
                repeater = netlist.cells[name][0].startswith(("INV", "BUF"))
                if behind and behind[0] == replaced and not repeater:
                    reads.append((name, pin, net, behind[1] % 2 == 1))
            if len(reads) != 1:
                sys.exit(f"{change}: {len(reads)} pins of the cone of {flop} read {replaced}")
            point_inst, point_pin, point_net, negative = reads[0]
        else:
            point_inst, point_pin, point_net, negative = flop, "D", data, False
        ports["old_at_point"] = {"net": point_net, "pin": [point_inst, point_pin]}
        lines.append(f"  wire old = {'~' if negative else ''}old_at_point;")

        # inputs: register outputs as they are, decodes by their truth table
        for name, source in spec["inputs"].items():
            if "register" in source:
                driver = register(netlist, source["register"])
                ports[name] = {"net": netlist.cells[driver][1]["QN"], "pin": [driver, "QN"]}
            else:
                tables = Tables(netlist, functions, source["decode"], source["bits"])
                found = tables.find(source["equals"])
                polarity = "positive" if found["positive"] else "negative"
                if not found[polarity]:
                    sys.exit(f"{change}: no net decodes {source['decode']} == {source['equals']}")
                net = sorted(found[polarity])[0]
                port = name if polarity == "positive" else name + "_n"
                ports[port] = {"net": net, "pin": list(netlist.driver[net])}
                if polarity == "negative":
                    lines.append(f"  wire {name} = ~{port};")
        lines.append(f"  assign new_at_point = {'~' if negative else ''}({spec['value']});")

        inputs = ", ".join(f"input {port}" for port in ports)
        with open(os.path.join(arguments.out, f"{change}.v"), "w") as source:
            source.write(f"module eco_{change}({inputs}, output new_at_point);\n" + "\n".join(lines) + "\nendmodule\n")
        anchors[change] = {"register": flop, "point": [point_inst, point_pin], "negative": negative, "ports": ports}
    json.dump(anchors, open(os.path.join(arguments.out, "anchors.json"), "w"), indent=1)


def escaped(name):
    """A database name: brackets inside an instance name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_mapped(path, directions):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path} has assign statements: a change that maps to a bare wire needs no spare")
    gates = []
    for master, name, connections in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        output = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        gates.append((master, pins, output[0]))
    return gates


def splice(arguments):
    directions = read_directions(arguments.lef)
    anchors = json.load(open(os.path.join(arguments.folder, "anchors.json")))
    text = open(arguments.base).read()
    instances = []
    wires = []
    gate_edits = []
    point_edits = []
    report = []
    for change, anchor in anchors.items():
        gates = read_mapped(os.path.join(arguments.folder, f"{change}.mapped.v"), directions)
        rename = {port: anchor["ports"][port]["net"] for port in anchor["ports"]}
        reference = {port: ["pin", *anchor["ports"][port]["pin"]] for port in anchor["ports"]}
        rename["new_at_point"] = f"eco_{change}_out"
        reference["new_at_point"] = ["new", f"eco_{change}_out"]
        wires.append(rename["new_at_point"])
        counts = {}
        report.append(f"{change}: {anchor['register']}, at {'/'.join(anchor['point'])}"
                      f"{' (inverted)' if anchor['negative'] else ''}")
        for port, source in anchor["ports"].items():
            report.append(f"  input {port}: net {source['net']} at {'/'.join(source['pin'])}")
        for index, (master, pins, output) in enumerate(gates):
            for net in pins.values():
                if net not in rename:
                    rename[net] = f"eco_{change}_net{len(rename)}"
                    reference[net] = ["new", rename[net]]
                    wires.append(rename[net])
            name = f"eco_{change}_{index}"
            function = next((word for prefix, word in FUNCTIONS.items() if master.startswith(prefix)), None)
            if function is None:
                sys.exit(f"{master} is no spare function")
            counts[function] = counts.get(function, 0) + 1
            connections = ", ".join(f".{pin}({verilog_name(rename[net])})" for pin, net in pins.items())
            instances.append(f"  {master} {name} ({connections});")
            gate_edits.append([name, function, master, {pin: reference[net] for pin, net in pins.items()}, output])
            report.append(f"  gate {name}: {master}, " + ", ".join(f"{pin} {rename[net]}" for pin, net in pins.items()))
        report.append(f"  {len(gates)} gates: " + ", ".join(f"{count} {function}" for function, count in sorted(counts.items())))

        # the point takes the new value
        inst, pin = anchor["point"]
        head = re.search(r"\s" + re.escape(verilog_name(inst).rstrip()) + r"\s+\(", text)
        end = text.find(");", head.end()) if head else -1
        block = text[head.end():end] if head else ""
        connection = re.search(r"\." + pin + r"\(([^()]*)\)", block)
        if not connection:
            sys.exit(f"{change}: pin {pin} of {inst} not found")
        block = block[:connection.start()] + f".{pin}({rename['new_at_point']})" + block[connection.end():]
        text = text[:head.end()] + block + text[end:]
        point_edits.append([change, inst, pin, reference["new_at_point"]])

    # nets are declared ahead of the first cell, since a changed pin above may name one
    declarations = "".join(f"  wire {verilog_name(wire)};\n" for wire in wires)
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    text = re.sub(r"\bendmodule\s*$", "\n".join(instances) + "\nendmodule\n", text)
    open(arguments.netlist, "w").write(text)
    open(arguments.report, "w").write("\n".join(report) + f"\ngates in all: {len(instances)}\n")

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        if isinstance(item, dict):
            return "{" + " ".join(f"{key} {tcl(value)}" for key, value in item.items()) + "}"
        if re.fullmatch(r"[\w.$]+", item):
            return item
        return "{" + escaped(item) + "}"

    with open(arguments.edits, "w") as edits:
        edits.write("# generated by scripts/eco_map.py from the mapped change; names as the database has them\n")
        edits.write("set eco_gates {\n" + "".join(f"  {tcl(gate)}\n" for gate in gate_edits) + "}\n")
        edits.write("set eco_points {\n" + "".join(f"  {tcl(point)}\n" for point in point_edits) + "}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan")
    first.add_argument("base")
    first.add_argument("changes")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("base")
    second.add_argument("folder")
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--netlist", required=True)
    second.add_argument("--edits", required=True)
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    plan(arguments) if arguments.command == "plan" else splice(arguments)


if __name__ == "__main__":
    main()
