# nextpnr-ecp5 --pre-place script: placement regions from the bank plan
#
# Tiles are counted from the top left corner. The I/O ring is x = 0 and 126, y = 0 and 95. Slices
# lie on rows 2 to 93 except the block RAM rows 22, 46, 70 and 82 and the DSP rows 10, 34 and 58.
# doc/floorplan.rst gives the reasons for each region.

import collections
import os
import re

# Cells of the core and the movers are labelled too, so that their neighbours vote correctly, but
# they have no region and float between the others. A region is one rectangle, because the
# annealer draws its moves from a region's bounding box and a region of two far rectangles slowed
# it by more than ten times.
REGIONS = {
    "sdram": (1, 1, 125, 22),
    "link_rx": (1, 12, 40, 41),
    "link_tx": (86, 12, 125, 41),
    "channels_left": (1, 42, 52, 94),
    "channels_right": (74, 42, 125, 94),
}

# Synthesis names most cells after a nearby net, which may lie in another unit, so a cell's unit
# comes first from the source file of its flip-flop or memory, then from a name that points at
# its own output net, and last from the units of the cells it connects to.
FILE_REGION = [
    (r"rtl/core/flash_port\.sv", None),
    (r"rtl/core/", "core"),
    (r"rtl/link/link_rx_(align|train)\.sv", "link_rx"),
    (r"rtl/link/link_tx_lanes\.sv", "link_tx"),
    (r"rtl/link/link_layer\.sv", None),
    (r"rtl/link/", "core"),
    (r"rtl/sdram/", "sdram"),
    (r"rtl/nand/nand_(mover|mover_lane|crc32c)\.sv", "movers"),
    (r"rtl/nand/nand_(channel|train|bus|phy_x1|fifo)\.sv", "channels"),
]

# shared cells and glue, by the instance path of their own output net
NAME_REGION = [
    (r"u_sdram\.", "sdram"),
    (r"u_link\.u_core\.u_rx_words\.", "link_rx"),
    (r"u_link\.u_core\.u_(tx_fifo|tx_flags)\.", "link_tx"),
    (r"u_link\.u_core\.", "core"),
    (r"u_(front|arbiter|tags)\.", "core"),
    (r"u_regs\.u_flash\.", None),
    (r"u_regs\.", "core"),
    (r"u_backend\.u_(done_fifo|report_stage)\.", "core"),
    # the crossings and register stages between units bridge two regions and stay free
    (r"u_backend\.g_channel\[\d\]\.u_(cmd_stage|cmd_fifo|done_stage|wdata_stage|rdata_stage)\.", None),
    (r"u_backend\.g_channel\[[0-3]\]\.", "channels_left"),
    (r"u_backend\.g_channel\[[4-7]\]\.", "channels_right"),
    (r"u_backend\.g_mover\[\d\]\.g_stage", None),
    (r"u_backend\.g_mover\[[01]\]\.", "movers_left"),
    (r"u_backend\.g_mover\[[23]\]\.", "movers_right"),
]

ONE_HOP = re.compile(r"^(.*?)_(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|LUT4|CCU2C|DP16KD)_[A-Z0-9]+(_\d+)?(\$\w+)?$")
TYPE_TOKEN = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|LUT4|CCU2C|DP16KD)_")

# ports whose connection ties two cells into one slice or one carry chain
TIED_DRIVERS = {"FCO", "OFX0", "OFX1", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3",
                "WCKO", "WREO"}

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
NEIGHBOUR_FANOUT = 12
PASSES = 4


def first_match(table, text):
    for pattern, region in table:
        if re.match(pattern, text):
            return True, region
    return False, None


SIDE = re.compile(r"u_backend\.g_(channel|mover)\[(\d)\]\.")


def side(name, region):
    # a channel or mover takes the side of its instance, which the name tells when it names one
    found = SIDE.match(name)
    if not found:
        return None
    left = int(found.group(2)) < (4 if found.group(1) == "channel" else 2)
    return f"{region}_{'left' if left else 'right'}"


def anchor(name, cell):
    source = cell.attrs["src"] if "src" in cell.attrs else ""
    if source.startswith("rtl/"):
        found, region = first_match(FILE_REGION, source.split(":")[0])
        if found:
            return side(name.lstrip("\\"), region) if region in ("channels", "movers") else region
    name = name.lstrip("\\")
    own = ONE_HOP.match(name)
    if own and not TYPE_TOKEN.search(own.group(1)):
        name = own.group(1)
    elif TYPE_TOKEN.search(name):
        return None
    return first_match(NAME_REGION, name)[1]


def all_cells():
    # the map's iterator has no __iter__, so comprehensions cannot take it directly
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, cell))
    return cells


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def connections(cells):
    neighbours = collections.defaultdict(list)
    parent = {name: name for name, _ in cells}
    for name, cell in cells:
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or net.driver.cell.name != name:
                continue
            users = list(net.users)
            for user in users:
                if len(users) <= NEIGHBOUR_FANOUT:
                    neighbours[name].append(user.cell.name)
                    neighbours[user.cell.name].append(name)
                tied = port_name in TIED_DRIVERS or (port_name == "F" and user.port == "DI")
                if tied:
                    a, b = find(parent, name), find(parent, user.cell.name)
                    if a != b:
                        parent[a] = b
    groups = collections.defaultdict(list)
    for name in parent:
        groups[find(parent, name)].append(name)
    return neighbours, groups.values()


def capacity():
    bels = collections.defaultdict(collections.Counter)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in LOGIC_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                bels[region][kind] += 1
    return bels


def main():
    for region, rectangle in REGIONS.items():
        ctx.createRectangularRegion(region, *rectangle)
    bels = capacity()

    cells = all_cells()
    types = {name: cell.type for name, cell in cells}
    label = {}
    for name, cell in cells:
        if cell.type in LOGIC_TYPES:
            region = anchor(name, cell)
            if region:
                label[name] = region
    anchors = len(label)

    # neighbours vote for the cells that no name or file places
    neighbours, groups = connections(cells)
    for _ in range(PASSES):
        found = {}
        for name, cell in cells:
            if cell.type not in LOGIC_TYPES or name in label:
                continue
            votes = collections.Counter(label[n] for n in neighbours[name] if n in label)
            if votes:
                region, count = votes.most_common(1)[0]
                if count >= 2 and count >= 0.7 * sum(votes.values()):
                    found[name] = region
        label.update(found)

    # a carry chain or a flip-flop fed from its own slice's LUT stays in one region
    demand = collections.defaultdict(collections.Counter)
    split = 0
    for group in groups:
        votes = collections.Counter(label[n] for n in group if n in label)
        if not votes:
            continue
        region = votes.most_common(1)[0][0]
        split += len(votes) > 1
        if region not in REGIONS:
            continue
        for name in group:
            if types[name] in LOGIC_TYPES:
                ctx.constrainCellToRegion(name, region)
                demand[region][types[name]] += 1

    logic = sum(1 for kind in types.values() if kind in LOGIC_TYPES)
    placed = sum(sum(d.values()) for d in demand.values())
    print(f"floorplan: {anchors} cells placed by file or name, {placed} constrained, "
          f"{logic - placed} of {logic} left free, {split} tied groups split between regions")
    for region in REGIONS:
        line = "  ".join(f"{kind} {demand[region][kind]}/{bels[region][kind]}" for kind in LOGIC_TYPES)
        print(f"floorplan: {region:10s} {line}")
        for kind in LOGIC_TYPES:
            if demand[region][kind] > 0.85 * bels[region][kind]:
                raise RuntimeError(f"region {region} holds {demand[region][kind]} {kind} cells "
                                   f"in {bels[region][kind]} sites")


main()
if os.environ.get("FLOORPLAN_DRY_RUN"):
    raise SystemExit("floorplan dry run")
