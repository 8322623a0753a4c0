#!/usr/bin/env python3
import re
import sys

netlist, top = sys.argv[1:3]
ports = []
with open(netlist) as source:
    for line in source:
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if found:
            ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        elif ports and re.match(r"\s*(wire|\w+_ASAP7|fakeregfile|endmodule)", line):
            break
if not ports:
    sys.exit(f"no ports in {netlist}")

with open(top, "w") as out:
    out.write("module mps_top (%s);\n" % ", ".join(name for _, _, name in ports))
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    out.write("  mps u_mps (\n")
    out.write(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    out.write("\n  );\nendmodule\n")
print(f"wrote {top}: {len(ports)} ports")
