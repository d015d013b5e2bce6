#!/usr/bin/env python3
import argparse
import json
import sys

# nextpnr keeps its settings in the written netlist and reads them back over the command line's,
# so the routing run's timing mode and router2's present-congestion growth are set here.
FLAG = {"on": "0" * 31 + "1", "off": "0" * 32}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--present-growth", type=float, required=True)
    parser.add_argument("--timing-driven", choices=sorted(FLAG), required=True)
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
    if args.present_growth < 0:
        print("route_settings: a present-congestion growth of %g is below zero" % args.present_growth)
        return 1
    settings["timing_driven"] = FLAG[args.timing_driven]
    settings["router2/currCongWeightMult"] = "%f" % args.present_growth
    print("route_settings: router %s, alternate weights %s, present-congestion growth %s" % (
        settings.get("router", "not set"), "on" if "router2/alt-weights" in settings else "off",
        settings["router2/currCongWeightMult"]))

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print("route_settings: %s written with timing_driven %s" % (args.out, args.timing_driven))
    return 0


if __name__ == "__main__":
    sys.exit(main())
