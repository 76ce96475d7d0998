#!/usr/bin/env python3
"""Congestion report on a small routed case and on broken copies of it, which must be refused."""

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "route_congestion.py")
CASE = os.path.join(ROOT, "tests", "cases", "route_congestion")
WORK = os.path.join(ROOT, "build", "tests", "route_congestion")

ROUTED = os.path.join(CASE, "routed.json")
PROGRESS = os.path.join(CASE, "router_progress.txt")

results = {"passed": 0, "failed": 0}


def check(name, expected_status, patterns, routed=ROUTED, progress=PROGRESS, extra=()):
    command = [sys.executable, SCRIPT, routed, "--spots", "3", "--radius", "1", *extra]
    if progress:
        command += ["--log", progress]
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    output = run.stdout + run.stderr
    missing = [pattern for pattern in patterns if pattern not in output]
    if run.returncode == expected_status and not missing:
        print(f"PASS {name}")
        results["passed"] += 1
    else:
        print(f"FAIL {name}: exit {run.returncode}, expected {expected_status}, missing {missing}")
        print("\n".join("  " + line for line in output.splitlines()[:20]))
        results["failed"] += 1


def edited(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as out:
        out.write(text)
    return path


def edited_design(name, change):
    with open(ROUTED) as source:
        design = json.load(source)
    change(design["modules"]["top"])
    return edited(name, json.dumps(design))


def set_routing(net, text):
    def change(top):
        top["netnames"][net]["attributes"]["ROUTING"] = text
    return change


def main():
    os.makedirs(WORK, exist_ok=True)
    with open(ROUTED) as source:
        routed_text = source.read()
    with open(PROGRESS) as source:
        progress_text = source.read()
    reset_routing = json.loads(routed_text)["modules"]["top"]["netnames"]["reset_update"]["attributes"]["ROUTING"]

    # Good case: 15 track wires, the lanes around (4,5) hottest, the reset
    # longest, and the router's rip-up burst in its second batch
    heat_map = os.path.join(WORK, "heat.png")
    tiles = os.path.join(WORK, "tiles.txt")
    check("good", 0, [
        "Track wires used         15 ",
        "Busiest tiles            (4,5) 4, (4,6) 2, (8,2) 2",
        "1. (4,5), tiles 3-5 x 4-6",
        "cells:  u_lanes 5 (1 block RAMs and multipliers)",
        "nets:  reset_update 3,",
        "reset_update                     top (10,2)                    4       31    74%",
        "Arcs requeued by rip-up  9",
        "Largest requeue          8 arcs in the batch ending at iteration 10",
        "Longest stall            2 s from iteration 5 to 15, with 9 arcs left",
    ], extra=["--map", heat_map, "--tiles", tiles])
    with open(heat_map, "rb") as picture:
        header = picture.read(24)
    with open(tiles) as listing:
        rows = listing.read().splitlines()
    if header[:8] == b"\x89PNG\r\n\x1a\n" and header[16:24] == (44).to_bytes(4, "big") + (36).to_bytes(4, "big") \
            and "4 5 4" in rows and len(rows) == 10:
        print("PASS map and tile listing")
        results["passed"] += 1
    else:
        print(f"FAIL map and tile listing: header {header!r}, {len(rows)} tiles")
        results["failed"] += 1

    # Broken netlists
    check("cut netlist", 2, ["ERROR: cannot read"], routed=edited("cut.json", routed_text[:len(routed_text) // 2]))
    check("missing netlist", 2, ["ERROR: cannot read"], routed=os.path.join(WORK, "absent.json"))
    check("field left out", 2, ["ERROR: ROUTING of reset_update has 38 fields"],
          routed=edited_design("field.json", set_routing("reset_update", reset_routing.rsplit(";", 1)[0])))
    check("pip without tile", 2, ["ERROR: unparsed pip of reset_update"],
          routed=edited_design("pip.json", set_routing("reset_update", reset_routing.replace(
              "X4/Y5/0_0_V02S0301->0_0_H00L0000", "0_0_V02S0301->0_0_H00L0000"))))
    check("pip without arrow", 2, ["ERROR: pip 'X4/Y5/0_0_V02S0301' of reset_update has no source and destination"],
          routed=edited_design("arrow.json", set_routing("reset_update", reset_routing.replace(
              "X4/Y5/0_0_V02S0301->0_0_H00L0000", "X4/Y5/0_0_V02S0301"))))
    check("word for strength", 2, ["ERROR: strength 'strong' of reset_update"],
          routed=edited_design("strength.json", set_routing("reset_update", reset_routing.replace(";1;", ";strong;", 1))))

    def unrouted(top):
        for net in top["netnames"].values():
            net["attributes"].pop("ROUTING")
    check("placed but not routed", 2, ["not a routed netlist"], routed=edited_design("unrouted.json", unrouted))

    def unplaced(top):
        for cell in top["cells"].values():
            cell["attributes"].pop("NEXTPNR_BEL")
    check("not placed", 2, ["ERROR: no placed cells"], routed=edited_design("unplaced.json", unplaced))

    # Broken router progress
    lines = progress_text.splitlines()
    stop = next(index for index, line in enumerate(lines) if "        15 |" in line)
    check("route not finished", 2, ["did not finish"], progress=edited("unfinished.txt", "\n".join(lines[:stop + 1]) + "\n"))
    check("no progress table", 2, ["no Router1 progress table"],
          progress=edited("table.txt", "\n".join(line for line in lines if "|" not in line) + "\n"))
    check("arcs left", 2, ["with 2 arcs still to route"],
          progress=edited("left.txt", "\n".join(line for line in lines if "        22 |" not in line) + "\n"))
    check("row cut short", 2, ["ERROR: unparsed line 7 of"],
          progress=edited("cut_row.txt", progress_text.replace("|       2.10       2.15|", "|       2.10")))
    check("missing progress", 2, ["ERROR: cannot read"], progress=os.path.join(WORK, "absent.txt"))

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
