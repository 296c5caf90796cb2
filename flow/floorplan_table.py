#!/usr/bin/env python3
# ============================================================================
# floorplan_table.py    Region table of a routed design
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import (EXCLUSIVE, PLACEABLE, REGIONS, SHARE_LIMIT, TIED_COMB_PORTS, flop_sets,  # noqa: E402
                       inside, region_of, shares)

# Regions left out of a run, as floorplan.py reads them
OMITTED = [name for name in os.environ.get("FLOORPLAN_OMIT", "").split(",") if name]
PLACED_REGIONS = [region for region in REGIONS if region[0] not in OMITTED]

DEVICE = ("--85k", "--package", "CABGA554")
SITE_TYPES = ("TRELLIS_COMB", "DP16KD")
SITES_VARIABLE = "FLOORPLAN_TABLE_SITES"

# floorplan.py prints one line per region with its sites, own cells, tiles,
# flip-flop claim and flip-flop share
LOG_LINE = re.compile(r"^floorplan: (\w+)\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s+[0-9.]+%\s+(\d+)\s+(\d+)\s+\d+"
                      r"\s+(\d+)\s+(\d+)\s+([0-9.]+)$")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# The sites come from nextpnr's own device database. This file runs inside
# nextpnr with --run to list them, so no grid figure is typed in here.

def dump_sites(ctx, path):
    sites = {kind: [] for kind in SITE_TYPES}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in sites:
            loc = ctx.getBelLocation(bel)
            sites[kind].append((loc.x, loc.y))
    Path(path).write_text(json.dumps(sites))


def read_sites():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "sites.json")
        command = ["nextpnr-ecp5", *DEVICE, "--run", str(Path(__file__).resolve())]
        result = subprocess.run(command, env=dict(os.environ, **{SITES_VARIABLE: path}),
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
            raise TableError(f"nextpnr-ecp5 could not list the device sites:\n{tail}")
        sites = json.loads(Path(path).read_text())
    for kind in SITE_TYPES:
        if not sites.get(kind):
            raise TableError(f"nextpnr-ecp5 listed no {kind} site")
    return sites


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

def read_routed(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise TableError(f"cannot read {path} ({error})")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise TableError(f"{path} does not hold one flattened module")
    return next(iter(modules.values()))


def own_regions(module):
    """Region of every placeable cell by the rule of floorplan.py: a group of
    tied cells goes whole to the region that most of its LUTs, or else its
    flip-flops, name."""
    cells = module["cells"]
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_name.setdefault(bit, name)
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            tied = ((kind == "TRELLIS_FF" and port == "DI")
                    or (kind == "TRELLIS_COMB" and port in TIED_COMB_PORTS))
            if tied and bits and isinstance(bits[0], int) and bits[0] in driver:
                parent[find(name)] = find(driver[bits[0]])

    groups = {}
    for name in cells:
        groups.setdefault(find(name), []).append(name)

    def candidates(name):
        cell = cells[name]
        names = [name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" and bits and isinstance(bits[0], int):
                if bits[0] in net_name:
                    names.append(net_name[bits[0]])
        return names

    owner = {}
    for group in groups.values():
        members = [name for name in group if cells[name]["type"] in PLACEABLE]
        own = {name: region_of(candidates(name), PLACED_REGIONS) for name in members}
        logic = [own[name] for name in members if own[name] and cells[name]["type"] != "TRELLIS_FF"]
        flops = [own[name] for name in members if own[name]]
        choices = logic or flops
        if not choices:
            continue
        region = max(sorted(set(choices)), key=choices.count)
        for name in members:
            owner[name] = region
    return owner


def placement(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise TableError(f"cell {name} has no placement, is this a routed design?")
    return int(match.group(1)), int(match.group(2))


def flop_keys(cell):
    """Tile and slice keys of a flip-flop, as floorplan.py forms them."""
    connections = cell["connections"]
    params = {key: str(value).strip() for key, value in cell.get("parameters", {}).items()}

    def net(port):
        bits = connections.get(port, [])
        return str(bits[0]) if bits else ""

    tile = (net("CLK"), net("LSR"), params.get("CLKMUX", "CLK"), params.get("LSRMUX", "LSR"),
            params.get("SRMODE", "LSR_OVER_CE"))
    return tile, (net("CE"), params.get("CEMUX", "CE"))


def region_figures(module, sites):
    owner = own_regions(module)
    rows = []
    own = Counter()
    placed = Counter()
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "TRELLIS_FF" and name in owner:
            flops.append((owner[name], *flop_keys(cell)))
        if kind not in SITE_TYPES:
            continue
        x, y = placement(cell, name)
        if name in owner:
            own[(owner[name], kind)] += 1
        for region in PLACED_REGIONS:
            if inside(region, x, y):
                placed[(region[0], kind)] += 1

    tiles_of = {region[0]: {(x, y) for x, y in sites["TRELLIS_COMB"] if inside(region, x, y)}
                for region in PLACED_REGIONS}
    claims = flop_sets(flops)
    share = shares(claims, tiles_of)
    for region in PLACED_REGIONS:
        capacity = {kind: sum(1 for x, y in sites[kind] if inside(region, x, y))
                    for kind in SITE_TYPES}
        rows.append({
            "tiles": len(tiles_of[region[0]]),
            "claim": claims.get(region[0], 0),
            "share": share[region[0]],
            "region": region,
            "lut_sites": capacity["TRELLIS_COMB"],
            "ebr_sites": capacity["DP16KD"],
            "own_luts": own[(region[0], "TRELLIS_COMB")],
            "all_luts": placed[(region[0], "TRELLIS_COMB")],
            "own_ebrs": own[(region[0], "DP16KD")],
            "all_ebrs": placed[(region[0], "DP16KD")],
        })
    return rows


# ----------------------------------------------------------------------------
# Cross-check with the placer's log
# ----------------------------------------------------------------------------

def compare_log(rows, path):
    """Differences between the table and the lines floorplan.py printed when
    the same run was placed."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path} ({error})")
    logged = {}
    for line in text.splitlines():
        match = LOG_LINE.match(line)
        if match:
            logged[match.group(1)] = tuple(int(value) for value in match.groups()[1:7]) + (match.group(8),)
    problems = []
    for row in rows:
        name = row["region"][0]
        figures = (row["lut_sites"], row["own_luts"], row["ebr_sites"], row["own_ebrs"], row["tiles"],
                   row["claim"], f"{row['share']:.2f}")
        if name not in logged:
            problems.append(f"{name}: no floorplan line in {path}")
        elif logged[name] != figures:
            problems.append(f"{name}: table {figures}, placer log {logged[name]} "
                            "(LUT sites, own LUTs, EBR sites, own EBRs, tiles, flip-flop claim, share)")
    return problems


def check_shares(rows):
    """Regions whose flip-flop share is above the floorplan's limit."""
    return [f"{row['region'][0]}: flip-flop share {row['share']:.2f} above {SHARE_LIMIT:.2f}"
            for row in rows if row["share"] > SHARE_LIMIT]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = ("Region", "x", "y", "Contents", "LUT sites", "Own LUTs", "All LUTs", "EBR sites", "Own EBRs",
           "FF claim", "FF share")
CONTENTS_WIDTH = 20


def share(used, sites):
    if not sites:
        return f"{used:,}"
    return f"{used:,} ({100.0 * used / sites:.0f}%)"


def wrap(names, width):
    lines = [""]
    for name in names:
        text = name if not lines[-1] else f"{lines[-1]}, {name}"
        if lines[-1] and len(text) > width:
            lines[-1] += ","
            lines.append(name)
        else:
            lines[-1] = text
    return lines


def render(rows, source):
    body = []
    for row in rows:
        name, rectangles, prefixes = row["region"]
        contents = wrap(prefixes, CONTENTS_WIDTH)
        spans = [(f"{x0}-{x1}", f"{y0}-{y1}" if y0 != y1 else f"{y0}") for x0, y0, x1, y1 in rectangles]
        label = f"{name} (own)" if name in EXCLUSIVE else name
        body.append((label, spans[0][0], spans[0][1], contents[0], f"{row['lut_sites']:,}",
                     share(row["own_luts"], row["lut_sites"]), share(row["all_luts"], row["lut_sites"]),
                     f"{row['ebr_sites']}", share(row["own_ebrs"], row["ebr_sites"]),
                     f"{row['claim']:,} of {row['tiles']:,}", f"{row['share']:.2f}"))
        for index in range(1, max(len(contents), len(spans))):
            x, y = spans[index] if index < len(spans) else ("", "")
            more = contents[index] if index < len(contents) else ""
            body.append(("", x, y, more, "", "", "", "", "", "", ""))

    widths = [max(len(cells[i]) for cells in [COLUMNS] + body) for i in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    out = [f".. Generated by flow/floorplan_table.py from {source}.", "", rule, line(COLUMNS), rule]
    out += [line(cells) for cells in body]
    out += [rule, ""]
    return "\n".join(out)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the rST region table of a routed design")
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("--log", help="nextpnr output of the same run, whose floorplan lines must agree")
    parser.add_argument("--output", help="rST file to write, standard output without it")
    parser.add_argument("--source", help="run named in the table's comment, the netlist path without it")
    args = parser.parse_args(argv)

    try:
        sites = read_sites()
        rows = region_figures(read_routed(args.netlist), sites)
        problems = compare_log(rows, args.log) if args.log else []
        problems += check_shares(rows)
    except TableError as error:
        print(f"floorplan_table: FAIL: {error}", file=sys.stderr)
        return 1

    table = render(rows, args.source or args.netlist)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(table)
    else:
        print(table, end="")

    for problem in problems:
        print(f"floorplan_table: FAIL: {problem}", file=sys.stderr)
    if problems:
        return 1
    own = sum(row["own_luts"] for row in rows)
    print(f"floorplan_table: {'PASS' if args.log else 'done'}: {len(rows)} regions, {own:,} LUTs in their "
          f"own regions{', placer log agrees' if args.log else ''}", file=sys.stderr)
    return 0


if "ctx" in globals():
    dump_sites(ctx, os.environ[SITES_VARIABLE])  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
