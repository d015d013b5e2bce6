#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# Synthesis merges flip-flops with equal inputs, so a select bit that both side stages read can end
# up as one register driving both halves of the die. The names of the side copies do not survive
# mapping, so a copy is found by its wiring: a flip-flop loaded from a lane's select register whose
# loads reach, through logic only, the head or body select of a side (g_side[k].g_pick[e]).
LANES = 9
SIDES = ("left", "right")
FIELDS = ("upper", "b_high", "b_pass", "b_low", "a_high", "a_pass", "a_low", "host")  # select_t, LSB first
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}


def load_module(path, top):
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    if top not in modules:
        sys.exit("FAIL module %s is not in %s" % (top, path))
    return modules[top]


def main():
    parser = argparse.ArgumentParser(description="crossbar side copies of the lane select codes apart in a netlist")
    parser.add_argument("--json", required=True, help="netlist written by make synth")
    parser.add_argument("--top", default="marsala_top")
    parser.add_argument("--xbar", default="u_core.u_fabric.u_xbar", help="instance path of fabric_xbar")
    args = parser.parse_args()

    module = load_module(args.json, args.top)
    nets = module["netnames"]
    cells = module["cells"]
    faults = []

    # NAMED NETS
    def named(name):
        if name not in nets:
            raise KeyError(name)
        return nets[name]["bits"]

    # The host lane's body has no load in the whole chip, so its chains are gone.
    try:
        lane_bits = [named("%s.g_lane[%d].select" % (args.xbar, lane)) for lane in range(LANES)]
        pick_of = {}                                 # select output bit -> (side, lane)
        for side in range(len(SIDES)):
            for lane in range(LANES):
                parts = [part for part in ("head", "chained")
                         if "%s.g_side[%d].g_pick[%d].%s" % (args.xbar, side, lane, part) in nets]
                if not parts:
                    raise KeyError("%s.g_side[%d].g_pick[%d].head" % (args.xbar, side, lane))
                for part in parts:
                    for bit in named("%s.g_side[%d].g_pick[%d].%s" % (args.xbar, side, lane, part)):
                        if isinstance(bit, int):
                            pick_of[bit] = (side, lane)
    except KeyError as missing:
        print("FAIL net %s is not in the netlist" % missing.args[0])
        return 1
    width = len(lane_bits[0])
    if width > len(FIELDS):
        print("FAIL select code of %d bits, at most %d known" % (width, len(FIELDS)))
        return 1

    # DRIVERS AND LOADS
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)

    def cone(start):
        reached = set()
        picks = set()
        work = [start]
        while work:
            bit = work.pop()
            if bit in pick_of:
                picks.add(pick_of[bit])
            for name in readers.get(bit, ()):
                if name in reached:
                    continue
                reached.add(name)
                cell = cells[name]
                if cell["type"] not in COMBINATIONAL:
                    continue
                for port, outputs in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        work.extend(out for out in outputs if isinstance(out, int))
        return reached, picks

    field_of = {}                                    # select register bit -> (lane, field)
    for lane in range(LANES):
        for field, bit in enumerate(lane_bits[lane]):
            if isinstance(bit, int):
                field_of[bit] = (lane, field)

    # COPIES PER LANE AND SIDE
    copies = collections.defaultdict(list)           # (lane, side) -> (field, flip-flop)
    loads = collections.defaultdict(set)             # (lane, side) -> cells
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF" or cell["connections"]["DI"][0] not in field_of:
            continue
        lane, field = field_of[cell["connections"]["DI"][0]]
        reached, picks = cone(cell["connections"]["Q"][0])
        sides = sorted(set(side for side, _ in picks))
        if any(pick_lane != lane for _, pick_lane in picks):
            faults.append("%s, copy of lane %d %s, reaches the select of lanes %s" % (
                name, lane, FIELDS[field], ",".join(str(l) for l in sorted(set(l for _, l in picks)))))
        if len(sides) > 1:
            faults.append("lane %d %s: flip-flop %s is the copy of both sides" % (lane, FIELDS[field], name))
        for side in sides:
            copies[(lane, side)].append((field, name))
            loads[(lane, side)] |= reached

    total = [0, 0]
    for lane in range(LANES):
        for side in range(len(SIDES)):
            fields = [field for field, _ in copies[(lane, side)]]
            total[side] += len(fields)
            if not fields:
                faults.append("lane %d has no %s copy of its select code" % (lane, SIDES[side]))
            for field in sorted(set(f for f in fields if fields.count(f) > 1)):
                faults.append("lane %d %s has %d copies of %s" % (lane, SIDES[side], fields.count(field), FIELDS[field]))
        shared = sorted(loads[(lane, 0)] & loads[(lane, 1)])
        if shared:
            faults.append("lane %d: %d cells are loaded from both sides' copies, for example %s (%s)" % (
                lane, len(shared), shared[0], cells[shared[0]]["type"]))
        print("lane %d: left %s, right %s, %d and %d cells loaded" % (
            lane, " ".join(FIELDS[f] for f, _ in sorted(copies[(lane, 0)])) or "none",
            " ".join(FIELDS[f] for f, _ in sorted(copies[(lane, 1)])) or "none",
            len(loads[(lane, 0)]), len(loads[(lane, 1)])))
    print("copy flip-flops: %d left, %d right" % (total[0], total[1]))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print("PASS every lane has its own copy flip-flops on each side, and no cell is loaded from both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
