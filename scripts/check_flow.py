#!/usr/bin/env python3
import csv
import os
import re
import shlex
import subprocess
import sys

DOC = "doc/flow.rst"
DRY = "build/.flow-check"                     # never written, make only prints its recipes

# Clocks of the specification and the margin of the out-of-context runs.
CLOCK_MHZ = {"clk_core": 78.125, "clk_tx": 125.0, "rx_clk": 125.0, "qspi_sck": 50.0}
OOC_FACTOR = 4.0 / 3.0
GLOBAL_HOOK = "flow/nextpnr_globals.py"

faults = []


def fault(text):
    faults.append(text)


def settings():
    with open(DOC) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip().startswith(".. csv-table::") and index + 1 < len(lines) and '"Setting"' in lines[index + 1]:
            body = []
            for row in lines[index + 2:]:
                if not row.strip():
                    if body:
                        break
                    continue
                if not row.startswith("   "):
                    break
                body.append(row.strip())
            table = {}
            for cells in csv.reader(body, skipinitialspace=True):
                if len(cells) != 3:
                    fault("%s: settings row %s does not have three cells" % (DOC, cells))
                    continue
                table[cells[0].strip()] = cells[2].strip().strip("`")
            return table
    fault("%s: no settings table (csv-table with a Setting column)" % DOC)
    return {}


def make(*args):
    result = subprocess.run(["make", "--no-print-directory"] + list(args), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def variable(name):
    status, output = make("-s", "print-" + name)
    if status != 0:
        fault("make print-%s failed: %s" % (name, output.strip()))
        return ""
    return output.strip()


def recipe(target, extra=()):
    """The commands that make would run for target, or None."""
    status, output = make("-n", "-B", "BUILD=" + DRY, *extra, target)
    if status != 0:
        fault("make -n %s failed: %s" % (target, output.strip()[-400:]))
        return None
    return output.replace("\\\n", " ")


def commands(target, program, extra=(), joined=None):
    """Every run of program in the recipe of target, each as a list of words."""
    if joined is None:
        joined = recipe(target, extra)
    if joined is None:
        return []
    runs = []
    for line in joined.splitlines():
        words = shlex.split(line.replace("(", " ").replace(")", " "), posix=True) if line.strip() else []
        # A recipe line may chain several commands with &&.
        current = []
        for word in words + ["&&"]:
            if word in ("&&", "||", ";"):
                current = [w for w in current if "=" not in w or w.startswith("-")]
                if current and os.path.basename(current[0]) == program:
                    runs.append(current)
                current = []
            else:
                current.append(word)
    if not runs:
        fault("make -n %s runs no %s" % (target, program))
    return runs


def command(target, program, extra=()):
    runs = commands(target, program, extra)
    return runs[0] if runs else []


def option(words, flag):
    if flag in words:
        index = words.index(flag)
        return words[index + 1] if index + 1 < len(words) else ""
    return None


def check_nextpnr(words, want, what, extra_flags, allowed=()):
    if not words:
        return
    for flag in (want["device"],):
        if flag not in words:
            fault("%s: %s missing" % (what, flag))
    for flag, key in (("--package", "package"), ("--speed", "speed"), ("--lpf", "constraints")):
        if flag == "--lpf" and "--out-of-context" in words:
            continue
        if option(words, flag) != want[key]:
            fault("%s: %s is %s, the settings say %s" % (what, flag, option(words, flag), want[key]))
    for flag in extra_flags:
        if flag not in words:
            fault("%s: %s missing" % (what, flag))
    for flag in ("--timing-allow-fail", "--lpf-allow-unconstrained", "--freq", "--randomize-seed", "-r"):
        if flag in words and flag not in allowed:
            fault("%s: %s must not be used" % (what, flag))


def main():
    if not os.path.exists("Makefile") or not os.path.exists(DOC):
        print("flow: run from the repository top, Makefile and %s are needed" % DOC)
        return 1
    want = settings()
    needed = ("device", "package", "speed", "constraints", "placer", "router", "router weights", "committed seed", "seeds", "threads",
              "parallel seeds", "floorplan", "relays", "regions", "placement regions", "region table", "region fill limit", "rebind", "route settings",
              "present-congestion growth", "placement timing", "routing timing", "hold report",
              "synthesis options", "adders in LUTs", "adders kept on carry", "lint options")
    for key in needed:
        if key not in want:
            fault("%s: setting '%s' missing" % (DOC, key))
    if faults:
        for item in faults:
            print("flow: " + item)
        return 1

    # SEEDS AND SPEED
    seed = variable("SEED")
    seeds = variable("SEEDS").split()
    if seed != want["committed seed"]:
        fault("committed seed is %s, the settings say %s" % (seed, want["committed seed"]))
    if seeds != want["seeds"].split():
        fault("SEEDS is '%s', the settings say '%s'" % (" ".join(seeds), want["seeds"]))
    if len(seeds) != 4 or len(set(seeds)) != 4 or (seeds and seeds[0] != seed):
        fault("SEEDS must be four different seeds with the committed one first: %s" % " ".join(seeds))
    if variable("SPEED") != want["speed"]:
        fault("SPEED is %s, the settings say %s" % (variable("SPEED"), want["speed"]))
    if variable("TIMING_ALLOW_FAIL"):
        fault("TIMING_ALLOW_FAIL is set by default")
    if variable("PNR_JOBS") != want["parallel seeds"]:
        fault("PNR_JOBS is %s, the settings say %s" % (variable("PNR_JOBS"), want["parallel seeds"]))

    # PLACE AND ROUTE
    # The seed's recipe places in one run and routes the written placement in a second.
    pnr_target = "%s/pnr/seed%s/done" % (DRY, seed)
    pnr_recipe = recipe(pnr_target)
    runs = commands(pnr_target, "nextpnr-ecp5", joined=pnr_recipe) if pnr_recipe is not None else []
    place = next((r for r in runs if "--no-route" in r), [])
    route = next((r for r in runs if "--no-place" in r), [])
    if runs and not place:
        fault("pnr: no placement run (--no-route)")
    if runs and not route:
        fault("pnr: no routing run (--no-place)")
    check_nextpnr(place, want, "pnr placement", ("--write", "--no-promote-globals"))
    check_nextpnr(route, want, "pnr routing", ("--report", "--textcfg", "--no-promote-globals", "--no-pack"))
    if place:
        if option(place, "--placer") != want["placer"]:
            fault("pnr: placer is %s, the settings say %s" % (option(place, "--placer"), want["placer"]))
        hooks = [place[i + 1] for i, w in enumerate(place[:-1]) if w == "--pre-place"]
        expected = [GLOBAL_HOOK, want["floorplan"], want["relays"]] + ([want["regions"]] if want["placement regions"] == "on" else [])
        if want["placement regions"] not in ("on", "off"):
            fault("%s: placement regions is %s, not on or off" % (DOC, want["placement regions"]))
        elif hooks != expected:
            fault("pnr: --pre-place runs %s, not %s" % (hooks, ", ".join(expected)))
        if option(place, "--json") != "%s/globals/marsala_top.json" % DRY:
            fault("pnr: the netlist is %s, not the one prepared for the global networks" % option(place, "--json"))
        if option(place, "--seed") != seed:
            fault("pnr: seed is %s, the committed seed is %s" % (option(place, "--seed"), seed))
        if want["placement timing"] not in ("on", "off"):
            fault("%s: placement timing is %s, not on or off" % (DOC, want["placement timing"]))
        elif ("--no-tmdriv" in place) != (want["placement timing"] == "off"):
            fault("pnr: placement timing is %s, the settings say %s" % (
                "off" if "--no-tmdriv" in place else "on", want["placement timing"]))
    # nextpnr takes the settings stored in the placement over the routing run's command line.
    for what, words in (("placement", place), ("routing", route)):
        if not words:
            continue
        if option(words, "--router") != want["router"]:
            fault("pnr %s: router is %s, the settings say %s" % (what, option(words, "--router"), want["router"]))
        if want["router weights"] not in words:
            fault("pnr %s: %s missing" % (what, want["router weights"]))
        if option(words, "--threads") != want["threads"]:
            fault("pnr %s: threads is %s, the settings say %s" % (what, option(words, "--threads"), want["threads"]))
    if route:
        hooks = [route[i + 1] for i, w in enumerate(route[:-1]) if w == "--pre-route"]
        if hooks != [want["rebind"], GLOBAL_HOOK]:
            fault("pnr: --pre-route runs %s, not %s and %s" % (hooks, want["rebind"], GLOBAL_HOOK))
        if place and option(route, "--json") == option(place, "--write"):
            fault("pnr: the routing run reads the placement as written, with timing_driven still set")
    if place and route:
        step = "%s --present-growth %s --timing-driven %s %s %s" % (
            want["route settings"], want["present-congestion growth"], want["routing timing"],
            option(place, "--write"), option(route, "--json"))
        if step not in " ".join(pnr_recipe.split()):
            fault("pnr: '%s' is not run between placement and routing" % step)

    # REGIONS
    # The hook names its table and fill limit itself, so both are read from its text.
    hook = want["regions"]
    if not os.path.isfile(hook) or not os.path.isfile(want["region table"]):
        fault("regions: %s or %s is missing" % (hook, want["region table"]))
    else:
        with open(hook) as handle:
            text = handle.read()
        table = re.search(r'^TABLE\s*=.*"([^"]+)"\)\s*$', text, re.M)
        if not table or os.path.join(os.path.dirname(hook), table.group(1)) != want["region table"]:
            fault("regions: %s does not read %s" % (hook, want["region table"]))
        limit = re.search(r"^FILL_LIMIT\s*=\s*([0-9.]+)", text, re.M)
        if not limit or float(limit.group(1)) != float(want["region fill limit"]):
            fault("regions: fill limit of %s is %s, the settings say %s" % (
                hook, limit.group(1) if limit else "missing", want["region fill limit"]))

    # TIMING SUMMARY
    summary = recipe("pnr")
    if summary is not None:
        reports = [shlex.split(line) for line in summary.splitlines() if "scripts/timing_report.py" in line]
        if not reports:
            fault("make -n pnr runs no scripts/timing_report.py")
        elif want["hold report"] not in reports[-1]:
            fault("pnr: the timing summary runs without %s" % want["hold report"])

    # OUT-OF-CONTEXT RUNS
    words = command("%s/ooc/classifier/done" % DRY, "nextpnr-ecp5")
    check_nextpnr(words, want, "synth-ooc", ("--out-of-context", "--report"), allowed=("--timing-allow-fail", "--lpf-allow-unconstrained"))
    if words:
        for flag, value in (("--placer", want["placer"]), ("--seed", seed), ("--threads", want["threads"]),
                            ("--lpf", "flow/ooc/classifier.lpf")):
            if option(words, flag) != value:
                fault("synth-ooc: %s is %s, the settings say %s" % (flag, option(words, flag), value))
        if ("--no-tmdriv" in words) != (want["placement timing"] == "off"):
            fault("synth-ooc: placement timing differs from the settings (%s)" % want["placement timing"])

    # PACK CHECK
    words = command("%s/packcheck/done" % DRY, "nextpnr-ecp5")
    check_nextpnr(words, want, "pack-check", ("--no-promote-globals",))
    scripts = [words[i + 1] for i, w in enumerate(words[:-1]) if w == "--run"]
    if words and scripts != ["flow/pack_check.py", want["relays"], want["regions"]]:
        fault("pack-check: --run runs %s, not flow/pack_check.py, %s and %s" % (scripts, want["relays"], want["regions"]))

    # RELEASE GUARD
    status, _ = make("-n", "release", "TIMING_ALLOW_FAIL=1")
    if status == 0:
        fault("release accepts TIMING_ALLOW_FAIL")

    # SYNTHESIS
    words = command("%s/synth/marsala_top.json" % DRY, "yosys")
    script = option(words, "-c") if words else None
    if words and script is None:
        fault("synthesis does not run a script with -c")
    if script:
        with open(script) as handle:
            text = handle.read()
        # The script may run synth_ecp5 in parts (-run), each with the same options.
        matches = re.findall(r"^\s*yosys\s+synth_ecp5\s+(.*)$", text, re.M)
        if not matches:
            fault("%s: no synth_ecp5 command" % script)
        for line in matches:
            flags = sorted(w for w in line.split() if w.startswith("-") and w not in ("-top", "-json", "-run", "-noflatten"))
            if flags != sorted(want["synthesis options"].split()):
                fault("%s: synth_ecp5 options %s, the settings say %s" % (script, " ".join(flags), want["synthesis options"]))
        # A part run without flattening must be followed by a flatten before LUT mapping.
        unflattened = re.search(r"^\s*yosys\s+synth_ecp5\s.*-noflatten.*$", text, re.M)
        if unflattened:
            rest = text[unflattened.end():]
            flatten = re.search(r"^\s*yosys\s+flatten\b", rest, re.M)
            mapping = re.search(r"^\s*yosys\s+(abc9|synth_ecp5\s.*map_luts)", rest, re.M)
            if not flatten or (mapping and mapping.start() < flatten.start()):
                fault("%s: synth_ecp5 -noflatten without a flatten before LUT mapping" % script)
        if "-nowidelut" in want["synthesis options"].split():
            for line in re.findall(r"^\s*yosys\s+abc9\s+(.*)$", text, re.M):
                if "-maxlut 4" not in line:
                    fault("%s: abc9 without -maxlut 4 under -nowidelut" % script)
        # Short adders and compares are mapped to gates before the LUT mapping.
        maps = re.findall(r"^\s*yosys\s+techmap\s+-map\s+\+/techmap\.v\s+\{t:\$alu\}\s+\{r:Y_WIDTH<=(\d+)\}\s+%i"
                          r"((?:\s+\{a:src=\S+\}\s+%d)*)\s*$", text, re.M)
        widths = [width for width, _ in maps]
        kept = [" ".join(re.findall(r"\{a:src=(\S+)\}", terms)) or "none" for _, terms in maps]
        luts = re.search(r"^\s*yosys\s+synth_ecp5\s.*-run\s+map_ffram:map_luts", text, re.M)
        if widths != [want.get("adders in LUTs", "")]:
            fault("%s: adders in LUTs up to %s bits, the settings say %s" % (script, "/".join(widths) or "no", want.get("adders in LUTs")))
        elif kept != [want.get("adders kept on carry", "")]:
            fault("%s: adders kept on carry from %s, the settings say %s" % (script, "/".join(kept), want.get("adders kept on carry")))
        elif not luts or text.find("{r:Y_WIDTH") > luts.start():
            fault("%s: the adder mapping does not come before the LUT mapping" % script)
        if not re.search(r"^\s*yosys\s+read_slang\s", text, re.M):
            fault("%s: the design is not read with read_slang" % script)

    # LINT
    words = command("%s/lint/done" % DRY, "verilator")
    for flag in want["lint options"].split():
        if words and flag not in words:
            fault("lint: %s missing" % flag)

    # OUT-OF-CONTEXT TARGETS
    ooc = sorted(f for f in os.listdir("flow/ooc") if f.endswith(".lpf")) if os.path.isdir("flow/ooc") else []
    if not ooc:
        fault("flow/ooc has no unit constraints")
    for name in ooc:
        with open(os.path.join("flow/ooc", name)) as handle:
            for line in handle:
                match = re.match(r'\s*FREQUENCY\s+PORT\s+"([a-z_]+)(?:\[\d+\])?"\s+([0-9.]+)\s+MHZ\s*;', line)
                if not match:
                    if line.strip():
                        fault("flow/ooc/%s: line not understood: %s" % (name, line.strip()))
                    continue
                clock, mhz = match.group(1), float(match.group(2))
                if clock not in CLOCK_MHZ:
                    fault("flow/ooc/%s: unknown clock %s" % (name, clock))
                elif abs(mhz - CLOCK_MHZ[clock] * OOC_FACTOR) > 0.1:
                    fault("flow/ooc/%s: %s at %g MHz, a third above %g MHz is %.1f" % (
                        name, clock, mhz, CLOCK_MHZ[clock], CLOCK_MHZ[clock] * OOC_FACTOR))

    for item in faults:
        print("flow: " + item)
    print("flow: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
