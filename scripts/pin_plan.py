#!/usr/bin/env python3
"""Check the pinout in constraints/tbd.lpf and write the pin tables of doc/pin_plan.rst."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

DEVICE_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
BEGIN_MARK = ".. begin generated tables (scripts/pin_plan.py)"
END_MARK = ".. end generated tables"

# Supply each standard needs on its bank
STANDARD_VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
    "LVDS": "2.5",
}
DRIVES = {"4", "8", "12", "16"}

# Board rules, first match wins: port pattern, bank, standard, pin function, contents
RULES = [
    (r"clk25", 1, "LVCMOS33", r"URC_GPLL1T_IN", "25 MHz oscillator"),
    (r"link_clk", 7, "LVDS", r"PCLKT7_0", "link clock"),
    (r"link_data\[\d+\]", 7, "LVDS", None, "link data"),
    (r"acp|arp", 7, "LVCMOS25", None, "ACP and ARP"),
    (r"eth_a_rxc", 2, "LVCMOS25", r"PCLKT2_\d", "PHY A"),
    (r"eth_a_\w+(\[\d+\])?", 2, "LVCMOS25", None, "PHY A"),
    (r"eth_b_rxc", 3, "LVCMOS25", r"PCLKT3_\d", "PHY B"),
    (r"eth_b_\w+(\[\d+\])?", 3, "LVCMOS25", None, "PHY B"),
    (r"sdram_a_clk", 1, "LVCMOS33", None, "SDRAM A clock"),
    (r"sdram_a_\w+(\[\d+\])?", 0, "LVCMOS33", None, "SDRAM A data, masks, address and command"),
    (r"sdram_b_(dq|dqm)\[\d+\]", 1, "LVCMOS33", None, "SDRAM B data and masks"),
    (r"sdram_b_\w+(\[\d+\])?", 4, "LVCMOS33", None, "SDRAM B clock, address and command"),
    (r"flash_cs_n", 8, "LVCMOS33", r"(^|/)SN/CSN$", "boot flash"),
    (r"flash_dq\[(\d+)\]", 8, "LVCMOS33", r"/IO{0}$", "boot flash"),
    (r"programn_out", 1, "LVCMOS33", None, "PROGRAMN drive"),
]

# Every clock input needs its own constraint at exactly this frequency (MHz)
CLOCK_PORTS = {"clk25": 25.0, "link_clk": 240.0, "eth_a_rxc": 125.0, "eth_b_rxc": 125.0}

# Ports that must be open drain
OPEN_DRAIN = {"programn_out"}


class PlanError(Exception):
    pass


def read_ports(path):
    """Port bits of the top level, from its ANSI header."""
    text = open(path).read()
    header = re.search(r"module\s+tbd_top\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise PlanError(f"{path}: no module tbd_top header")
    body = header.group(1)
    params = re.match(r"\s*#\s*\((.*?)\)\s*\(", body, re.S)
    if params:
        body = body[params.end():]
    else:
        body = re.sub(r"^\s*\(", "", body, count=1)

    ports = {}
    for number, raw in enumerate(body.splitlines(), 1):
        line = re.sub(r"//.*", "", raw).strip().rstrip(",")
        if not line:
            continue
        m = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*"
                         r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)", line)
        if not m:
            raise PlanError(f"{path}: unparsed port line: {raw.strip()}")
        direction = m.group(1)
        for name in re.split(r"\s*,\s*", m.group(5)):
            if m.group(2):
                high, low = int(m.group(3)), int(m.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise PlanError(f"{path}: no ports found")
    return ports


def read_lpf(path):
    banks, locates, iobufs, frequencies = {}, {}, {}, {}
    problems = []
    text = open(path).read()
    statements = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            problems.append(f"line {number}: statement does not end with ';': {raw.strip()}")
            continue
        statements.append((number, line[:-1].strip()))

    for number, line in statements:
        m = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s+V", line)
        if m:
            bank = int(m.group(1))
            if bank in banks:
                problems.append(f"line {number}: bank {bank} is given VCCIO twice")
            banks[bank] = m.group(2)
            continue
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if m:
            if m.group(1) in locates:
                problems.append(f"line {number}: {m.group(1)} is located twice")
            locates[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)', line)
        if m:
            if m.group(1) in iobufs:
                problems.append(f"line {number}: {m.group(1)} has two IOBUF statements")
            attributes = dict(item.split("=") for item in m.group(2).split())
            iobufs[m.group(1)] = attributes
            continue
        m = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ', line)
        if m:
            if m.group(1) in frequencies:
                problems.append(f"line {number}: {m.group(1)} has two FREQUENCY statements")
            frequencies[m.group(1)] = float(m.group(2))
            continue
        problems.append(f"line {number}: unparsed statement: {line}")
    return banks, locates, iobufs, frequencies, problems


def read_device(path):
    if not os.path.exists(path):
        raise PlanError(f"device database not found: {path}")
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    max_row = max(m["row"] for m in database["pio_metadata"])
    max_col = max(m["col"] for m in database["pio_metadata"])
    pins = {}
    for pin, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        info = metadata[key]
        if place["col"] == 0:
            name = f"PL{place['row']}{place['pio']}"
            side = "left"
        elif place["col"] == max_col:
            name = f"PR{place['row']}{place['pio']}"
            side = "right"
        elif place["row"] == 0:
            name = f"PT{place['col']}{place['pio']}"
            side = "top"
        else:
            name = f"PB{place['col']}{place['pio']}"
            side = "bottom"
        pins[pin] = {"bank": info["bank"], "pio": name, "letter": place["pio"], "side": side,
                     "function": info.get("function", ""), "key": key}
    return pins


def complement_of(pins, pin):
    row, col, letter = pins[pin]["key"]
    partner = {"A": "B", "C": "D"}.get(letter)
    for other, info in pins.items():
        if info["key"] == (row, col, partner):
            return other
    return None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check(ports, lpf, pins):
    banks, locates, iobufs, frequencies, problems = lpf
    errors = list(problems)
    rule_of = {}

    # Statements naming no port
    for name in sorted(set(locates) | set(iobufs) | set(frequencies), key=natural_key):
        if name not in ports:
            errors.append(f"{name}: constrained but not a port of tbd_top")

    # Bank supplies
    for bank, vccio in banks.items():
        if vccio not in STANDARD_VCCIO.values():
            errors.append(f"bank {bank}: VCCIO {vccio} V is not a supported supply")

    # Each port
    site_owner = {}
    for port in sorted(ports, key=natural_key):
        site = locates.get(port)
        attributes = iobufs.get(port)
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if attributes is None or "IO_TYPE" not in attributes:
            errors.append(f"{port}: no IOBUF IO_TYPE")
            continue
        if site not in pins:
            errors.append(f"{port}: site {site} is not a pin of {PACKAGE}")
            continue
        info = pins[site]
        standard = attributes["IO_TYPE"]

        claimed = [site]
        if standard == "LVDS":
            if info["side"] not in ("left", "right"):
                errors.append(f"{port}: LVDS on {site}, which is not in a left or right bank")
            allowed = ("A",) if ports[port] != "input" else ("A", "C")
            if info["letter"] not in allowed:
                errors.append(f"{port}: LVDS on {site} ({info['pio']}), which is not the true pin of a pair")
            partner = complement_of(pins, site)
            if partner is None:
                errors.append(f"{port}: {site} has no complement pin in the package")
            else:
                claimed.append(partner)
        for pin in claimed:
            if pin in site_owner:
                errors.append(f"{port}: pin {pin} is already used by {site_owner[pin]}")
            else:
                site_owner[pin] = port

        bank = info["bank"]
        if bank not in banks:
            errors.append(f"{port}: bank {bank} has no VCCIO statement")
        elif standard not in STANDARD_VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {standard}")
        elif STANDARD_VCCIO[standard] != banks[bank]:
            errors.append(f"{port}: {standard} needs VCCIO {STANDARD_VCCIO[standard]} V, "
                          f"but bank {bank} is at {banks[bank]} V")

        for key, value in attributes.items():
            if key == "IO_TYPE":
                continue
            elif key == "DRIVE" and (value not in DRIVES or ports[port] == "input" or standard != "LVCMOS33"):
                errors.append(f"{port}: DRIVE={value} is not valid here (nextpnr sets it on 3.3 V pins only)")
            elif key == "SLEWRATE" and (value not in ("FAST", "SLOW") or ports[port] == "input"):
                errors.append(f"{port}: SLEWRATE={value} is not valid here")
            elif key == "PULLMODE" and value not in ("UP", "DOWN", "NONE", "KEEPER"):
                errors.append(f"{port}: PULLMODE={value} is not valid")
            elif key == "DIFFRESISTOR" and (value not in ("100", "OFF") or standard != "LVDS"):
                errors.append(f"{port}: DIFFRESISTOR={value} is not valid here")
            elif key == "OPENDRAIN" and (value not in ("ON", "OFF") or ports[port] == "input"):
                errors.append(f"{port}: OPENDRAIN={value} is not valid here")
            elif key not in ("DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "OPENDRAIN"):
                errors.append(f"{port}: unknown IOBUF attribute {key}")
        if port in OPEN_DRAIN and attributes.get("OPENDRAIN") != "ON":
            errors.append(f"{port}: must be OPENDRAIN=ON")

        # Board rules
        for pattern, rule_bank, rule_standard, function, contents in RULES:
            m = re.fullmatch(pattern, port)
            if not m:
                continue
            rule_of[port] = contents
            if bank != rule_bank:
                errors.append(f"{port}: on bank {bank}, but the board puts it on bank {rule_bank}")
            if standard != rule_standard:
                errors.append(f"{port}: IO_TYPE {standard}, but the interface is {rule_standard}")
            if function:
                wanted = function.format(*m.groups()) if m.groups() else function
                if not re.search(wanted, info["function"]):
                    errors.append(f"{port}: pin {site} has function '{info['function']}', "
                                  f"but the port needs {wanted.strip('^$')}")
            break
        else:
            errors.append(f"{port}: no board rule places this port")

    # Clock constraints
    for port, mhz in CLOCK_PORTS.items():
        if port not in ports:
            errors.append(f"{port}: clock port missing from tbd_top")
        elif port not in frequencies:
            errors.append(f"{port}: no FREQUENCY constraint")
        elif abs(frequencies[port] - mhz) > 1e-6:
            errors.append(f"{port}: FREQUENCY {frequencies[port]:g} MHz, but the clock is {mhz:g} MHz")
    for port in frequencies:
        if port in ports and port not in CLOCK_PORTS:
            errors.append(f"{port}: FREQUENCY on a port that is not a clock input")

    return errors, site_owner, rule_of


def tables(ports, lpf, pins, site_owner, rule_of):
    banks, locates, iobufs, frequencies, _ = lpf
    user_pins = Counter(info["bank"] for info in pins.values())
    used = Counter(pins[pin]["bank"] for pin in site_owner)
    contents = defaultdict(list)
    for port in sorted(ports, key=natural_key):
        text = rule_of.get(port)
        bank = pins[locates[port]]["bank"]
        if text and text not in contents[bank]:
            contents[bank].append(text)

    lines = [BEGIN_MARK, ""]
    lines += [".. list-table:: Banks", "   :header-rows: 1", "",
              "   * - Bank", "     - VCCIO", "     - User pins", "     - Used", "     - Contents"]
    for bank in sorted(user_pins):
        vccio = f"{banks[bank]} V" if bank in banks else "not set"
        lines += [f"   * - {bank}", f"     - {vccio}", f"     - {user_pins[bank]}",
                  f"     - {used[bank]}", f"     - {', '.join(contents[bank]) or 'spare'}"]
    lines += [""]

    lines += [".. list-table:: Ports", "   :header-rows: 1", "",
              "   * - Port", "     - Pin", "     - Bank", "     - PIO", "     - I/O standard", "     - Settings"]
    for port in sorted(ports, key=lambda name: (pins[locates[name]]["bank"], natural_key(name))):
        site = locates[port]
        info = pins[site]
        attributes = iobufs[port]
        settings = [f"{key}={value}" for key, value in attributes.items() if key != "IO_TYPE"]
        if attributes["IO_TYPE"] == "LVDS":
            partner = complement_of(pins, site)
            settings.append(f"complement {partner} ({pins[partner]['pio']})")
        if info["function"]:
            settings.append(info["function"])
        if port in frequencies:
            settings.append(f"{frequencies[port]:g} MHz")
        lines += [f"   * - ``{port}``", f"     - {site}", f"     - {info['bank']}", f"     - {info['pio']}",
                  f"     - {attributes['IO_TYPE']}", f"     - {', '.join(settings)}"]
    lines += ["", END_MARK]
    return "\n".join(lines) + "\n"


def splice(document, generated):
    start = document.find(BEGIN_MARK)
    end = document.find(END_MARK)
    if start < 0 or end < start:
        raise PlanError("doc/pin_plan.rst has no generated-table markers")
    end = document.index("\n", end) + 1 if "\n" in document[end:] else len(document)
    return document[:start] + generated + document[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser.add_argument("--lpf", default=None)
    parser.add_argument("--database", default=os.environ.get("TBD_IODB", DEVICE_DB))
    parser.add_argument("--write-doc", action="store_true", help="rewrite the tables in doc/pin_plan.rst")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    lpf_path = args.lpf or os.path.join(root, "constraints", "tbd.lpf")
    doc_path = os.path.join(root, "doc", "pin_plan.rst")
    try:
        ports = read_ports(os.path.join(root, "rtl", "top", "tbd_top.sv"))
        lpf = read_lpf(lpf_path)
        pins = read_device(args.database)
        errors, site_owner, rule_of = check(ports, lpf, pins)
        if errors:
            for error in errors:
                print(f"pin plan: {error}")
            print(f"pin plan: FAIL, {len(errors)} violations")
            return 1
        generated = tables(ports, lpf, pins, site_owner, rule_of)
        document = open(doc_path).read() if os.path.exists(doc_path) else ""
        if args.write_doc:
            open(doc_path, "w").write(splice(document, generated))
            print(f"pin plan: tables written to {doc_path}")
        elif splice(document, generated) != document:
            print("pin plan: doc/pin_plan.rst tables are out of date, run scripts/pin_plan.py --write-doc")
            return 1
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pin plan: FAIL, {error}")
        return 1
    print(f"pin plan: PASS, {len(ports)} ports on {len(site_owner)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
