#!/usr/bin/env python3
"""List the register behind every SDRAM and RGMII pin in a packed or routed netlist and fail on any left in the fabric."""

import argparse
import json
import re
import sys

SDRAM_CONTROL = ["cke", "cs_n", "ras_n", "cas_n", "we_n", "clk"]


# Every pin with the registers it needs: output, output enable and input
def sdram_ports(bus):
    ports = [(f"sdram_{bus}_dq[{i}]", ("output", "enable", "input")) for i in range(32)]
    ports += [(f"sdram_{bus}_dqm[{i}]", ("output",)) for i in range(4)]
    ports += [(f"sdram_{bus}_addr[{i}]", ("output",)) for i in range(13)]
    ports += [(f"sdram_{bus}_ba[{i}]", ("output",)) for i in range(2)]
    ports += [(f"sdram_{bus}_{name}", ("output",)) for name in SDRAM_CONTROL]
    return ports


def rgmii_ports(port):
    ports = [(f"eth_{port}_txd[{i}]", ("output",)) for i in range(4)]
    ports += [(f"eth_{port}_tx_ctl", ("output",)), (f"eth_{port}_txc", ("output",))]
    ports += [(f"eth_{port}_rxd[{i}]", ("input",)) for i in range(4)]
    ports += [(f"eth_{port}_rx_ctl", ("input",))]
    return ports


GROUPS = {"sdram": sdram_ports("a") + sdram_ports("b"), "rgmii": rgmii_ports("a") + rgmii_ports("b")}
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
LOG_LINE = re.compile(r"Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)")


class NetlistError(Exception):
    pass


def bel_of(cell):
    """Site of a cell, as the packer constrains it or as the placer binds it."""
    attributes = cell.get("attributes", {})
    return attributes.get("NEXTPNR_BEL") or attributes.get("BEL")


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, as nextpnr writes it")
        module = next(iter(modules.values()))
        for key in ("ports", "cells", "netnames"):
            if not isinstance(module.get(key), dict):
                raise NetlistError(f"{path}: no '{key}' section")
        self.ports = module["ports"]
        self.cells = module["cells"]

        self.net_names = {}
        for name, entry in module["netnames"].items():
            for bit in entry.get("bits", []):
                if not isinstance(bit, str):
                    self.net_names.setdefault(bit, name)

        # Driver and users of every net, and the pad and I/O cell of every site
        self.driver, self.users, self.pads, self.io_logic = {}, {}, {}, {}
        for name, cell in self.cells.items():
            for key in ("type", "connections", "port_directions"):
                if key not in cell:
                    raise NetlistError(f"{path}: cell {name} has no '{key}'")
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users.setdefault(bit, []).append((name, port))
                    if cell["type"] == "TRELLIS_IO" and port == "B":
                        self.pads[bit] = name
            if cell["type"] in IO_LOGIC:
                bel = bel_of(cell)
                if not bel:
                    raise NetlistError(f"{path}: I/O cell {name} has no BEL")
                self.io_logic[bel] = name

    def net(self, cell, port):
        bits = [bit for bit in self.cells[cell]["connections"].get(port, []) if not isinstance(bit, str)]
        return bits[0] if bits else None

    def port_bit(self, name):
        m = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        entry = self.ports.get(m.group(1))
        if entry is None:
            return None
        index = int(m.group(2)) if m.group(2) is not None else 0
        if m.group(2) is None and len(entry["bits"]) != 1:
            return None
        if index >= len(entry["bits"]):
            return None
        return entry["bits"][index]

    def site_logic(self, pad):
        """The I/O cell at the pad's own site, or None."""
        m = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel_of(self.cells[pad]) or "")
        if not m:
            return None
        for kind in IO_LOGIC:
            name = self.io_logic.get(f"{m.group(1)}/{kind}{m.group(2)}")
            if name:
                return name
        return None

    def describe(self, cell):
        return f"{cell} ({self.cells[cell]['type']})"

    def fabric_source(self, net):
        if net is None:
            return "nothing"
        if net not in self.driver:
            return f"undriven net {self.net_names.get(net, net)}"
        return self.describe(self.driver[net][0])

    def fabric_sinks(self, net):
        sinks = sorted({cell for cell, _ in self.users.get(net, [])})
        if not sinks:
            return "nothing"
        more = f" and {len(sinks) - 1} more" if len(sinks) > 1 else ""
        return self.describe(sinks[0]) + more


def judge_output(netlist, pad, logic, pad_port, mux_port, kind_of_logic):
    """An output or enable register is in the I/O cell when the pad takes it
    from its own site's I/O cell and that cell runs a register for it."""
    via_logic = netlist.net(pad, mux_port)
    if via_logic is not None and logic is not None and netlist.driver.get(via_logic) == (logic, mux_port):
        kind = kind_of_logic(netlist, logic)
        if kind and netlist.net(logic, "CLK") is not None:
            return True, f"{logic} at {bel_of(netlist.cells[logic])} ({kind}, " \
                         f"net {netlist.net_names.get(via_logic, via_logic)})"
        return False, f"{logic} passes it without a register"
    direct = netlist.net(pad, pad_port)
    return False, f"fabric, from {netlist.fabric_source(direct)}"


def output_kind(netlist, logic):
    parameters = netlist.cells[logic]["parameters"]
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and netlist.net(logic, "TXDATA0") is not None:
        return "ODDRX1F"
    if parameters.get("OUTREG.OUTREGMODE") == "FF" and netlist.net(logic, "TXDATA0") is not None:
        return "output FF"
    return None


def enable_kind(netlist, logic):
    parameters = netlist.cells[logic]["parameters"]
    if parameters.get("TSREG.OUTREGMODE") == "FF" and netlist.net(logic, "TSDATA0") is not None:
        return "tristate FF"
    return None


def judge_input(netlist, pad, logic):
    from_pad = netlist.net(pad, "O")
    if logic is not None and from_pad is not None and (logic, "PADDI") in netlist.users.get(from_pad, []):
        cell = netlist.cells[logic]
        parameters, bel = cell["parameters"], bel_of(cell)
        if parameters.get("MODE") == "IDDRX1_ODDRX1" and netlist.net(logic, "RXDATA0") is not None:
            return True, f"{logic} at {bel} (IDDRX1F)"
        if parameters.get("FF.INREGMODE") == "FF" and netlist.net(logic, "INFF") is not None:
            captured = netlist.net(logic, "INFF")
            return True, f"{logic} at {bel} (input FF, net {netlist.net_names.get(captured, captured)})"
        # A delay alone hands the pin to the fabric on INDD
        return False, f"fabric, {logic} passes it to {netlist.fabric_sinks(netlist.net(logic, 'INDD'))}"
    return False, f"fabric, captured by {netlist.fabric_sinks(from_pad)}"


def check(netlist, groups, logged):
    rows, failures = [], 0
    for group in groups:
        for port, roles in GROUPS[group]:
            bit = netlist.port_bit(port)
            pad = netlist.pads.get(bit) if bit is not None else None
            if pad is None:
                rows.append((port, "-", "MISSING", "no top-level port with a pad"))
                failures += 1
                continue
            logic = netlist.site_logic(pad)
            for role in roles:
                if role == "output":
                    ok, where = judge_output(netlist, pad, logic, "I", "IOLDO", output_kind)
                elif role == "enable":
                    ok, where = judge_output(netlist, pad, logic, "T", "IOLTO", enable_kind)
                else:
                    ok, where = judge_input(netlist, pad, logic)
                if ok and logic in logged:
                    where += f", packed from {logged[logic]}"
                rows.append((port, role, "IO CELL" if ok else "FABRIC", where))
                failures += not ok
    return rows, failures


def read_log(path, netlist):
    """Name each I/O cell after the first primitive that the packer put in it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    by_pio = {}
    for line in lines:
        if line.startswith("Info: IOLOGIC component"):
            m = LOG_LINE.fullmatch(line)
            if not m:
                raise NetlistError(f"{path}: unparsed line: {line}")
            by_pio[m.group(2)] = m.group(1)
    if not by_pio:
        raise NetlistError(f"{path}: no 'IOLOGIC component' line")
    logged = {}
    for bel, name in netlist.io_logic.items():
        pio = re.sub(r"/S?IOLOGIC([A-D])$", r"/PIO\1", bel)
        if pio in by_pio:
            logged[name] = by_pio[pio]
    return logged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON that nextpnr wrote with --write")
    parser.add_argument("--log", help="nextpnr log of the same run, to name the packed primitives")
    parser.add_argument("--group", choices=sorted(GROUPS) + ["all"], default="all")
    parser.add_argument("--output", help="also write the table to this file")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        logged = read_log(args.log, netlist) if args.log else {}
    except NetlistError as error:
        print(f"io registers: ERROR, {error}")
        return 2
    groups = sorted(GROUPS) if args.group == "all" else [args.group]
    try:
        rows, failures = check(netlist, groups, logged)
    except (KeyError, TypeError, AttributeError) as error:
        print(f"io registers: ERROR, {args.netlist}: a cell lacks a field the check reads ({error!r})")
        return 2

    width = max(len(row[0]) for row in rows)
    lines = [f"{'Port':<{width}}  {'Role':<7} {'Register':<8} Cell"]
    lines += [f"{port:<{width}}  {role:<7} {result:<8} {where}" for port, role, result, where in rows]
    in_cells = sum(row[2] == "IO CELL" for row in rows)
    lines.append("")
    lines.append(f"io registers: {in_cells} of {len(rows)} in their I/O cells ({', '.join(groups)})")
    lines.append(f"io registers: {'PASS' if not failures else f'FAIL, {failures} not in an I/O cell'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
