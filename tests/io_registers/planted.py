#!/usr/bin/env python3
"""Edited copies of the packed image on which the I/O-cell register check must fail."""

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "io_registers.py")
WORK = os.path.join(ROOT, "build", "ci", "io_registers")


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    return data, next(iter(data["modules"].values()))


def pad_of(module, port):
    name, _, index = port.partition("[")
    bit = module["ports"][name]["bits"][int(index.rstrip("]")) if index else 0]
    return next(cell for cell in module["cells"].values()
                if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit])


def logic_using(module, port, net):
    return next(name for name, cell in module["cells"].items()
                if cell["type"] in ("IOLOGIC", "SIOLOGIC") and cell["connections"].get(port) == net)


def new_net(module, name):
    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values()
            for bit in bits if isinstance(bit, int)]
    net = max(used) + 1
    module["netnames"][name] = {"hide_name": 0, "bits": [net], "attributes": {}}
    return net


def fabric_flop(clock, data, q):
    return {"hide_name": 0, "type": "TRELLIS_FF", "parameters": {}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": clock, "DI": data, "Q": q}}


# Edits, each moving one register out of its I/O cell or taking a port away

def move_output(module, port):
    pad = pad_of(module, port)
    logic_name = logic_using(module, "IOLDO", pad["connections"]["IOLDO"])
    logic = module["cells"].pop(logic_name)
    q = [new_net(module, "planted_output")]
    module["cells"]["planted_output_flop"] = fabric_flop(logic["connections"]["CLK"],
                                                         logic["connections"]["TXDATA0"], q)
    pad["connections"]["IOLDO"] = []
    pad["connections"]["I"] = q
    pad["parameters"]["DATAMUX_ODDR"] = "PADDO"


def move_input(module, port):
    pad = pad_of(module, port)
    logic_name = logic_using(module, "PADDI", pad["connections"]["O"])
    logic = module["cells"].pop(logic_name)
    module["cells"]["planted_input_flop"] = fabric_flop(logic["connections"]["CLK"], pad["connections"]["O"],
                                                        logic["connections"]["RXDATA0"])


def drop_port(module, port):
    name, _, _ = port.partition("[")
    module["ports"][name]["bits"] = module["ports"][name]["bits"][:-1]


# Name, edit, port it touches, exit status and the row the check must print
CASES = [
    ("clean", None, None, 0, None),
    ("output-in-fabric", move_output, "eth_a_tx_ctl", 1,
     ["eth_a_tx_ctl", "output", "FABRIC", "fabric,", "from", "planted_output_flop"]),
    ("input-in-fabric", move_input, "eth_b_rxd[2]", 1,
     ["eth_b_rxd[2]", "input", "FABRIC", "fabric,", "captured", "by", "planted_input_flop"]),
    ("port-missing", drop_port, "eth_a_txd[3]", 1, ["eth_a_txd[3]", "-", "MISSING"]),
    ("truncated", "truncate", None, 2, ["io", "registers:", "ERROR,"]),
]


def main():
    packed = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "packed", "tbd_top.json")
    if not os.path.isfile(packed):
        print(f"planted: FAIL, no packed netlist {packed}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0
    for name, edit, port, status, row in CASES:
        copy = os.path.join(WORK, f"{name}.json")
        if edit == "truncate":
            text = open(packed).read()
            with open(copy, "w") as handle:
                handle.write(text[:len(text) // 2])
        else:
            data, module = load(packed)
            if edit:
                edit(module, port)
            with open(copy, "w") as handle:
                json.dump(data, handle)
        result = subprocess.run([sys.executable, CHECK, copy, "--group", "rgmii"], capture_output=True, text=True)
        found = row is None or any(line.split()[:len(row)] == row for line in result.stdout.splitlines())
        ok = result.returncode == status and found
        passed += ok
        failed += not ok
        print(f"planted: {name:<18} {'PASS' if ok else 'FAIL'} (exit {result.returncode}, expected {status}"
              f"{'' if found else ', expected row missing'})")
        if not ok:
            for line in result.stdout.splitlines()[-5:]:
                print(f"planted:   | {line}")
        os.remove(copy)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
