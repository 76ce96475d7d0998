#!/usr/bin/env python3
"""Routing wires per tile of a routed nextpnr JSON, its hot spots with the units in them, and the router's progress."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import write_png  # noqa: E402

# General routing wires that start in each tile: 8 of span 0, 8 of span 1,
# 32 of span 2 and 16 of span 6
TILE_TRACKS = 64

# A tile at this share of its tracks counts as full
FULL = 0.9

LOCATION = re.compile(r"X(\d+)/Y(\d+)/(\S+)$")
TRACK = re.compile(r"-?\d+_-?\d+_[HV]\d\d[NSEWLRTB]\d{4}$")
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# Router1 progress line: iterations | with, without rip-up | batch | remaining | batch, total seconds
PROGRESS = re.compile(r"Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([0-9.]+)\s+([0-9.]+)\|$")

SCALE = 4


class InputError(Exception):
    pass


def unit_of(name):
    """Top-level instance of a cell, or 'top' for cells of tbd_top itself."""
    return name.split(".")[0] if "." in name else "top"


def tile_of(text, what):
    match = LOCATION.match(text)
    if not match:
        raise InputError(f"unparsed {what} {text!r}")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def read_routed(path):
    try:
        with open(path) as source:
            design = json.load(source)
        modules = design["modules"]
        top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if top is None:
        raise InputError(f"no top module in {path}")

    # Placed cells and the nets on their pins
    cells = {}
    pins = {}
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y, _ = tile_of(bel, f"bel of {name}")
        cells[name] = (x, y, cell.get("type"))
        for port, bits in cell.get("connections", {}).items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    pins.setdefault(bit, []).append((name, output))
    if not cells:
        raise InputError(f"no placed cells in {path}")

    # Track pips of every routed net, by tile
    nets = {}
    routed = 0
    for name, net in top.get("netnames", {}).items():
        routing = net.get("attributes", {}).get("ROUTING")
        if routing is None:
            continue
        routed += 1

        # Yosys JSON marks a string with a trailing space where it could be
        # read as bits, which nextpnr does for the empty ROUTING of a net
        # that needs no wire (a carry chain inside its slices)
        if routing.endswith(" "):
            routing = routing[:-1]
        fields = routing.split(";") if routing else []
        if len(fields) % 3:
            raise InputError(f"ROUTING of {name} has {len(fields)} fields, not wire, pip and strength triples")
        tracks = {}
        for index in range(0, len(fields), 3):
            wire, pip, strength = fields[index:index + 3]
            tile_of(wire, f"wire of {name}")
            if not strength.isdigit():
                raise InputError(f"strength {strength!r} of {name} is not a number")
            if not pip:
                continue
            x, y, arc = tile_of(pip, f"pip of {name}")
            source, arrow, destination = arc.partition("->")
            if not arrow or not source or not destination:
                raise InputError(f"pip {pip!r} of {name} has no source and destination")
            if TRACK.match(destination):
                tracks[(x, y)] = tracks.get((x, y), 0) + 1
        bits = net.get("bits") or [None]
        ends = pins.get(bits[0], [])
        drivers = [cell for cell, output in ends if output]
        sinks = [cell for cell, output in ends if not output]
        nets[name] = {"tracks": tracks, "driver": drivers[0] if drivers else None, "sinks": sinks}
    if not routed:
        raise InputError(f"no net in {path} carries a ROUTING attribute, so it is not a routed netlist")
    return cells, nets


def read_progress(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    # Last routing run in the log
    starts = [index for index, line in enumerate(lines) if re.match(r"Info: Routing \d+ arcs\.$", line)]
    if not starts:
        raise InputError(f"no 'Routing N arcs' line in {path}")
    arcs = int(lines[starts[-1]].split()[2])
    rows = []
    time = None
    for number, line in enumerate(lines[starts[-1] + 1:], starts[-1] + 2):
        match = PROGRESS.match(line)
        if match:
            rows.append([int(value) for value in match.groups()[:6]] + [float(value) for value in match.groups()[6:]])
            continue
        match = re.match(r"Info: Router1 time ([0-9.]+)s$", line)
        if match:
            time = float(match.group(1))
            break
        if not (line.startswith("Warning: ") or "IterCnt" in line or "(re-)routed arcs" in line
                or line == "Info: Routing complete."):
            raise InputError(f"unparsed line {number} of {path}: {line!r}")
    if not rows:
        raise InputError(f"no Router1 progress table in {path}")
    if time is None:
        raise InputError(f"{path} ends before 'Router1 time', so the route did not finish")
    if rows[-1][5] != 0:
        raise InputError(f"{path} ends its progress table with {rows[-1][5]} arcs still to route")

    # Arcs put back in the queue by rip-up, and the longest stretch without a
    # new low of remaining arcs
    requeued = 0
    bursts = []
    slowest = (0, 0.0)
    previous_iteration, previous_remaining = 0, arcs
    low, low_iteration, low_total = arcs, 0, 0.0
    stall = (0, 0, 0.0, arcs)
    for iteration, _, _, _, _, remaining, batch, total in rows:
        routed = iteration - previous_iteration
        back = remaining - previous_remaining + routed
        requeued += back
        if back > routed:
            bursts.append((iteration, back, batch))
        if batch > slowest[1]:
            slowest = (iteration, batch)
        if remaining < low:
            if total - low_total > stall[2]:
                stall = (low_iteration, iteration, total - low_total, low)
            low, low_iteration, low_total = remaining, iteration, total
        previous_iteration, previous_remaining = iteration, remaining
    return {
        "arcs": arcs, "time": time, "iterations": rows[-1][0], "requeued": requeued,
        "bursts": bursts, "slowest": slowest, "stall": stall,
    }


def hot_spots(tracks, columns, rows, radius, count):
    window = {}
    for x in range(columns):
        for y in range(rows):
            inside = [(x + dx, y + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                      if 0 <= x + dx < columns and 0 <= y + dy < rows]
            window[(x, y)] = (sum(tracks.get(tile, 0) for tile in inside), inside)
    picked = []
    for centre, (used, inside) in sorted(window.items(), key=lambda item: (-item[1][0], item[0])):
        if used == 0 or len(picked) == count:
            break
        if all(max(abs(centre[0] - x), abs(centre[1] - y)) > 2 * radius for (x, y), _, _ in picked):
            picked.append((centre, used, inside))
    return picked


def ranked(counts, limit):
    return ", ".join(f"{name} {value}" for name, value in sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:limit])


def heat_colour(share):
    """White to yellow up to half the tracks, on to red at FULL, dark red above."""
    if share >= FULL:
        return (150, 0, 0)
    if share < 0.5:
        return (255, 255, round(255 * (1 - 2 * share)))
    return (255, round(255 * (FULL - share) / (FULL - 0.5)), 0)


def draw_map(path, tracks, columns, rows, spots):
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), used in tracks.items():
        colour = heat_colour(used / TILE_TRACKS)
        for dy in range(SCALE):
            pixels[y * SCALE + dy][3 * x * SCALE:3 * (x + 1) * SCALE] = list(colour) * SCALE

    # Hot spot outlines
    for _, _, inside in spots:
        left = min(x for x, _ in inside) * SCALE
        top = min(y for _, y in inside) * SCALE
        right = (max(x for x, _ in inside) + 1) * SCALE - 1
        bottom = (max(y for _, y in inside) + 1) * SCALE - 1
        for x in range(left, right + 1):
            pixels[top][3 * x:3 * x + 3] = [0, 0, 0]
            pixels[bottom][3 * x:3 * x + 3] = [0, 0, 0]
        for y in range(top, bottom + 1):
            pixels[y][3 * left:3 * left + 3] = [0, 0, 0]
            pixels[y][3 * right:3 * right + 3] = [0, 0, 0]
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("--log", help="nextpnr log of the same run, for the router's progress")
    parser.add_argument("--spots", type=int, default=8, help="hot spots to list")
    parser.add_argument("--radius", type=int, default=2, help="a hot spot is the square of tiles this far from its centre")
    parser.add_argument("--nets", type=int, default=8, help="nets to list by arc length")
    parser.add_argument("--tiles", help="file for the track wires of every tile, - for standard output")
    parser.add_argument("--map", help="PNG heat map to write")
    args = parser.parse_args()

    try:
        cells, nets = read_routed(args.routed)
        progress = read_progress(args.log) if args.log else None
    except InputError as error:
        print(f"route_congestion: ERROR: {error}")
        return 2

    tracks = {}
    for net in nets.values():
        for tile, used in net["tracks"].items():
            tracks[tile] = tracks.get(tile, 0) + used
    if not tracks:
        print(f"route_congestion: ERROR: no track wire is used in {args.routed}")
        return 2
    columns = max([x for x, _ in tracks] + [x for x, _, _ in cells.values()]) + 1
    rows = max([y for _, y in tracks] + [y for _, y, _ in cells.values()]) + 1

    print(f"Routing of {args.routed}")
    print(f"Tiles with routing       {len(tracks):,}")
    print(f"Track wires used         {sum(tracks.values()):,} ({TILE_TRACKS} start in each tile)")
    full = sum(1 for used in tracks.values() if used >= FULL * TILE_TRACKS)
    print(f"Tiles at {FULL:.0%} or more     {full:,}")
    busiest = sorted(tracks.items(), key=lambda item: (-item[1], item[0]))[:8]
    print("Busiest tiles            " + ", ".join(f"({x},{y}) {used}" for (x, y), used in busiest))

    if progress:
        stall_from, stall_to, stall_seconds, stall_low = progress["stall"]
        burst_seconds = sum(batch for _, _, batch in progress["bursts"])
        print()
        print(f"Router progress in {args.log}")
        print(f"Route time               {progress['time']:,.0f} s")
        print(f"Arcs                     {progress['arcs']:,}")
        print(f"Iterations               {progress['iterations']:,}")
        print(f"Arcs requeued by rip-up  {progress['requeued']:,}")
        print(f"Batches requeuing more than they routed  {len(progress['bursts'])}, {burst_seconds:,.0f} s")
        if progress["bursts"]:
            iteration, back, _ = max(progress["bursts"], key=lambda burst: burst[1])
            print(f"Largest requeue          {back:,} arcs in the batch ending at iteration {iteration:,}")
        print(f"Slowest batch            {progress['slowest'][1]:,.0f} s, ending at iteration {progress['slowest'][0]:,}")
        print(f"Longest stall            {stall_seconds:,.0f} s from iteration {stall_from:,} to {stall_to:,},"
              f" with {stall_low:,} arcs left")

    # Hot spots with the cells placed in them and the nets through them
    spots = hot_spots(tracks, columns, rows, args.radius, args.spots)
    side = 2 * args.radius + 1
    print()
    print(f"Hot spots of {side} x {side} tiles")
    for rank, ((x, y), used, inside) in enumerate(spots, 1):
        area = set(inside)
        placed = {}
        memories = 0
        for name, (cell_x, cell_y, kind) in cells.items():
            if (cell_x, cell_y) in area and kind in FABRIC:
                placed[unit_of(name)] = placed.get(unit_of(name), 0) + 1
                memories += kind in ("DP16KD", "MULT18X18D")
        through = {}
        by_net = {}
        for name, net in nets.items():
            here = sum(net["tracks"].get(tile, 0) for tile in area)
            if here:
                unit = unit_of(net["driver"]) if net["driver"] else "undriven"
                through[unit] = through.get(unit, 0) + here
                by_net[name] = here
        print(f"{rank}. ({x},{y}), tiles {min(a for a, _ in inside)}-{max(a for a, _ in inside)}"
              f" x {min(b for _, b in inside)}-{max(b for _, b in inside)}, {used / (len(inside) * TILE_TRACKS):.0%} of tracks")
        print(f"   cells:  {ranked(placed, 5) or 'none'}" + (f" ({memories} block RAMs and multipliers)" if memories else ""))
        print(f"   wires by driving unit:  {ranked(through, 5)}")
        print(f"   nets:  {ranked(by_net, 3)}")

    # Nets by the summed distance from driver to each sink
    lengths = {}
    for name, net in nets.items():
        if net["driver"] is None or net["driver"] not in cells or name.startswith("$glbnet$"):
            continue
        driver_x, driver_y, _ = cells[net["driver"]]
        ends = [cells[sink] for sink in net["sinks"] if sink in cells]
        if ends:
            lengths[name] = (sum(abs(x - driver_x) + abs(y - driver_y) for x, y, _ in ends), len(ends))
    total = sum(length for length, _ in lengths.values())
    print()
    print(f"Nets by arc length (driver to each sink in tiles, {total:,} for the design, global clocks left out)")
    print(f"{'Net':<32} {'Driver':<24} {'Sinks':>6} {'Length':>8} {'Share':>6} {'Mean':>6} {'Tracks':>7}  Sinks by unit")
    for name, (length, sinks) in sorted(lengths.items(), key=lambda item: (-item[1][0], item[0]))[:args.nets]:
        driver = nets[name]["driver"]
        where = f"{unit_of(driver)} ({cells[driver][0]},{cells[driver][1]})"
        units = {}
        for sink in nets[name]["sinks"]:
            units[unit_of(sink)] = units.get(unit_of(sink), 0) + 1
        print(f"{name[:32]:<32} {where:<24} {sinks:>6} {length:>8} {length / total:>6.0%} {length / sinks:>6.1f}"
              f" {sum(nets[name]['tracks'].values()):>7}  {ranked(units, 3)}")

    if args.tiles:
        listing = "".join(f"{x} {y} {used}\n" for (x, y), used in sorted(tracks.items()))
        if args.tiles == "-":
            print()
            print("Track wires per tile (x y wires)")
            sys.stdout.write(listing)
        else:
            with open(args.tiles, "w") as out:
                out.write(listing)
    if args.map:
        draw_map(args.map, tracks, columns, rows, spots)
    return 0


if __name__ == "__main__":
    sys.exit(main())
