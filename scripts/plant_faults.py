#!/usr/bin/env python3
import argparse
import csv
import difflib
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "faults", "table.csv")
COLUMNS = ["id", "file", "anchor", "operator", "original", "mutated", "check", "status", "note"]
IODB = os.environ.get("TRELLIS_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

CHECKS = {
    "pinout": ["make", "check-pinout"],
    "flow": ["make", "check-flow"],
    "test-common": ["make", "test-common"],
    "lint": ["make", "lint"],
    "synth": ["make", "synth"],
    "pack-check": ["make", "pack-check"],
    "test": ["make", "test"],
    "unit-host_if": ["bash", "tests/unit/host_if/run.sh"],
    "unit-rx_port": ["bash", "tests/unit/rx_port/run.sh"],
    "unit-tx_port": ["bash", "tests/unit/tx_port/run.sh"],
    "unit-classifier": ["bash", "tests/unit/classifier/run.sh"],
    "unit-fabric": ["bash", "tests/unit/fabric/run.sh"],
    "unit-time_unit": ["bash", "tests/unit/time_unit/run.sh"],
    "unit-register_tree": ["bash", "tests/unit/register_tree/run.sh"],
}
CHECK_TIMEOUT = 1200
SKIP = {".git", "build"}


# OPERATORS
# Each operator maps a line to its possible mutations, in a fixed order.

def _paren_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def op_invert_condition(line):
    out = []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        start = match.end() - 1
        end = _paren_end(line, start)
        if end is not None:
            out.append(line[:start + 1] + "!(" + line[start + 1:end] + ")" + line[end:])
    return out


def op_swap_comparison(line):
    out = []
    code = line.split("//")[0]
    for match in re.finditer(r"==|!=", code):
        swapped = "!=" if match.group(0) == "==" else "=="
        out.append(line[:match.start()] + swapped + line[match.end():])
    for match in re.finditer(r"(?<![<>=!-])([<>])(?![<>=])", code):
        if "(" in code[:match.start()]:
            swapped = ">=" if match.group(1) == "<" else "<="
            out.append(line[:match.start()] + swapped + line[match.end():])
    return out


def op_off_by_one(line):
    out = []
    code = line.split("//")[0]
    for match in re.finditer(r"(?<![\w'.$])(\d+)(?![\w'.])", code):
        value = int(match.group(1))
        out.append(line[:match.start()] + str(value + 1) + line[match.end():])
        if value > 0:
            out.append(line[:match.start()] + str(value - 1) + line[match.end():])
    for match in re.finditer(r"1'b([01])", code):
        out.append(line[:match.start()] + "1'b" + ("0" if match.group(1) == "1" else "1") + line[match.end():])
    return out


def op_swap_operator(line):
    out = []
    code = line.split("//")[0]
    pairs = {"&&": "||", "||": "&&", "+": "-", "-": "+", "^": "&"}
    for match in re.finditer(r"&&|\|\||(?<![+\-:\[])[+\-](?![+\-:>=])|\^", code):
        token = match.group(0)
        if token in "+-" and not re.search(r"[\w)\]]\s*$", code[:match.start()]):
            continue
        out.append(line[:match.start()] + pairs[token] + line[match.end():])
    return out


def op_drop_reset(line):
    match = re.search(r"\s+or\s+(posedge|negedge)\s+\w+", line)
    if match and re.search(r"always(_ff)?\s*@", line):
        return [line[:match.start()] + line[match.end():]]
    return []


def _lpf_pins():
    with open(IODB) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m["bank"] for m in db["pio_metadata"]}
    return {pin: meta.get((loc["row"], loc["col"], loc["pio"])) for pin, loc in db["packages"]["CABGA554"].items()}


def op_locate_other_bank(line, context=None):
    match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(".*)', line)
    if not match:
        return []
    pins = _lpf_pins()
    bank = pins.get(match.group(2))
    used = set(re.findall(r'SITE\s+"([^"]+)"', context or ""))
    out = []
    for other in (7, 6, 2, 3, 1):
        if other == bank:
            continue
        free = sorted(p for p, b in pins.items() if b == other and p not in used)
        if free:
            out.append(match.group(1) + free[0] + match.group(3))
    return out


def op_change_iotype(line):
    swap = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(LVCMOS25|LVCMOS33)", line)
    if not match:
        return []
    return [line[:match.start()] + "IO_TYPE=" + swap[match.group(1)] + line[match.end():]]


def op_change_frequency(line):
    match = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHZ.*)', line)
    if not match:
        return []
    value = float(match.group(2))
    return [match.group(1) + ("%g" % (value * 0.9)) + match.group(3),
            match.group(1) + ("%g" % (value * 1.1)) + match.group(3)]


FLOW_VALUES = [
    (r"(SEED\s*:=\s*)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 6)),
    (r"(SPEED\s*\?=\s*)(\d)", lambda m: m.group(1) + "6"),
    (r"(DEVICE\s*:=\s*)--85k", lambda m: m.group(1) + "--45k"),
    (r"(PACKAGE\s*:=\s*)CABGA554", lambda m: m.group(1) + "CABGA381"),
    (r"(--placer\s+)static", lambda m: m.group(1) + "heap"),
    (r"(--threads\s+)1", lambda m: m.group(1) + "4"),
    (r"(SEEDS\s*\?=\s*\$\(SEED\))((?:\s+\d+)+)", lambda m: m.group(1) + " " + " ".join(m.group(2).split()[:-1])),
]


def op_change_value(line):
    out = []
    for pattern, replace in FLOW_VALUES:
        for match in re.finditer(pattern, line):
            out.append(line[:match.start()] + replace(match) + line[match.end():])
    return out


def op_drop_flag(line):
    out = []
    for match in re.finditer(r"(?<=\s)(-nowidelut|-Wall|--pack-only|--lint-only|--report\s+\S+|--lpf\s+\S+|\{a:src=\S+\}\s+%d)(?=\s|$)", line):
        rest = line[match.end():].lstrip()
        out.append(line[:match.start()].rstrip() + (" " + rest if rest else ""))
    return out


OPERATORS = {
    "rtl": ["invert_condition", "swap_comparison", "off_by_one", "swap_operator", "drop_reset"],
    "constraints": ["locate_other_bank", "change_iotype", "change_frequency"],
    "flow": ["change_value", "drop_flag"],
}
FUNCTIONS = {
    "invert_condition": op_invert_condition,
    "swap_comparison": op_swap_comparison,
    "off_by_one": op_off_by_one,
    "swap_operator": op_swap_operator,
    "drop_reset": op_drop_reset,
    "locate_other_bank": op_locate_other_bank,
    "change_iotype": op_change_iotype,
    "change_frequency": op_change_frequency,
    "change_value": op_change_value,
    "drop_flag": op_drop_flag,
}


def kind(path):
    if path.endswith((".sv", ".v")):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    return "flow"


def mutations(operator, line, text):
    if operator == "locate_other_bank":
        return op_locate_other_bank(line, text)
    return FUNCTIONS[operator](line)


def comment_or_blank(path, line):
    stripped = line.strip()
    if not stripped:
        return True
    if kind(path) == "rtl":
        return stripped.startswith("//") or stripped.startswith("/*")
    return stripped.startswith("#")


# TABLE

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(COLUMNS):
            sys.exit("faults: %s has columns %s, expected %s" % (TABLE, sorted(row), COLUMNS))
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def neighbours(lines, index):
    before = next((lines[i].strip() for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((lines[i].strip() for i in range(index + 1, len(lines)) if lines[i].strip()), "")
    return before, after


def locate(root, row):
    """Index of the row's line in the tree at root, and how it was found."""
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return None, "file gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    before, line, after = json.loads(row["anchor"])
    exact = [i for i, text in enumerate(lines) if text.strip() == line]
    if exact:
        def score(i):
            near = neighbours(lines, i)
            return (near[0] == before) + (near[1] == after)
        best = max(exact, key=score)
        return best, "same line" if score(best) == 2 else "moved"
    best, best_ratio = None, 0.0
    for i, text in enumerate(lines):
        if not text.strip():
            continue
        near = neighbours(lines, i)
        ratio = difflib.SequenceMatcher(None, text.strip(), line).ratio()
        ratio += 0.1 * (difflib.SequenceMatcher(None, near[0], before).ratio() +
                        difflib.SequenceMatcher(None, near[1], after).ratio())
        if ratio > best_ratio:
            best, best_ratio = i, ratio
    if best is not None and best_ratio >= 0.75:
        return best, "rewritten"
    return None, "line gone"


def plant(root, row):
    """Plant the row's fault in the tree at root. Returns (line number, how) or raises."""
    index, how = locate(root, row)
    if index is None:
        raise RuntimeError("%s: %s" % (row["id"], how))
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    current = lines[index]
    indent = current[:len(current) - len(current.lstrip())]
    if current.strip() == row["original"]:
        mutated = row["mutated"]
    else:
        choices = mutations(row["operator"], current.strip(), text)
        if not choices:
            raise RuntimeError("%s: operator %s no longer applies to line %d" % (row["id"], row["operator"], index + 1))
        mutated = choices[0]
    if mutated == current.strip():
        raise RuntimeError("%s: mutation leaves line %d unchanged" % (row["id"], index + 1))
    lines[index] = indent + mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, how


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, symlinks=True, ignore=lambda d, names: [n for n in names if d == ROOT and n in SKIP])


def run_check(root, check, log):
    command = CHECKS[check] + ["BUILD=build"]
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=CHECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write("timed out after %d s\n" % CHECK_TIMEOUT)
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode


# COMMANDS

def cmd_draw(args):
    rows = read_table()
    taken = {(r["file"], r["original"], r["operator"]) for r in rows}
    rng = random.Random(args.seed)
    candidates = []
    for name in args.files:
        with open(os.path.join(ROOT, name)) as handle:
            text = handle.read()
        lines = text.split("\n")
        for index, line in enumerate(lines):
            if comment_or_blank(name, line):
                continue
            applicable = [op for op in OPERATORS[kind(name)] if mutations(op, line.strip(), text)]
            if applicable:
                candidates.append((name, index, lines, text, applicable))
    rng.shuffle(candidates)
    added = 0
    for name, index, lines, text, applicable in candidates:
        if added == args.count:
            break
        operator = rng.choice(applicable)
        line = lines[index].strip()
        if (name, line, operator) in taken:
            continue
        choices = mutations(operator, line, text)
        before, after = neighbours(lines, index)
        row = {
            "id": "F%03d" % (len(rows) + 1),
            "file": name,
            "anchor": json.dumps([before, line, after]),
            "operator": operator,
            "original": line,
            "mutated": rng.choice(choices),
            "check": args.check,
            "status": "active",
            "note": "drawn with seed %d" % args.seed,
        }
        rows.append(row)
        taken.add((name, line, operator))
        added += 1
        print("%s %s:%d %s\n    - %s\n    + %s" % (row["id"], name, index + 1, operator, line, row["mutated"]))
    write_table(rows)
    if added < args.count:
        print("faults: only %d lines could be drawn" % added)
        return 1
    return 0


def cmd_show(args):
    for row in read_table():
        index, how = locate(ROOT, row)
        where = "%s:%d" % (row["file"], index + 1) if index is not None else "%s (%s)" % (row["file"], how)
        print("%s %-8s %-12s %-18s %s (%s)" % (row["id"], row["status"], row["check"], row["operator"], where, how))
    return 0


def cmd_plant(args):
    rows = {r["id"]: r for r in read_table()}
    if args.id not in rows:
        print("faults: no row %s" % args.id)
        return 1
    line, how = plant(os.path.abspath(args.tree), rows[args.id])
    print("%s planted at %s:%d (%s)" % (args.id, rows[args.id]["file"], line, how))
    return 0


def cmd_run(args):
    checks = [c for c in args.checks.split(",") if c]
    unknown = [c for c in checks if c not in CHECKS]
    if unknown:
        print("faults: unknown checks %s" % ", ".join(unknown))
        return 1
    rows = read_table()
    selected = [r for r in rows if r["status"] == "active" and r["check"] in checks]
    if args.ids:
        selected = [r for r in selected if r["id"] in args.ids.split(",")]
    for row in rows:
        if row not in selected:
            print("%s not planted (%s, check %s)" % (row["id"], row["status"], row["check"]))
    if len(selected) < 3 and not args.ids:
        print("faults: %d rows to plant, at least 3 are needed" % len(selected))
        return 1
    if not args.ids and not any(kind(r["file"]) in ("constraints", "flow") for r in selected):
        print("faults: no row in the constraints or flow settings")
        return 1

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    problems = 0

    # BASELINE
    baseline = os.path.join(work, "baseline")
    copy_tree(baseline)
    for check in sorted({r["check"] for r in selected}):
        status = run_check(baseline, check, os.path.join(work, "baseline-%s.log" % check))
        if status != 0:
            print("faults: check %s does not pass on the unchanged tree (%s), see %s" % (
                check, "timeout" if status is None else "exit %d" % status, os.path.join(work, "baseline-%s.log" % check)))
            problems += 1
    if problems:
        print("0 caught, %d not run" % len(selected))
        return 1
    shutil.rmtree(baseline)

    # PLANTED COPIES
    caught = 0
    for row in selected:
        tree = os.path.join(work, row["id"])
        copy_tree(tree)
        try:
            line, how = plant(tree, row)
        except RuntimeError as error:
            print("%s NOT PLANTED: %s" % (row["id"], error))
            problems += 1
            continue
        log = os.path.join(work, "%s-%s.log" % (row["id"], row["check"]))
        status = run_check(tree, row["check"], log)
        where = "%s:%d" % (row["file"], line)
        if status is None:
            print("%s TIMEOUT %-30s %-18s %s" % (row["id"], where, row["operator"], row["check"]))
            problems += 1
        elif status != 0:
            print("%s caught  %-30s %-18s %s (%s)" % (row["id"], where, row["operator"], row["check"], how))
            caught += 1
            shutil.rmtree(tree)
        else:
            print("%s MISSED  %-30s %-18s %s, see %s" % (row["id"], where, row["operator"], row["check"], log))
            problems += 1
    print("faults: %d caught, %d missed or not run" % (caught, problems))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw")
    draw.add_argument("--files", nargs="+", required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--check", required=True, choices=sorted(CHECKS))
    draw.add_argument("--seed", type=int, required=True)
    sub.add_parser("show")
    plant_cmd = sub.add_parser("plant")
    plant_cmd.add_argument("id")
    plant_cmd.add_argument("tree")
    run = sub.add_parser("run")
    run.add_argument("--checks", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--ids", default="")
    args = parser.parse_args()
    return {"draw": cmd_draw, "show": cmd_show, "plant": cmd_plant, "run": cmd_run}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
