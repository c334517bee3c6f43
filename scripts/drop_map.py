#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py  static drop map of each supply rail
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Dark blue for no drop to yellow for the rail's worst
PALETTE = [(0.0, (48, 18, 59)), (0.25, (40, 110, 210)), (0.5, (30, 190, 150)),
           (0.75, (180, 220, 50)), (1.0, (250, 240, 40))]
BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
OUTLINE = (0, 0, 0)
FEED = (255, 255, 255)
WORST = (220, 20, 20)

# 3 x 5 digits and the few letters of the labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111",
}


class MapError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_voltages(path, net, volts):
    if not path.is_file():
        raise MapError(f"{path}: missing")
    points = []
    feeds = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_COLUMNS:
            raise MapError(f"{path}: header {header} is not {VOLTAGE_COLUMNS}")
        for fields in reader:
            try:
                if len(fields) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{reader.line_num}: unparsed line: {','.join(fields)}")
            drop = volts - voltage if net == "VDD" else voltage
            points.append((x, y, drop, fields[0]))
            if re.match(rf"u_pad_{net.lower()}_", fields[0]):
                feeds.append((x, y, fields[0]))
    if not points:
        raise MapError(f"{path}: no pins")
    if not feeds:
        raise MapError(f"{path}: no supply pad of {net}")
    return points, feeds


def read_layout(path, lef_folder, region):
    """Die box, the outlines of the SRAM macros and the box of one module's cells."""
    if not path.is_file():
        raise MapError(f"{path}: missing")
    units = die = None
    macros = []
    cells = []
    placement = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                break
            elif words[:1] == ["-"]:
                match = placement.match(line)
                if match and match.group(2).startswith("RM_IHPSG13_"):
                    macros.append(match.groups())
                elif match and region and match.group(1).startswith(region):
                    cells.append((int(match.group(3)), int(match.group(4))))
    if units is None or die is None or len(die) != 4:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if region and not cells:
        raise MapError(f"{path}: no cell of {region}")
    outlines = []
    for name, master, x, y, orient in macros:
        lef = lef_folder / f"{master}.lef"
        if not lef.is_file():
            raise MapError(f"{lef}: missing")
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        outlines.append((x0, y0, x0 + width, y0 + height))

    # The box that holds the middle 90% of the module's cells in each direction
    box = None
    if region:
        xs = sorted(x / units for x, _ in cells)
        ys = sorted(y / units for _, y in cells)
        low, high = len(cells) // 20, len(cells) - 1 - len(cells) // 20
        box = (xs[low], ys[low], xs[high], ys[high])
    return tuple(value / units for value in die), outlines, box


# ============================================================================
# Picture
# ============================================================================

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return PALETTE[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def text(pixels, left, top, string, scale=2, ink=OUTLINE):
    for index, character in enumerate(string):
        pattern = GLYPHS[character]
        for bit, value in enumerate(pattern):
            if value == "1":
                for dy in range(scale):
                    for dx in range(scale):
                        row = top + (bit // 3) * scale + dy
                        column = left + (index * 4 + bit % 3) * scale + dx
                        if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                            pixels[row][column] = ink


def box(pixels, x0, y0, x1, y1, fill=None, edge=None):
    for row in range(max(y0, 0), min(y1 + 1, len(pixels))):
        for column in range(max(x0, 0), min(x1 + 1, len(pixels[0]))):
            border = row in (y0, y1) or column in (x0, x1)
            if border and edge is not None:
                pixels[row][column] = edge
            elif fill is not None:
                pixels[row][column] = fill


def draw(net, points, feeds, die, outlines, region, scale_um, path):
    x_low, y_low, x_high, y_high = die
    width = int(math.ceil((x_high - x_low) / scale_um))
    height = int(math.ceil((y_high - y_low) / scale_um))
    bar = 72
    pixels = [[BACKGROUND] * (width + bar) for _ in range(height)]

    def pixel(x, y):
        return (min(int((x - x_low) / scale_um), width - 1),
                min(int((y_high - y) / scale_um), height - 1))

    worst_drop = max(point[2] for point in points)
    worst = max(points, key=lambda point: point[2])
    full = worst_drop if worst_drop > 0 else 1.0

    for x0, y0, x1, y1 in outlines:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        box(pixels, left, top, right, bottom, fill=MACRO)

    # Worst drop of the pins in each pixel
    drops = {}
    for x, y, drop, _ in points:
        key = pixel(x, y)
        if drop > drops.get(key, -1.0):
            drops[key] = drop
    # Rows are closer than a pixel is high, but not every pixel holds a pin,
    # so an empty pixel takes the worst of its neighbours
    for _ in range(2):
        grown = dict(drops)
        for column, row in {(column + dx, row + dy) for column, row in drops
                            for dx in (-1, 0, 1) for dy in (-1, 0, 1)} - set(drops):
            if 0 <= column < width and 0 <= row < height:
                grown[(column, row)] = max(drops.get((column + dx, row + dy), -1.0)
                                           for dx in (-1, 0, 1) for dy in (-1, 0, 1))
        drops = grown
    for x0, y0, x1, y1 in outlines:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        drops = {key: drop for key, drop in drops.items()
                 if not (left < key[0] < right and top < key[1] < bottom)}
    for (column, row), drop in drops.items():
        pixels[row][column] = colour(drop / full)

    for x0, y0, x1, y1 in outlines:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        box(pixels, left, top, right, bottom, edge=OUTLINE)

    if region:
        left, bottom = pixel(region[0], region[1])
        right, top = pixel(region[2], region[3])
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[row][column] = OUTLINE if (column // 4) % 2 else BACKGROUND
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[row][column] = OUTLINE if (row // 4) % 2 else BACKGROUND

    for x, y, _ in feeds:
        column, row = pixel(x, y)
        box(pixels, column - 4, row - 4, column + 4, row + 4, fill=FEED, edge=OUTLINE)

    column, row = pixel(worst[0], worst[1])
    for offset in range(-6, 7):
        for thick in (-1, 0, 1):
            for a, b in ((column + offset, row + thick), (column + thick, row + offset)):
                if 0 <= b < height and 0 <= a < width:
                    pixels[b][a] = WORST

    # Colour bar from no drop at the bottom to the worst at the top
    for row in range(20, height - 20):
        fraction = (height - 20 - row) / (height - 40)
        for column in range(width + 10, width + 22):
            pixels[row][column] = colour(fraction)
    text(pixels, width + 8, 6, f"{worst_drop * 1e3:.2f} mV")
    text(pixels, width + 8, height - 16, "0 mV")
    text(pixels, 4, 4, net, scale=3)

    write_png(path, pixels)
    return worst


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static drop map of each supply rail")
    parser.add_argument("ir", nargs="?", default="build/signoff/scs_chip/ir",
                        help="ir folder of a signoff run, with NET.voltage.csv")
    parser.add_argument("--def", dest="def_path",
                        help="routed DEF (default: layout/final.def beside the ir folder)")
    parser.add_argument("--out", default="runs", help="folder for drop_map_NET.png")
    parser.add_argument("--volts", type=float, default=1.08, help="supply of the corner")
    parser.add_argument("--um-per-pixel", type=float, default=6.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--region", default="u_core/u_combiner/",
                        help="instance prefix of the module whose cells are boxed")
    args = parser.parse_args()

    ir = Path(args.ir)
    def_path = Path(args.def_path) if args.def_path else ir.parent / "layout" / "final.def"
    lef_folder = Path(os.environ.get("PDK_ROOT", "$PDK_ROOT")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    try:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        die, outlines, region = read_layout(def_path, lef_folder, args.region)
        for net in args.nets:
            points, feeds = read_voltages(ir / f"{net}.voltage.csv", net, args.volts)
            path = Path(args.out) / f"drop_map_{net.lower()}.png"
            x, y, drop, instance = draw(net, points, feeds, die, outlines, region,
                                        args.um_per_pixel, path)
            print(f"{net}: worst drop {drop * 1e3:.3f} mV ({100 * drop / args.volts:.3f}%) at "
                  f"{instance} ({x:.2f}, {y:.2f}), {len(points)} pins, {len(feeds)} feed pads; {path}")
            if region:
                print(f"{net}: {args.region} cells, middle 90%, within ({region[0]:.0f}, "
                      f"{region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f})")
            for feed_x, feed_y, name in sorted(feeds, key=lambda feed: feed[2]):
                print(f"{net}: feed {name} at ({feed_x:.2f}, {feed_y:.2f}), "
                      f"{math.hypot(x - feed_x, y - feed_y):.0f} um from the worst pin")
    except (MapError, OSError) as error:
        print(f"drop_map: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
