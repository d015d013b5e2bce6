#!/usr/bin/env python3
import argparse
import collections
import json
import sys

TILE_FLOPS = 8                                # flip-flops of a logic tile, which share CLK and LSR
TILE_SLICES = 4
SYNC_TYPES = ("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("reset_groups: cannot read %s: %s" % (path, error))


def net(connections, port):
    return tuple(str(bit) for bit in connections.get(port, []))


# SELECT
# Reads the Yosys JSON of the fine flip-flop cells with a synchronous reset, before
# map_ffs. A $_SDFFCE_ is legalised into a $_SDFFE_ whose reset is ANDed with its
# enable, so its LSR net is shared only by cells with the same reset and enable.

def sync_key(cell_type, connections):
    polarity = cell_type.rstrip("_").split("_")[-1]
    key = [net(connections, "C"), polarity[0], net(connections, "R"), polarity[1]]
    if cell_type.startswith("$_SDFFCE_"):
        key += [net(connections, "E"), polarity[3]]
    return tuple(key)


def select(args):
    design = load(args.json)
    groups = collections.defaultdict(list)
    others = 0
    for module_name, module in design.get("modules", {}).items():
        for cell_name, cell in module.get("cells", {}).items():
            cell_type = cell.get("type", "")
            if not cell_type.startswith(SYNC_TYPES):
                others += 1
                continue
            if "/" in module_name or "\n" in cell_name:
                sys.exit("reset_groups: name not usable in a selection file: %s/%s" % (module_name, cell_name))
            groups[sync_key(cell_type, cell["connections"])].append("%s/%s" % (module_name, cell_name))
    if others:
        sys.exit("reset_groups: %s holds %d cells without a synchronous reset" % (args.json, others))

    small = [names for names in groups.values() if len(names) < args.min_load]
    with open(args.out, "w") as handle:
        for names in small:
            for name in names:
                handle.write(name + "\n")
    flops = sum(len(names) for names in groups.values())
    moved = sum(len(names) for names in small)
    print("reset_groups: %d flip-flops with a synchronous reset in %d groups, %d groups under %d (%d flip-flops) go to logic"
          % (flops, len(groups), len(small), args.min_load, moved))
    return 0


# COUNT
# Reads a packed or mapped netlist and counts the TRELLIS_FF control groups.

def count(args):
    design = load(args.json)
    groups = collections.Counter()
    enables = collections.Counter()
    for module in design.get("modules", {}).values():
        for cell in module.get("cells", {}).values():
            if cell.get("type") != "TRELLIS_FF":
                continue
            parameters = cell.get("parameters", {})
            connections = cell["connections"]
            mode = parameters.get("SRMODE", "LSR_OVER_CE")
            lsr = net(connections, "LSR")
            if not lsr or lsr == ("0",):
                mode = "none"
            key = (net(connections, "CLK"), parameters.get("CLKMUX", ""), lsr, parameters.get("LSRMUX", ""), mode)
            groups[key] += 1
            enables[key + (net(connections, "CE"), parameters.get("CEMUX", ""))] += 1
    if not groups:
        sys.exit("reset_groups: %s has no TRELLIS_FF" % args.json)

    rows = collections.OrderedDict()
    for mode in ("ASYNC", "LSR_OVER_CE", "none"):
        sizes = [size for key, size in groups.items() if key[4] == mode]
        rows[mode] = (len(sizes), sum(sizes), sizes.count(1), sizes.count(2))
    tiles = sum((size + TILE_FLOPS - 1) // TILE_FLOPS for size in groups.values())

    # The two flip-flops of a slice also share CE.
    slices = collections.Counter()
    for key, size in enables.items():
        slices[key[:5]] += (size + 1) // 2
    slice_tiles = sum((number + TILE_SLICES - 1) // TILE_SLICES for number in slices.values())
    print("%-12s %7s %9s %7s %5s" % ("LSR", "groups", "flops", "singles", "pairs"))
    for mode, (number, flops, singles, pairs) in rows.items():
        print("%-12s %7d %9d %7d %5d" % (mode, number, flops, singles, pairs))
    print("%-12s %7d %9d %7d %5d" % ("all", len(groups), sum(groups.values()),
                                      sum(row[2] for row in rows.values()), sum(row[3] for row in rows.values())))
    print("flip-flop tiles, lower bound: %d by CLK and LSR, %d with CE per slice" % (tiles, slice_tiles))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("select")
    pick.add_argument("--json", required=True)
    pick.add_argument("--min-load", type=int, required=True)
    pick.add_argument("--out", required=True)
    tally = commands.add_parser("count")
    tally.add_argument("--json", required=True)
    args = parser.parse_args()
    if args.command == "select":
        if args.min_load < 1:
            sys.exit("reset_groups: --min-load must be at least 1")
        return select(args)
    return count(args)


if __name__ == "__main__":
    sys.exit(main())
