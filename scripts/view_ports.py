#!/usr/bin/env python3
# usage: view_ports.py SLOW.lib FAST.lib FUNC.sdc SIGNOFF_TIMING_FOLDER [SLEW_PS]
import bisect
import re
import sys

GROUPS = ("hfi", "dlog", "strm", "csr")
LOAD = 5.0


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indexes = [[float(v) for v in found.split(",")] for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
        variables = re.findall(r"variable_\d : (\w+);", body)
        templates[name] = (variables, indexes)
    pins = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        found = re.search(r"\n      capacitance : ([\d.]+);", body)
        capacitance = float(found.group(1)) if found else 0.0
        arcs = []
        for group in re.split(r"\n      timing\(\) \{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            related = re.search(r'related_pin : "([^"]+)"', group)
            early = "sdf_cond" in group
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", group, re.S):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (templates.get(template, ([], [])), rows)
            arcs.append((kind, related.group(1) if related else None, early, tables))
        pins[name] = (direction, arcs, capacitance)
    return pins


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, at) - 1, 0), len(points) - 2)
    low, high = points[index], points[index + 1]
    share = (at - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, point):
    (variables, indexes), rows = table
    if not variables:
        return rows[0][0]
    first = [point[variables[0]]]
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], first[0])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, first[0])


def arc_value(pins, port, kinds, slew, early=False, pick=max):
    values = []
    for kind, related, is_early, tables in pins[port][1]:
        if kind not in kinds or is_early != early:
            continue
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": LOAD + pins[port][2]}
        for name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if name in tables:
                values.append(lookup(tables[name], point))
    return pick(values) if values else None


def read_budgets(path):
    periods, budgets, uncertainties = {}, {}, {}
    for line in open(path):
        found = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)", line)
        if found:
            uncertainties[(found.group(3), "max" if found.group(1) == "setup" else "min")] = float(found.group(2))
        found = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
        found = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min).*"
                         r"\[get_ports \{([^}]+)\}\]", line)
        if found:
            direction, delay, clock, side, port = found.groups()
            budgets[(port, side)] = (clock, float(delay))
    return periods, budgets, uncertainties


def signoff_slacks(path, delay):
    worst, references = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference":
            references[fields[1]] = float(fields[3]) * 1000
        if fields[0] != "slack" or fields[1] != delay:
            continue
        slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        for port, check in ((start, "input"), (end, "output")):
            group = port.split("_")[0]
            if "/" not in port and group in GROUPS:
                key = (group, check)
                worst[key] = min(worst.get(key, slack), slack)
    return worst, references


slow_lib, fast_lib, sdc, timing = sys.argv[1:5]
slew = float(sys.argv[5]) if len(sys.argv) > 5 else 10.0
periods, budgets, uncertainties = read_budgets(sdc)
rows = []
unarced = set()
for corner, lib, delay in (("SS", slow_lib, "max"), ("FF", fast_lib, "min")):
    pins = read_liberty(lib)
    signoff, references = signoff_slacks(f"{timing}/{corner}/sta.tsv", delay)
    worst = {}
    for port, (direction, *_) in pins.items():
        group = port.split("_")[0]
        if group not in GROUPS or (port, delay) not in budgets:
            continue
        clock, budget = budgets[(port, delay)]
        if direction == "input":
            kinds = ("setup_rising",) if delay == "max" else ("hold_rising",)
            arc = arc_value(pins, port, kinds, slew)
            if arc is None:
                unarced.add(port)
                continue
            margin = periods[clock] - arc - budget if delay == "max" else budget - arc
        else:
            arc = arc_value(pins, port, ("rising_edge",), slew, early=delay == "min", pick=max if delay == "max" else min)
            if arc is None:
                unarced.add(port)
                continue
            margin = periods[clock] - arc - budget if delay == "max" else arc + budget
        key = (group, direction)
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, port, arc, budget, clock)
    for group in GROUPS:
        for check in ("input", "output"):
            if (group, check) not in worst:
                sys.exit(f"no {check} of {group} in {lib}")
            margin, port, arc, budget, clock = worst[(group, check)]
            reported = signoff.get((group, check))
            # the budgets count from the reference register's clock arrival, the view's arcs from the clock pin
            sign = -1 if (check == "input") == (delay == "max") else 1
            expected = margin + sign * references[clock] - uncertainties[(clock, delay)]
            rows.append((corner, "setup" if delay == "max" else "hold", group, check, clock, port, arc, budget,
                         periods[clock] if delay == "max" else 0.0, margin, references[clock], expected, reported))

print(f"ports with a budget and no arc in a view: {' '.join(sorted(unarced)) or 'none'}")
print(f"arcs at {slew:g} ps on the clock and data pins and {LOAD:g} fF beyond each output pin's own capacitance; ps")
print("corner check group input/output clock worst_port arc budget period view_margin reference expected signoff_slack")
for row in rows:
    corner, check, group, direction, clock, port, arc, budget, period, margin, reference, expected, reported = row
    shown = "none" if reported is None else f"{reported:.1f}"
    print(f"{corner} {check} {group} {direction} {clock} {port} {arc:.1f} {budget:.0f} {period:.0f} {margin:.1f}"
          f" {reference:.1f} {expected:.1f} {shown}")
