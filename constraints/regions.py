# Placement regions, run by nextpnr-ecp5 --pre-place before the static placer
from collections import Counter

# Box in tiles (x0, y0, x1, y1, inclusive) and the cells it takes. Yosys
# names some cells of an instance after the top-level net they drive or read,
# so those are picked up by net name and source file, or by the source file
# alone for a module with a single instance.
REGIONS = {
    "bus_b": {
        "box": (80, 1, 121, 30),
        "instances": ["u_sdram_b", "u_crossing_b", "u_slices_b"],
        "nets": [("close_update_sdram_b", "rtl/sdram/sdram_crossing.sv"),
                 ("close_sdram_b_update", "rtl/sdram/sdram_crossing.sv")],
        "sources": [],
    },
}

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def sources_of(cell):
    if "src" not in cell.attrs:
        return []
    return [part.split(":")[0] for part in str(cell.attrs["src"]).split("|")]


def fail(message):
    raise RuntimeError("regions: " + message)


if not REGIONS:
    fail("the REGIONS table is empty")

# Bels inside each box
capacity = {name: Counter() for name in REGIONS}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    for name, region in REGIONS.items():
        x0, y0, x1, y1 = region["box"]
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name][ctx.getBelType(bel)] += 1

# Cells of each region
owner = {}
for name, region in REGIONS.items():
    hits = Counter()
    for cell_name, cell in ctx.cells:
        if cell.type not in FABRIC or cell.bel is not None:
            continue
        matched = [prefix for prefix in region["instances"] if cell_name.startswith(prefix + ".")]
        if not matched:
            matched = [f"{net} in {source}" for net, source in region["nets"]
                       if cell_name.startswith(net + "_") and source in sources_of(cell)]
        if not matched:
            matched = [source for source in region["sources"] if source in sources_of(cell)]
        if not matched:
            continue
        if cell_name in owner and owner[cell_name] != name:
            fail(f"{cell_name} is claimed by regions {owner[cell_name]} and {name}")
        owner[cell_name] = name
        hits[matched[0]] += 1

    # A pattern that matches nothing means a renamed instance or file
    patterns = region["instances"] + [f"{net} in {source}" for net, source in region["nets"]] + region["sources"]
    for pattern in patterns:
        if hits[pattern] == 0:
            fail(f"{name}: '{pattern}' matches no fabric cell")

# Every cell type must fit its box
for name, region in REGIONS.items():
    types = Counter(ctx.cells[cell_name].type for cell_name, region_name in owner.items() if region_name == name)
    for cell_type, count in types.items():
        if count > capacity[name][cell_type]:
            fail(f"{name}: {count} {cell_type} cells, box holds {capacity[name][cell_type]}")

    x0, y0, x1, y1 = region["box"]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, region_name in owner.items():
        if region_name == name:
            ctx.constrainCellToRegion(cell_name, name)
    fill = ", ".join(f"{cell_type} {count}/{capacity[name][cell_type]}" for cell_type, count in sorted(types.items()))
    print(f"regions: {name} X{x0}-{x1} Y{y0}-{y1}, {sum(types.values())} cells constrained ({fill})")
