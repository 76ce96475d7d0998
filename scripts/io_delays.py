#!/usr/bin/env python3
"""Routed pad-to-register delays of the RGMII ports and the video link"""
import argparse
import json
import os
import subprocess
import sys
import traceback

INTERFACES = {
    "rgmii-a": {
        "receive": ("eth_a_rxc", ["eth_a_rx_ctl"] + [f"eth_a_rxd[{i}]" for i in range(4)], "CLK"),
        "transmit": ("eth_a_txc", ["eth_a_tx_ctl"] + [f"eth_a_txd[{i}]" for i in range(4)]),
    },
    "rgmii-b": {
        "receive": ("eth_b_rxc", ["eth_b_rx_ctl"] + [f"eth_b_rxd[{i}]" for i in range(4)], "CLK"),
        "transmit": ("eth_b_txc", ["eth_b_tx_ctl"] + [f"eth_b_txd[{i}]" for i in range(4)]),
    },
    "link": {
        "receive": ("link_clk", ["link_data[0]", "link_data[1]"], "ECLK"),
    },
}

# Clock buffers that a receive clock may pass on its way to the I/O cells
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}

RECEIVE_MODES = {"CLK": "IDDRX1F", "ECLK": "IDDRX2F"}

# I/O logic settings that each register type packs to
PACKED_MODES = {"IDDRX1F": ("IDDRX1_ODDRX1", "NONE"), "IDDRX2F": ("IDDRXN", "IDDRX2"), "ODDRX1F": ("IDDRX1_ODDRX1", "NONE")}
TAP_NS = 0.025


class Failure(Exception):
    pass


# Inside nextpnr, which runs this same file as its --run script on the
# routed JSON, because only its Python API gives the routed delay of a pin

def listed(container):
    # The binding's iterators have no __iter__, so only a plain for loop can walk them
    result = []
    for item in container:
        result.append(item)
    return result


def collect(ctx, names, output):
    """Write the routed hops of every port of the named interfaces."""
    drivers, sinks = {}, {}
    for net_name, net in listed(ctx.nets):
        if net.driver.cell is not None:
            drivers[(net.driver.cell.name, net.driver.port)] = net
        for user in listed(net.users):
            sinks[(user.cell.name, user.port)] = (net, user)

    def hop(net, user):
        wires = {str(wire): mapping for wire, mapping in listed(net.wires)}
        if not wires:
            raise Failure(f"net {net.name} is not routed")
        wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
        pips, pip_ns = 0, 0.0
        while wire in wires and wires[wire].pip is not None and pips < 10000:
            pip = wires[wire].pip
            pips += 1
            pip_ns += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            wire = str(ctx.getPipSrcWire(pip))
        driver = net.driver.cell
        return {"net": net.name, "from": f"{driver.name}.{net.driver.port}", "from_type": driver.type,
                "to": f"{user.cell.name}.{user.port}", "to_type": user.cell.type,
                "route_ns": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)),
                "pip_ns": pip_ns, "pips": pips, "global": driver.type in ("DCCA", "TRELLIS_ECLKBUF")}

    def pad_cell(port):
        if port not in ctx.nets:
            raise Failure(f"port {port} is not in the routed design")
        cells = [user.cell for user in listed(ctx.nets[port].users) if user.cell.type == "TRELLIS_IO" and user.port == "B"]
        if len(cells) != 1:
            raise Failure(f"port {port} has {len(cells)} I/O buffers")
        return cells[0]

    def iologic(pio, pin):
        if pin == "IOLDO":
            entry = sinks.get((pio.name, pin))
            if entry is None or entry[0].driver.cell is None or entry[0].driver.cell.type != "IOLOGIC":
                raise Failure(f"{pio.name} is not driven by an I/O register")
            return entry[0].driver.cell, [hop(*entry)]
        # The register sits in the I/O logic beside its pad
        site = str(pio.bel)
        register = ctx.getBoundBelCell(site[:site.rindex("/PIO")] + "/IOLOGIC" + site[-1])
        if register is None or register.type != "IOLOGIC":
            raise Failure(f"{pio.name} has no I/O register beside it")
        hops = []
        entry = sinks.get((register.name, "PADDI"))
        if entry is not None:
            hops.append(hop(*entry))
        # With an input delay the pad reaches the register through INDD and DI
        entry = sinks.get((register.name, "DI"))
        if entry is not None and entry[0].driver.cell is not None and entry[0].driver.cell.name == register.name:
            hops.append(hop(*entry))
        if not hops:
            raise Failure(f"{pio.name} does not feed its I/O register")
        return register, hops

    def describe(pio, register):
        result = {"pad": pio.name, "bel": str(pio.bel), "io_type": str(pio.attrs["IO_TYPE"]),
                  "direction": str(pio.params["DIR"])}
        if register is not None:
            result["register"] = register.name
            result["register_bel"] = str(register.bel)
            result["iologic_mode"] = str(register.params["MODE"])
            result["iddrxn_mode"] = str(register.params["IDDRXN.MODE"])
            result["delay_taps"] = int(str(register.params["DELAY.DEL_VALUE"]), 2)
        return result

    ports = {}
    for name in names:
        for kind, spec in INTERFACES[name].items():
            if kind == "receive":
                clock, data, clock_pin = spec
                clock_pio = pad_cell(clock)
                ports[clock] = describe(clock_pio, None)
                ports[clock]["role"] = "receive clock"
                for port in data:
                    pio = pad_cell(port)
                    register, data_hops = iologic(pio, "O")
                    # Follow the clock through its buffers to this register
                    path, net, seen = [], drivers.get((clock_pio.name, "O")), 0
                    while net is not None and seen < 8:
                        seen += 1
                        step = [user for user in listed(net.users) if user.cell.name == register.name and user.port == clock_pin]
                        if step:
                            path.append(hop(net, step[0]))
                            break
                        buffers = [user for user in listed(net.users) if user.cell.type in CLOCK_BUFFERS
                                   and user.port == CLOCK_BUFFERS[user.cell.type][0]]
                        if len(buffers) != 1:
                            net = None
                            break
                        path.append(hop(net, buffers[0]))
                        net = drivers.get((buffers[0].cell.name, CLOCK_BUFFERS[buffers[0].cell.type][1]))
                    if net is None or not path or not path[-1]["to"].endswith(f".{clock_pin}"):
                        raise Failure(f"{clock} does not reach {register.name}.{clock_pin} through clock buffers")
                    ports[port] = describe(pio, register)
                    ports[port].update({"role": "receive data", "clock": clock, "clock_pin": clock_pin,
                                        "data_hops": data_hops, "clock_hops": path})
            else:
                clock, data = spec
                for port in [clock] + data:
                    pio = pad_cell(port)
                    register, out_hops = iologic(pio, "IOLDO")
                    entry = sinks.get((register.name, "CLK"))
                    if entry is None:
                        raise Failure(f"{register.name} has no clock")
                    ports[port] = describe(pio, register)
                    ports[port].update({"role": "transmit clock" if port == clock else "transmit data",
                                        "clock": clock, "data_hops": out_hops, "clock_hops": [hop(*entry)]})
    with open(output, "w") as handle:
        json.dump({"interfaces": names, "ports": ports}, handle, indent=1)


if "ctx" in globals():
    try:
        collect(globals()["ctx"], os.environ["IO_DELAYS_INTERFACES"].split(","), os.environ["IO_DELAYS_JSON"])
    except Exception as error:
        message = str(error) if isinstance(error, Failure) else traceback.format_exc()
        with open(os.environ["IO_DELAYS_JSON"], "w") as handle:
            json.dump({"error": message}, handle)


# From the shell. The pad buffers and I/O registers come from the Trellis
# timing database, because nextpnr has no delay for them.

def cell_timing(database, speed):
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the Trellis cell timing {path}: {error}")


def iopath(cells, cell_type, source, sink):
    """Smallest and largest delay of one arc over both edges and all corners, in ns."""
    arcs = [arc for arc in cells.get(cell_type, []) if arc.get("type") == "IOPath"
            and arc.get("from_pin") == source and arc.get("to_pin") == sink]
    if len(arcs) != 1:
        raise Failure(f"Trellis timing has {len(arcs)} arcs {source} to {sink} for {cell_type}")
    values = [v for edge in ("rising", "falling") for v in arcs[0].get(edge, [])]
    if len(values) != 6 or not all(isinstance(v, (int, float)) for v in values):
        raise Failure(f"cannot parse the arc {source} to {sink} of {cell_type}")
    return min(values) / 1000, max(values) / 1000


def setup_hold(cells, mode, clock_pin):
    arcs = [arc for arc in cells.get(f"IOLOGIC:MODE={mode}", []) if arc.get("type") == "SetupHold"
            and arc.get("pin") == "DI" and arc.get("clock") == ["posedge", clock_pin]]
    if len(arcs) != 1:
        raise Failure(f"Trellis timing has {len(arcs)} setup and hold checks of DI for {mode}")
    setup, hold = arcs[0].get("setup"), arcs[0].get("hold")
    if not (isinstance(setup, list) and isinstance(hold, list) and len(setup) == 3 and len(hold) == 3):
        raise Failure(f"cannot parse the setup and hold of {mode}")
    return max(setup) / 1000, max(hold) / 1000


def run_nextpnr(routed, speed, names, lpf):
    if not os.path.isfile(routed):
        raise Failure(f"{routed} is missing")
    stem = os.path.splitext(routed)[0]
    output, log = stem + ".io_delays.json", stem + ".io_delays.log"
    for name in (output, log):
        if os.path.exists(name):
            os.remove(name)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", str(speed), "--json", routed,
               "--run", os.path.abspath(__file__), "--log", log]
    for name in lpf:
        command += ["--lpf", name]
    environment = dict(os.environ, IO_DELAYS_JSON=output, IO_DELAYS_INTERFACES=",".join(names))
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        tail = ""
        if os.path.isfile(log):
            with open(log) as handle:
                tail = "".join(handle.readlines()[-5:])
        raise Failure(f"nextpnr could not read the routes of {routed} (exit {result.returncode})\n{tail}")
    try:
        with open(output) as handle:
            figures = json.load(handle)
    except ValueError as error:
        raise Failure(f"cannot parse {output}: {error}")
    if "error" in figures:
        raise Failure(figures["error"])
    return figures


def routed(hops):
    for hop in hops:
        for key in ("route_ns", "pip_ns", "pips", "global", "net"):
            if key not in hop:
                raise Failure(f"hop of {hop.get('net', '?')} has no {key}")
    return sum(hop["route_ns"] for hop in hops)


def span(pair):
    return f"{pair[0]:.3f} to {pair[1]:.3f}"


def report(figures, cells, names):
    ports = figures.get("ports")
    if not isinstance(ports, dict):
        raise Failure("the routed figures have no port table")
    unmodelled = {}
    lines = []

    def port(name):
        if name not in ports:
            raise Failure(f"port {name} has no routed figures")
        for key in ("io_type", "role", "bel"):
            if key not in ports[name]:
                raise Failure(f"port {name} has no {key}")
        return ports[name]

    def check_mode(name, entry, mode):
        if (entry.get("iologic_mode"), entry.get("iddrxn_mode")) != PACKED_MODES[mode]:
            raise Failure(f"port {name} is not registered by an {mode} in its I/O logic")

    def note(hops):
        for hop in hops:
            if hop["global"]:
                unmodelled[hop["net"]] = hop

    for name in names:
        for kind, spec in INTERFACES[name].items():
            lines.append(f"{name} {kind}")
            if kind == "receive":
                clock, data, clock_pin = spec
                clock_pad = iopath(cells, f"PIO:IOTYPE={port(clock)['io_type']}", "PAD", "PADDI")
                lines.append(f"  {'port':<14} {'site':<14} {'pad':>14} {'data route':>10} {'taps':>4} "
                             f"{'clock pad':>14} {'clock route':>11} {'clock - data':>16}")
                differences = []
                for data_port in data:
                    entry = port(data_port)
                    if entry.get("role") != "receive data" or entry.get("clock_pin") != clock_pin:
                        raise Failure(f"port {data_port} is not captured on {clock_pin}")
                    pad = iopath(cells, f"PIO:IOTYPE={entry['io_type']}", "PAD", "PADDI")
                    data_route = routed(entry["data_hops"])
                    clock_route = routed(entry["clock_hops"])
                    note(entry["clock_hops"])
                    check_mode(data_port, entry, RECEIVE_MODES[clock_pin])
                    taps = entry.get("delay_taps")
                    if not isinstance(taps, int):
                        raise Failure(f"port {data_port} has no input delay setting")
                    low = clock_pad[0] + clock_route - (pad[1] + data_route + taps * TAP_NS)
                    high = clock_pad[1] + clock_route - (pad[0] + data_route + taps * TAP_NS)
                    differences.append((low, high))
                    lines.append(f"  {data_port:<14} {entry['bel']:<14} {span(pad):>14} {data_route:10.3f} "
                                 f"{taps:4d} {span(clock_pad):>14} {clock_route:11.3f} {span((low, high)):>16}")
                mode = RECEIVE_MODES[clock_pin]
                setup, hold = setup_hold(cells, mode, clock_pin)
                low = min(d[0] for d in differences)
                high = max(d[1] for d in differences)
                lines.append(f"  clock - data at the {mode}: {low:.3f} to {high:.3f} ns "
                             f"(input delay taps at {TAP_NS * 1000:.0f} ps, assumed)")
                lines.append(f"  {mode} setup {setup:.3f} ns, hold {hold:.3f} ns")
            else:
                clock, data = spec
                lines.append(f"  {'port':<14} {'site':<14} {'clock route':>11} {'ODDRX1F':>14} {'route':>6} "
                             f"{'pad':>14} {'register to pad':>16}")
                spans = {}
                for out_port in [clock] + data:
                    entry = port(out_port)
                    check_mode(out_port, entry, "ODDRX1F")
                    register = iopath(cells, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
                    pad = iopath(cells, f"PIO:IOTYPE={entry['io_type']}", "PADDO", "PAD")
                    route = routed(entry["data_hops"])
                    clock_route = routed(entry["clock_hops"])
                    note(entry["clock_hops"])
                    spans[out_port] = (clock_route + register[0] + route + pad[0],
                                       clock_route + register[1] + route + pad[1])
                    lines.append(f"  {out_port:<14} {entry['bel']:<14} {clock_route:11.3f} {span(register):>14} "
                                 f"{route:6.3f} {span(pad):>14} {span(spans[out_port]):>16}")
                low = min(s[0] for s in spans.values())
                high = max(s[1] for s in spans.values())
                clock_low = spans[clock][0] - max(spans[p][1] for p in data)
                clock_high = spans[clock][1] - min(spans[p][0] for p in data)
                lines.append(f"  pad skew over the {len(spans)} outputs: {high - low:.3f} ns, "
                             f"{clock} - data {clock_low:.3f} to {clock_high:.3f} ns")
    lines.append("clock networks that nextpnr times as zero delay, not included above:")
    for net in sorted(unmodelled):
        hop = unmodelled[net]
        lines.append(f"  {net} from {hop['from']} ({hop['from_type']}), timed at {hop['route_ns']:.3f} ns")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON of the run")
    parser.add_argument("--speed", type=int, choices=(6, 7, 8), required=True)
    parser.add_argument("--interfaces", default="rgmii-a,rgmii-b,link")
    parser.add_argument("--lpf", action="append", default=[], help="LPF files of the run")
    parser.add_argument("--trellis", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    arguments = parser.parse_args()
    names = arguments.interfaces.split(",")
    try:
        unknown = [name for name in names if name not in INTERFACES]
        if unknown:
            raise Failure(f"unknown interface {', '.join(unknown)}")
        cells = cell_timing(arguments.trellis, arguments.speed)
        figures = run_nextpnr(arguments.routed, arguments.speed, names, arguments.lpf)
        if figures.get("interfaces") != names:
            raise Failure("the routed figures are for other interfaces")
        lines = report(figures, cells, names)
    except Failure as error:
        print(f"io_delays: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"{arguments.routed}, speed {arguments.speed}, routes from nextpnr, pad and register figures from "
          f"the Trellis timing database")
    print("\n".join(lines))
    return 0


if __name__ == "__main__" and "ctx" not in globals():
    sys.exit(main())
