#!/usr/bin/env python3
"""Scan chains of a stitched netlist against the scan stage's report.

  scan_shift.py chains REPORT NETLIST OUT_DIR   traces each chain and writes the bench's table
  scan_shift.py verdict OUT_DIR LOG EXIT_CODE   one PASS or FAIL line from the trace and the simulation
"""
import re
import sys
from pathlib import Path

CHAINS = 16
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops$", line.strip())
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return chains


def net_name(text):
    return text.strip().replace("\\", "").strip()


def read_netlist(path):
    sinks = {}
    pins_of = {}
    cell_of = {}
    aliases = {}
    body = Path(path).read_text()
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            aliases.setdefault(net_name(right), []).append(net_name(left))
            aliases.setdefault(net_name(left), []).append(net_name(right))
            continue
        if first in KEYWORDS:
            continue
        found = re.match(r"^(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            continue
        cell, instance, connections = found.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        cell_of[instance] = cell
        pins_of[instance] = pins
        for pin, net in pins.items():
            if net:
                sinks.setdefault(net, []).append((instance, pin))
    return sinks, pins_of, cell_of, aliases


def next_stops(net, inversions, netlist):
    """Scan inputs and scan outputs that the net reaches through repeaters, with the inversions on the way."""
    sinks, pins_of, cell_of, aliases = netlist
    stops = []
    others = set()
    seen = set()
    pending = [(net, inversions)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.match(r"^scan_out\[(\d+)\]$", net)
        if port:
            stops.append(("out", int(port.group(1)), inversions))
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        for instance, pin in sinks.get(net, []):
            cell = cell_of[instance]
            if REPEATERS.match(cell) and pin == "A":
                inverted = 1 if INVERTERS.match(cell) else 0
                pending.append((pins_of[instance].get("Y", ""), inversions ^ inverted))
            elif SCAN_FLOPS.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif pin not in OUTPUT_PINS:
                others.add(f"{cell}/{pin}")
    return stops, others


def trace(index, netlist):
    pins_of = netlist[1]
    net = f"scan_in[{index}]"
    inversions = 0
    flops = []
    visited = set()
    while True:
        stops, others = next_stops(net, inversions, netlist)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            if stops:
                return flops, None, f"forks after {where} ({len(flops)} flops)"
            feeds = ", ".join(sorted(others)[:3]) or "nothing"
            return flops, None, f"ends after {where} ({len(flops)} flops), feeding {feeds}"
        kind, target, inversions = stops[0]
        if kind == "out":
            if target != index:
                return flops, None, f"leaves on scan_out[{target}]"
            return flops, inversions, "ok"
        if target in visited:
            return flops, None, f"loops at {target}"
        visited.add(target)
        flops.append(target)
        # the scan flop's output is QN
        inversions ^= 1
        net = pins_of[target].get("QN", "")


def chains(report, netlist_path, out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    expected = read_report(report)
    if sorted(expected) != list(range(CHAINS)):
        print(f"the scan report lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")
        return 1
    netlist = read_netlist(netlist_path)
    lengths = []
    inverted = []
    lines = []
    for index in range(CHAINS):
        domain, length = expected[index]
        flops, inversions, status = trace(index, netlist)
        if status == "ok" and len(flops) != length:
            status = f"holds {len(flops)} flops, not {length}"
        # where the trace fails, the simulation judges the chain against the report alone
        lengths.append(length)
        inverted.append(inversions if inversions is not None else length % 2)
        lines.append(f"{index}\t{domain}\t{length}\t{len(flops)}\t{inverted[-1]}\t{status}")
        (out / f"chain_{index}.txt").write_text("\n".join(flops) + "\n")
    (out / "trace.tsv").write_text("chain\tdomain\treported\ttraced\tinverted\tstatus\n" + "\n".join(lines) + "\n")
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(map(str, inverted))}}};\n")
    return 0


def verdict(out_dir, log, code):
    rows = [line.split("\t") for line in (Path(out_dir) / "trace.tsv").read_text().splitlines()[1:]]
    broken = [f"chain {row[0]} {row[5]}" for row in rows if row[5] != "ok"]
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    shifted = [line for line in text.splitlines() if re.match(r"^chain \d+:", line)]
    failed = [line for line in shifted if not line.rstrip().endswith(" ok")]
    flops = sum(int(row[2]) for row in rows)
    if int(code) == 0 and not broken and not failed and len(shifted) == CHAINS and "scan shift done" in text:
        print(f"PASS scan-shift: {CHAINS} chains, {flops} flops, each pattern out of its own scan_out")
        return 0
    problems = broken + [line.strip() for line in failed]
    if len(shifted) != CHAINS:
        problems.append(f"simulation reported {len(shifted)} of {CHAINS} chains (exit {code}), see {log}")
    print("FAIL scan-shift: " + "; ".join(problems[:6]) + (" ..." if len(problems) > 6 else ""))
    return 1


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "chains":
        sys.exit(chains(*sys.argv[2:]))
    if len(sys.argv) == 5 and sys.argv[1] == "verdict":
        sys.exit(verdict(*sys.argv[2:]))
    print(__doc__.strip())
    sys.exit(2)
