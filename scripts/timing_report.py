#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)
LOG_FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")

# nextpnr lists hold violations after routing and prints nothing for a clock whose paths all meet hold.
ROUTED = "Info: Routing complete."
SUMMARY = re.compile(r"^Info: (Max frequency for clock|No Fmax available)")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '[^']*' -> '([^']+)'):\s*$")
SEGMENT = re.compile(r"^Info:\s+([a-z-]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s")


def targets(lpf_path):
    found = {}
    with open(lpf_path) as lpf:
        for line in lpf:
            match = FREQUENCY.match(line)
            if match:
                found[match.group(2)] = float(match.group(3))
    if not found:
        sys.exit("timing: no FREQUENCY constraint in %s" % lpf_path)
    return found


def clock_name(raw):
    name = raw
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN",):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def read_aliases(path):
    """Buffered clock nets named after the pin that feeds them: one 'net pin' pair per line."""
    aliases = {}
    if path:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit("timing: %s:%d: expected a net and a pin" % (path, number))
                aliases[fields[0]] = fields[1]
    return aliases


def achieved(run_dir, aliases):
    """Fmax per clock from the JSON report, or from the log when nextpnr stopped before writing it."""
    report = os.path.join(run_dir, "report.json")
    result = {}
    if os.path.exists(report):
        with open(report) as handle:
            for raw, entry in json.load(handle).get("fmax", {}).items():
                name = clock_name(raw)
                result[aliases.get(name, name)] = entry["achieved"]
        return result, "report"
    log = os.path.join(run_dir, "nextpnr.log")
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                match = LOG_FMAX.search(line)
                if match:
                    name = clock_name(match.group(1))
                    result[aliases.get(name, name)] = float(match.group(2))
        if result:
            return result, "log"
    return None, "missing"


def edge_free(name):
    for edge in ("posedge ", "negedge "):
        if name.startswith(edge):
            return name[len(edge):]
    return name


def hold(run_dir, aliases):
    """Listed hold violations per capture clock from the routing log, as (count, worst slack)."""
    log = os.path.join(run_dir, "nextpnr.log")
    if not os.path.exists(log):
        return None, "no log %s" % log
    with open(log) as handle:
        lines = handle.read().splitlines()
    routed = [index for index, line in enumerate(lines) if line.startswith(ROUTED)]
    if not routed:
        return None, "the log has no routed result"
    tail = lines[routed[-1]:]
    if not any(SUMMARY.match(line) for line in tail):
        return None, "the log has no timing summary after routing"

    counts = [HOLD_COUNT.match(line) for line in tail]
    counts = [match for match in counts if match]
    if not counts:
        if any("Hold/min" in line for line in tail):
            return None, "hold lines without the count line"
        return {}, "none listed"
    total, shown = int(counts[-1].group(1)), int(counts[-1].group(2))
    expected = min(total, shown)

    result = {}
    blocks = 0
    index = 0
    while index < len(tail):
        start = HOLD_PATH.match(tail[index])
        index += 1
        if not start:
            continue
        blocks += 1
        clock = clock_name(edge_free(start.group(1) or start.group(2)))
        clock = aliases.get(clock, clock)
        step_sum, slack = 0.0, None
        segments = 0
        while index < len(tail) and not HOLD_PATH.match(tail[index]):
            segment = SEGMENT.match(tail[index])
            index += 1
            if not segment:
                continue
            segments += 1
            step_sum += float(segment.group(2))
            if segment.group(1) == "hold":
                slack = float(segment.group(3))
                break
        if slack is None:
            return None, "violation %d for %s has no hold line" % (blocks, clock)
        # A requirement scaled by the number of clock infos shows as a listed path whose printed
        # steps do not add up to its slack, or whose slack is not negative.
        if abs(step_sum - slack) > 0.01 * segments + 0.005 or slack >= 0:
            return None, "violation %d for %s is implausible: steps add to %.2f ns, slack %.2f ns" % (
                blocks, clock, step_sum, slack)
        count, worst = result.get(clock, (0, 0.0))
        result[clock] = (count + 1, min(worst, slack))
    if blocks != expected:
        return None, "%d hold violations listed, %d parsed" % (expected, blocks)
    return result, "%d in all, %d listed" % (total, blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LABEL=DIR")
    parser.add_argument("--lpf", action="append", required=True, help="LABEL=LPF, or all=LPF")
    parser.add_argument("--idle", default="", help="clocks that may have no register paths")
    parser.add_argument("--committed", help="label of the committed seed")
    parser.add_argument("--ooc", action="store_true", help="every run must meet its own targets")
    parser.add_argument("--allow-fail", action="store_true")
    parser.add_argument("--aliases", help="file of buffered clock nets and the pins that feed them")
    parser.add_argument("--hold", action="store_true", help="read the hold violations of each routing log")
    args = parser.parse_args()
    aliases = read_aliases(args.aliases)

    runs = dict(item.split("=", 1) for item in args.run)
    lpfs = dict(item.split("=", 1) for item in args.lpf)
    idle = set(filter(None, args.idle.split(",")))

    verdict = {}
    broken = []
    for label, run_dir in runs.items():
        want = targets(lpfs.get(label, lpfs.get("all")))
        got, source = achieved(run_dir, aliases)
        print("== %s (%s, %s)" % (label, run_dir, source))
        if got is None:
            print("   no timing result")
            verdict[label] = False
            continue
        ok = True
        print("   %-22s %10s %10s  %s" % ("clock", "target", "achieved", "result"))
        for clock, target in sorted(want.items()):
            if clock not in got:
                state = "no paths" if clock in idle else "MISSING"
                ok = ok and clock in idle
                print("   %-22s %10.2f %10s  %s" % (clock, target, "-", state))
                continue
            met = got[clock] >= target
            ok = ok and met
            print("   %-22s %10.2f %10.2f  %s" % (clock, target, got[clock], "met" if met else "MISSED"))
        for clock in sorted(set(got) - set(want)):
            ok = False
            print("   %-22s %10s %10.2f  UNCONSTRAINED" % (clock, "-", got[clock]))
        if args.hold:
            violations, note = hold(run_dir, aliases)
            if violations is None:
                print("   hold: CANNOT BE READ, %s" % note)
                broken.append(label)
                ok = False
            else:
                print("   hold (%s)" % note)
                print("   %-22s %10s %10s  %s" % ("capture clock", "listed", "worst ns", "result"))
                for clock in sorted(set(want) | set(violations)):
                    if clock in violations:
                        count, worst = violations[clock]
                        print("   %-22s %10d %10.2f  VIOLATED" % (clock, count, worst))
                    else:
                        print("   %-22s %10s %10s  none listed" % (clock, "-", "-"))
                ok = ok and not violations
        verdict[label] = ok

    if args.ooc or not args.committed:
        passed = all(verdict.values())
    else:
        others = [label for label in runs if label != args.committed]
        passed = verdict.get(args.committed, False) and (not others or any(verdict[label] for label in others))
    print("timing: %s (%s)" % ("PASS" if passed else "FAIL",
                                ", ".join("%s %s" % (k, "met" if v else "missed") for k, v in verdict.items())))
    if broken:
        print("timing: FAIL, the hold section of %s cannot be read" % ", ".join(broken))
        return 1
    if not passed and args.allow_fail:
        print("timing: failure allowed for this exploratory run")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
