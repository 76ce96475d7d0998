#!/usr/bin/env python3
"""Clock table of one or more nextpnr runs against the image's clock targets."""

import argparse
import json
import os
import re
import sys

# Clock targets in MHz, matched against nextpnr's clock net names
TARGETS = [
    ("clk25", r"clk25", 25.0),
    ("link_clk", r"link_clk", 240.0),
    ("link ECLK", r"eclk", 240.0),
    ("link SCLK", r"link_sclk|sclk", 120.0),
    ("update", r"clk_update", 110.0),
    ("SDRAM", r"clk_sdram\w*", 100.0),
    ("RGMII TX", r"clk_tx\w*", 125.0),
    ("RGMII RX A", r"clk_rx_a|eth_a_rxc", 125.0),
    ("RGMII RX B", r"clk_rx_b|eth_b_rxc", 125.0),
    ("control", r"clk_control", 50.0),
    # The boot timeout runs from the internal oscillator, whose rate the
    # specification leaves to the design, so it is held to its own constraint.
    ("oscillator", r"\w*osc\w*", None),
]

# Clocks whose registers must show up in the fmax table
REGISTER_CLOCKS = ["link SCLK", "update", "SDRAM", "RGMII TX", "RGMII RX A", "RGMII RX B", "control"]

# Clocks that only need their constraint, because no register runs on them
CONSTRAINT_CLOCKS = ["clk25", "link_clk", "link ECLK"]

# Options that would hide a failure or loosen a constraint
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
             "--freq", "--sdc", "--no-tmdriv", "--out-of-context"]

# nextpnr rounds periods to picoseconds, so 110 MHz is reported as 110.01
TOLERANCE = 0.001


class ReportError(Exception):
    pass


def clean_name(name):
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.sub(r"\$eclk\d+_\d+$", "", name)
    return name


def target_of(name):
    short = clean_name(name).split(".")[-1]
    hits = [target for target in TARGETS if re.fullmatch(target[1], short)]
    if len(hits) != 1:
        raise ReportError(f"clock '{name}' matches {len(hits)} targets")
    return hits[0]


SDF_KEYWORDS = {"DELAYFILE", "SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "DIVIDER", "TIMESCALE", "CELL",
                "CELLTYPE", "INSTANCE", "DELAY", "ABSOLUTE", "TIMINGCHECK", "INTERCONNECT", "IOPATH", "SETUPHOLD"}
SDF_PIN = r"(?:\((?:posedge|negedge) (\S+?)\)|(\S+))"
SDF_VALUE = r"\(([^()]*)\)"
SDF_INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) {SDF_VALUE} {SDF_VALUE}\)")
SDF_IOPATH = re.compile(rf"\(IOPATH {SDF_PIN} (\S+) {SDF_VALUE} {SDF_VALUE}\)")
SDF_SETUPHOLD = re.compile(rf"\(SETUPHOLD {SDF_PIN} \((posedge|negedge) (\S+?)\) {SDF_VALUE} {SDF_VALUE}\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """Instance and pin of an SDF port path, whose divider is '/' unless escaped."""
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "/" and (index == 0 or path[index - 1] != "\\"):
            return unescape(path[:index]), unescape(path[index + 1:])
    raise ReportError(f"SDF port path without a pin: {path}")


def triple(text, scale):
    values = [float(v) for v in text.split(":") if v != ""]
    if not values:
        raise ReportError(f"SDF value without a figure: ({text})")
    return min(values) * scale, max(values) * scale


def read_sdf(path):
    """Delays of the routed design as nextpnr writes them with --sdf, in ns. Wires
    and arcs carry their earliest and latest figure, checks their set-up and hold."""
    scale = None
    instance = None
    wires, arcs, checks = {}, {}, []
    depth = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        bare = re.sub(r"\\.", "", text)
        depth += bare.count("(") - bare.count(")")
        if depth < 0:
            raise ReportError(f"{path}:{number}: unbalanced parenthesis")
        if not text or set(text) == {")"}:
            continue
        m = re.match(r"\((\w+)", text)
        if not m or m.group(1) not in SDF_KEYWORDS:
            raise ReportError(f"{path}:{number}: unparsed SDF line: {text}")
        keyword = m.group(1)
        if keyword == "TIMESCALE":
            units = {"1ps": 0.001, "1ns": 1.0, "10ps": 0.01, "100ps": 0.1}
            value = re.fullmatch(r"\(TIMESCALE (\S+)\)", text)
            if not value or value.group(1) not in units:
                raise ReportError(f"{path}:{number}: unknown time scale: {text}")
            scale = units[value.group(1)]
        elif keyword == "INSTANCE":
            value = re.fullmatch(r"\(INSTANCE ?(.*)\)", text)
            instance = unescape(value.group(1)) if value else None
        elif keyword in ("INTERCONNECT", "IOPATH", "SETUPHOLD"):
            if scale is None:
                raise ReportError(f"{path}: delays before the time scale")
            pattern = {"INTERCONNECT": SDF_INTERCONNECT, "IOPATH": SDF_IOPATH, "SETUPHOLD": SDF_SETUPHOLD}[keyword]
            value = pattern.fullmatch(text)
            if not value:
                raise ReportError(f"{path}:{number}: unparsed SDF line: {text}")
            if keyword == "INTERCONNECT":
                source, sink = split_pin(value.group(1)), split_pin(value.group(2))
                rise, fall = triple(value.group(3), scale), triple(value.group(4), scale)
                wires[sink] = (source, min(rise[0], fall[0]), max(rise[1], fall[1]))
            elif keyword == "IOPATH":
                start = unescape(value.group(1) or value.group(2))
                rise, fall = triple(value.group(4), scale), triple(value.group(5), scale)
                arcs.setdefault(instance, []).append((start, unescape(value.group(3)), min(rise[0], fall[0]),
                                                      max(rise[1], fall[1])))
            else:
                data = unescape(value.group(1) or value.group(2))
                setup, hold = triple(value.group(5), scale)[1], triple(value.group(6), scale)[1]
                checks.append((instance, data, unescape(value.group(4)), setup, hold))
    if scale is None:
        raise ReportError(f"{path}: no time scale")
    if depth != 0:
        raise ReportError(f"{path}: ends inside {depth} open groups, so it was cut short")
    return wires, arcs, checks


def routed_module(routed_path):
    return next(iter(json.load(open(routed_path))["modules"].values()))


def clock_nets(module, pins):
    """Net name on each clock pin, from the routed netlist. A pin left open,
    such as the unused port clock of a block RAM, gets None."""
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                if bit not in names or name.startswith("$glbnet$"):
                    names[bit] = name
    nets = {}
    for cell, pin in pins:
        if cell not in module["cells"]:
            raise ReportError(f"routed netlist has no cell {cell}, which the SDF times")
        bits = module["cells"][cell]["connections"].get(pin)
        nets[(cell, pin)] = names.get(bits[0], str(bits[0])) if bits and isinstance(bits[0], int) else None
    return nets


def hold_slack(sdf_path, routed_path):
    """Worst hold slack of every clock, from the routed delays and the cell
    timing that nextpnr writes to SDF. nextpnr gives the global clock network
    no delay, so, as in its own hold check, the figures carry no clock skew."""
    wires, arcs, checks = read_sdf(sdf_path)
    clock_pins = {(cell, clock) for cell, _, clock, _, _ in checks}
    clock_pins |= {(cell, start) for cell, cell_arcs in arcs.items() for start, _, _, _ in cell_arcs
                   if (cell, start) in clock_pins or start in ("CLK", "CLKA", "CLKB", "WCK")}
    nets = clock_nets(routed_module(routed_path), clock_pins)

    # Arcs into each output pin, launches from a clock and paths through logic
    launch, through = {}, {}
    for cell, cell_arcs in arcs.items():
        for start, end, delay, _ in cell_arcs:
            if (cell, start) in clock_pins:
                launch.setdefault((cell, end), []).append((start, delay))
            else:
                through.setdefault((cell, end), []).append((start, delay))

    def clock_edge(cell, pin, latest):
        wire = wires.get((cell, pin))
        return 0.0 if wire is None else wire[2 if latest else 1]

    # Earliest arrival of each clock at each output pin, walked without recursion
    arrival = {}

    def sources(node):
        for start, _ in through.get(node, []):
            wire = wires.get((node[0], start))
            if wire is not None:
                yield wire[0]

    def settle(node):
        times = {}
        for start, delay in launch.get(node, []):
            clock = nets[(node[0], start)]
            if clock is None:
                continue
            value = clock_edge(node[0], start, False) + delay
            times[clock] = min(times.get(clock, value), value)
        for start, delay in through.get(node, []):
            wire = wires.get((node[0], start))
            if wire is None:
                continue
            for clock, value in arrival[wire[0]].items():
                value += wire[1] + delay
                times[clock] = min(times.get(clock, value), value)
        arrival[node] = times

    def earliest(pin):
        if pin in arrival:
            return arrival[pin]
        path, frames = {pin}, [(pin, sources(pin))]
        while frames:
            node, pending = frames[-1]
            for source in pending:
                if source in arrival:
                    continue
                if source in path:
                    raise ReportError(f"combinational loop through {source[0]}/{source[1]}")
                path.add(source)
                frames.append((source, sources(source)))
                break
            else:
                settle(node)
                path.discard(node)
                frames.pop()
        return arrival[pin]

    worst = {}
    for cell, data, clock_pin, _, hold in checks:
        wire = wires.get((cell, data))
        if wire is None:
            continue
        clock = nets[(cell, clock_pin)]
        if clock is None:
            continue
        launched = earliest(wire[0]).get(clock)
        if launched is None:
            continue
        slack = launched + wire[1] - (clock_edge(cell, clock_pin, True) + hold)
        if clock not in worst or slack < worst[clock][0]:
            worst[clock] = (slack, f"{cell}/{data}")
    return worst


def seed_of(command):
    return command[command.index("--seed") + 1] if "--seed" in command else "?"


def parse_run(directory, speed):
    log_path = os.path.join(directory, "nextpnr.log")
    report_path = os.path.join(directory, "report.json")
    command_path = os.path.join(directory, "command.txt")
    sdf_path = os.path.join(directory, "routed.sdf")
    routed_path = os.path.join(directory, "routed.json")
    for path in (log_path, report_path, command_path, sdf_path, routed_path):
        if not os.path.isfile(path):
            raise ReportError(f"missing {path}")

    # Run settings
    command = open(command_path).read().split()
    for option in FORBIDDEN:
        if option in command:
            raise ReportError(f"run used {option}")
    for option, value in (("--85k", None), ("--package", "CABGA756"), ("--placer", "static"),
                          ("--speed", str(speed)), ("--lpf", "constraints/tbd.lpf")):
        if option not in command:
            raise ReportError(f"run lacks {option}")
        if value is not None and command[command.index(option) + 1] != value:
            raise ReportError(f"run has {option} {command[command.index(option) + 1]}, expected {value}")
    seed = seed_of(command)

    lines = open(log_path).read().splitlines()
    if not any(line.startswith("Info: Routing complete") for line in lines):
        raise ReportError(f"{log_path}: no 'Routing complete' line")
    final = max(i for i, line in enumerate(lines) if line.startswith("Info: Routing complete"))

    # Constraints given and derived
    constraints = {}
    for line in lines:
        if "constraining clock net" in line or "Derived frequency constraint" in line:
            m = (re.fullmatch(r"Info: constraining clock net '(\S+)' to ([\d.]+) MHz", line) or
                 re.fullmatch(r"Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line))
            if not m:
                raise ReportError(f"unparsed line: {line}")
            if "constraining clock net" in line:
                constraints[m.group(1)] = float(m.group(2))
            else:
                constraints[m.group(2)] = float(m.group(1))

    # Final analysis after routing
    fmax_lines, crossings, hold, other_errors = {}, [], [], []
    in_hold = False
    for line in lines[final:]:
        if "Max frequency for clock" in line:
            m = re.fullmatch(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'(\S+)': ([\d.]+) MHz "
                             r"\((PASS|FAIL) at ([\d.]+) MHz\)", line)
            if not m:
                raise ReportError(f"unparsed line: {line}")
            fmax_lines[m.group(1)] = (float(m.group(2)), float(m.group(4)))
        elif line.startswith("Info: Max frequency for") or line.startswith("ERROR: Max frequency for"):
            m = re.fullmatch(r"(?:Info|ERROR): Max frequency for\s+(.+?)\s+->\s+(.+?): ([\d.]+) MHz "
                             r"\((PASS|FAIL) at ([\d.]+) MHz\)", line)
            if not m:
                raise ReportError(f"unparsed line: {line}")
            crossings.append(("related", m.group(1), m.group(2), float(m.group(3)), m.group(4)))
        elif line.startswith("Info: Max delay"):
            m = re.fullmatch(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*: ([\d.]+) ns", line)
            if not m:
                raise ReportError(f"unparsed line: {line}")
            crossings.append(("delay", m.group(1).strip(), m.group(2).strip(), float(m.group(3)), None))
        elif re.match(r"Info: \d+ Hold/min time violations", line):
            in_hold = True
        elif line.startswith("ERROR: Hold/min time violation"):
            hold.append(None)
        elif in_hold and hold and re.match(r"Info:\s+\S+\s+-?[\d.]+\s+-?[\d.]+ (Source|Net) ", line):
            # The running total after the last segment of a hold path is its slack
            hold[-1] = float(line.split()[3])
        elif line.startswith("ERROR:"):
            other_errors.append(line)
    if other_errors:
        raise ReportError(f"nextpnr errors besides timing: {other_errors[0]}")
    if any(value is None for value in hold):
        raise ReportError("a hold violation was listed without a path")

    report = json.load(open(report_path))
    if "fmax" not in report or not report["fmax"]:
        raise ReportError(f"{report_path}: no fmax section")
    fmax = {}
    for name, entry in report["fmax"].items():
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"{report_path}: fmax entry {name} lacks achieved or constraint")
        if name not in fmax_lines:
            raise ReportError(f"clock {name} is in the report but not in the final log table")
        fmax[name] = (entry["achieved"], entry["constraint"])
    for name in fmax_lines:
        if name not in fmax:
            raise ReportError(f"clock {name} is in the final log table but not in the report")

    # nextpnr lists a hold path only when it fails, so the figures come from
    # the SDF, and they must agree with any path that nextpnr does list
    hold_slacks = hold_slack(sdf_path, routed_path)
    if hold and hold_slacks and min(hold) < min(value for value, _ in hold_slacks.values()) - 0.005:
        raise ReportError(f"nextpnr lists a hold slack of {min(hold):.3f} ns, below every figure from the SDF")
    if hold and not hold_slacks:
        raise ReportError("nextpnr lists hold violations, but the SDF gives no hold figure")

    return {"seed": seed, "fmax": fmax, "constraints": constraints, "crossings": crossings,
            "hold": [value for value in hold if value is not None], "hold_count": len(hold),
            "hold_slack": hold_slacks}


def judge(run):
    rows, failures = [], []
    seen = {}
    for name, (achieved, constraint) in sorted(run["fmax"].items()):
        label, _, target = target_of(name)
        target = constraint if target is None else target
        seen.setdefault(label, []).append(name)
        result = "PASS"
        if constraint < target * (1 - TOLERANCE):
            result = "LOW CONSTRAINT"
        elif achieved < target * (1 - TOLERANCE) or achieved < constraint:
            result = "FAIL"
        if result != "PASS":
            failures.append(f"{label} ({clean_name(name)}): {result}, {achieved:.2f} MHz against {target:g} MHz")
        rows.append((label, clean_name(name), target, constraint, achieved, result))

    for label in REGISTER_CLOCKS:
        if label not in seen:
            raise ReportError(f"no fmax entry for the {label} clock")
    constrained = {target_of(name)[0]: (name, value) for name, value in run["constraints"].items()}
    for label in CONSTRAINT_CLOCKS:
        target = next(t[2] for t in TARGETS if t[0] == label)
        if label not in constrained:
            raise ReportError(f"no constraint on the {label} clock")
        name, value = constrained[label]
        low = value < target * (1 - TOLERANCE)
        if low:
            failures.append(f"{label}: constrained to {value:g} MHz, target {target:g} MHz")
        rows.append((label, clean_name(name), target, value, None, "LOW CONSTRAINT" if low else "PASS"))

    # Every crossing path must settle within the shorter period of its two clocks
    bounds = []
    for kind, launch, capture, value, verdict in run["crossings"]:
        if kind == "related":
            if verdict != "PASS":
                failures.append(f"related clocks {launch} -> {capture}: {value:.2f} MHz, {verdict}")
            continue
        if "<async>" in (launch, capture):
            continue
        periods = []
        for clock in (launch, capture):
            name = clock.split()[-1]
            target = target_of(name)[2]
            if target is None:
                target = run["fmax"].get(name, (0.0, run["constraints"].get(clean_name(name), 0.0)))[1]
            if not target:
                raise ReportError(f"no frequency known for clock {name}")
            periods.append(1000.0 / target)
        bound = min(periods)
        ok = value <= bound
        bounds.append((clean_name(launch.split()[-1]), clean_name(capture.split()[-1]), value, bound, ok))
        if not ok:
            failures.append(f"crossing {launch} -> {capture}: {value:.2f} ns over its {bound:.2f} ns bound")

    for value in run["hold"]:
        failures.append(f"hold slack {value:.2f} ns listed by nextpnr")
    holds = []
    for name, (slack, endpoint) in sorted(run["hold_slack"].items()):
        label = target_of(name)[0]
        holds.append((label, clean_name(name), slack, endpoint))
        if slack < 0:
            failures.append(f"{label} ({clean_name(name)}): hold slack {slack:.3f} ns at {endpoint}")
    for label in REGISTER_CLOCKS:
        if not any(row[0] == label for row in holds):
            raise ReportError(f"no hold figure for the {label} clock")
    return rows, bounds, holds, failures


def render(directory, run, rows, bounds, holds, failures):
    out = [f"Run {directory} (seed {run['seed']})", ""]
    out.append(f"{'Clock':<12} {'Net':<28} {'Target':>8} {'Constraint':>11} {'Achieved':>9}  Result")
    for label, net, target, constraint, achieved, result in rows:
        achieved_text = f"{achieved:9.2f}" if achieved is not None else f"{'-':>9}"
        out.append(f"{label:<12} {net:<28} {target:8.2f} {constraint:11.2f} {achieved_text}  {result}")
    out.append("")
    out.append(f"{'Clock':<12} {'Net':<28} {'Hold slack':>10}  Result  Endpoint")
    for label, net, slack, endpoint in holds:
        out.append(f"{label:<12} {net:<28} {slack:10.3f}  {'PASS' if slack >= 0 else 'FAIL':<6}  {endpoint}")
    if run["hold_count"]:
        out.append(f"nextpnr lists {run['hold_count']} hold violations, worst slack {min(run['hold']):.2f} ns")
    out.append("")
    out.append(f"{'Crossing from':<28} {'To':<28} {'Max delay':>9} {'Bound':>7}")
    for launch, capture, value, bound, ok in bounds:
        out.append(f"{launch:<28} {capture:<28} {value:9.2f} {bound:7.2f}  {'PASS' if ok else 'FAIL'}")
    out.append("")
    out.append("Timing: PASS" if not failures else "Timing: FAIL\n  " + "\n  ".join(failures))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="nextpnr output folders, the committed seed first")
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--release", action="store_true",
                        help="pass when the first run and at least one other run meet every target")
    parser.add_argument("--output", help="also write the table to this file")
    args = parser.parse_args()

    texts, passed, tables = [], [], []
    try:
        for directory in args.runs:
            # A release seed that pnr.sh stopped or that failed has no routed
            # marker, and it counts as a failed seed
            if args.release and not os.path.isfile(os.path.join(directory, "routed")):
                seed = seed_of(open(os.path.join(directory, "command.txt")).read().split())
                texts.append(f"Run {directory} (seed {seed})\n\nTiming: FAIL\n  not routed")
                passed.append(False)
                tables.append((seed, None))
                continue
            run = parse_run(directory, args.speed)
            rows, bounds, holds, failures = judge(run)
            texts.append(render(directory, run, rows, bounds, holds, failures))
            passed.append(not failures)
            tables.append((run["seed"], {(row[0], row[1]): row for row in rows}))
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"timing report: ERROR, {error}")
        return 2

    summary = "  ".join(f"{os.path.basename(d.rstrip('/'))}: {'PASS' if ok else 'FAIL'}"
                        for d, ok in zip(args.runs, passed))
    text = "\n\n".join(texts) + f"\n\nRuns: {summary}\n"
    if len(tables) > 1:
        # Achieved frequency of every clock, one column per run
        keys = sorted({key for _, table in tables if table for key in table})
        lines = ["", f"{'Clock':<12} {'Net':<28} {'Target':>8} " + " ".join(f"{'seed ' + seed:>14}" for seed, _ in tables)]
        for key in keys:
            target = next(table[key][2] for _, table in tables if table and key in table)
            cells = []
            for _, table in tables:
                row = table.get(key) if table is not None else None
                if table is None:
                    cells.append(f"{'not routed':>14}")
                elif row is None:
                    cells.append(f"{'missing':>14}")
                else:
                    value = row[4] if row[4] is not None else row[3]
                    cells.append(f"{value:9.2f} {'ok' if row[5] == 'PASS' else 'FAIL':>4}")
            lines.append(f"{key[0]:<12} {key[1]:<28} {target:8.2f} " + " ".join(cells))
        text += "\n".join(lines) + "\n"
    if args.release:
        verdict = passed[0] and len(passed) >= 4 and any(passed[1:])
        text += f"Release: {'PASS' if verdict else 'FAIL'} (the first run and one of the others must pass)\n"
    else:
        verdict = all(passed)
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
