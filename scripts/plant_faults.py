#!/usr/bin/env python3
"""Draw planted faults into tests/faults/faults.csv and check that each one is caught."""

import argparse
import csv
import difflib
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TABLE = os.environ.get("TBD_FAULT_TABLE", os.path.join(ROOT, "tests", "faults", "faults.csv"))
WORK = os.path.join(ROOT, "build", "ci", "faults")
FIELDS = ["id", "file", "line", "fingerprint", "text", "operator", "argument", "check", "status", "note"]
TIMEOUT = {"lint": 600, "unit": 1800, "smoke": 3600, "mask": 3600, "link-eye": 3600, "pin-plan": 120, "timing": 7200}

# CI fails when any of its checks fails, so an RTL fault also counts as caught
# when the cheaper lint and unit checks fail on it. They run first, in order.
RTL_CHECKS_FIRST = ["lint", "unit"]

# The smoke scene's link transmitter is clean, so its link also locks with
# the input delay left at tap 0. Faults in the link receiver are therefore
# also given to the link eye testbench, a CI stage, after their own check.
LINK_FILES = "rtl/link/"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# Options of the place-and-route command whose loss or change still builds
FLOW_OPTIONS = {"--speed": "6", "--placer": "heap", "--lpf": None}
NOT_ROUTED = -1


def normalize(text):
    return " ".join(text.split())


def fingerprint(text):
    return hashlib.sha1(normalize(text).encode()).hexdigest()[:12]


def kind_of(path):
    if path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    if path.startswith("flow/") and path.endswith(".sh"):
        return "flow"
    raise ValueError(f"no operators for {path}")


def is_comment(kind, text):
    stripped = text.strip()
    if not stripped:
        return True
    if kind == "rtl":
        return stripped.startswith("//") or stripped.startswith("/*") or stripped.startswith("*")
    return stripped.startswith("#")


# RTL operators

def balanced_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(text, argument):
    m = re.search(r"\bif\s*\(", text)
    if not m:
        return None
    open_index = m.end() - 1
    close_index = balanced_end(text, open_index)
    if close_index is None:
        return None
    inner = text[open_index + 1:close_index]
    return text[:open_index + 1] + "!(" + inner + ")" + text[close_index:]


OPERAND = r"[\w.']+(?:\[[^\]\s]*\])?"
SWAP = re.compile(rf"({OPERAND}) (-|<|>|>=|>>|<<) ({OPERAND})")


def swap_operands(text, argument):
    matches = [m for m in SWAP.finditer(text) if m.group(1) != m.group(3)]
    if not matches:
        return None
    m = matches[min(int(argument or 0), len(matches) - 1)]
    return text[:m.start()] + f"{m.group(3)} {m.group(2)} {m.group(1)}" + text[m.end():]


NUMBER = re.compile(r"(?<![\w'.$])(\d+)(?![\w'.])")


def off_by_one(text, argument):
    if re.search(r"\bparameter\b|\blocalparam\b", text):
        return None
    matches = list(NUMBER.finditer(text))
    if not matches:
        return None
    m = matches[min(int(argument or 0), len(matches) - 1)]
    return text[:m.start()] + str(int(m.group(1)) + 1) + text[m.end():]


def flip_bit(text, argument):
    m = re.search(r"1'b([01])", text)
    if not m:
        return None
    return text[:m.start()] + "1'b" + ("1" if m.group(1) == "0" else "0") + text[m.end():]


RESET_TERM = re.compile(r"(\w+)\s*\|\|\s*(\w+)")


def drop_reset_term(text, argument):
    for m in RESET_TERM.finditer(text):
        if any(word in m.group(0) for word in ("reset", "close")):
            keep = m.group(1) if int(argument or 0) else m.group(2)
            return text[:m.start()] + keep + text[m.end():]
    return None


# Constraint operators

def change_io_type(text, argument):
    swap = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
    m = re.search(r"IO_TYPE=(\w+)", text)
    if not m or m.group(1) not in swap:
        return None
    return text[:m.start(1)] + swap[m.group(1)] + text[m.end(1):]


def move_locate(text, argument):
    m = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(")', text)
    if not m or not argument:
        return None
    return text[:m.start(2)] + argument + text[m.end(2):]


def lower_frequency(text, argument):
    m = re.search(r"(FREQUENCY\s+PORT\s+\"[^\"]+\"\s+)([\d.]+)(\s+MHZ)", text)
    if not m:
        return None
    lowered = int(float(m.group(2)) * 0.8)
    return text[:m.start(2)] + str(lowered) + text[m.end(2):]


def remove_constraint(text, argument):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY|BANK)\b", text):
        return ""
    return None


# Flow operators

def flow_option(text, argument):
    for option in FLOW_OPTIONS:
        m = re.search(rf"\s{re.escape(option)}\s+(\"[^\"]*\"|\S+)", text)
        if m and (argument in (None, "", option)):
            return m, option
    return None, None


def drop_option(text, argument):
    m, option = flow_option(text, argument)
    if not m:
        return None
    return text[:m.start()] + text[m.end():]


def change_option(text, argument):
    m, option = flow_option(text, argument)
    if not m or FLOW_OPTIONS[option] is None:
        return None
    return text[:m.start(1)] + FLOW_OPTIONS[option] + text[m.end(1):]


OPERATORS = {
    "rtl": {"invert-condition": invert_condition, "swap-operands": swap_operands, "off-by-one": off_by_one,
            "flip-bit": flip_bit, "drop-reset-term": drop_reset_term},
    "constraints": {"change-io-type": change_io_type, "move-locate": move_locate,
                    "lower-frequency": lower_frequency, "remove-constraint": remove_constraint},
    "flow": {"drop-option": drop_option, "change-option": change_option},
}
CHECK_OF_KIND = {"rtl": "smoke", "constraints": "pin-plan", "flow": "timing"}

# The smoke scene has no mask, so faults drawn from the mask logic are given
# the mask unit testbench and the coast scene instead
SCENE_CHECKS = ("smoke", "mask")


def apply(operator, kind, text, argument):
    return OPERATORS[kind][operator](text, argument)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"faults: {TABLE} has columns {sorted(row)}, expected {FIELDS}")
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_lines(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read().split("\n")


def draw_set(root):
    files = sorted(os.path.relpath(p, root) for p in glob.glob(os.path.join(root, "rtl", "**", "*.sv"), recursive=True))
    files.append("constraints/tbd.lpf")
    files.append("flow/pnr.sh")
    return [f for f in files if os.path.exists(os.path.join(root, f))]


def free_pin_elsewhere(root, site, rng):
    """A pin of another bank that the constraints leave unused."""
    import json
    database = json.load(open(IODB))
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    banks = {pin: metadata[(p["row"], p["col"], p["pio"])] for pin, p in database["packages"]["CABGA756"].items()}
    used = set(re.findall(r'SITE\s+"([^"]+)"', open(os.path.join(root, "constraints", "tbd.lpf")).read()))
    candidates = sorted(pin for pin, bank in banks.items() if pin not in used and bank != banks[site] and bank != 8)
    return rng.choice(candidates)


def locate(root, row):
    """Line index of a row's fault in the current tree. The row's own file is
    searched first, by fingerprint and then by similarity, so that a rewritten
    line keeps its fault. Other files are searched after that, for a move."""
    kind = kind_of(row["file"])
    hint = int(row["line"]) - 1
    others = [f for f in draw_set(root) if f != row["file"] and kind_of(f) == kind]
    for group in ([row["file"]], others):
        group = [path for path in group if os.path.exists(os.path.join(root, path))]
        for path in group:
            lines = read_lines(root, path)
            exact = [i for i, text in enumerate(lines) if fingerprint(text) == row["fingerprint"]]
            if exact:
                return path, min(exact, key=lambda i: abs(i - hint))
        best = None
        for path in group:
            for i, text in enumerate(read_lines(root, path)):
                if is_comment(kind, text) or apply(row["operator"], kind, text, row["argument"]) is None:
                    continue
                ratio = difflib.SequenceMatcher(None, normalize(text), row["text"]).ratio()
                score = (ratio, -abs(i - hint))
                if ratio >= 0.6 and (best is None or score > best[0]):
                    best = (score, path, i)
        if best:
            return best[1], best[2]
    return None, None


def builds(root, path, lines, work=None):
    """The mutated RTL file must still parse and elaborate. Modules that do not
    exist yet are skipped, so a top level can be drawn from before its units land."""
    work = work or os.path.join(WORK, "draw")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    mutated = os.path.join(work, os.path.basename(path))
    with open(mutated, "w") as handle:
        handle.write("\n".join(lines))
    library = sorted(os.path.relpath(f, root) for f in glob.glob(os.path.join(root, "rtl", "common", "*.sv")))
    sources = [os.path.join(root, f) for f in library if f != path]
    sources = [s for s in sources if s.endswith("_pkg.sv")] + [mutated] + [s for s in sources if not s.endswith("_pkg.sv")]
    modules = re.findall(r"^\s*module\s+(\w+)", "\n".join(lines), re.M)
    if not modules:
        return False
    primitives = []
    for model in sorted(glob.glob(os.path.join(root, "sim", "primitives", "*.v"))):
        primitives += ["-v", model]
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-MODMISSING", "--timescale", "1ns/1ps",
               "--top-module", modules[0]] + primitives + sources
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(r["fingerprint"], r["operator"]) for r in rows}
    files = args.files or draw_set(ROOT)
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    need_setting = not any(kind_of(r["file"]) != "rtl" and r["status"] == "active" for r in rows)

    added = 0
    attempts = 0
    while added < args.count and attempts < 1000:
        attempts += 1
        pool = [f for f in files if kind_of(f) != "rtl"] if need_setting else files
        path = rng.choice(pool)
        kind = kind_of(path)
        lines = read_lines(ROOT, path)
        index = rng.randrange(len(lines))
        text = lines[index]
        if is_comment(kind, text):
            continue
        operator = rng.choice(sorted(OPERATORS[kind]))
        if (fingerprint(text), operator) in taken:
            continue
        argument = ""
        if operator == "move-locate":
            m = re.search(r'SITE\s+"([^"]+)"', text)
            if not m:
                continue
            argument = free_pin_elsewhere(ROOT, m.group(1), rng)
        elif operator in ("swap-operands", "off-by-one"):
            argument = "0"
        elif operator == "drop-reset-term":
            argument = str(rng.randrange(2))
        elif kind == "flow":
            options = [o for o in FLOW_OPTIONS if re.search(rf"\s{re.escape(o)}\s", text)]
            if operator == "change-option":
                options = [o for o in options if FLOW_OPTIONS[o] is not None]
            if not options:
                continue
            argument = rng.choice(options)
        mutated = apply(operator, kind, text, argument)
        if mutated is None or mutated == text:
            continue
        if kind == "rtl" and not builds(ROOT, path, lines[:index] + [mutated] + lines[index + 1:]):
            continue
        row = {"id": f"F{next_id:03d}", "file": path, "line": str(index + 1), "fingerprint": fingerprint(text),
               "text": normalize(text), "operator": operator, "argument": argument,
               "check": args.check or CHECK_OF_KIND[kind], "status": "active", "note": ""}
        rows.append(row)
        taken.add((row["fingerprint"], operator))
        print(f"faults: drew {row['id']} {path}:{index + 1} {operator} {argument} -> {row['check']}")
        next_id += 1
        added += 1
        need_setting = False
    write_table(rows)
    if added < args.count:
        print(f"faults: drew only {added} of {args.count}")
        return 1
    return 0


def copy_tree(target, build=None):
    """Copy the tree without its history. Passing the build folder of a clean
    run lets the check rebuild only what the fault touches, because the copy
    keeps every file's time."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(ROOT, target, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if folder == ROOT and n in (".git", "build")])
    if build and os.path.isdir(build):
        shutil.copytree(build, os.path.join(target, "build"), symlinks=True)
    else:
        os.makedirs(os.path.join(target, "build"))


def run_check(check, tree, netlist, log_path):
    """Run one check in a tree, returning its exit status."""
    env = dict(os.environ)
    if check == "lint":
        commands = [["flow/lint.sh"]]
    elif check == "unit":
        commands = [["make", "-C", "tb", "unit-until-fail"]]
    elif check == "smoke":
        commands = [["tests/run_case.sh", "smoke"]]
    elif check == "mask":
        commands = [["make", "-C", "tb/dev/host", "mask_control"], ["tests/run_case.sh", "coast"]]
    elif check == "link-eye":
        commands = [["make", "-C", "tb/dev/infra", "link_eye"]]
    elif check == "pin-plan":
        commands = [["python3", "scripts/pin_plan.py"]]
    elif check == "timing":
        if not netlist or not os.path.exists(netlist):
            raise FileNotFoundError(f"timing check needs the synthesized netlist {netlist}")
        env.update(NETLIST=os.path.abspath(netlist), OUT="build/flow/pnr/fault", SEED="1", SPEED="8")
        commands = [["flow/pnr.sh"], ["python3", "scripts/timing_report.py", "build/flow/pnr/fault", "--speed", "8"]]
    else:
        raise ValueError(f"unknown check {check}")
    with open(log_path, "w") as log:
        for command in commands:
            if not os.path.exists(os.path.join(tree, command[0])) and command[0] not in ("python3", "make"):
                log.write(f"missing {command[0]}\n")
                return None
            try:
                result = subprocess.run(command, cwd=tree, env=env, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT[check])
            except subprocess.TimeoutExpired:
                log.write("timed out\n")
                return None
            if check == "timing" and command[0] == "python3":
                return result.returncode
            if check == "timing" and result.returncode != 0:
                # Not routed, so there is no report to judge
                return NOT_ROUTED
            if result.returncode != 0:
                return result.returncode
    return 0


def caught(check, baseline, status):
    if status is None:
        return False
    if check == "timing":
        # The baseline may miss timing in CI, so a fault counts when the
        # report rejects the run or its verdict gets worse than the baseline's.
        return status == 2 or status > baseline
    return status != 0


def check(args):
    rows = read_table()
    checks = set(args.checks.split(",")) if args.checks else None
    active = [r for r in rows if r["status"] == "active" and (checks is None or r["check"] in checks)]
    if args.only:
        active = [r for r in active if r["id"] in args.only.split(",")]
    if not active:
        print("faults: FAIL, no active fault to check")
        return 1
    os.makedirs(WORK, exist_ok=True)

    # Baselines, each check must run and, except timing, pass on the clean tree
    baselines = {}
    problems = []
    needed = {r["check"] for r in active}
    if any(kind_of(r["file"]) == "rtl" for r in active):
        needed |= set(RTL_CHECKS_FIRST)
    if any(r["file"].startswith(LINK_FILES) for r in active):
        needed.add("link-eye")
    def baseline(name):
        tree = os.path.join(WORK, f"baseline-{name}")
        copy_tree(tree)
        if name in SCENE_CHECKS:
            # Start from the model and testbench builds of the working tree, if there are any
            for folder in glob.glob(os.path.join(ROOT, "build", "tb", "model")) + \
                    glob.glob(os.path.join(ROOT, "build", "tb", "top_verilator_*")):
                target = os.path.join(tree, "build", "tb", os.path.basename(folder))
                shutil.copytree(folder, target, symlinks=True)
        log_path = os.path.join(WORK, f"baseline-{name}.log")
        try:
            status = run_check(name, tree, args.netlist, log_path)
        except (FileNotFoundError, ValueError) as error:
            status = None
            open(log_path, "a").write(f"{error}\n")
        return name, status, log_path

    # Baselines run side by side, each in a tree of its own
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(baseline, sorted(needed)))
    for name, status, log_path in outcomes:
        good = status is not None and (status == 0 or (name == "timing" and status == 1))
        baselines[name] = status if good else None
        print(f"faults: baseline {name}: {'runs' if good else 'CANNOT RUN'} (status {status}, {log_path})")
        if not good:
            problems.append(f"baseline {name} does not run clean, so its faults cannot be judged")

    def one(row):
        kind = kind_of(row["file"])
        if baselines.get(row["check"]) is None:
            return row, "not checked", "baseline does not run"
        path, index = locate(ROOT, row)
        if path is None:
            return row, "lost", "line not found, mark the row removed if its logic was deleted"
        tree = os.path.join(WORK, row["id"])
        copy_tree(tree, os.path.join(WORK, f"baseline-{row['check']}", "build") if row["check"] in SCENE_CHECKS else None)
        lines = read_lines(tree, path)
        mutated = apply(row["operator"], kind, lines[index], row["argument"])
        if mutated is None or mutated == lines[index]:
            return row, "lost", f"operator no longer applies at {path}:{index + 1}"
        lines[index:index + 1] = [mutated] if mutated else []
        if kind == "rtl" and not builds(tree, path, lines, os.path.join(WORK, f"{row['id']}-build")):
            return row, "does not build", f"{path}:{index + 1}, remove the row with a note"
        with open(os.path.join(tree, path), "w") as handle:
            handle.write("\n".join(lines))
        start = time.time()
        sequence = [c for c in RTL_CHECKS_FIRST if c != row["check"]] + [row["check"]] if kind == "rtl" else [row["check"]]
        if path.startswith(LINK_FILES):
            sequence.append("link-eye")
        for name in sequence:
            log_path = os.path.join(WORK, f"{row['id']}-{name}.log")
            try:
                status = run_check(name, tree, args.netlist, log_path)
            except (FileNotFoundError, ValueError) as error:
                return row, "not checked", str(error)
            where = f"{path}:{index + 1}, {time.time() - start:.0f} s"
            if status == NOT_ROUTED:
                return row, "does not build", f"not routed ({where}), remove the row with a note"
            if status is None:
                return row, "not checked", f"{name} did not finish ({where})"
            if caught(name, baselines[name], status):
                return row, "caught", f"by {name}, {where}"
        return row, "MISSED", where

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, active))

    for row in rows:
        if row["status"] != "active":
            print(f"faults: {row['id']} {row['status']}: {row['note']}")
    missed = 0
    for row, verdict, detail in results:
        print(f"faults: {row['id']} {row['operator']:<18} {row['check']:<9} {verdict} ({detail})")
        if verdict != "caught":
            missed += 1
    for problem in problems:
        print(f"faults: {problem}")
    caught_count = len(results) - missed
    print(f"faults: {'PASS' if not missed and not problems else 'FAIL'}, {caught_count} of {len(results)} caught")
    return 0 if not missed and not problems else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="*", help="draw only from these files")
    drawing.add_argument("--check", choices=["smoke", "mask"], help="check of RTL faults, default smoke")
    checking = commands.add_parser("check", help="plant every active fault in a copy and run its check")
    checking.add_argument("--checks", help="comma-separated checks to run, default all")
    checking.add_argument("--only", help="comma-separated fault ids")
    checking.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "synth", "tbd_top.json"))
    checking.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    sys.exit(main())
