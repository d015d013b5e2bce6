#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

# Summarizes one iteration of router2's heat maps (--router2-heatmap PREFIX): overuse by wire type,
# by region of the die and by unit of the design. Wire type NONE holds the tiles' own input, output
# and bounce wires, so its overuse is pin access rather than track count.
UNIT = re.compile(r"u_core\.(g_port\[\d\]\.)?(u_\w+)(\.(g_\w+\[\d+\]\.)?(u_\w+))?")


def read_rows(path):
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    with open(path) as handle:
        rows = [row for row in csv.reader(handle) if row]
    if not rows:
        raise ValueError("%s is empty" % path)
    return rows


def counts(values, path, line):
    try:
        return [int(value) for value in values if value != ""]
    except ValueError:
        raise ValueError("%s: unparsed line %s" % (path, ",".join(line)))


def by_wire_type(path):
    rows = read_rows(path)
    if not rows[0][0] == "type":
        raise ValueError("%s: no header line" % path)
    result = []
    for row in rows[1:]:
        bound = counts(row[1:], path, row)
        overuse = sum(wires * (users - 1) for users, wires in enumerate(bound) if users > 1)
        used = sum(wires for users, wires in enumerate(bound) if users > 0)
        result.append((overuse, row[0], used, sum(bound)))
    return sorted(result, reverse=True)


def by_region(path, size):
    grid = [counts(row, path, row) for row in read_rows(path)]
    regions = collections.Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            regions[(x // size * size, y // size * size)] += value
    return regions


def by_net(path):
    units, signals = collections.Counter(), collections.Counter()
    for row in read_rows(path):
        if len(row) < 2:
            raise ValueError("%s: unparsed line %s" % (path, ",".join(row)))
        name = ",".join(row[:-1])
        value = counts(row[-1:], path, row)[0]
        match = UNIT.match(name)
        unit = (match.group(2) + ("." + match.group(5) if match.group(5) else "")) if match else "top"
        units[unit] += value
        signals[(unit, re.sub(r"\[\d+\]", "[]", name.split(".")[-1])[:40])] += value
    return units, signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="the --router2-heatmap prefix of the run")
    parser.add_argument("--iteration", type=int, help="default: the last one written")
    parser.add_argument("--region", type=int, default=8, help="tiles per side of a region")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    folder, stem = os.path.split(args.prefix)
    pattern = re.compile(re.escape(stem) + r"_congestion_by_wiretype_(\d+)\.csv$")
    if not os.path.isdir(folder or "."):
        print("congestion_report: %s is not a folder" % folder)
        return 1
    written = sorted(int(m.group(1)) for m in map(pattern.match, os.listdir(folder or ".")) if m)
    if not written:
        print("congestion_report: no heat maps under %s" % args.prefix)
        return 1
    iteration = args.iteration if args.iteration is not None else written[-1]

    def name(kind):
        return "%s_%s_%d.csv" % (args.prefix, kind, iteration)

    try:
        types = by_wire_type(name("congestion_by_wiretype"))
        regions = by_region(name("congestion_by_coordinate"), args.region)
        units, signals = by_net(name("congestion_by_net"))
    except ValueError as error:
        print("congestion_report: %s" % error)
        return 1

    print("iteration %d, overuse %d" % (iteration, sum(t[0] for t in types)))
    print("\nwire type                  overuse      used     wires")
    for overuse, kind, used, total in types:
        if overuse:
            print("%-24s %9d %9d %9d" % (kind, overuse, used, total))
    print("\nregion (x, y, %d tiles)   users on overused wires" % args.region)
    for (x, y), value in regions.most_common(args.top):
        print("x %3d-%-3d y %3d-%-3d %12d" % (x, x + args.region - 1, y, y + args.region - 1, value))
    print("\nunit                       overuse")
    for unit, value in units.most_common(args.top):
        print("%-24s %9d" % (unit, value))
    print("\nunit and signal                                          overuse")
    for (unit, signal), value in signals.most_common(args.top):
        print("%-24s %-32s %6d" % (unit, signal, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
