#!/usr/bin/env python3
# ============================================================================
# stall_report.py    Cells and region of a stalled strict legalisation
# ============================================================================
# usage: flow/stall_report.py SEED_FOLDER
# Reads the floorplan record of the seed and the two placement states that
# flow/stall_probe.sh took, and names the cells that the legaliser moved
# between them, their region, their flip-flop set and how the region's tiles
# are taken.

import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)\.(\w+)")


class ReportError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path} ({error})")


def tile_of(bel):
    match = BEL.match(bel or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def strays(record, state, region):
    """Cells placed outside their region, farthest first."""
    tiles = {name: {tuple(tile) for tile in found} for name, found in record["tiles"].items()}
    found = []
    for name, bel in state.items():
        own = region(name)
        tile = tile_of(bel)
        if own in tiles and tile is not None and tiles[own] and tile not in tiles[own]:
            distance = min(max(abs(tile[0] - x), abs(tile[1] - y)) for x, y in tiles[own])
            found.append((distance, name, own, tile))
    found.sort(reverse=True)
    lines = [f"{len(found)} cells outside their region"]
    for distance, name, own, tile in found[:3]:
        lines.append(f"outside region {own} by {distance} tiles at {tile}: {name}")

    # The refinement placer clamps a stray cell into its region's bounding box,
    # so a stray already inside the box but away from the region is the hazard
    for distance, name, own, tile in found:
        xs = [x for x, _ in tiles[own]]
        ys = [y for _, y in tiles[own]]
        if min(xs) <= tile[0] <= max(xs) and min(ys) <= tile[1] <= max(ys):
            lines.append(f"inside the bounding box of region {own}, {distance} tiles from it, at {tile}: {name}")
    return lines


def report(folder):
    record = load(folder / "floorplan_record.json")
    first = load(folder / "stall_state_0.json")
    second = load(folder / "stall_state_1.json")
    cells = record["cells"]

    def region(name):
        entry = cells.get(name)
        return entry[0] if isinstance(entry, list) else entry

    def flop_set(name):
        entry = cells.get(name)
        return tuple(entry[1:3]) if isinstance(entry, list) else None

    lines = []
    unplaced = [name for name, bel in second.items() if bel is None]
    moved = [name for name in second if first.get(name) != second[name]]
    lines.append(f"{len(unplaced)} cells unplaced, {len(moved)} moved between the two reads 30 s apart")
    by_region = Counter(region(name) for name in unplaced)
    lines.append("unplaced by region: " + ", ".join(f"{name} {count}" for name, count in by_region.most_common()))
    if not moved:
        if unplaced:
            lines.append("no cell moved, so the legaliser is retrying one cell that has no legal bel")
        else:
            lines.append("every cell is placed and none moved, so the placer is past its legaliser")
            lines += strays(record, second, region)
        log = folder / "pnr.out"
        if log.exists():
            last = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
            lines.append("last placer line: " + (last[-1].strip() if last else "none"))
        return lines

    regions = Counter(region(name) for name in moved)
    sets = Counter(flop_set(name) for name in moved if flop_set(name))
    for name, count in regions.most_common():
        lines.append(f"moved in region {name}: {count} cells, for example {sorted(n for n in moved if region(n) == name)[0]}")
    for key, count in sets.most_common(3):
        members = [name for name, entry in cells.items() if isinstance(entry, list) and tuple(entry[1:3]) == key]
        placed = sum(1 for name in members if second.get(name))
        lines.append(f"flip-flop set clock {key[0]}, LSR {key[1] or 'none'}: {count} moved, {placed} of "
                     f"{len(members)} placed")

    # How the tiles of the main region are taken
    main = regions.most_common(1)[0][0]
    stuck = sets.most_common(1)[0][0] if sets else None
    tiles = {tuple(tile) for tile in record["tiles"].get(main, [])}
    holders = defaultdict(set)
    for name, bel in second.items():
        tile = tile_of(bel)
        if tile in tiles and flop_set(name):
            holders[tile].add(flop_set(name))
    own = sum(1 for tile in tiles if stuck in holders[tile])
    other = sum(1 for tile in tiles if holders[tile] and stuck not in holders[tile])
    free = len(tiles) - own - other
    lines.append(f"tiles of {main}: {len(tiles)}, {own} with the moved set, {other} with flip-flops of other "
                 f"sets only, {free} without flip-flops")
    return lines


def main(argv):
    if len(argv) != 1:
        print("usage: flow/stall_report.py SEED_FOLDER")
        return 2
    folder = Path(argv[0])
    try:
        lines = report(folder)
    except ReportError as error:
        print(f"stall_report: FAIL: {error}")
        return 1
    for line in lines:
        print(f"stall_report: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
