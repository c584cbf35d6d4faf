import os
import re

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def fail(message):
    raise RuntimeError(f"floorplan: {message}")


# EBR sites, left to right in each of the four rows
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append(loc.x)
for row in sites:
    sites[row].sort()
if sorted(sites) != [22, 46, 70, 82] or any(len(sites[row]) != 52 for row in sites):
    fail("expected four rows of 52 EBR sites")


def ebr_region(name, row, first, last):
    ctx.createRectangularRegion(name, sites[row][first], row, sites[row][last], row)
    return name, last - first + 1


# pool: banks 0 to 3 in row 46 and 4 to 7 in row 70, bank b above bank b + 4,
# with the spare sub-arrays at the left end of both rows
pool = {}
for bank in range(8):
    row = 46 if bank < 4 else 70
    first = 4 + 12 * (bank % 4)
    pool[bank] = ebr_region(f"pool_bank{bank}", row, first, first + 11)
spare_top = ebr_region("pool_spare_top", 46, 0, 3)
spare_bottom = ebr_region("pool_spare_bottom", 70, 0, 1)

# VC, retry and playback buffers at the ends of row 22, level with the port
# banks
port_ebr = {0: ebr_region("port0_buffers", 22, 0, 23), 1: ebr_region("port1_buffers", 22, 28, 51)}

# channel FIFOs at the row end nearest each channel's bus: the top channels
# in row 22, the side channels in row 82
fifo_sites = {6: (22, 24), 7: (22, 26), 3: (82, 0), 5: (82, 2), 4: (82, 4),
              0: (82, 46), 2: (82, 48), 1: (82, 50)}
fifo = {channel: ebr_region(f"channel{channel}_fifo", row, first, first + 1)
        for channel, (row, first) in fifo_sites.items()}

# everything else in the middle of row 82
rest = ebr_region("ebr_rest", 82, 6, 45)

groups = {}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = re.match(r"switch\.g_bank\[(\d)\]\.u_bank\.g_sub\[(\d)\]\.", name)
    if match:
        bank, sub = int(match.group(1)), int(match.group(2))
        region = pool[bank] if sub < 6 else spare_top if sub < 8 else spare_bottom
    elif re.match(r"link\[\d\]\.", name):
        region = port_ebr[int(name[5])]
    elif re.match(r"flash\[\d\]\.controller\.", name):
        region = fifo[int(name[6])]
    else:
        region = rest
    groups.setdefault(region, []).append(name)

pool_count = sum(len(groups.get(region, [])) for region in [*pool.values(), spare_top, spare_bottom])
if pool_count != 102:
    fail(f"expected 102 pool and spare-area EBRs, found {pool_count}")
for port in (0, 1):
    if not groups.get(port_ebr[port]):
        fail(f"no VC or retry buffer EBR found for port {port}")
for region, names in groups.items():
    if len(names) > region[1]:
        fail(f"{len(names)} EBRs for {region[1]} sites in {region[0]}")
    for name in names:
        ctx.constrainCellToRegion(name, region[0])
print("floorplan: EBRs by region: " +
      ", ".join(f"{region[0]} {len(names)}" for region, names in sorted(groups.items())))

# The static placer's strict legalization did not end with the logic regions
# below at 91% of the logic sites, so the flow places the EBR regions alone
# unless FLOORPLAN_REGIONS is all.
regions_wanted = os.environ.get("FLOORPLAN_REGIONS", "ebr")
if regions_wanted not in ("ebr", "all"):
    fail(f"FLOORPLAN_REGIONS must be ebr or all, not {regions_wanted!r}")

def place_logic_regions():
    # Logic regions, as (first column, first row, last column, last row) and an
    # instance pattern. The static placer spreads cells without regard to their
    # regions and only then searches each region for sites, so a region is drawn
    # to hold nearly every place the spread gives its cells: the channels reach
    # from their pins to the middle of the die, and the decoder regions surround
    # the decoder cells of an earlier run. Regions may overlap.
    logic_areas = {
        # channels, from their bus pins towards the middle of the die
        "channel0_logic": ((64, 44, 124, 86), r"flash\[0\]\.controller\."),
        "channel1_logic": ((64, 60, 124, 93), r"flash\[1\]\.controller\."),
        "channel2_logic": ((64, 30, 124, 68), r"flash\[2\]\.controller\."),
        "channel3_logic": ((2, 60, 62, 93), r"flash\[3\]\.controller\."),
        "channel4_logic": ((2, 30, 62, 68), r"flash\[4\]\.controller\."),
        "channel5_logic": ((2, 44, 62, 86), r"flash\[5\]\.controller\."),
        "channel6_logic": ((20, 2, 100, 44), r"flash\[6\]\.controller\."),
        "channel7_logic": ((50, 2, 124, 44), r"flash\[7\]\.controller\."),
        # decoders: the page side with the FIFOs beside the file engine and the
        # FIFO EBRs of row 82, the sector pipeline above it
        "decoder0_pages": ((30, 64, 66, 93), r"decoders\.decoder\[0\]\.unit\.(?!core\.)"),
        "decoder1_pages": ((24, 64, 60, 93), r"decoders\.decoder\[1\]\.unit\.(?!core\.)"),
        "decoder0_core": ((16, 20, 62, 84), r"decoders\.decoder\[0\]\.unit\.core\."),
        "decoder1_core": ((2, 8, 48, 64), r"decoders\.decoder\[1\]\.unit\.core\."),
    }

    # The cells held by any region, or by any two regions together, may take at
    # most this share of the logic sites they cover.
    FILL_LIMIT = 0.6

    # logic sites per tile
    comb_sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_COMB":
            loc = ctx.getBelLocation(bel)
            comb_sites[(loc.x, loc.y)] = comb_sites.get((loc.x, loc.y), 0) + 1


    def tiles(area):
        x0, y0, x1, y1 = area
        return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) if (x, y) in comb_sites}


    cells_in = {region: [] for region in logic_areas}
    comb_in = {region: 0 for region in logic_areas}
    for name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES:
            continue
        for region, (area, pattern) in logic_areas.items():
            if re.match(pattern, name):
                cells_in[region].append(name)
                comb_in[region] += cell.type == "TRELLIS_COMB"
                break

    empty = [region for region in logic_areas if not cells_in[region]]
    if empty:
        fail(f"no logic cells found for {', '.join(empty)}")

    regions = list(logic_areas)
    fills = []
    for first in range(len(regions)):
        for second in range(first, len(regions)):
            pair = sorted({regions[first], regions[second]})
            covered = set().union(*(tiles(logic_areas[region][0]) for region in pair))
            sites = sum(comb_sites[tile] for tile in covered)
            fills.append((sum(comb_in[region] for region in pair) / sites, " and ".join(pair)))
    fill, pair = max(fills)
    print(f"floorplan: largest fill {100 * fill:.0f}% of the TRELLIS_COMB sites, {pair}")
    if fill > FILL_LIMIT:
        fail(f"{pair} fill {100 * fill:.0f}% of their TRELLIS_COMB sites, limit {100 * FILL_LIMIT:.0f}%")

    for region, (area, pattern) in logic_areas.items():
        ctx.createRectangularRegion(region, *area)
        for name in cells_in[region]:
            ctx.constrainCellToRegion(name, region)
        sites = sum(comb_sites[tile] for tile in tiles(area))
        print(f"floorplan: {region} {len(cells_in[region])} cells, {comb_in[region]} TRELLIS_COMB "
              f"on {sites} sites ({100.0 * comb_in[region] / sites:.0f}%)")


if regions_wanted == "all":
    place_logic_regions()
else:
    print("floorplan: EBR regions only")
