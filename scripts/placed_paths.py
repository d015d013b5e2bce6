#!/usr/bin/env python3
"""Rough register-to-register delays of a placed netlist, for a placement whose routing has not converged."""
import argparse
import collections
import json
import re
import sys

# Delay model, fitted to the routed paths of c429fdc: a net costs 0.3 ns plus 0.07 ns per tile
# of Manhattan distance, a LUT 0.3 ns, a carry step nothing beyond its LUT, a block RAM output 3 ns.
NET_BASE, NET_TILE, LUT, RAM_OUT, CLOCK_TO_Q, SETUP = 0.3, 0.07, 0.3, 3.0, 0.5, 0.2
SOURCES = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
COMB_INPUTS = ("A", "B", "C", "D", "FCI", "M", "FXA", "FXB", "DI0", "DI1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="netlist written by nextpnr after placement (--write)")
    parser.add_argument("--clock", required=True, help="clock net name, for example clk_tx")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    module = next(iter(json.load(open(args.placed))["modules"].values()))
    cells = module["cells"]
    name_of = {}
    for net, value in module["netnames"].items():
        for bit in value["bits"]:
            if isinstance(bit, int) and (bit not in name_of or len(net) < len(name_of[bit])):
                name_of[bit] = net

    def location(cell):
        match = re.match(r"X(\d+)/Y(\d+)", cells[cell]["attributes"].get("NEXTPNR_BEL", ""))
        return (int(match.group(1)), int(match.group(2))) if match else None

    placed = sum(1 for cell in cells if location(cell))
    if placed == 0:
        print("placed_paths: no placed cell in %s" % args.placed)
        return 1

    driver = {}
    for cell, value in cells.items():
        for port, bits in value["connections"].items():
            if value["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell

    clock_of = {}
    for cell, value in cells.items():
        if value["type"] in SOURCES:
            for port in ("CLK", "CLKA", "CLKB", "WCK"):
                bits = value["connections"].get(port)
                if bits and isinstance(bits[0], int):
                    clock_of[cell] = name_of.get(bits[0])
                    break

    def net_delay(source, sink, port):
        if port == "FCI":
            return -LUT
        if cells[source]["type"] == "DCCA":
            return 0.0
        a, b = location(source), location(sink)
        if a is None or b is None:
            return NET_BASE
        return NET_BASE + NET_TILE * (abs(a[0] - b[0]) + abs(a[1] - b[1]))

    arrival, via, active = {}, {}, set()

    def worst_input(cell, ports):
        best, step = None, None
        for port in ports:
            for bit in cells[cell]["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in driver or driver[bit].startswith("$PACKER"):
                    continue
                source = driver[bit]
                time = output_arrival(source)
                if time is None:
                    continue
                time += net_delay(source, cell, port)
                if best is None or time > best:
                    best, step = time, (source, bit)
        return best, step

    def output_arrival(cell):
        if cell in arrival:
            return arrival[cell]
        kind = cells[cell]["type"]
        if kind in ("TRELLIS_FF", "TRELLIS_RAMW"):
            return CLOCK_TO_Q
        if kind == "DP16KD":
            return RAM_OUT
        if kind == "DCCA":
            time, step = worst_input(cell, ("CLKI",))
        elif kind == "TRELLIS_COMB" and cell not in active:
            active.add(cell)
            time, step = worst_input(cell, COMB_INPUTS)
            active.discard(cell)
            time = None if time is None else time + LUT
        else:
            return None
        arrival[cell], via[cell] = time, step
        return time

    results = []
    for cell, value in cells.items():
        if value["type"] not in SOURCES or clock_of.get(cell) != args.clock:
            continue
        ports = ("DI", "M", "LSR", "CE") if value["type"] == "TRELLIS_FF" else \
            [p for p in value["connections"] if p.startswith(("DIA", "DIB", "ADA", "ADB", "CEA", "CEB", "WEA", "WEB", "RST"))]
        time, step = worst_input(cell, ports)
        if time is None:
            continue
        chain = [step]
        while chain[-1] and chain[-1][0] in via:
            chain.append(via[chain[-1][0]])
        start = chain[-1][0] if chain[-1] else chain[-2][0]
        if cells[start]["type"] in SOURCES and clock_of.get(start) not in (args.clock,):
            continue
        results.append((time + SETUP, cell, [c for c in chain if c]))

    results.sort(key=lambda r: -r[0])
    seen = set()
    shown = 0
    for time, cell, chain in results:
        key = (re.sub(r"\d+", "#", chain[-1][0]), re.sub(r"\d+", "#", cell))
        if key in seen:
            continue
        seen.add(key)
        print("%6.2f ns  %s %s -> %s %s" % (time, chain[-1][0], location(chain[-1][0]), cell, location(cell)))
        for source, bit in chain:
            print("            %s from %s %s" % (name_of.get(bit, "?"), source, location(source)))
        shown += 1
        if shown == args.top:
            break
    if shown == 0:
        print("placed_paths: no register path on clock %s" % args.clock)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
