#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# topmetal2_check.py  kit TopMetal2 rules, recommended ones included
# ------------------------------------------------------------------------------
"""Usage: topmetal2_check.py GDS [RUN_DIR]

Runs the kit's Magic rules in style drc(full) on the drawn TopMetal2 of a GDS,
with Passiv and dfpad so that bond pads count as pads, and fails on any
marker. This covers TM2.a, TM2.b and the recommended TM2.bR, which sign-off's
DRC leaves out. The kit's KLayout form of TM2.bR gives no
marker for two 10 um lines 3 um apart (tests/cases/topmetal2), so Magic's is
the one used. RUN_DIR defaults to build/topmetal2/NAME and is emptied first.
"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
PAD_LAYERS = ((9, 0), (41, 0))
TOP_CELL = "topmetal2"
TIMEOUT = 1800
MERGE_DISTANCE = 5.0


def fail(message):
    print(f"topmetal2_check: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: topmetal2_check.py GDS [RUN_DIR]")
    gds = Path(sys.argv[1]).resolve()
    if not gds.is_file():
        fail(f"{gds}: no such file")
    run_dir = Path(sys.argv[2] if len(sys.argv) == 3 else f"build/topmetal2/{gds.stem}").resolve()

    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    magicrc = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc"
    if not magicrc.is_file():
        fail(f"kit Magic setup {magicrc} not found")
    if not shutil.which("magic"):
        fail("tool magic not found")

    # An old report in the folder must never be read, and a folder that holds
    # anything but an earlier run of this check is refused
    if run_dir.exists() and any(run_dir.iterdir()) and not (run_dir / "magic.log").is_file():
        fail(f"{run_dir} is not empty and holds no earlier run of this check")
    shutil.rmtree(run_dir, ignore_errors=True)
    run_dir.mkdir(parents=True)
    print(f"topmetal2_check: {gds}, reports in {run_dir}", flush=True)

    # TopMetal2 alone, flattened into one cell

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, one expected")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {gds}")

    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(TOP_CELL)
    counts = {}
    for layer in (TOPMETAL2,) + PAD_LAYERS:
        source = layout.find_layer(*layer)
        counts[layer] = 0
        if source is None:
            continue
        target = flat.layer(*layer)
        shape_iter = tops[0].begin_shapes_rec(source)
        while not shape_iter.at_end():
            shape = shape_iter.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(target).insert(shape.polygon.transformed(shape_iter.trans()))
                counts[layer] += 1
            shape_iter.next()
    shapes = counts[TOPMETAL2]
    if not shapes:
        fail(f"no TopMetal2 shape in {gds}")
    extent = cell.dbbox_per_layer(flat.find_layer(*TOPMETAL2))
    flat.write(str(run_dir / f"{TOP_CELL}.gds"))
    print(f"topmetal2_check: {shapes} TopMetal2 shapes of {tops[0].name}, "
          f"{counts[PAD_LAYERS[0]]} Passiv and {counts[PAD_LAYERS[1]]} dfpad", flush=True)

    # Kit rules in Magic

    script = run_dir / "drc.tcl"
    script.write_text(f"""\
gds read {run_dir / (TOP_CELL + '.gds')}
load {TOP_CELL}
select top cell
puts "EXTENT [box values]"
drc style drc(full)
drc check
drc catchup
puts "COUNT [drc list count total]"
foreach {{why boxes}} [drc listall why] {{
  foreach box $boxes {{
    puts "MARKER $box | $why"
  }}
}}
puts "DONE"
quit -noprompt
""")
    try:
        result = subprocess.run(
            ["magic", "-dnull", "-noconsole", "-rcfile", str(magicrc), str(script)],
            cwd=run_dir, capture_output=True, text=True, timeout=TIMEOUT,
            env={**os.environ, "HOME": str(run_dir)})
    except subprocess.TimeoutExpired:
        fail(f"Magic did not end within {TIMEOUT} s")
    (run_dir / "magic.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if "DONE" not in lines:
        fail(f"Magic stopped early, exit {result.returncode} (see {run_dir / 'magic.log'})")
    if f"DRC style is now \"drc(full)\"" not in result.stdout:
        fail("Magic did not take the drc(full) style")

    # Magic works in microns here, as the extent of its TopMetal2 shows
    found = [line for line in lines if line.startswith("EXTENT ")]
    if len(found) != 1:
        fail("no extent line from Magic")
    magic_extent = [float(word) for word in found[0].split()[1:]]
    expected = [extent.left, extent.bottom, extent.right, extent.top]
    if len(magic_extent) != 4 or any(abs(a - b) > 0.01 for a, b in zip(magic_extent, expected)):
        fail(f"Magic's extent {magic_extent} is not the layout's {expected} in um")

    counts = [line for line in lines if line.startswith("COUNT ")]
    if len(counts) != 1 or not re.fullmatch(r"COUNT \d+", counts[0]):
        fail(f"no marker count from Magic: {counts}")
    markers = []
    for line in lines:
        if line.startswith("MARKER "):
            match = re.fullmatch(r"MARKER (\S+) (\S+) (\S+) (\S+) \| (.*)", line)
            if not match:
                fail(f"unparsed marker line: {line}")
            markers.append((match.group(5), [float(match.group(n)) for n in range(1, 5)]))
    if int(counts[0].split()[1]) and not markers:
        fail(f"Magic counts markers but lists none: {counts[0]}")

    # Markers of one rule that touch are one place, named by its centre
    by_rule = {}
    for why, box in markers:
        by_rule.setdefault(why, []).append(box)
    for why in sorted(by_rule):
        places = clusters(by_rule[why])
        where = ", ".join(f"({(b[0] + b[2]) / 2:.2f}, {(b[1] + b[3]) / 2:.2f})" for b in places[:10])
        print(f"{why}: {len(places)} places at {where}")
    if markers:
        fail(f"{sum(len(clusters(boxes)) for boxes in by_rule.values())} places "
             f"of {len(by_rule)} rules (see {run_dir / 'magic.log'})")
    print(f"topmetal2_check: PASS {gds}, no marker of the kit's TopMetal2 rules")


def clusters(boxes):
    """Bounding boxes of marker boxes that lie within MERGE_DISTANCE of each other."""
    groups = [list(box) for box in boxes]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                a, b = groups[first], groups[second]
                if (a[0] - MERGE_DISTANCE <= b[2] and b[0] - MERGE_DISTANCE <= a[2] and
                        a[1] - MERGE_DISTANCE <= b[3] and b[1] - MERGE_DISTANCE <= a[3]):
                    groups[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del groups[second]
                    merged = True
                    break
            if merged:
                break
    return sorted(groups, key=lambda box: (box[1], box[0]))


if __name__ == "__main__":
    main()
