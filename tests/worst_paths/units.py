#!/usr/bin/env python3
"""Units of single cells of the image, as the routed runs named them, against the worst-path listing's tables."""

import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import worst_paths  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "worst_paths", "port_cells.json")


def source_at(path, text, word):
    """Source position of the first line of PATH holding TEXT, at WORD."""
    with open(os.path.join(ROOT, path)) as handle:
        for number, line in enumerate(handle, 1):
            if text in line:
                return f"{path}:{number}.{line.index(word) + 1}"
    raise SystemExit(f"units: no line of {path} holds '{text}'")


def netlist_of(case):
    """One-cell module, each pin on a net of its own."""
    src = source_at(*case["src_at"]) if "src_at" in case else case["src"]
    pins = dict(case["pins"], CLK=f"$glbnet${case['clock']}")
    netnames = {net: {"bits": [bit]} for bit, net in enumerate(pins.values(), 2)}
    cell = {"type": "TRELLIS_FF", "attributes": {"src": src},
            "connections": {pin: netnames[net]["bits"] for pin, net in pins.items()}}
    return {"cells": {case["cell"]: cell}, "netnames": netnames}


def main():
    with open(CASES) as handle:
        cases = json.load(handle)
    if not cases:
        raise SystemExit(f"units: no case in {CASES}")
    failed = 0
    for name, case in cases.items():
        module = netlist_of(case)
        cell = module["cells"][case["cell"]]
        try:
            unit = worst_paths.unit_of(case["cell"], cell, case["clock"], "tbd_top", module,
                                       worst_paths.connectivity(module))
            message = f"unit {unit}"
        except worst_paths.UnitError as error:
            unit, message = None, f"error: {error}"
        if "unit" in case:
            good = unit == case["unit"]
        else:
            good = unit is None and case["error"] in message
        print(f"PASS {name}" if good else f"FAIL {name}: {message}, expected {case.get('unit') or case['error']}")
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
