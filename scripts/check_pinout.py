#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# BANK PLAN (interface note, Pins)
PORT_BANK = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2, 6: 3, 7: 3}
MDIO_BANK = {0: 6, 1: 3}
HOST_BANK = 1
BANK_STANDARD = {1: "LVCMOS33", 2: "LVCMOS25", 3: "LVCMOS25", 6: "LVCMOS25", 7: "LVCMOS25"}
LEFT_PORTS = (0, 1, 2, 3)
RIGHT_PORTS = (4, 5, 6, 7)
REDUNDANT_PAIR = (0, 4)

# CLOCKS (specification, Clocks)
CLOCKS = {"clk_ref": 25.0, "clk_tx": 125.0, "clk_tx90": 125.0, "clk_core": 78.125, "qspi_sck": 50.0}
CLOCKS.update({"rgmii_rxc[%d]" % port: 125.0 for port in range(8)})

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)*)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')
PORT_DECL = re.compile(r'^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w\s,]*)')
PORT_BITS = {"rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd",
             "phy_reset_n", "phy_int_n"}


class Faults:
    def __init__(self):
        self.items = []

    def add(self, where, text):
        self.items.append("%s: %s" % (where, text))


def load_db(path):
    with open(path) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for pin, loc in db["packages"][PACKAGE].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is not None:
            pins[pin] = dict(row=loc["row"], col=loc["col"], bank=info["bank"], function=info.get("function", ""))
    max_col = max(p["col"] for p in pins.values())
    for info in pins.values():
        if info["col"] == 0:
            info["side"] = "left"
        elif info["col"] == max_col:
            info["side"] = "right"
        elif info["row"] == 0:
            info["side"] = "top"
        else:
            info["side"] = "bottom"
    return pins


def top_ports(path, faults):
    bits = []
    with open(path) as handle:
        text = handle.read()
    header = re.search(r'module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);', text, re.S)
    if not header:
        faults.add(path, "no module port list found")
        return bits
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        match = PORT_DECL.match(line)
        if not match:
            continue
        names = [n.strip() for n in match.group(4).split(",") if n.strip()]
        for name in names:
            if match.group(2) is None:
                bits.append((name, match.group(1)))
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    bits.append(("%s[%d]" % (name, index), match.group(1)))
    if not bits:
        faults.add(path, "no ports parsed")
    return bits


def parse_lpf(path, faults):
    locate, iobuf, frequency = {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            where = "%s:%d" % (path, number)
            if not line:
                continue
            match = LOCATE.match(line)
            if match:
                if match.group(1) in locate:
                    faults.add(where, "second LOCATE for %s" % match.group(1))
                locate[match.group(1)] = (match.group(2), where)
                continue
            match = IOBUF.match(line)
            if match:
                attrs = dict(item.split("=", 1) for item in match.group(2).split())
                if match.group(1) in iobuf:
                    faults.add(where, "second IOBUF for %s" % match.group(1))
                iobuf[match.group(1)] = (attrs, where)
                continue
            match = FREQUENCY.match(line)
            if match:
                if match.group(2) in frequency:
                    faults.add(where, "second FREQUENCY for %s" % match.group(2))
                frequency[match.group(2)] = (float(match.group(3)), where)
                continue
            faults.add(where, "line not understood: %s" % line)
    return locate, iobuf, frequency


def parse_doc(path, faults):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.strip().startswith(".. csv-table::") and index + 1 < len(lines) and "Signal" in lines[index + 1]:
            start = index + 2
            break
    if start is None:
        faults.add(path, "no pin table (csv-table with a Signal column)")
        return rows
    body = []
    for line in lines[start:]:
        if line.strip() == "":
            if body:
                break
            continue
        if not line.startswith("   "):
            break
        body.append(line.strip())
    for number, cells in enumerate(csv.reader(body, skipinitialspace=True), 1):
        if len(cells) != 5:
            faults.add(path, "pin table row %d has %d cells" % (number, len(cells)))
            continue
        signal, pin, bank, function, standard = [c.strip().strip("`") for c in cells]
        if signal in rows:
            faults.add(path, "%s listed twice" % signal)
        rows[signal] = dict(pin=pin, bank=bank, function=function, standard=standard)
    if not rows:
        faults.add(path, "pin table is empty")
    return rows


def expected_bank(signal):
    match = re.match(r"(\w+)\[(\d+)\]$", signal)
    base, index = (match.group(1), int(match.group(2))) if match else (signal, None)
    if base == "rgmii_rxd" or base == "rgmii_txd":
        return PORT_BANK[index // 4], index // 4
    if base in PORT_BITS:
        return PORT_BANK[index], index
    if base in ("mdc", "mdio"):
        return MDIO_BANK[index], None
    return HOST_BANK, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB", DEFAULT_DB))
    args = parser.parse_args()

    faults = Faults()
    for path in (args.lpf, args.doc, args.top, args.db):
        if not os.path.exists(path):
            print("pinout: missing input %s" % path)
            return 1
    pins = load_db(args.db)
    ports = top_ports(args.top, faults)
    locate, iobuf, frequency = parse_lpf(args.lpf, faults)
    doc = parse_doc(args.doc, faults)
    names = {name for name, _ in ports}

    # EVERY PORT PLACED ONCE
    for name in sorted(set(locate) - names):
        faults.add(locate[name][1], "LOCATE for %s, which is not a port of the top" % name)
    for name in sorted(set(iobuf) - names):
        faults.add(iobuf[name][1], "IOBUF for %s, which is not a port of the top" % name)
    used = {}
    for name, _ in ports:
        if name not in locate:
            faults.add(args.lpf, "%s has no LOCATE" % name)
            continue
        pin, where = locate[name]
        if pin in used:
            faults.add(where, "pin %s used by %s and %s" % (pin, used[pin], name))
        used[pin] = name

    # BANKS, SIDES AND PIN FUNCTIONS
    port_side = {}
    for name, direction in ports:
        if name not in locate:
            continue
        pin, where = locate[name]
        if pin not in pins:
            faults.add(where, "%s: pin %s is not a user I/O of %s" % (name, pin, PACKAGE))
            continue
        info = pins[pin]
        bank, port = expected_bank(name)
        if info["bank"] != bank:
            faults.add(where, "%s on %s in bank %d, the bank plan has bank %d" % (name, pin, info["bank"], bank))
        if port is not None:
            port_side.setdefault(port, set()).add(info["side"])
        if name.startswith("rgmii_rxc["):
            if not re.match(r"PCLKT%d_[01]$" % bank, info["function"]):
                faults.add(where, "%s on %s (%s), not a PCLKT pin of bank %d" % (name, pin, info["function"] or "no function", bank))
        if name == "qspi_sck" and info["function"] != "PCLKT1_0":
            faults.add(where, "qspi_sck on %s (%s), not PCLKT1_0" % (pin, info["function"] or "no function"))
        if name == "clk_ref" and not re.match(r"[UL][LR]C_GPLL\dT_IN$", info["function"]):
            faults.add(where, "clk_ref on %s (%s), not a PLL input pin" % (pin, info["function"] or "no function"))

    for port, sides in sorted(port_side.items()):
        want = "left" if port in LEFT_PORTS else "right"
        if sides != {want}:
            faults.add(args.lpf, "port %d has pins on %s, the plan puts it on the %s" % (port, "/".join(sorted(sides)), want))
    first, second = REDUNDANT_PAIR
    if port_side.get(first) and port_side.get(second):
        if port_side[first] & port_side[second]:
            faults.add(args.lpf, "redundant ports %d and %d share a side" % REDUNDANT_PAIR)
        banks = {first: set(), second: set()}
        for name, _ in ports:
            bank, port = expected_bank(name)
            if port in banks and name in locate and locate[name][0] in pins:
                banks[port].add(pins[locate[name][0]]["bank"])
        if banks[first] & banks[second]:
            faults.add(args.lpf, "redundant ports %d and %d share a bank" % REDUNDANT_PAIR)

    # I/O STANDARDS
    for name, _ in ports:
        if name not in iobuf:
            faults.add(args.lpf, "%s has no IOBUF" % name)
            continue
        attrs, where = iobuf[name]
        standard = attrs.get("IO_TYPE")
        if standard is None:
            faults.add(where, "%s has no IO_TYPE" % name)
            continue
        bank = pins[locate[name][0]]["bank"] if name in locate and locate[name][0] in pins else expected_bank(name)[0]
        if BANK_STANDARD.get(bank) != standard:
            faults.add(where, "%s is %s in bank %d, which runs %s" % (name, standard, bank, BANK_STANDARD.get(bank, "nothing")))

    # CLOCK CONSTRAINTS
    for clock, mhz in sorted(CLOCKS.items()):
        if clock not in frequency:
            faults.add(args.lpf, "no FREQUENCY for %s" % clock)
        elif abs(frequency[clock][0] - mhz) > 1e-6:
            faults.add(frequency[clock][1], "%s constrained to %g MHz, the clock runs at %g MHz" % (clock, frequency[clock][0], mhz))
    for clock in sorted(set(frequency) - set(CLOCKS)):
        faults.add(frequency[clock][1], "FREQUENCY for unknown clock %s" % clock)

    # PIN TABLE OF THE NOTE AGAINST THE LPF AND THE DATABASE
    for name, _ in ports:
        if name not in doc:
            faults.add(args.doc, "%s missing from the pin table" % name)
            continue
        row = doc[name]
        if name in locate and row["pin"] != locate[name][0]:
            faults.add(args.doc, "%s on %s in the table but on %s in the LPF" % (name, row["pin"], locate[name][0]))
        info = pins.get(row["pin"])
        if info is None:
            faults.add(args.doc, "%s: pin %s is not a user I/O of %s" % (name, row["pin"], PACKAGE))
            continue
        if row["bank"] != str(info["bank"]):
            faults.add(args.doc, "%s: table says bank %s, pin %s is in bank %d" % (name, row["bank"], row["pin"], info["bank"]))
        if row["function"] != (info["function"] or "-"):
            faults.add(args.doc, "%s: table says function %s, pin %s has %s" % (name, row["function"], row["pin"], info["function"] or "-"))
        if name in iobuf and row["standard"] != iobuf[name][0].get("IO_TYPE"):
            faults.add(args.doc, "%s: table says %s, the LPF %s" % (name, row["standard"], iobuf[name][0].get("IO_TYPE")))
    for name in sorted(set(doc) - names):
        faults.add(args.doc, "%s in the pin table is not a port of the top" % name)

    for item in faults.items:
        print("pinout: " + item)
    print("pinout: %d ports, %d pins, %d faults" % (len(ports), len(used), len(faults.items)))
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
