#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY = re.compile(r"^(?:\S+: )?(\d+) passed, (\d+) failed")
CASE = re.compile(r"^(PASS|FAIL) (.*)$")
DETAIL = re.compile(r"^    (\S.*)$")
ERROR_COUNT = re.compile(r"\((\d+) errors?\)\s*$")


def read_known(path):
    known = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                sys.exit(f"{path}:{number}: expected group, case, check and reason separated by tabs")
            known.append({"group": fields[0], "case": fields[1], "check": fields[2], "reason": fields[3],
                          "pattern": check_pattern(fields[2]), "seen": False})
    return known


# A check is matched from the start of the failed check's text, and * stands for any text.
def check_pattern(check):
    return re.compile(".*".join(re.escape(part) for part in check.split("*")))


def case_name_is(case, name):
    return case == name or (case.startswith(name) and case[len(name)] in " :")


def match(known, group, case):
    return [entry for entry in known if entry["group"] == group and case_name_is(case, entry["case"])]


def failed_checks(case, name, details):
    """Every check that the log shows failing for the case, or None when some are not shown."""
    count = ERROR_COUNT.search(case)
    if details:
        checks = details
    else:
        text = case[:count.start()] if count else case
        checks = [text[len(name):].lstrip(" :").rstrip()]
    if count and int(count.group(1)) != len(checks):
        return None
    return [check[len("ERROR "):] if check.startswith("ERROR ") else check for check in checks]


def excused(entries, case, details):
    """Why a listed case's failure is not only the listed checks, or None when it is."""
    checks = failed_checks(case, entries[0]["case"], details)
    if checks is None:
        return "not every failed check is shown"
    other = [check for check in checks if not any(entry["pattern"].match(check) for entry in entries)]
    if other:
        return f"fails on another check: {other[0][:120]}"
    quiet = [entry["check"] for entry in entries if not any(entry["pattern"].match(check) for check in checks)]
    if quiet:
        return f"no longer fails on {quiet[0]!r}"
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

        # A case line owns the indented detail lines right below it.
        cases = []
        owner = None
        for line in lines:
            found = CASE.match(line)
            detail = DETAIL.match(line)
            if found:
                owner = (found.group(1), found.group(2), [])
                cases.append(owner)
            elif detail and owner:
                owner[2].append(detail.group(1))
            else:
                owner = None

        if not summary or not exit_line or not cases:
            print(f"FAIL {group}: no case results or no summary line (see {log})")
            failed += 1
            continue

        group_passed = group_failed = 0
        for kind, case, details in cases:
            entries = match(known, group, case)
            for entry in entries:
                entry["seen"] = True
            if kind == "PASS":
                group_passed += 1
                if entries:
                    print(f"FAIL {group}: listed as a known miss but passes now: {case}")
                    failed += 1
            elif entries:
                why = excused(entries, case, details)
                listed = ", ".join(repr(entry["check"]) for entry in entries)
                if why is None:
                    expected += 1
                    print(f"KNOWN {group}: {case[:100]}")
                else:
                    group_failed += 1
                    print(f"FAIL {group}: {entries[0]['case']} is listed for {listed} but {why}")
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
