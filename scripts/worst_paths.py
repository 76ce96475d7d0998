#!/usr/bin/env python3
"""Twenty worst set-up paths of every clock from a routed run's SDF, with the top-level unit at each end."""

import argparse
import json
import os
import re
import sys

from timing_report import ReportError, clean_name, clock_nets, read_sdf, routed_module

CLOCK_PINS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK"}
PATHS_PER_CLOCK = 20

# Worst path against nextpnr's critical path for the same clock, in ns
AGREEMENT = 0.15

# Top-level instances of tbd_top and their units. A FIFO between two units is
# split by clock, so its sides go with the unit that writes or reads it.
UNITS = {
    "tbd_top": {
        "u_clock_reset": "clock and reset",
        "u_link": "link",
        "u_sweep_fifo": {"link_sclk": "link", "clk_update": "binner"},
        "u_sweep_slice": "binner",
        "u_antenna": "antenna",
        "u_antenna_sync": "antenna crossing",
        "u_config_sync": "configuration crossing",
        "u_binner": "binner",
        "u_x_slice": "binner",
        "u_sequencer": "sequencer",
        "u_normalizer": "normalizer",
        "u_lanes": "lanes",
        "u_extractor": "extractor",
        "u_tee": "tee",
        "u_payload_fifo_a": {"clk_update": "tee", "clk_tx": "Ethernet A"},
        "u_payload_fifo_b": {"clk_update": "tee", "clk_tx": "Ethernet B"},
        "u_payload_slice_a": "Ethernet A",
        "u_payload_slice_b": "Ethernet B",
        "u_slices_a": "crossing A",
        "u_crossing_a": "crossing A",
        "u_sdram_a": "SDRAM A",
        "u_slices_b": "crossing B",
        "u_crossing_b": "crossing B",
        "u_crossing_b_control": "mask crossing",
        "u_sdram_b": "SDRAM B",
        "u_eth_a": "Ethernet A",
        "u_eth_b": "Ethernet B",
        "g_port[0]": "port A crossings",
        "g_port[1]": "port B crossings",
        "u_link_up_sync": "link-up crossing",
        "u_link_up_tee_sync": "tee",
        "u_update_counters": "update counters",
        "u_link_counters": "link counters",
        "u_tx_a_counters": "TX A counters",
        "u_tx_b_counters": "TX B counters",
        "u_rx_a_counters": "RX A counters",
        "u_rx_b_counters": "RX B counters",
        "u_link_locked_sync": "link-lock crossing",
        "u_sdram_ready_sync": "SDRAM-ready crossing",
        "u_registers": "register bus",
        "u_boot": "boot control",
        "u_mask": "mask control",
    },
    "fifo_ooc": {
        "u_fifo": "FIFO",
    },
}

# Source files whose module has one instance in the design, and that instance
SOLE_SOURCES = {
    "tbd_top": {
        "rtl/top/tbd_top.sv": None,
        "rtl/control/clock_reset.sv": "u_clock_reset",
        "rtl/control/clock_activity.sv": "u_clock_reset",
        "rtl/control/clock_pll.sv": "u_clock_reset",
        "rtl/control/link_relock.sv": "u_clock_reset",
        "rtl/control/reset_sdram_monitor.sv": "u_clock_reset",
        "rtl/control/reset_sequencer.sv": "u_clock_reset",
        "rtl/control/antenna_sync.sv": "u_antenna",
        "rtl/control/register_bus.sv": "u_registers",
        "rtl/control/boot_control.sv": "u_boot",
        "rtl/control/mask_control.sv": "u_mask",
        "rtl/link/link_receiver.sv": "u_link",
        "rtl/link/link_core.sv": "u_link",
        "rtl/link/link_deskew.sv": "u_link",
        "rtl/link/link_eye_trainer.sv": "u_link",
        "rtl/link/link_framer.sv": "u_link",
        "rtl/link/link_lane_align.sv": "u_link",
        "rtl/link/link_sweep_buffer.sv": "u_link",
        "rtl/update/sweep_binner.sv": "u_binner",
        "rtl/update/row_sequencer.sv": "u_sequencer",
        "rtl/update/pending_queue.sv": "u_sequencer",
        "rtl/update/clutter_normalizer.sv": "u_normalizer",
        "rtl/update/lane_array.sv": "u_lanes",
        "rtl/update/lane_core.sv": "u_lanes",
        "rtl/update/lane_fifo.sv": "u_lanes",
        "rtl/update/lane_multiplier.sv": "u_lanes",
        "rtl/update/lane_window.sv": "u_lanes",
        "rtl/update/plot_extractor.sv": "u_extractor",
        "rtl/update/packet_tee.sv": "u_tee",
    },
    "fifo_ooc": {
        "flow/ooc/fifo.sv": None,
    },
}

# Modules that several instances share, and the instances that may hold them
SHARED_SOURCES = {
    "tbd_top": {
        "rtl/sdram/sdram_controller.sv": {"u_sdram_a", "u_sdram_b"},
        "rtl/sdram/sdram_io_cells.sv": {"u_sdram_a", "u_sdram_b"},
        "rtl/sdram/sdram_crossing.sv": {"u_crossing_a", "u_crossing_b", "u_crossing_b_control"},
        "rtl/sdram/sdram_client_slices.sv": {"u_slices_a", "u_slices_b"},
        "rtl/eth/eth_port.sv": {"u_eth_a", "u_eth_b"},
        "rtl/eth/eth_management.sv": {"u_eth_a", "u_eth_b"},
        "rtl/eth/eth_rgmii_rx.sv": {"u_eth_a", "u_eth_b"},
        "rtl/eth/eth_rgmii_tx.sv": {"u_eth_a", "u_eth_b"},
        "rtl/eth/eth_rx.sv": {"u_eth_a", "u_eth_b"},
        "rtl/eth/eth_tx.sv": {"u_eth_a", "u_eth_b"},
    },
    "fifo_ooc": {},
}

# Resets that serve one copy of a duplicated unit, which tell the copies apart
COPY_RESETS = {
    "tbd_top": {
        "reset_sdram_a": {"u_clock_reset", "u_sdram_a", "u_crossing_a"},
        "reset_sdram_b": {"u_clock_reset", "u_sdram_b", "u_crossing_b", "u_crossing_b_control"},
        "reset_tx_a": {"u_clock_reset", "u_eth_a", "g_port[0]", "u_payload_fifo_a", "u_payload_slice_a", "u_tx_a_counters"},
        "reset_rx_a": {"u_clock_reset", "u_eth_a", "g_port[0]", "u_rx_a_counters"},
        "reset_tx_b": {"u_clock_reset", "u_eth_b", "g_port[1]", "u_payload_fifo_b", "u_payload_slice_b", "u_tx_b_counters"},
        "reset_rx_b": {"u_clock_reset", "u_eth_b", "g_port[1]", "u_rx_b_counters"},
    },
    "fifo_ooc": {},
}

# Copies of the update reset in tbd_top and the units that they reset. The
# copy that serves the lanes resets only flops of the top level.
RESET_COPIES = {
    "tbd_top": {
        "reset_binner": "u_binner",
        "reset_sequencer": "u_sequencer",
        "reset_normalizer": "u_normalizer",
        "reset_extractor": "u_extractor",
        "reset_tee": "u_tee",
        "reset_crossing_a": "u_crossing_a",
        "reset_crossing_b": "u_crossing_b",
        "reset_counters": "u_update_counters",
    },
    "fifo_ooc": {},
}

# Neighbour search for a cell whose names were lost
NEIGHBOUR_RINGS = 6
WIDE_NET = 32

# Library modules can sit in any instance
LIBRARY = re.compile(r"rtl/common/\w+\.sv")

# Names that Yosys builds from a neighbour's name and a cell type
# (write_word_TRELLIS_FF_Q_8_DI_LUT4_Z_...), as against names from the RTL
BUILT_NAME = re.compile(r"_(?:TRELLIS_[A-Z0-9]+|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|ALU54B)_")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class UnitError(ReportError):
    pass


def source_positions(cell):
    """File, line and column of each source of a cell outside the Yosys library."""
    text = cell.get("attributes", {}).get("src", "")
    positions = set()
    for part in text.split("|"):
        if not part or "/share/yosys/" in part:
            continue
        found = re.fullmatch(r"(.*?):(\d+)\.(\d+)(?:-\d+\.\d+)?", part)
        positions.add((found.group(1), int(found.group(2)), int(found.group(3))) if found else (part, None, None))
    return positions


def source_files(cell):
    return {path for path, _, _ in source_positions(cell)}


generate_spans = {}


def generate_copies(path, line, column, name, units):
    """Copies of the named generate block (g_port[0], g_port[1]) around a
    source line of the top-level module, or None outside every block. The
    lines come from the checked-out RTL, so a flop's position must still
    start a process there."""
    blocks = {re.match(r"(g_\w+)\[", instance).group(1) for instance in units if instance.startswith("g_")}
    if not blocks or line is None:
        return None
    if path not in generate_spans:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read().splitlines()
        spans, open_blocks, depth = [], [], 0
        for number, source in enumerate(text, 1):
            code = re.sub(r"/\*.*?\*/", "", source).split("//")[0]
            for word in re.findall(r"\bbegin\b(?:\s*:\s*\w+)?|\bend\b", code):
                if word.startswith("begin"):
                    depth += 1
                    label = word.partition(":")[2].strip()
                    if label in blocks:
                        open_blocks.append((label, number, depth))
                    continue
                if open_blocks and open_blocks[-1][2] == depth:
                    spans.append(open_blocks.pop()[:2] + (number,))
                depth -= 1
        generate_spans[path] = (spans, text)
    spans, text = generate_spans[path]
    for label, first, last in spans:
        if first <= line <= last:
            if not text[line - 1][column - 1:].startswith("always"):
                raise UnitError(f"cell {name}: {path} line {line} starts no process, "
                                f"so the RTL is not that of the run")
            return {instance for instance in units if instance.startswith(label + "[")}
    return None


def instance_name(name, units):
    found = re.match(r"(g_\w+\[\d+\]|[A-Za-z]\w*)\.", name)
    return found.group(1) if found and found.group(1) in units else None


def instances_of(name, cell, design, module, netlist):
    """Top-level instances that may hold a cell, None standing for tbd_top's
    own logic.

    Yosys names a cell after a net that it touches, and that net can belong to
    the next unit (a flop that drives a port takes the port's name). The source
    attribute is therefore taken first, with the line deciding between the
    top level and its generate blocks. Where several instances share the
    module, the reset of a duplicated unit narrows them down, and then the cell
    name and the names of its nets vote, the names from the RTL ahead of those
    Yosys built. When flattening and renaming have left no name, the nearest
    cells around it are read. A copy of the update reset goes with the unit
    that it resets."""
    units, sole, shared = UNITS[design], SOLE_SOURCES[design], SHARED_SOURCES[design]
    aliases, cells_on = netlist

    # I/O cells carry their port's hierarchy
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname is None and "$tr_io" in name:
        buffer = module["cells"].get(name.split("$tr_io")[0] + "$tr_io")
        hdlname = buffer and buffer.get("attributes", {}).get("hdlname")
    if hdlname:
        return {hdlname.split()[0]}

    copied = {RESET_COPIES[design].get(alias) for bit in cell["connections"].get("Q", ())
              for alias in aliases.get(bit, ())} - {None}
    if len(copied) == 1:
        return copied

    # Inferred memories have no source, but keep the name of their array. A
    # flop without a source has usually taken the name of a net of another
    # unit, so only the sources of the cells around it are asked.
    files = source_files(cell)
    if not files and cell.get("type") != "TRELLIS_FF":
        return {instance_name(name, units)} - {None}
    if not files:
        allowed = set(units)
        for bit in cell["connections"].get("LSR", ()):
            for alias in aliases.get(bit, ()):
                allowed &= COPY_RESETS[design].get(alias, allowed)
        if len(allowed) == 1:
            return allowed
        found = neighbour_sources(name, allowed, sole, shared, module, cells_on)
        return found if found else {instance_name(name, units)} - {None}

    # A process in a generate block of the top level belongs to the block's
    # copies, which the reset or the vote tell apart
    found, allowed = set(), set(units)
    for path, line, column in source_positions(cell):
        copies = generate_copies(path, line, column, name, units) if path in sole and sole[path] is None else None
        if copies:
            allowed &= copies
        elif path in sole:
            found.add(sole[path])
        elif path in shared:
            allowed &= shared[path]
        elif not LIBRARY.fullmatch(path):
            raise UnitError(f"cell {name}: source {path} is in no unit")
    if found:
        return found
    for bit in cell["connections"].get("LSR", ()):
        for alias in aliases.get(bit, ()):
            allowed &= COPY_RESETS[design].get(alias, allowed)
    if len(allowed) == 1:
        return allowed

    # The cell name and each of its pins vote for an instance, and only a clear
    # majority counts. A built name can run from one unit into the next along
    # a chain of cells (a port's config flop called u_eth_b.u_rx.write_word_*),
    # so the names from the RTL vote first, and the built names join in only
    # when those give no single leader.
    for built in (False, True):
        tally = {}
        named = instance_name(name, units)
        if named in allowed and (built or not BUILT_NAME.search(name)):
            tally[named] = 1
        for pin, bits in cell["connections"].items():
            if pin in CLOCK_PINS or pin == "LSR":
                continue
            names = [alias for bit in bits for alias in aliases.get(bit, ()) if built or not BUILT_NAME.search(alias)]
            for instance in {instance_name(alias, units) for alias in names} & allowed:
                tally[instance] = tally.get(instance, 0) + 1
        most = max(tally.values(), default=0)
        votes = {instance for instance, count in tally.items() if count == most}
        if len(votes) == 1:
            break

    # Rings of neighbouring cells, leaving out clocks, resets and wide enables
    seen, ring = {name}, [name]
    for _ in range(NEIGHBOUR_RINGS):
        if votes:
            break
        following = []
        for member in ring:
            for pin, bits in module["cells"][member]["connections"].items():
                for bit in bits:
                    neighbours = cells_on.get(bit, ())
                    if pin in CLOCK_PINS or pin == "LSR" or len(neighbours) > WIDE_NET:
                        continue
                    following += [other for other in neighbours if other not in seen]
                    seen.update(neighbours)
        # Each neighbour votes by its name or, failing that, by the source of
        # a single-instance module, and only a clear majority of a ring counts
        ring_tally = {}
        for other in following:
            hint = {instance_name(other, units)} & allowed
            if not hint:
                hint = {sole[path] for path in source_files(module["cells"][other]) if path in sole} & allowed
            for instance in hint:
                ring_tally[instance] = ring_tally.get(instance, 0) + 1
        most = max(ring_tally.values(), default=0)
        leaders = {instance for instance, count in ring_tally.items() if count == most}
        votes = leaders if len(leaders) == 1 else set()
        ring = following
    return votes


def neighbour_sources(name, allowed, sole, shared, module, cells_on):
    """Instance that a clear majority of the nearest cells with a source
    name, ring by ring, or an empty set."""
    seen, ring = {name}, [name]
    for _ in range(NEIGHBOUR_RINGS):
        following = []
        for member in ring:
            for pin, bits in module["cells"][member]["connections"].items():
                for bit in bits:
                    neighbours = cells_on.get(bit, ())
                    if pin in CLOCK_PINS or pin == "LSR" or len(neighbours) > WIDE_NET:
                        continue
                    following += [other for other in neighbours if other not in seen]
                    seen.update(neighbours)
        tally = {}
        for other in following:
            hint = set()
            for path in source_files(module["cells"][other]):
                if path in sole:
                    hint.add(sole[path])
                elif path in shared:
                    hint |= shared[path]
            for instance in hint & allowed:
                tally[instance] = tally.get(instance, 0) + 1
        most = max(tally.values(), default=0)
        leaders = {instance for instance, count in tally.items() if count == most}
        if len(leaders) == 1:
            return leaders
        ring = following
    return set()


def connectivity(module):
    aliases, cells_on = {}, {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(name)
    for name, cell in module["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    cells_on.setdefault(bit, []).append(name)
    return aliases, cells_on


def unit_of(name, cell, clock, design, module, netlist):
    """Unit of a launching or capturing cell. Every instance that may hold the
    cell must give the same unit, or the cell is reported and the run fails."""
    instances = instances_of(name, cell, design, module, netlist)
    found = set()
    for instance in instances:
        if instance is None:
            found.add("top level")
            continue
        if instance not in UNITS[design]:
            raise UnitError(f"cell {name}: instance {instance} is in no unit")
        unit = UNITS[design][instance]
        if isinstance(unit, dict):
            side = clean_name(clock or "")
            if side not in unit:
                raise UnitError(f"cell {name} in {instance} runs on {side or 'no clock'}, which is neither side")
            unit = unit[side]
        found.add(unit)
    if len(found) != 1:
        raise UnitError(f"cell {name}: may be in {sorted(map(str, instances)) or 'no instance'}, "
                        f"units {sorted(found) or 'none'}")
    return found.pop()


def read_log(path):
    """nextpnr's final critical path of each clock and its related-clock pairs."""
    lines = open(path).read().splitlines()
    done = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not done:
        raise ReportError(f"{path}: no 'Routing complete' line")
    critical, related, untimed = {}, set(), {}
    clock = None
    for line in lines[done[-1]:]:
        m = re.fullmatch(r"Info: Critical path report for clock '(\S+)' \(posedge -> posedge\):", line)
        if m:
            clock = m.group(1)
            continue
        if line.startswith("Info: Critical path report"):
            clock = None
            continue
        m = re.fullmatch(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", line)
        if m and clock is not None:
            critical[clock] = float(m.group(1)) + float(m.group(2))
            clock = None
            continue
        m = re.fullmatch(r"(?:Info|ERROR): Max frequency for\s+(?:posedge )?(\S+)\s+->\s+(?:posedge )?(\S+): .*", line)
        if m:
            related.add((m.group(1), m.group(2)))
            continue
        m = re.fullmatch(r"Info: Max delay (?:posedge )?(\S+)\s+->\s+(?:posedge )?(\S+)\s*: ([\d.]+) ns", line)
        if m:
            untimed[(m.group(1), m.group(2))] = float(m.group(3))
    if not critical:
        raise ReportError(f"{path}: no critical path report after routing")
    return critical, related, untimed


def clock_periods(report):
    fmax = json.load(open(report)).get("fmax")
    if not fmax:
        raise ReportError(f"{report}: no fmax section")
    periods, achieved = {}, {}
    for name, entry in fmax.items():
        if "constraint" not in entry or "achieved" not in entry:
            raise ReportError(f"{report}: fmax entry {name} lacks achieved or constraint")
        periods[name] = 1000.0 / entry["constraint"]
        achieved[name] = entry["achieved"]
    return periods, achieved


def propagate(wires, arcs, nets):
    """Latest arrival of each launching clock at every pin, with the launch
    point that sets it. Global clock wires carry no delay in nextpnr's model,
    so launch and capture edges are taken as the same instant."""
    fanout, pending = {}, {}
    launches = []
    for sink, (source, _, late) in wires.items():
        fanout.setdefault(source, []).append((sink, late))
        pending[sink] = pending.get(sink, 0) + 1
    for cell, cell_arcs in arcs.items():
        for start, end, _, late in cell_arcs:
            if start in CLOCK_PINS:
                clock = nets.get((cell, start))
                if clock is not None:
                    launches.append(((cell, end), clock, late, (cell, start)))
                continue
            fanout.setdefault((cell, start), []).append(((cell, end), late))
            pending[(cell, end)] = pending.get((cell, end), 0) + 1

    arrival = {}
    for pin, clock, delay, origin in launches:
        times = arrival.setdefault(pin, {})
        if clock not in times or delay > times[clock][0]:
            times[clock] = (delay, origin)

    # Kahn's order over wires and cell arcs
    ready = [pin for pin in fanout if pending.get(pin, 0) == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        here = arrival.get(pin)
        for sink, delay in fanout.get(pin, ()):
            if here:
                times = arrival.setdefault(sink, {})
                for clock, (value, origin) in here.items():
                    value += delay
                    if clock not in times or value > times[clock][0]:
                        times[clock] = (value, origin)
            pending[sink] -= 1
            if pending[sink] == 0:
                ready.append(sink)
    stuck = [pin for pin, count in pending.items() if count > 0]
    if stuck:
        raise ReportError(f"combinational loop through {len(stuck)} pins, for example {stuck[0][0]}/{stuck[0][1]}")
    return arrival


def analyse(paths, design):
    for key in ("sdf", "netlist", "report", "log"):
        if not os.path.isfile(paths[key]):
            raise ReportError(f"missing {paths[key]}")
    wires, arcs, checks = read_sdf(paths["sdf"])
    if not checks:
        raise ReportError(f"{paths['sdf']}: no timing checks")
    if not arcs:
        raise ReportError(f"{paths['sdf']}: no cell delays")
    module = routed_module(paths["netlist"])
    periods, achieved = clock_periods(paths["report"])
    critical, related, untimed = read_log(paths["log"])

    pins = {(cell, clock) for cell, _, clock, _, _ in checks}
    pins |= {(cell, start) for cell, cell_arcs in arcs.items() for start, _, _, _ in cell_arcs if start in CLOCK_PINS}
    nets = clock_nets(module, pins)
    arrival = propagate(wires, arcs, nets)

    # Worst path into every endpoint, under the capturing clock
    endpoints = {}
    crossings = {}
    for cell, data, clock_pin, setup, _ in checks:
        capture = nets[(cell, clock_pin)]
        if capture is None or (cell, data) not in arrival:
            continue
        if capture not in periods:
            raise ReportError(f"{cell}/{data} is captured by {capture}, which has no constraint in the report")
        for launch, (value, origin) in arrival[(cell, data)].items():
            if launch != capture and (launch, capture) not in related:
                entry = crossings.setdefault((launch, capture), [0, 0.0])
                entry[0] += 1
                entry[1] = max(entry[1], value + setup)
                continue
            slack = periods[capture] - value - setup
            key = (cell, data)
            listed = endpoints.setdefault(capture, {})
            if key not in listed or slack < listed[key][0]:
                listed[key] = (slack, value + setup, launch, origin, clock_pin)

    unknown = [clock for clock in periods if clock not in endpoints]
    if unknown:
        raise ReportError(f"no endpoint found for clock {unknown[0]}")
    return module, periods, achieved, critical, untimed, endpoints, crossings


def render(paths, design, module, periods, achieved, critical, untimed, endpoints, crossings, cross_unit_fails):
    out = [f"Worst set-up paths of {paths['sdf']}, {PATHS_PER_CLOCK} endpoints per clock", ""]
    failures, summary = [], []
    netlist = connectivity(module)
    for capture in sorted(periods):
        period = periods[capture]
        listed = sorted(endpoints[capture].items(), key=lambda item: item[1][0])[:PATHS_PER_CLOCK]
        same = [item for item in endpoints[capture].items() if item[1][2] == capture]
        worst = min(same, key=lambda item: item[1][0]) if same else None
        name = clean_name(capture)
        out.append(f"Clock {name}, period {period:.3f} ns ({1000.0 / period:.2f} MHz)")

        # Agreement with nextpnr
        if worst is None:
            failures.append(f"{name}: no path within the clock")
        elif capture not in critical:
            failures.append(f"{name}: nextpnr gives no critical path")
        else:
            delay = worst[1][1]
            difference = delay - critical[capture]
            ok = abs(difference) <= AGREEMENT
            out.append(f"  worst path {delay:.3f} ns, slack {worst[1][0]:.3f} ns; nextpnr {critical[capture]:.2f} ns, "
                       f"{achieved[capture]:.2f} MHz; difference {difference:+.3f} ns, {'agrees' if ok else 'DISAGREES'}")
            if not ok:
                failures.append(f"{name}: worst path {delay:.3f} ns against nextpnr's {critical[capture]:.2f} ns")

        # Listing
        crossed = []
        out.append(f"  {'Rank':>4} {'Slack':>7} {'Launch':<14} {'Start unit':<22} {'End unit':<22}")
        for rank, ((cell, pin), (slack, _, launch, (start, start_pin), clock_pin)) in enumerate(listed, 1):
            start_unit = unit_of(start, module["cells"][start], launch, design, module, netlist)
            end_unit = unit_of(cell, module["cells"][cell], capture, design, module, netlist)
            mark = "CROSS" if start_unit != end_unit else ""
            if mark:
                crossed.append(f"{rank} ({start_unit} -> {end_unit})")
            out.append(f"  {rank:4d} {slack:7.3f} {clean_name(launch):<14} {start_unit:<22} {end_unit:<22} {mark}")
            out.append(f"         from {start}/{start_pin}")
            out.append(f"         to   {cell}/{pin}")
        out.append(f"  cross-unit paths: {len(crossed)} of {len(listed)}" +
                   (f", ranks {', '.join(crossed)}" if crossed else ""))
        if crossed and cross_unit_fails is not None and (not cross_unit_fails or name in cross_unit_fails):
            failures.append(f"{name}: {len(crossed)} cross-unit paths among the worst {len(listed)}")

        # Paths from unrelated clocks
        for (launch, target), (count, delay) in sorted(crossings.items()):
            if target == capture:
                reported = untimed.get((launch, capture))
                note = f", nextpnr {reported:.2f} ns" if reported is not None else ""
                out.append(f"  from {clean_name(launch)}: {count} endpoints, not timed (unrelated clocks), "
                           f"longest {delay:.2f} ns{note}")
        out.append("")
        summary.append((name, worst[1] if worst else None, critical.get(capture), len(crossed), len(listed)))

    out.append(f"{'Clock':<20} {'Path (ns)':>10} {'nextpnr (ns)':>13} {'Slack (ns)':>11} {'Cross-unit':>11}")
    for name, path, reported, crossed, count in summary:
        path_text = f"{path[1]:10.3f}" if path else f"{'-':>10}"
        slack_text = f"{path[0]:11.3f}" if path else f"{'-':>11}"
        reported_text = f"{reported:13.2f}" if reported is not None else f"{'-':>13}"
        out.append(f"{name:<20} {path_text} {reported_text} {slack_text} {f'{crossed} of {count}':>11}")
    out.append("")
    out.append("Worst paths: PASS" if not failures else "Worst paths: FAIL\n  " + "\n  ".join(failures))
    return "\n".join(out) + "\n", not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder")
    parser.add_argument("--design", choices=sorted(UNITS), default="tbd_top", help="unit table to use")
    parser.add_argument("--sdf", help="default RUN/routed.sdf")
    parser.add_argument("--netlist", help="default RUN/routed.json")
    parser.add_argument("--report", help="default RUN/report.json")
    parser.add_argument("--log", help="default RUN/nextpnr.log")
    parser.add_argument("--cross-unit-fails", nargs="*", metavar="CLOCK",
                        help="fail on a cross-unit path in the lists of these clocks, or of every clock if none is named")
    parser.add_argument("--output", help="also write the listing to this file")
    args = parser.parse_args()

    paths = {"sdf": args.sdf or os.path.join(args.run, "routed.sdf"),
             "netlist": args.netlist or os.path.join(args.run, "routed.json"),
             "report": args.report or os.path.join(args.run, "report.json"),
             "log": args.log or os.path.join(args.run, "nextpnr.log")}
    try:
        text, passed = render(paths, args.design, *analyse(paths, args.design), args.cross_unit_fails)
        status = 0 if passed else 1
    except (ReportError, OSError, ValueError, KeyError) as error:
        text, status = f"worst paths: ERROR, {error}\n", 2
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
