#!/usr/bin/env python3
"""Routed length of each clock net that the route stage routed first, against the length it had then.

usage: trunk_report.py DEF PLAN
PLAN is the route stage's clock_nets.rpt (rows: planned NET UM), written when those nets stood alone on the
layout. The stage's figure counts wire ends that the DEF's centre lines leave out, 0.1 to 0.5 um a net here, so
a net passes when its routed length lies from 1 um under to 0.5 um over the plan.
"""
import re
import sys

SHORTER = 1.0
LONGER = 0.5


def routed_lengths(text, names):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)]
    found = {}
    for statement in nets.split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in names:
            continue
        total = 0.0
        for path in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            points = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", path):
                points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
            total += sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:])) / units
        found[head.group(1)] = total
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trunk_report.py DEF PLAN")
    planned = {}
    for line in open(sys.argv[2]):
        words = line.split()
        if len(words) != 3 or words[0] != "planned":
            print(f"FAIL plan: unread line {line.strip()!r}")
            sys.exit(1)
        planned[words[1]] = float(words[2])
    if not planned:
        print("FAIL plan: no net")
        sys.exit(1)

    routed = routed_lengths(open(sys.argv[1]).read(), set(planned))
    failures = 0
    for name, plan in planned.items():
        if name not in routed:
            print(f"FAIL {name}: not in the layout")
            failures += 1
            continue
        passed = -SHORTER <= routed[name] - plan <= LONGER
        print(f"{'PASS' if passed else 'FAIL'} {name}: routed {routed[name]:.2f} um, planned {plan:.2f} um, "
              f"{routed[name] - plan:+.2f} um")
        failures += not passed
    print(f"total routed {sum(routed.values()):.2f} um, planned {sum(planned.values()):.2f} um")
    sys.exit(1 if failures else 0)


main()
