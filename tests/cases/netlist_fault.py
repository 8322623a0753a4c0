#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one fault, for the checks' self-tests.

  netlist_fault.py gate PORT IN OUT    the inverter or buffer that drives PORT becomes the other kind
  netlist_fault.py link IN OUT         the first scan flop in the file loses its scan input
  netlist_fault.py reset PORT IN OUT   the register behind PORT loses its D input, so no reset reaches it
"""
import re
import sys
from pathlib import Path

REPEATER = re.compile(r"^(INV|BUF|HB)\w*?(_ASAP7_75t_\w+)$")


def statements(text):
    for found in re.finditer(r"[^;]*;", text):
        body = found.group(0)
        instance = re.match(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*;$", body, flags=re.S)
        if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
            pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)))
            yield found.start(), found.end(), instance.group(1), instance.group(2), pins


def driver(text, net):
    aliases = dict((left.strip(), right.strip()) for left, right in re.findall(r"assign\s+([^=;]+)=([^;]+);", text))
    net = aliases.get(net, net)
    for start, end, cell, name, pins in statements(text):
        if pins.get("Y") == net or pins.get("QN") == net:
            return start, end, cell, name, pins
    sys.exit(f"nothing drives {net}")


def replace(text, start, end, old, new):
    body = text[start:end]
    if old not in body:
        sys.exit(f"{old} not found in {body.strip()[:80]}")
    return text[:start] + body.replace(old, new, 1) + text[end:]


def gate(port, text):
    start, end, cell, name, pins = driver(text, port)
    kind = REPEATER.match(cell)
    if not kind:
        sys.exit(f"{port} is driven by {cell} {name}, not by an inverter or buffer")
    other = ("BUFx2" if kind.group(1) == "INV" else "INVx1") + kind.group(2)
    print(f"{name}: {cell} becomes {other}, so {port} is inverted")
    return replace(text, start, end, cell, other)


def link(text):
    for start, end, cell, name, pins in statements(text):
        if cell.startswith("SDF") and pins.get("SI"):
            print(f"{name}: scan input {pins['SI']} cut")
            return replace(text, start, end, f"({pins['SI']})", "()")
    sys.exit("no scan flop with a scan input")


def reset(port, text):
    net = port
    for _ in range(20):
        start, end, cell, name, pins = driver(text, net)
        if "CLK" in pins and pins.get("D"):
            print(f"{name}: D input {pins['D']} cut, so {port} stays unknown")
            return replace(text, start, end, f".D({pins['D']})", ".D()")
        if not REPEATER.match(cell):
            sys.exit(f"{port} is driven through {cell} {name}, not a register")
        net = pins["A"]
    sys.exit(f"no register behind {port}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] in ("gate", "reset"):
        mode, port, source, target = arguments
        text = Path(source).read_text()
        text = gate(port, text) if mode == "gate" else reset(port, text)
    elif len(arguments) == 3 and arguments[0] == "link":
        text = link(Path(arguments[1]).read_text())
        target = arguments[2]
    else:
        sys.exit(__doc__.strip())
    Path(target).write_text(text)
