#!/usr/bin/env python3
"""Span of each top-level unit in a routed nextpnr JSON, the tiles that hold its middle 80% of cells."""

import argparse
import json
import math
import re
import sys

UNITS = [
    ("Link receiver", ["u_link", "u_sweep_fifo"]),
    ("Binner", ["u_binner", "u_sweep_slice", "u_x_slice"]),
    ("Normalizer", ["u_normalizer"]),
    ("Lane array", ["u_lanes"]),
    ("Extractor and packet tee", ["u_extractor", "u_tee"]),
    ("Payload FIFOs", ["u_payload_fifo_a", "u_payload_fifo_b"]),
    ("Row sequencer", ["u_sequencer"]),
    ("SDRAM A", ["u_sdram_a", "u_crossing_a", "u_slices_a"]),
    ("SDRAM B", ["u_sdram_b", "u_crossing_b", "u_slices_b"]),
    ("Ethernet A", ["u_eth_a"]),
    ("Ethernet B", ["u_eth_b"]),
    ("Register bus and boot control", ["u_registers", "u_boot"]),
]

# Logic, flip-flops, LUT RAM, block RAM and multipliers, never the I/O cells
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# Share of cells left out at each end of a span
TAIL = 0.10


def fail(message):
    sys.exit(f"unit_spans: {message}")


def span(values):
    values = sorted(values)
    low = values[math.floor(TAIL * len(values))]
    high = values[math.ceil((1 - TAIL) * len(values)) - 1]
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("--instances", action="store_true", help="one row per instance as well")
    args = parser.parse_args()

    try:
        with open(args.routed) as source:
            design = json.load(source)
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {args.routed}: {error}")
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        fail(f"no top module in {args.routed}")

    # Placed fabric cells by instance
    location = re.compile(r"X(\d+)/Y(\d+)/")
    sites = {}
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") not in FABRIC:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail(f"{name} is not placed, so {args.routed} is not a placed netlist")
        match = location.match(bel)
        if not match:
            fail(f"unparsed bel {bel} of {name}")
        instance = name.split(".")[0]
        sites.setdefault(instance, []).append((int(match.group(1)), int(match.group(2))))
    if not sites:
        fail(f"no placed fabric cells in {args.routed}")

    rows = []
    for unit, instances in UNITS:
        missing = [instance for instance in instances if instance not in sites]
        if missing:
            fail(f"{unit}: no cells of {', '.join(missing)}")
        groups = [(unit, instances)]
        if args.instances and len(instances) > 1:
            groups += [(f"  {instance}", [instance]) for instance in instances]
        for label, members in groups:
            cells = [site for instance in members for site in sites[instance]]
            x_low, x_high = span([x for x, _ in cells])
            y_low, y_high = span([y for _, y in cells])
            rows.append((label, len(cells), f"{x_low} to {x_high}", f"{y_low} to {y_high}"))

    width = max(len(row[0]) for row in rows)
    print(f"{'Unit':<{width}}  {'Cells':>6}  {'X':<10}  Y")
    for label, count, x_span, y_span in rows:
        print(f"{label:<{width}}  {count:>6}  {x_span:<10}  {y_span}")


if __name__ == "__main__":
    main()
