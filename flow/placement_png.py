#!/usr/bin/env python3
# ============================================================================
# placement_png.py    Placement picture of a routed design
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import REGIONS  # noqa: E402

WIDTH, HEIGHT = 127, 96
TILE = 6
PANEL = 200

BACKGROUND = (24, 24, 28)
EMPTY_TILE = (44, 44, 50)
OTHER = (150, 150, 150)
TEXT = (230, 230, 230)

COLOURS = {
    "lane0": (230, 80, 70),
    "lane1": (240, 160, 50),
    "lane2": (220, 220, 70),
    "lane3": (120, 210, 80),
    "diagnostics": (200, 120, 220),
    "merge": (70, 200, 200),
    "queue1": (80, 140, 240),
    "queue0": (110, 110, 250),
    "timing": (250, 250, 250),
    "packetizer1": (240, 100, 180),
    "packetizer0": (250, 150, 210),
    "host": (170, 200, 140),
    "rx_control": (200, 150, 120),
    "dec_control": (120, 170, 170),
    "tx_control": (200, 180, 220),
}

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------
# 3 x 5 glyphs, one row of three bits per digit

GLYPHS = {
    "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647", "F": "74644",
    "G": "34553", "H": "55755", "I": "72227", "J": "11152", "K": "55655", "L": "44447",
    "M": "57755", "N": "65555", "O": "25552", "P": "65644", "Q": "25563", "R": "65655",
    "S": "34216", "T": "72222", "U": "55557", "V": "55552", "W": "55775", "X": "55255",
    "Y": "55222", "Z": "71247", "0": "75557", "1": "26227", "2": "61247", "3": "61216",
    "4": "55711", "5": "74616", "6": "34757", "7": "71222", "8": "75757", "9": "75716",
    " ": "00000", "-": "00700", ".": "00002", "[": "64446", "]": "31113", "/": "11244",
    "%": "51245", ",": "00024", "(": "24442", ")": "21112", ":": "02020", "=": "07070",
}


def draw_text(image, x, y, text, colour=TEXT, scale=2):
    for char in text.upper():
        rows = GLYPHS.get(char, GLYPHS[" "])
        for row, digit in enumerate(rows):
            bits = int(digit)
            for column in range(3):
                if bits & (4 >> column):
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = colour
        x += 4 * scale
    return x


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"Software\x00flow/placement_png.py"
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(data)
    return len(data)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

def unit_name(region):
    """Unit of a region: the lane regions go to their lane, the diagnostics regions together."""
    return "diagnostics" if region.startswith("diag") else re.sub(r"_(rx|dec)$", "", region)


def unit_of(names):
    for region in REGIONS:
        for prefix in region[2]:
            if any(name.startswith(prefix + ".") for name in names):
                return unit_name(region[0])
    return "other"


def read_cells(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"placement_png: cannot read {path} ({error})")
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_png: {path} does not hold one flattened module")
    module = next(iter(modules.values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_png: cell {name} has no placement, is {path} a routed design?")
        driven = [names[bits[0]] for port, bits in cell.get("connections", {}).items()
                  if cell.get("port_directions", {}).get(port) == "output"
                  and bits and isinstance(bits[0], int) and bits[0] in names]
        cells.append((name, cell["type"], int(match.group(1)), int(match.group(2)),
                      unit_of([name] + driven)))
    return cells


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def render(cells, title):
    image = np.zeros((HEIGHT * TILE, WIDTH * TILE + PANEL, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    logic = defaultdict(Counter)
    blocks = []
    pins = []
    totals = Counter()
    for name, kind, x, y, unit in cells:
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            logic[(x, y)][unit] += 1
            if kind == "TRELLIS_COMB":
                totals[unit] += 1
        elif kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            blocks.append((x, y, unit))
        elif kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
            pins.append((x, y))

    for x in range(2, 125):
        for y in range(2, 94):
            image[y * TILE + 1:(y + 1) * TILE, x * TILE + 1:(x + 1) * TILE] = EMPTY_TILE

    for (x, y), units in logic.items():
        unit, _ = units.most_common(1)[0]
        colour = np.array(COLOURS.get(unit, OTHER), dtype=float)
        occupancy = min(1.0, sum(units.values()) / 16.0)
        shade = np.array(EMPTY_TILE) + (colour - np.array(EMPTY_TILE)) * (0.35 + 0.65 * occupancy)
        image[y * TILE + 1:(y + 1) * TILE, x * TILE + 1:(x + 1) * TILE] = shade.astype(np.uint8)

    for x, y, unit in blocks:
        image[y * TILE:(y + 1) * TILE, x * TILE:(x + 1) * TILE] = (255, 255, 255)
        image[y * TILE + 1:(y + 1) * TILE - 1, x * TILE + 1:(x + 1) * TILE - 1] = COLOURS.get(unit, OTHER)

    for x, y in pins:
        image[y * TILE + 1:(y + 1) * TILE - 1, x * TILE + 1:(x + 1) * TILE - 1] = (255, 255, 255)

    for name, rectangles, _ in REGIONS:
        colour = COLOURS.get(unit_name(name), OTHER)
        for x0, y0, x1, y1 in rectangles:
            left, right = x0 * TILE, (x1 + 1) * TILE - 1
            top, bottom = y0 * TILE, (y1 + 1) * TILE - 1
            image[top, left:right + 1] = colour
            image[bottom, left:right + 1] = colour
            image[top:bottom + 1, left] = colour
            image[top:bottom + 1, right] = colour

    x = WIDTH * TILE + 10
    y = 10
    draw_text(image, x, y, title)
    y += 20
    draw_text(image, x, y, "LUTS BY UNIT")
    y += 16
    for unit in list(COLOURS) + ["other"]:
        image[y:y + 10, x:x + 10] = COLOURS.get(unit, OTHER)
        draw_text(image, x + 16, y, f"{unit} {totals.get(unit, 0)}")
        y += 14
    y += 8
    draw_text(image, x, y, "WHITE RIM: BLOCK RAM")
    draw_text(image, x, y + 14, "WHITE: PIN OR IOLOGIC")
    draw_text(image, x, y + 28, "LINES: FLOORPLAN")
    return image, totals


def main(argv):
    parser = argparse.ArgumentParser(description="Draw the placement of a routed design")
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--title", default="PLACEMENT")
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args(argv)

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit("placement_png: the design holds no cell")
    image, totals = render(cells, args.title)
    size = write_png(args.output, image)
    print(f"placement_png: {args.output}, {image.shape[1]} x {image.shape[0]} pixels, {size} bytes, "
          f"{sum(totals.values())} LUTs, {totals.get('other', 0)} outside every region")
    if size >= args.max_bytes:
        print(f"placement_png: FAIL: picture is {size} bytes, limit {args.max_bytes}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
