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
        lines.append("no cell moved, so the legaliser is retrying one cell that has no legal bel")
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
