#!/usr/bin/env python3
import json
import sys

DEVICE = {"LUT4": 83640, "FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "IO": 259, "EHXPLLL": 4, "clocks": 16}

# Clock pins of the cells that synth_ecp5 leaves in the netlist.
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "TRELLIS_DPR16X4": ["WCK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX1F": ["SCLK"],
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: utilization.py STAT_JSON NETLIST_JSON")
    stat = json.load(open(sys.argv[1]))
    netlist = json.load(open(sys.argv[2]))
    cells = stat["design"].get("num_cells_by_type")
    if cells is None:
        sys.exit("utilization: no cell counts in " + sys.argv[1])

    tops = [m for m, body in netlist["modules"].items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("utilization: expected one top module, found %d" % len(tops))
    top = netlist["modules"][tops[0]]

    io_bits = sum(len(port["bits"]) for port in top["ports"].values())
    names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + offset)
    clocks = set()
    for cell in top["cells"].values():
        for pin in CLOCK_PINS.get(cell["type"], []):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    clocks.add(names.get(bit, str(bit)))

    lut4 = cells.get("LUT4", 0)
    ccu2c = cells.get("CCU2C", 0)
    dpram = cells.get("TRELLIS_DPR16X4", 0)
    rows = [
        ("LUT4 (with 2 per CCU2C)", lut4 + 2 * ccu2c, DEVICE["LUT4"]),
        ("  of which CCU2C", ccu2c, None),
        ("TRELLIS_DPR16X4", dpram, None),
        ("FF", cells.get("TRELLIS_FF", 0), DEVICE["FF"]),
        ("DP16KD", cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0), DEVICE["DP16KD"]),
        ("MULT18X18D", cells.get("MULT18X18D", 0), DEVICE["MULT18X18D"]),
        ("IO (port bits)", io_bits, DEVICE["IO"]),
        ("EHXPLLL", cells.get("EHXPLLL", 0), DEVICE["EHXPLLL"]),
        ("clock nets", len(clocks), DEVICE["clocks"]),
    ]
    print("%-26s %8s %8s %6s" % ("resource", "used", "device", "use"))
    for label, used, total in rows:
        if total:
            print("%-26s %8d %8d %5.1f%%" % (label, used, total, 100.0 * used / total))
        else:
            print("%-26s %8d" % (label, used))
    print("clock nets: " + ", ".join(sorted(clocks)))
    others = {k: v for k, v in cells.items()
              if k not in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD",
                           "MULT18X18D", "EHXPLLL")}
    print("other cells: " + ", ".join("%s %d" % kv for kv in sorted(others.items())))


if __name__ == "__main__":
    main()
