#!/usr/bin/env python3
# usage: eco_map.py plan BASE.v CHANGES.json --lef LEF.. --liberty LIB.. --out DIR [--def BASE.def]
#        eco_map.py splice BASE.v DIR --lef LEF.. --netlist OUT.v --edits OUT.tcl --report OUT.txt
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


def read_locations(path):
    """Instance origins from a placed DEF, by the netlist's names."""
    locations = {}
    if path:
        text = open(path).read()
        for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\w+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
            locations[name.replace("\\", "")] = (int(x), int(y))
    return locations


def chunks(pins, locations, size):
    """Pins in groups of at most size and near-equal length, neighbours together along the long axis."""
    ordered = sorted(pins, key=lambda pin: locations.get(pin[0], (0, 0)))
    count = -(-len(ordered) // size)
    step = -(-len(ordered) // count)
    return [ordered[start:start + step] for start in range(0, len(ordered), step)]


def reset_source(netlist, change, spec, locations):
    """A register group's synchronous reset taken from another register: the cone pins that read the old
    source take the new one through buffers, and the group's clock gates are enabled by the new source too."""
    replaced = register(netlist, spec["replaces"])
    source = register(netlist, spec["by"])
    source_pin = [source, "QN"]
    flops = sorted(name for name in netlist.cells if netlist.is_register(name) and name.startswith(spec["registers"] + "["))
    if not flops:
        sys.exit(f"{change}: no register {spec['registers']}")
    targets = set(flops)

    # every pin of the group's data cones that reads the old source; its gate must feed only the group
    cone_members = set()
    for flop in flops:
        cone_members.update(name for name, _, _ in cone_pins(netlist, netlist.cells[flop][1]["D"]))
    points = {"direct": [], "inverted": []}
    for flop in flops:
        reads = []
        for name, pin, net in cone_pins(netlist, netlist.cells[flop][1]["D"]):
            behind = repeaters_back(netlist, net)
            if behind and behind[0] == replaced and not netlist.cells[name][0].startswith(("INV", "BUF")):
                reads.append((name, pin, behind[1] % 2))
        if not reads:
            sys.exit(f"{change}: the cone of {flop} does not read {replaced}")
        for name, pin, parity in reads:
            output = [net for output_pin, net in netlist.cells[name][1].items() if output_pin not in netlist.inputs_of(name)]
            for load, _ in netlist.loads.get(output[0], []):
                if load not in cone_members and load not in targets:
                    sys.exit(f"{change}: {name} also feeds {load}, outside the group")
            # the new source asserts high where the old one asserts low, so an even parity takes QN as it is
            flip = 0 if spec.get("same_sense", False) else 1
            kind = "direct" if (parity + flip) % 2 == 1 else "inverted"
            if (name, pin) not in points[kind]:
                points[kind].append((name, pin))

    # A repeater beside the loads that all move takes the new source in their place; an inverter swaps the
    # polarity that its input needs. One farther off stays on the old source's tree without a load, since
    # reaching it would take the new source back along the old one's path (a repeater chain from the
    # west edge to the read engine).
    reach = spec.get("lift_reach_um", 30) * 1000
    orphans = []

    def near(repeater, group):
        if repeater not in locations:
            return True
        points = [locations[name] for name, _ in group if name in locations]
        if not points:
            return True
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return abs(locations[repeater][0] - x) + abs(locations[repeater][1] - y) <= reach

    def lift(moving, polarity_of):
        while True:
            by_net = {}
            for name, pin in moving:
                by_net.setdefault(netlist.cells[name][1][pin], set()).add((name, pin))
            lifted = False
            for net, group in by_net.items():
                driver = netlist.driver.get(net)
                loads = set(netlist.loads.get(net, []))
                if not driver or loads != group or not netlist.cells[driver[0]][0].startswith(("BUF", "INV")):
                    continue
                if not near(driver[0], group):
                    if driver[0] not in orphans:
                        orphans.append(driver[0])
                    continue
                kinds = {polarity_of.get(member) for member in group}
                if len(kinds) != 1:
                    continue
                kind = kinds.pop()
                if netlist.cells[driver[0]][0].startswith("INV") and kind is not None:
                    kind = {"direct": "inverted", "inverted": "direct"}[kind]
                moving = [member for member in moving if member not in group] + [(driver[0], "A")]
                polarity_of[(driver[0], "A")] = kind
                lifted = True
                break
            if not lifted:
                return moving

    polarity = {member: kind for kind in points for member in points[kind]}
    moved = lift(points["direct"] + points["inverted"], polarity)
    points = {kind: [member for member in moved if polarity[member] == kind] for kind in ("direct", "inverted")}
    gates = []
    edits = []
    size = spec.get("loads_per_buffer", 12)
    for kind, function, master in (("direct", "buf", "BUFx2_ASAP7_75t_R"), ("inverted", "inv", "INVx1_ASAP7_75t_R")):
        for index, group in enumerate(chunks(points[kind], locations, size) if points[kind] else []):
            # a net takes its gate's name and a suffix, since a new cell takes the gate's name
            net = f"eco_{change}_{function}{index}_out"
            gates.append([f"eco_{change}_{function}{index}", function, master, {"A": ["pin", *source_pin], "Y": ["new", net]}, "Y"])
            edits.extend([name, pin, ["new", net]] for name, pin in group)

    # the group's clock gates, copies too: enabled by the old enable's register or the new source
    def leaves(net):
        found = []
        for load, pin in netlist.loads.get(net, []):
            if pin == "CLK" and netlist.is_register(load):
                found.append(load)
            elif netlist.cells[load][0].startswith(("BUF", "INV")):
                found.extend(leaves(netlist.cells[load][1]["Y"]))
        return found

    def root(net):
        while net in netlist.driver and netlist.cells[netlist.driver[net][0]][0].startswith("BUF"):
            net = netlist.inputs_of(netlist.driver[net][0])["A"]
        return net

    gate_sinks = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("ICG"):
            gate_sinks[name] = leaves(pins["GCLK"])
    clock_gates = sorted(gate for gate, sinks in gate_sinks.items() if targets & set(sinks))
    # One enable gate loads each source register once; a buffer drives each group of neighbouring clock
    # gates, since the group spans the block's length. The buffers come first, so that the gate is placed
    # between its sources and them.
    enable_from = register(netlist, spec["enable_from"])
    enable_pins = lift([(gate, "ENA") for gate in clock_gates], {})
    enable_net = f"eco_{change}_enable_out"
    for index, group in enumerate(chunks(enable_pins, locations, spec.get("loads_per_enable", 4))):
        branch = f"eco_{change}_enable{index}"
        gates.append([branch, "buf", "BUFx2_ASAP7_75t_R", {"A": ["new", enable_net], "Y": ["new", branch + "_out"]}, "Y"])
        edits.extend([name, pin, ["new", branch + "_out"]] for name, pin in group)
    gates.append([f"eco_{change}_enable", "nand", "NAND2x1_ASAP7_75t_R",
                  {"A": ["pin", enable_from, "QN"], "B": ["pin", *source_pin], "Y": ["new", enable_net]}, "Y"])

    # other registers on those clock gates move to the nearest gate of the same enable that clocks none of the group
    for gate in clock_gates:
        others = sorted(other for other, sinks in gate_sinks.items() if other not in clock_gates and sinks
                        and root(netlist.cells[other][1]["ENA"]) == root(netlist.cells[gate][1]["ENA"]))
        for sink in gate_sinks[gate]:
            if sink in targets:
                continue
            if not others:
                sys.exit(f"{change}: no clock gate of the old enable for {sink}")
            here = locations.get(sink, (0, 0))
            best = min(others, key=lambda other: abs(locations.get(other, (0, 0))[0] - here[0]) + abs(locations.get(other, (0, 0))[1] - here[1]))
            edits.append([sink, "CLK", ["pin", gate_sinks[best][0], "CLK"]])

    nets = {}
    for gate in gates:
        for reference in gate[3].values():
            if reference[0] == "pin":
                nets["/".join(reference[1:])] = netlist.cells[reference[1]][1][reference[2]]
    for _, _, reference in edits:
        if reference[0] == "pin":
            nets["/".join(reference[1:])] = netlist.cells[reference[1]][1][reference[2]]
    return {"kind": "reset_source", "registers": len(flops), "clock_gates": clock_gates, "gates": gates, "points": edits,
            "nets": nets, "orphans": orphans}


def plan(arguments):
    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    os.makedirs(arguments.out, exist_ok=True)
    # a layout's netlist drives its scan outputs by assign statements, which no cone reads
    text = open(arguments.base).read()
    base = arguments.base
    if re.search(r"^\s*assign\b", text, re.M):
        text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=\s*[\w$]+\s*;\n", "", text, flags=re.M)
        base = os.path.join(arguments.out, "base.v")
        open(base, "w").write(text)
    netlist = Netlist(base, directions)
    changes = json.load(open(arguments.changes))
    locations = read_locations(arguments.def_path)
    os.makedirs(arguments.out, exist_ok=True)
    anchors = {}
    for change, spec in changes.items():
        if spec.get("kind") == "reset_source":
            anchors[change] = reset_source(netlist, change, spec, locations)
            continue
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


def reconnect(text, change, inst, pin, net):
    """The netlist text with one pin of an instance on another net."""
    head = re.search(r"\s\\?" + re.escape(inst) + r"\s+\(", text)
    end = text.find(");", head.end()) if head else -1
    block = text[head.end():end] if head else ""
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not connection:
        sys.exit(f"{change}: pin {pin} of {inst} not found")
    block = block[:connection.start()] + f".{pin}({verilog_name(net)})" + block[connection.end():]
    return text[:head.end()] + block + text[end:]


def splice(arguments):
    directions = read_directions(arguments.lef)
    anchors = json.load(open(os.path.join(arguments.folder, "anchors.json")))
    text = open(arguments.base).read()
    instances = []
    wires = []
    gate_edits = []
    point_edits = []
    orphan_edits = []
    report = []
    for change, anchor in anchors.items():
        if anchor.get("kind") == "reset_source":
            def net_of(reference):
                return anchor["nets"]["/".join(reference[1:])] if reference[0] == "pin" else reference[1]
            report.append(f"{change}: {anchor['registers']} registers, clock gates {' '.join(anchor['clock_gates'])}")
            for name, function, master, pins, output in anchor["gates"]:
                wires.extend(reference[1] for reference in pins.values() if reference[0] == "new" and reference[1] not in wires)
                connections = ", ".join(f".{pin}({verilog_name(net_of(reference))})" for pin, reference in pins.items())
                instances.append(f"  {master} {name} ({connections});")
                gate_edits.append([name, function, master, pins, output])
                report.append(f"  gate {name}: {master}, " + ", ".join(f"{pin} {net_of(reference)}" for pin, reference in pins.items()))
            for inst, pin, reference in anchor["points"]:
                text = reconnect(text, change, inst, pin, net_of(reference))
                point_edits.append([change, inst, pin, reference])
                report.append(f"  pin {inst}/{pin} to {net_of(reference)}")
            for orphan in anchor["orphans"]:
                report.append(f"  repeater {orphan} stays on the old source without a load")
                orphan_edits.append(orphan)
            report.append(f"  {len(anchor['gates'])} gates, {len(anchor['points'])} pins changed")
            continue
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
        text = reconnect(text, change, inst, pin, rename["new_at_point"])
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
        if orphan_edits:
            edits.write("set eco_orphans {\n" + "".join(f"  {tcl(orphan)}\n" for orphan in orphan_edits) + "}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan")
    first.add_argument("base")
    first.add_argument("changes")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--def", dest="def_path", help="the base layout, whose places group the new buffers' loads")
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
