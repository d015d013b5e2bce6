#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY = re.compile(r"^(?:\S+: )?(\d+) passed, (\d+) failed")
CASE = re.compile(r"^(PASS|FAIL) (.*)$")


def read_known(path):
    known = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                sys.exit(f"{path}:{number}: expected group, case and reason separated by tabs")
            known.append({"group": fields[0], "case": fields[1], "reason": fields[2], "seen": False})
    return known


def match(known, group, case):
    for entry in known:
        if entry["group"] == group and case.startswith(entry["case"]):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--known", required=True)
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()

    known = read_known(args.known)
    passed = failed = expected = 0

    with open(args.groups) as handle:
        groups = [line.split() for line in handle if line.strip()]

    for group, log in groups:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        summary = [SUMMARY.match(line) for line in lines]
        summary = [found for found in summary if found]
        exit_line = [line for line in lines if line.startswith("exit ")]
        cases = [CASE.match(line) for line in lines]
        cases = [found for found in cases if found]

        if not summary or not exit_line or not cases:
            print(f"FAIL {group}: no case results or no summary line (see {log})")
            failed += 1
            continue

        group_passed = group_failed = 0
        for kind, case in (found.groups() for found in cases):
            entry = match(known, group, case)
            if kind == "PASS":
                group_passed += 1
                if entry:
                    entry["seen"] = True
                    print(f"FAIL {group}: listed as a known miss but passes now: {case}")
                    failed += 1
            elif entry:
                entry["seen"] = True
                expected += 1
                print(f"KNOWN {group}: {case[:100]}")
            else:
                group_failed += 1
                print(f"FAIL {group}: {case[:160]}")

        # A runner may print several summary lines (one per step), so only the
        # case lines are counted; a non-zero exit must be explained by a failed case.
        if exit_line[-1] != "exit 0" and len(cases) == group_passed:
            print(f"FAIL {group}: {exit_line[-1]} with no failed case (see {log})")
            failed += 1

        passed += group_passed
        failed += group_failed

    for entry in known:
        if not entry["seen"]:
            print(f"FAIL {entry['group']}: known miss not run: {entry['case']}")
            failed += 1

    print(f"{expected} known misses, listed in {args.known}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
