#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_windows.py  metal coverage in square windows of a finished GDS
# ----------------------------------------------------------------------------
#
# Usage: $PYTHON_EXE scripts/density_windows.py GDS [--layer 30] [--size 800]
#                                                    [--step 400] [--most 5]
#   Merges the layer's drawing (datatype 0) and filler (22) shapes, takes away
#   its slits (24), as the kit's density rules count a metal, and prints the
#   coverage of each window of SIZE um, stepped by STEP um from the die's
#   south-west corner, thinnest first. Layer 30 is Metal3. A report, not a
#   check: the kit's density rules (MFil.h, 25% in any 800 um window) judge
#   the layout in the GDS stage and in sign-off.
import argparse
import sys

import klayout.db as db

DRAWING, FILLER, SLIT = 0, 22, 24


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer", type=int, default=30)
    parser.add_argument("--size", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--most", type=int, default=5)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit("density_windows: the GDS must have one top cell")
    top = layout.top_cell()

    metal = layer_region(layout, top, args.layer, DRAWING)
    metal += layer_region(layout, top, args.layer, FILLER)
    metal -= layer_region(layout, top, args.layer, SLIT)
    metal.merge()
    if metal.is_empty():
        sys.exit(f"density_windows: no shapes on layer {args.layer}")

    die = top.bbox()
    size = int(round(args.size / layout.dbu))
    step = int(round(args.step / layout.dbu))
    windows = []
    for x in range(die.left, die.right - size + 1, step):
        for y in range(die.bottom, die.top - size + 1, step):
            box = db.Box(x, y, x + size, y + size)
            area = (metal & db.Region(box)).area()
            windows.append((100.0 * area / box.area(), x * layout.dbu, y * layout.dbu))
    if not windows:
        sys.exit("density_windows: the die is smaller than one window")
    windows.sort()

    print(f"{args.gds}: layer {args.layer}, {len(windows)} windows of {args.size:g} um "
          f"at a {args.step:g} um step")
    for coverage, x, y in windows[:args.most]:
        print(f"{coverage:6.2f}%  window at ({x:.0f}, {y:.0f}) um")


if __name__ == "__main__":
    main()
