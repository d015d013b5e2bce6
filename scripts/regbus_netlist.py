#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# Names of flip-flop outputs do not survive LUT mapping reliably, so a group's address register is
# found by its wiring instead: flip-flops whose D is a bit of m_addr, grouped by their clock enable.
# A merged decoder shows as combinational logic that reads the address flip-flops of two groups.
GROUPS = 12
GROUP_BITS = {
    "port": set(range(12)),
    "fabric": set(range(8)) | {12, 13, 14, 15},
    "time": set(range(16)),                 # the time group and the host frame group
    "frer": set(range(13)),
}
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")


def main():
    parser = argparse.ArgumentParser(description="register tree groups apart in a synthesized netlist")
    parser.add_argument("--json", required=True, help="netlist written by make synth")
    parser.add_argument("--top", default="marsala_top")
    parser.add_argument("--master", default="u_core.m_addr", help="net of the master's address")
    args = parser.parse_args()

    with open(args.json) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(args.top)
    if module is None:
        print("FAIL %s is not in %s" % (args.top, args.json))
        return 1
    if args.master not in module["netnames"]:
        print("FAIL net %s is not in the netlist" % args.master)
        return 1
    cells = module["cells"]
    faults = []

    # ADDRESS FLIP-FLOPS BY ENABLE
    address = {bit: index for index, bit in enumerate(module["netnames"][args.master]["bits"])
               if isinstance(bit, int)}
    if len(address) < 16:
        faults.append("only %d bits of %s are driven" % (len(address), args.master))
    by_enable = collections.defaultdict(dict)
    group_of = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        data = cell["connections"]["DI"][0]
        if data not in address:
            continue
        enable = cell["connections"].get("CE", ["1"])[0]
        if address[data] in by_enable[enable]:
            faults.append("two address flip-flops of bit %d share enable %s" % (address[data], enable))
        by_enable[enable][address[data]] = cell["connections"]["Q"][0]

    kinds = collections.Counter()
    for number, (enable, bits) in enumerate(sorted(by_enable.items(), key=lambda item: str(item[0]))):
        kind = next((k for k, want in GROUP_BITS.items() if set(bits) == want), None)
        if kind is None:
            faults.append("enable %s loads address bits %s, which match no group" % (enable, sorted(bits)))
        kinds[kind] += 1
        for output in bits.values():
            group_of[output] = number
        print("group %d (%s): %d address flip-flops, enable net %s" % (number, kind, len(bits), enable))
    if len(by_enable) != GROUPS or kinds["port"] != 8 or kinds["time"] != 2 or kinds["frer"] != 1:
        faults.append("found %d address groups (%s), want 8 port groups, fabric, time, 802.1CB and host frames" % (
            len(by_enable), ", ".join("%s %d" % (k, n) for k, n in sorted(kinds.items(), key=str))))

    # DECODERS
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] not in COMBINATIONAL:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)

    reached = collections.defaultdict(set)
    work = list(group_of.items())
    while work:
        bit, group = work.pop()
        for name in readers.get(bit, ()):
            if group in reached[name]:
                continue
            reached[name].add(group)
            cell = cells[name]
            for port, outputs in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    work.extend((out, group) for out in outputs if isinstance(out, int))

    shared = sorted(name for name, groups in reached.items() if len(groups) > 1)
    per_group = collections.Counter(g for groups in reached.values() for g in groups)
    print("combinational cells fed by group addresses: %d, per group %s" % (
        len(reached), " ".join(str(per_group[g]) for g in range(len(by_enable)))))
    for name in shared[:20]:
        faults.append("%s (%s) is fed by the addresses of groups %s" % (
            name, cells[name]["type"], ",".join(str(g) for g in sorted(reached[name]))))
    if len(shared) > 20:
        faults.append("... and %d more cells fed by two groups" % (len(shared) - 20))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print("PASS every group has its own address flip-flops, and no decoding cell is shared between groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
