#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Ranks register-to-register paths of one clock in a placed nextpnr netlist by a distance model.
# The figures only order the paths: nextpnr's own estimate of the same placement is faster.
LUT_PS = 250
CARRY_PS = 60
FF_CLOCK_TO_Q_PS = 400
RAM_CLOCK_TO_Q_PS = 4300
SETUP_PS = 200
BEL = re.compile(r"X(\d+)/Y(\d+)/")
COMB_INPUTS = {"A", "B", "C", "D", "FCI", "M", "F1", "FXA", "FXB", "SEL"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW", "TRELLIS_IO", "DCCA", "EHXPLLL"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}
IGNORED_ENDS = CLOCK_PINS | {"LSR", "RSTA", "RSTB"}


def wire_ps(a, b):
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return 76 * (6 + 2 * min(dx, 5) + 2 * min(dy, 5) + max(dx - 5, 0) + max(dy - 5, 0))


def unit(name):
    match = re.match(r"u_core\.(g_port\[\d\]\.)?u_\w+(\.u_\w+)?", name)
    return match.group(0) if match else name[:40]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("clock")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = [m for m in design["modules"].values() if "settings" in m]
    if len(modules) != 1:
        print("path_estimate: %s is not a placed nextpnr netlist" % args.placed)
        return 1
    cells = modules[0]["cells"]
    names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    # NETLIST
    location, clock_of, driver = {}, {}, {}
    for name, cell in cells.items():
        match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if port in CLOCK_PINS:
                    clock_of[name] = names.get(bit, "")
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = (name, port)
    if not location:
        print("path_estimate: no placed cell in %s" % args.placed)
        return 1

    # ARRIVAL TIMES
    arrival, previous = {}, {}
    sys.setrecursionlimit(1000000)

    def arrive(name, port):
        key = (name, port)
        if key in arrival:
            return arrival[key]
        cell = cells[name]
        if cell["type"] in SEQUENTIAL or cell["type"].startswith(("IOLOGIC", "SIOLOGIC")):
            arrival[key] = RAM_CLOCK_TO_Q_PS if cell["type"] == "DP16KD" else FF_CLOCK_TO_Q_PS
            previous[key] = None
            return arrival[key]
        arrival[key] = 0
        best, step = 0, None
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin.rstrip("01") not in COMB_INPUTS:
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver:
                    continue
                source = driver[bit]
                if source[0] not in location or name not in location or source[0].startswith("$PACKER"):
                    continue
                delay = arrive(*source) + (CARRY_PS if pin == "FCI" else wire_ps(location[source[0]], location[name]) + LUT_PS)
                if delay > best:
                    best, step = delay, source
        arrival[key], previous[key] = best, step
        return best

    ends = []
    for name, cell in cells.items():
        if name not in location or args.clock not in clock_of.get(name, "\0"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin in IGNORED_ENDS:
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in driver and driver[bit][0] in location \
                        and not driver[bit][0].startswith("$PACKER"):
                    source = driver[bit]
                    total = arrive(*source) + wire_ps(location[source[0]], location[name]) + SETUP_PS
                    ends.append((total, name, pin, source))
    if not ends:
        print("path_estimate: no register of clock %s" % args.clock)
        return 1
    ends.sort(reverse=True)

    # REPORT
    shown = set()
    for total, name, pin, source in ends:
        if len(shown) >= args.top:
            break
        key = (unit(name), re.sub(r"\d+", "", pin))
        if key in shown:
            continue
        shown.add(key)
        chain, step = [], source
        while step:
            chain.append(step[0])
            step = previous.get(step)
        chain.reverse()
        print("%6.2f ns  %3d cells  %s.%s" % (total / 1000.0, len(chain), name[:80], pin))
        path, last = [], None
        for cell in chain:
            if unit(cell) != last:
                last = unit(cell)
                path.append("%s %s" % (last, location[cell]))
        print("           " + " > ".join(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
