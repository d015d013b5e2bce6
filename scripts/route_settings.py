#!/usr/bin/env python3
import argparse
import json
import sys

# nextpnr keeps its settings in the written netlist and reads them back over the command line's,
# so the routing run is made non-timing-driven here.
OFF = "0" * 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values() if "settings" in module]
    if len(tops) != 1:
        print("route_settings: %s has %d modules with settings, expected one" % (args.placed, len(tops)))
        return 1
    settings = tops[0]["settings"]
    for key in ("place", "timing_driven"):
        if key not in settings:
            print("route_settings: %s has no '%s' setting, so it is not a placed nextpnr netlist" % (args.placed, key))
            return 1
    settings["timing_driven"] = OFF
    print("route_settings: router %s, alternate weights %s" % (
        settings.get("router", "not set"), "on" if "router2/alt-weights" in settings else "off"))

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print("route_settings: %s written with timing_driven off" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
