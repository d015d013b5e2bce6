#!/usr/bin/env python3
import argparse
import json
import sys


def fail(text):
    sys.exit("pin_timing: " + text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--pad", action="append", required=True, help="pad cell driven by a flip-flop output")
    parser.add_argument("--budget", type=float, required=True, help="clock pin to data pin limit, ns")
    parser.add_argument("--assumed", type=float, required=True,
                        help="clock insertion and output buffer, which nextpnr does not model, ns")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.report, error))
    nets = report.get("detailed_net_timings")
    if not nets:
        fail("%s has no detailed net timings (run nextpnr with --detailed-timing-report)" % args.report)

    # The largest clock to output in the path reports stands for the flip-flops at the pads,
    # whose own paths are not reported.
    clock_to_q = [step["delay"] for path in report.get("critical_paths", [])
                  for step in path.get("path", []) if step.get("type") == "clk-to-q"]
    if not clock_to_q:
        fail("no clock-to-output figure in the path reports of %s" % args.report)
    clock_to_q = max(clock_to_q)

    # ROUTED DELAY PER PAD
    found = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if endpoint.get("cell") in args.pad and endpoint.get("port") == "I":
                if net.get("port") != "Q":
                    fail("pad %s is driven by %s.%s, not by a flip-flop output" % (
                        endpoint["cell"], net.get("driver"), net.get("port")))
                found[endpoint["cell"]] = (net["net"], max(endpoint["delay"]))
    missing = sorted(set(args.pad) - set(found))
    if missing:
        fail("no routed net into %s" % ", ".join(missing))

    worst = 0.0
    print("%-18s %-18s %9s %9s %9s" % ("pad", "net", "routed", "assumed", "total"))
    for pad in args.pad:
        net, route = found[pad]
        routed = clock_to_q + route
        total = routed + args.assumed
        worst = max(worst, total)
        print("%-18s %-18s %9.2f %9.2f %9.2f" % (pad, net, routed, args.assumed, total))
    verdict = "met" if worst <= args.budget else "MISSED"
    print("pin_timing: worst %.2f ns against %.2f ns, %s" % (worst, args.budget, verdict))
    sys.exit(0 if worst <= args.budget else 1)


if __name__ == "__main__":
    main()
