#!/usr/bin/env python3
import argparse
import json
import sys

# Cell pins whose constant value nextpnr-ecp5 cannot fold into a LUT's truth table. Packed, each
# becomes a load of one chip-wide constant net driven by a single LUT.
ROUTED_CONSTANT_PINS = {
    "TRELLIS_DPR16X4": ("WRE", "WAD", "RAD"),
    "CCU2C": ("A0", "A1", "B0", "B1"),
    "TRELLIS_FF": ("DI",),
}
LOADS_PER_DRIVER = 32


def fail(text):
    sys.exit("local_constants: " + text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        doc = json.load(handle)
    if args.top not in doc["modules"]:
        fail("module %s not in %s" % (args.top, args.json))
    module = doc["modules"][args.top]
    cells = module["cells"]
    next_bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))

    # LOADS BY INSTANCE AND VALUE
    groups = {}
    for name in sorted(cells):
        cell = cells[name]
        pins = ROUTED_CONSTANT_PINS.get(cell["type"], ())
        for pin in pins:
            for index, bit in enumerate(cell["connections"].get(pin, [])):
                if bit in ("0", "1"):
                    instance = name.rsplit(".", 1)[0] if "." in name else ""
                    groups.setdefault((instance, bit), []).append((name, pin, index))

    # ONE LUT PER GROUP OF LOADS
    drivers = 0
    for (instance, value), loads in sorted(groups.items()):
        for start in range(0, len(loads), LOADS_PER_DRIVER):
            bit = next_bit
            next_bit += 1
            label = "%s%s$const%s_%d" % (instance, "." if instance else "", value, start // LOADS_PER_DRIVER)
            if label in cells:
                fail("cell %s exists already" % label)
            cells[label] = {
                "type": "LUT4",
                "parameters": {"INIT": "1111111111111111" if value == "1" else "0000000000000000"},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
            }
            module["netnames"][label] = {"bits": [bit], "hide_name": 0}
            for name, pin, index in loads[start:start + LOADS_PER_DRIVER]:
                cells[name]["connections"][pin][index] = bit
            drivers += 1

    with open(args.out, "w") as handle:
        json.dump(doc, handle)
    total = sum(len(loads) for loads in groups.values())
    print("local_constants: %d constant loads served by %d local drivers" % (total, drivers))


if __name__ == "__main__":
    main()
