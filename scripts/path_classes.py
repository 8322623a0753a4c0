#!/usr/bin/env python3
"""Summarize the rows of scripts/path_classes.tcl as reStructuredText tables.

usage: path_classes.py ROWS.tsv [--bin PS] [--worst N] [--title TEXT]

Writes, to standard output, the histogram of endpoint slack, the endpoints by clock pair, the listed endpoints
by path class (clock pair, start and end register) and the worst paths.
"""
import argparse
import collections
import csv
import math
import re
import sys

PAIRS = ["core", "cfg", "cfg to core", "core to cfg", "ports hfi_", "ports dlog_", "ports strm_", "ports csr_", "ports scan_", "crossings", "resets"]


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def literal(pair):
    return re.sub(r"\b(\w+_)(?=\s|$)", r"``\1``", pair)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows")
    parser.add_argument("--bin", type=float, default=25.0)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    histogram = []
    paths = []
    with open(args.rows) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "HISTOGRAM":
                if len(fields) != 3:
                    sys.exit(f"{args.rows}:{number}: histogram row not understood")
                histogram.append((float(fields[1]), fields[2]))
            elif len(fields) == len(header):
                row = dict(zip(header, fields))
                row["slack"] = float(row["slack"])
                paths.append(row)
            else:
                sys.exit(f"{args.rows}:{number}: row not understood")
    if not histogram:
        sys.exit(f"{args.rows}: no endpoint slack")
    title = f" {args.title}" if args.title else ""

    # slack of every endpoint
    bins = collections.Counter()
    for slack, _ in histogram:
        bins[math.floor(slack / args.bin)] += 1
    low = min(bins)
    high = min(max(bins), math.floor(200 / args.bin))
    rows = []
    for index in range(low, high + 1):
        rows.append([f"{index * args.bin:.0f} to {(index + 1) * args.bin:.0f}", bins[index]])
    rows.append([f"{(high + 1) * args.bin:.0f} and more", sum(count for index, count in bins.items() if index > high)])
    text = list_table(f"Endpoints by setup slack{title}, ps", [20, 12], ["Slack", "Endpoints"], rows) + "\n"

    # endpoints by clock pair
    by_pair = collections.defaultdict(list)
    for slack, pair in histogram:
        by_pair[pair].append(slack)
    rows = []
    for pair in PAIRS + sorted(set(by_pair) - set(PAIRS)):
        slacks = by_pair.get(pair, [])
        if not slacks:
            continue
        rows.append([literal(pair), len(slacks), sum(s < 0 for s in slacks), sum(0 <= s < 51 for s in slacks), f"{min(slacks):.1f}"])
    text += list_table(f"Endpoints by clock pair{title}", [16, 12, 10, 12, 12],
                       ["Clock pair", "Endpoints", "Failing", "0 to 51 ps", "Worst, ps"], rows) + "\n"

    # listed endpoints by path class
    classes = collections.defaultdict(list)
    for row in paths:
        classes[(row["pair"], row["start"], row["end"])].append(row)
    rows = []
    for (pair, start, end), members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        rows.append([literal(pair), f"``{start}``", f"``{end}``", len(members), f"{worst['slack']:.1f}",
                     max(int(r["depth"]) for r in members), f"{max(float(r['wire_um']) for r in members):.0f}"])
    if rows:
        text += list_table(f"Listed endpoints by path class{title}", [10, 30, 30, 8, 8, 8, 8],
                           ["Pair", "Start", "End", "Ends", "Worst, ps", "Depth", "Wire, um"], rows) + "\n"

    # worst paths
    rows = []
    for row in sorted(paths, key=lambda r: r["slack"])[:args.worst]:
        rows.append([f"{row['slack']:.1f}", literal(row["pair"]), f"``{row['start']}``", f"``{row['end']}``", row["depth"],
                     f"{float(row['wire_um']):.0f}", row["cell_ps"], row["net_ps"]])
    if rows:
        text += list_table(f"Worst paths{title}", [8, 8, 28, 28, 7, 7, 7, 7],
                           ["Slack, ps", "Pair", "Start", "End", "Depth", "Wire, um", "Cells, ps", "Nets, ps"], rows)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
