#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DB = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Global networks 0 to 7 are the only ones that reach logic inputs, block RAM clocks and
# set/reset pins (nextpnr-ecp5 route_globals).
GLOBALS = 16
FABRIC_GLOBALS = 8

# Pre-pack cell pins that nextpnr counts as clock loads on a global network
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_DPR16X4", "WCK"), ("IDDRX1F", "SCLK"), ("ODDRX1F", "SCLK")}

LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
SITE = re.compile(r"^X(\d+)/Y(\d+)/([LRTB])DCC(\d+)$")
PLL_SITE = re.compile(r"^X\d+/Y\d+/EHXPLL_(UL|UR|LL|LR)$")
PLL_PORTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def fail(text):
    sys.exit("clock_globals: " + text)


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                fail("%s:%d: expected instance, site and source" % (path, number))
            if fields[0] in rows:
                fail("%s:%d: %s listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], fields[2], number)
    return rows


def read_lpf(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = LOCATE.match(line)
            if match:
                pins[match.group(1)] = match.group(2)
    return pins


def pin_functions(db):
    with open(os.path.join(db, DEVICE, "iodb.json")) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m.get("function", "") for m in iodb["pio_metadata"]}
    return {pin: meta.get((loc["row"], loc["col"], loc["pio"]), "")
            for pin, loc in iodb["packages"][PACKAGE].items()}


def dcc_inputs(db, site):
    """Sources of the DCC input multiplexer at a site, from the Trellis tile database."""
    match = SITE.match(site)
    if not match:
        fail("%s is not a left, right or top DCC site" % site)
    side, index = match.group(3), int(match.group(4))
    tile = {"L": "LMID_0", "R": "RMID_0", "T": "TMID_0" if index < 6 else "TMID_1"}.get(side)
    if tile is None:
        fail("%s: bottom DCC sites are not supported" % site)
    wanted = ".mux G_%sDCC%dCLKI" % (side, index)
    sources, inside = [], False
    with open(os.path.join(db, "tiledata", tile, "bits.db")) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("."):
                inside = line == wanted
            elif inside and line:
                sources.append(line.split()[0])
    if not sources:
        fail("%s: no %s in tile %s" % (site, wanted, tile))
    return sources


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.doc = json.load(handle)
        if top not in self.doc["modules"]:
            fail("module %s not in %s" % (top, path))
        self.module = self.doc["modules"][top]
        self.cells = self.module["cells"]
        self.drivers = {}
        self.users = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction is None:
                    fail("cell %s has no direction for pin %s" % (name, pin))
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.users.setdefault(bit, []).append((name, pin))

    def loads(self, bit):
        return [(self.cells[name]["type"], pin) for name, pin in self.users.get(bit, [])]

    def reset_loads(self, net_name):
        entry = self.module["netnames"].get(net_name)
        if entry is None or len(entry["bits"]) != 1 or not isinstance(entry["bits"][0], int):
            fail("net %s is not a one-bit net of the netlist" % net_name)
        return sum(1 for cell, pin in self.users.get(entry["bits"][0], [])
                   if (self.cells[cell]["type"], pin) == ("TRELLIS_FF", "LSR"))

    def insert_buffer(self, net_name):
        """Puts a DCCA between a net's driver and all of its loads."""
        entry = self.module["netnames"].get(net_name)
        if entry is None or len(entry["bits"]) != 1 or not isinstance(entry["bits"][0], int):
            fail("net %s is not a one-bit net of the netlist" % net_name)
        bit = entry["bits"][0]
        if self.drivers.get(bit, ("none",))[0] != "cell":
            fail("net %s is not driven by a cell" % net_name)
        name = net_name + "$global"
        if name in self.cells:
            fail("net %s is buffered twice" % net_name)
        output = max(b for e in self.module["netnames"].values() for b in e["bits"] if isinstance(b, int)) + 1
        for cell_name, pin in self.users.get(bit, []):
            bits = self.cells[cell_name]["connections"][pin]
            self.cells[cell_name]["connections"][pin] = [output if b == bit else b for b in bits]
        self.cells[name] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
                            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [output]}, "attributes": {}}
        self.module["netnames"][name] = {"bits": [output], "hide_name": 0}
        self.users[output] = self.users.pop(bit, [])
        self.users[bit] = [(name, "CLKI")]
        self.drivers[output] = ("cell", name, "CLKO")
        return name


def prepare(args):
    rows = read_table(args.table)
    pins = read_lpf(args.lpf)
    functions = pin_functions(args.db)
    net = Netlist(args.json, args.top)

    # Rows named net:<name> ask for a buffer on a net that the RTL leaves unbuffered. They are
    # derived from the load counts, so a row on a net below the bound is stale and a reset net
    # above it without a row is missing.
    for name in [row for row in rows if row.startswith("net:")]:
        site, source, number = rows.pop(name)
        net_name = name[len("net:"):]
        resets = net.reset_loads(net_name)
        if resets < args.reset_tree_loads:
            fail("%s:%d: %s has %d set/reset loads, fewer than %d, so it takes no buffer" % (
                args.table, number, net_name, resets, args.reset_tree_loads))
        rows[net.insert_buffer(net_name)] = (site, source, number)
    for bit, users in net.users.items():
        if net.drivers.get(bit, ("none",))[0] != "cell" or net.cells[net.drivers[bit][1]]["type"] == "DCCA":
            continue
        resets = sum(1 for cell, pin in users if (net.cells[cell]["type"], pin) == ("TRELLIS_FF", "LSR"))
        if resets >= args.reset_tree_loads:
            fail("a net driven by %s has %d set/reset loads and no buffer in %s" % (
                net.drivers[bit][1], resets, args.table))

    buffers = sorted(name for name, cell in net.cells.items() if cell["type"] == "DCCA")
    if not buffers:
        fail("no DCCA in %s" % args.json)
    for name in rows:
        if name not in net.cells:
            fail("%s from %s is not in the netlist" % (name, args.table))

    fabric, clock_only = [], []
    for name in buffers:
        output = net.cells[name]["connections"]["CLKO"]
        if len(output) != 1 or not isinstance(output[0], int):
            fail("%s: CLKO is not connected" % name)
        loads = net.loads(output[0])
        if not loads:
            fail("%s drives nothing" % name)
        (fabric if any(load not in CLOCK_PINS for load in loads) else clock_only).append(name)
    if len(buffers) > GLOBALS:
        fail("%d global buffers for %d global networks" % (len(buffers), GLOBALS))
    if len(fabric) > FABRIC_GLOBALS:
        fail("%d buffers drive logic or block RAM, only %d networks can" % (len(fabric), FABRIC_GLOBALS))

    aliases = []
    entries = {}
    for name in buffers:
        cell = net.cells[name]
        output = cell["connections"]["CLKO"]
        driver = net.drivers.get(cell["connections"]["CLKI"][0])
        if driver is None:
            fail("%s: CLKI has no driver" % name)
        if driver[0] == "port":
            pin = pins.get(driver[1])
            if pin is None:
                fail("%s: input %s has no LOCATE in %s" % (name, driver[1], args.lpf))
            function = functions.get(pin, "")
            match = re.match(r"^PCLKT(\d)_(\d)$", function)
            if not match:
                fail("%s: pin %s of %s is %s, not a PCLKT pin" % (name, pin, driver[1], function or "unknown"))
            source = "G_JPCLKT%s%s" % (match.group(1), match.group(2))
            for entry_name, entry in net.module["netnames"].items():
                bits = entry["bits"]
                if output[0] not in bits:
                    continue
                if len(bits) == 1:
                    aliases.append((entry_name, driver[1]))
                    continue
                position = bits.index(output[0])
                if entry.get("upto"):
                    position = len(bits) - 1 - position
                aliases.append(("%s[%d]" % (entry_name, entry.get("offset", 0) + position), driver[1]))
        elif net.cells[driver[1]]["type"] == "EHXPLLL" and driver[2] in PLL_PORTS:
            if driver[1] not in rows:
                fail("%s: PLL %s has no site in %s" % (name, driver[1], args.table))
            corner = PLL_SITE.match(rows[driver[1]][0])
            if not corner:
                fail("%s: %s is not a PLL site" % (driver[1], rows[driver[1]][0]))
            source = "G_J%sCPLL0%s" % (corner.group(1), driver[2])
        else:
            source = None

        # A buffer driven from logic enters through one of the few fabric entry wires of its
        # site, so the sites are fixed too and no two of them share an entry.
        if source is None:
            if name not in rows:
                fail("%s: driven from logic, but has no site in %s" % (name, args.table))
            site, listed, number = rows[name]
            if listed != "CIB":
                fail("%s:%d: %s is driven from logic, so its source is CIB, not %s" % (args.table, number, name, listed))
            entries[name] = {wire for wire in dcc_inputs(args.db, site) if "PCLKCIB" in wire}
            if not entries[name]:
                fail("%s:%d: %s has no input from logic" % (args.table, number, site))
            for other, wires in entries.items():
                if other != name and wires & entries[name]:
                    fail("%s:%d: %s shares the fabric entry %s with %s" % (
                        args.table, number, site, " ".join(sorted(wires & entries[name])), other))
            continue
        if name not in rows:
            fail("%s: driven by %s with a dedicated route, but has no site in %s" % (name, source, args.table))
        site, listed, number = rows[name]
        if listed != source:
            fail("%s:%d: %s is driven by %s, not %s" % (args.table, number, name, source, listed))
        if source not in dcc_inputs(args.db, site):
            fail("%s:%d: %s cannot reach %s on its dedicated route" % (args.table, number, source, site))

    # nextpnr-ecp5 assigns global networks in the reverse order of its cell table, where a cell is
    # inserted in the order of its name. The renamed buffers sort ahead of every other cell, so
    # packing never moves them, and the buffers that drive logic take networks first.
    for name, (site, _, _) in rows.items():
        net.cells[name].setdefault("attributes", {})["BEL"] = site
    renamed = {}
    for group, names in (("0", clock_only), ("1", fabric)):
        for index, name in enumerate(names):
            renamed[name] = "!glb%s%02d.%s" % (group, index, name)
    # The mark goes only on names whose every bit is a buffer output, since nextpnr would carry it
    # to the other bits of a wider name as well.
    output_bits = {net.cells[name]["connections"]["CLKO"][0] for name in buffers}
    marked = set()
    for entry in net.module["netnames"].values():
        if entry["bits"] and all(bit in output_bits for bit in entry["bits"]):
            entry.setdefault("attributes", {})["ECP5_IS_GLOBAL"] = "1"
            marked.update(entry["bits"])
    if marked != output_bits:
        fail("no net name of its own for the output of %d buffers" % len(output_bits - marked))
    net.module["cells"] = {renamed.get(name, name): cell for name, cell in net.cells.items()}

    with open(args.out, "w") as handle:
        json.dump(net.doc, handle)
    if args.aliases:
        with open(args.aliases, "w") as handle:
            for entry_name, pin in sorted(aliases):
                handle.write("%s %s\n" % (entry_name, pin))
    for label, names in (("logic and clocks", fabric), ("clocks only", clock_only)):
        for name in names:
            print("%-18s %-24s %s" % (label, name, rows.get(name, ("placed by nextpnr",))[0]))
    print("clock_globals: %d buffers, %d of them driving logic" % (len(buffers), len(fabric)))


def check_log(args):
    with open(args.json) as handle:
        doc = json.load(handle)
    expected = sum(1 for cell in doc["modules"][args.top]["cells"].values() if cell["type"] == "DCCA")
    routed = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.search(r"routing clock net (\S+) using global (\d+)", line)
            if match:
                routed[match.group(1)] = int(match.group(2))
    if len(set(routed.values())) != len(routed):
        fail("%s: a global network carries two nets" % args.log)
    if len(routed) != expected:
        fail("%s: %d of %d global buffers routed on a global network" % (args.log, len(routed), expected))
    print("clock_globals: %d of %d buffers on global networks" % (len(routed), expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table")
    parser.add_argument("--lpf")
    parser.add_argument("--out")
    parser.add_argument("--aliases", help="where to write the buffered clock nets fed by pins")
    parser.add_argument("--log", help="check a nextpnr log instead of preparing the netlist")
    parser.add_argument("--db", default=DB)
    parser.add_argument("--reset-tree-loads", type=int, default=1500,
                        help="set/reset loads from which a net driven by logic needs a global buffer")
    args = parser.parse_args()
    if args.log:
        check_log(args)
    elif args.table and args.lpf and args.out:
        prepare(args)
    else:
        fail("give --log, or --table, --lpf and --out")


if __name__ == "__main__":
    main()
