# ============================================================================
# floorplan.py    Placement regions of the splitter, nextpnr pre-place
# ============================================================================
# usage: nextpnr-ecp5 ... --pre-place flow/floorplan.py

import json
import os

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Tile rectangles of the LFE5U-85F grid (x 0..126, y 0..95, logic in x 2..124,
# y 2..93, block RAM rows at y 22, 46, 70 and 82). Lane 0 pins sit at y 50..53
# and lanes 1 to 3 at y 71..86 on the left edge, output link 1 at y 11..47 and
# link 0 at y 50..89 on the right edge, the host port at x 71..74 on the top.
# The receivers stay beside their pins in columns 2..13 and the decode bands
# span the left side, so only the dec side of each lane FIFO crosses between
# them. Lane 0's receiver holds its FIFO in the block RAM row at y 46, so the
# lane 1 band takes y 22..45 and shares the row at y 22 with lane 0's band,
# and the lane 2 band reaches down to y 46 east of the receivers. The
# field diagnostics span the right half of the four decode bands, whose four
# EBR rows hold their 49 EBRs beside the deframers they feed and read. Small
# per-lane regions for those EBRs inside the bands left the static placer's
# strict legalisation without progress. The diagnostics logic that does not
# work beside those EBRs (capture record and trigger, register block, rate
# meters, histograms) sits east of the merge in the empty middle of the die,
# because the release 2.1 additions left the crowded west half unroutable
# within the time limit. The register blocks of rx, dec and tx sit with the
# logic of their own clock, because their ctl side is slow.
# Regions may overlap, except the exclusive ones, whose tiles no other region
# gets. A cell goes to the first region whose instance prefix it carries.

REGIONS = [
    # name          rectangles (x0, y0, x1, y1)               instances
    ("lane0_rx",    [(2, 46, 13, 57)],                       ["lane[0].receiver", "lane[0].crossing"]),
    ("lane1_rx",    [(2, 60, 13, 71)],                       ["lane[1].receiver", "lane[1].crossing"]),
    ("lane2_rx",    [(2, 72, 13, 82)],                       ["lane[2].receiver", "lane[2].crossing",
                                                              "lane[3].crossing.memory"]),
    ("lane3_rx",    [(2, 83, 13, 93)],                       ["lane[3].receiver", "lane[3].crossing"]),
    ("rx_control",  [(14, 40, 27, 93)],                      ["receive", "rx_registers", "bridge[0]", "fclk_monitor"]),
    ("lane0_dec",   [(2, 2, 75, 23)],                        ["lane[0].source", "lane[0].deframer", "lane[0].decoder"]),
    ("lane1_dec",   [(2, 22, 75, 45)],                        ["lane[1].source", "lane[1].deframer", "lane[1].decoder"]),
    ("lane2_dec",   [(14, 46, 75, 71)],                       ["lane[2].source", "lane[2].deframer", "lane[2].decoder"]),
    ("lane3_dec",   [(14, 72, 75, 93)],                       ["lane[3].source", "lane[3].deframer", "lane[3].decoder"]),
    ("diag_rings",  [(30, 14, 75, 87)],                      ["diagnostics.playback", "diagnostics.capture.lane[0]",
                                                              "diagnostics.capture.lane[1]", "diagnostics.capture.lane[2]",
                                                              "diagnostics.capture.lane[3]"]),
    ("diag_logic",  [(76, 24, 95, 72)],                      ["diagnostics.capture", "diagnostics.registers",
                                                              "diagnostics.meters", "diagnostics.histograms"]),
    ("diagnostics", [(30, 14, 75, 87)],                      ["diagnostics"]),
    ("merge",       [(58, 28, 88, 68)],                      ["merge"]),
    ("dec_control", [(50, 24, 88, 72)],                      ["dec_registers", "bridge[1]"]),
    ("queue1",      [(76, 18, 124, 48)],                     ["queue[1]"]),
    ("queue0",      [(76, 66, 124, 88)],                     ["queue[0]"]),
    ("timing",      [(100, 40, 124, 58)],                    ["timing", "timing_events"]),
    ("tx_control",  [(96, 34, 124, 64)],                     ["tx_registers", "bridge[2]"]),
    ("packetizer1", [(100, 8, 124, 48)],                     ["packetizer[1]"]),
    ("packetizer0", [(100, 50, 124, 91)],                    ["packetizer[0]"]),
    ("host",        [(52, 2, 84, 14)],                       ["host"]),
]

# The static placer's strict legaliser puts a flip-flop only into a tile whose
# flip-flops share its clock and LSR net, rips up one cell at a time and never
# gives up, so a region whose tiles other regions' flip-flops have all taken
# stalls it. The small receiver regions therefore overlap no other region, and
# every region keeps its flip-flop share under the limit. Each region is one
# rectangle, because the refinement placer clamps a cell that has strayed out
# of its region to the region's bounding box and searches only near that
# point, without end where the box holds tiles of other regions only
# (specification, section 13.2).
EXCLUSIVE = ("lane0_rx", "lane1_rx", "lane2_rx", "lane3_rx")
SHARE_LIMIT = 0.90


def covers(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def inside(region, x, y):
    """Whether tile (x, y) belongs to a region."""
    return covers(region[1], x, y)


def shape_problems(regions):
    """Regions of more than one rectangle, and exclusive regions that share a
    tile with another region."""
    problems = [f"{region[0]} is not one rectangle" for region in regions if len(region[1]) != 1]
    for first in regions:
        if first[0] not in EXCLUSIVE:
            continue
        x0, y0, x1, y1 = first[1][0]
        for second in regions:
            if second is not first and any(covers(second[1], x, y)
                                           for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)):
                problems.append(f"{second[0]} overlaps the exclusive region {first[0]}")
    return problems


# ----------------------------------------------------------------------------
# Flip-flop share
# ----------------------------------------------------------------------------
# A tile holds flip-flops of one clock, LSR net and LSR mode, and each of its
# four slices flip-flops of one clock enable. The claim of a region is the
# number of tiles its flip-flops fill when each such set is packed tightly.
# The share of a region spreads every region's claim evenly over its own
# tiles and averages, over the region's tiles, the claims that fall on them.

def flop_sets(flops):
    """Tiles claimed per region from (region, tile key, slice key) tuples."""
    slices = {}
    for region, tile_key, slice_key in flops:
        slices.setdefault(region, {}).setdefault(tile_key, {})
        counts = slices[region][tile_key]
        counts[slice_key] = counts.get(slice_key, 0) + 1
    claims = {}
    for region, sets in slices.items():
        claims[region] = sum(-(-sum(-(-count // 2) for count in ces.values()) // 4) for ces in sets.values())
    return claims


def shares(claims, tiles_of):
    """Flip-flop share of each region from its claim and its set of tiles."""
    load = {}
    for name, tiles in tiles_of.items():
        if tiles:
            for tile in tiles:
                load[tile] = load.get(tile, 0.0) + claims.get(name, 0) / len(tiles)
    return {name: (sum(load[tile] for tile in tiles) / len(tiles) if tiles else 0.0)
            for name, tiles in tiles_of.items()}


PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
TIED_COMB_PORTS = ("FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3")


def candidate_names(cell):
    """The cell name and the nets it drives. Synthesis names a cell after one
    net it drives, which can be the alias of a port in the parent."""
    names = [cell.name]
    for _, port in cell.ports:
        if port.net is not None and str(port.type).endswith("PORT_OUT"):
            names.append(port.net.name)
    return names


def flop_keys(cell):
    """Tile key (clock, LSR and their modes) and slice key (clock enable) of a
    flip-flop."""
    # The bindings' iterators serve for loops only, not comprehensions
    nets = {}
    for name, port in cell.ports:
        nets[name] = port.net.name if port.net is not None else ""
    params = {}
    for key, value in cell.params:
        params[str(key)] = str(value).strip()
    tile = (nets.get("CLK", ""), nets.get("LSR", ""), params.get("CLKMUX", "CLK"), params.get("LSRMUX", "LSR"),
            params.get("SRMODE", "LSR_OVER_CE"))
    enable = (nets.get("CE", ""), params.get("CEMUX", "CE"))
    return tile, enable


def slice_groups(ctx):
    """Cells that the packer ties into one slice or chain: a flip-flop on the
    DI pin of its LUT, a carry chain, a LUT RAM and its write port."""
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        kind = str(cell.type)
        for port_name, port in cell.ports:
            tied = ((kind == "TRELLIS_FF" and port_name == "DI")
                    or (kind == "TRELLIS_COMB" and port_name in TIED_COMB_PORTS))
            if tied and port.net is not None and port.net.driver.cell is not None:
                parent[find(name)] = find(port.net.driver.cell.name)

    groups = {}
    for name, _ in ctx.cells:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def region_of(names, regions):
    for region in regions:
        for prefix in region[2]:
            if any(name.startswith(prefix + ".") for name in names):
                return region[0]
    return None


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def apply(ctx):
    omitted = [name for name in os.environ.get("FLOORPLAN_OMIT", "").split(",") if name]
    unknown = sorted(set(omitted) - {region[0] for region in REGIONS})
    if unknown:
        raise RuntimeError("floorplan: FLOORPLAN_OMIT names no region: " + ", ".join(unknown))
    regions = [region for region in REGIONS if region[0] not in omitted]
    for name in omitted:
        print(f"floorplan: WARNING: region {name} omitted by FLOORPLAN_OMIT")

    shapes = shape_problems(regions)
    if shapes:
        raise RuntimeError("floorplan: " + "; ".join(shapes))

    # Each region is created empty and given the bels of its own tiles
    capacity = {region[0]: {"TRELLIS_COMB": 0, "DP16KD": 0} for region in regions}
    tiles_of = {region[0]: set() for region in regions}
    for region in regions:
        ctx.createRectangularRegion(region[0], 1, 1, 0, 0)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        loc = ctx.getBelLocation(bel)
        for region in regions:
            if not inside(region, loc.x, loc.y):
                continue
            ctx.addBelToRegion(region[0], bel)
            if kind in capacity[region[0]]:
                capacity[region[0]][kind] += 1
            if kind == "TRELLIS_COMB":
                tiles_of[region[0]].add((loc.x, loc.y))

    # A group of tied cells goes whole to one region, the region of its LUTs
    # where they have one. A flip-flop tied to a LUT of another unit follows
    # the LUT, because a split group cannot be legalised.
    counts = {region[0]: {} for region in regions}
    assigned = {}
    flop_list = []
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    moved = 0
    for group in slice_groups(ctx):
        members = [name for name in group if str(cells[name].type) in PLACEABLE]
        own = {name: region_of(candidate_names(cells[name]), regions) for name in members}
        logic = [own[name] for name in members if own[name] and str(cells[name].type) != "TRELLIS_FF"]
        flops = [own[name] for name in members if own[name]]
        choices = logic or flops
        if not choices:
            continue
        region = max(sorted(set(choices)), key=choices.count)
        for name in members:
            kind = str(cells[name].type)
            ctx.constrainCellToRegion(name, region)
            assigned[name] = region
            counts[region][kind] = counts[region].get(kind, 0) + 1
            moved += own[name] is not None and own[name] != region
            if kind == "TRELLIS_FF":
                flop_list.append((region, *flop_keys(cells[name])))
                assigned[name] = (region, *flop_keys(cells[name])[0])
    claims = flop_sets(flop_list)
    share = shares(claims, tiles_of)

    print("floorplan: region        x0  y0   x1  y1    LUTs  used   fill   EBRs  used    FFs  tiles  claim  share")
    empty = []
    overfull = []
    crowded = []
    for name, rectangles, _ in regions:
        x0, y0 = min(r[0] for r in rectangles), min(r[1] for r in rectangles)
        x1, y1 = max(r[2] for r in rectangles), max(r[3] for r in rectangles)
        luts = capacity[name]["TRELLIS_COMB"]
        ebrs = capacity[name]["DP16KD"]
        used_luts = counts[name].get("TRELLIS_COMB", 0)
        used_ebrs = counts[name].get("DP16KD", 0)
        fill = 100.0 * used_luts / luts if luts else 0.0
        print(f"floorplan: {name:<12} {x0:>3} {y0:>3}  {x1:>3} {y1:>3}  {luts:>6} {used_luts:>5} "
              f"{fill:>5.1f}%  {ebrs:>5} {used_ebrs:>5}  {counts[name].get('TRELLIS_FF', 0):>5}  "
              f"{len(tiles_of[name]):>5}  {claims.get(name, 0):>5}  {share[name]:>5.2f}")
        if not sum(counts[name].values()):
            empty.append(name)
        if used_luts > luts or used_ebrs > ebrs:
            overfull.append(name)
        if share[name] > SHARE_LIMIT:
            crowded.append(f"{name} ({share[name]:.2f})")
    total = sum(sum(count.values()) for count in counts.values())
    print(f"floorplan: {total} cells constrained to {len(regions)} regions, "
          f"{moved} of them with the group of a LUT in another region")
    print("floorplan: regions overlap, so each fill counts the cells of its own region only")
    print(f"floorplan: flip-flop share limit {SHARE_LIMIT:.2f}, exclusive regions {', '.join(EXCLUSIVE)}")

    # The regions of every cell, for the report of a stalled seed
    record = os.environ.get("FLOORPLAN_RECORD")
    if record:
        with open(record, "w") as handle:
            json.dump({"tiles": {name: sorted(tiles) for name, tiles in tiles_of.items()},
                       "cells": assigned}, handle)

    problems = []
    if empty:
        problems.append("no cell matched region " + ", ".join(empty))
    if overfull:
        problems.append("more cells than bels in region " + ", ".join(overfull))
    if crowded:
        problems.append(f"flip-flop share above {SHARE_LIMIT:.2f} in region " + ", ".join(crowded))
    if problems:
        raise RuntimeError("floorplan: " + "; ".join(problems))


if "ctx" in globals():
    apply(ctx)
