# ==============================================================================
# gds_finish.py  seal ring and fill for the chip GDS
# ==============================================================================
#
# Usage: klayout -b -r scripts/gds_finish.py -rd input=IN.gds -rd output=OUT.gds
#          [-rd metal_fill=Metal1,Metal2] [-rd core_metal_fill=Metal3] [-rd tile=400]
#        $PYTHON_EXE scripts/gds_finish.py IN.gds OUT.gds takes the defaults.

import json
import os
import resource
import subprocess
import sys
import tempfile
import time

import klayout.db as db

started = time.time()


def fail(message):
    print(f"gds_finish: ERROR {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"gds_finish: [{time.time() - started:6.1f} s] {message}", flush=True)


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

# klayout -rd defines module globals. 'input' is otherwise the builtin.
given = globals()
if len(sys.argv) == 3 and "output" not in given:
    source_path, target_path = sys.argv[1], sys.argv[2]
else:
    source_path = given.get("input")
    target_path = given.get("output")
    if callable(source_path) or not source_path or not target_path:
        fail("usage: klayout -b -r scripts/gds_finish.py -rd input=IN.gds -rd output=OUT.gds")

# ORFS fills metal in the core only, and Metal1 and Metal2 fall short of
# M1.j, Mn.j and MFil.h without fill around it
metal_fill = [name for name in str(given.get("metal_fill", "Metal1,Metal2")).split(",") if name]
tile_size_um = float(given.get("tile", 400.0))

if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_dir = os.path.join(kit, "libs.tech", "klayout")
sealring_script = os.path.join(klayout_dir, "tech", "scripts", "sealring.py")
rules_default = os.path.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
rules_process = os.path.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
for path in (source_path, sealring_script, rules_default, rules_process):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ------------------------------------------------------------------------------
# Kit rules
# ------------------------------------------------------------------------------

# Same precedence as the kit's decks: process values over the defaults. Where
# the files and the layout rules differ (AFil.b 1.0 against 0.42, MFil.b 0.6
# against 0.42), the larger value is the one used.
rules = {}
for path in (rules_default, rules_process):
    with open(path) as handle:
        rules.update(json.load(handle)["drc_rules"])


def rule(name):
    if name not in rules:
        fail(f"rule {name} missing from the kit's rule files")
    return float(rules[name])


# Rules of the extra and recommended sets that the rule files do not hold
GFIL_J_END_CAP = 0.18   # GFil.j  GatPoly:filler extension over Activ:filler
PAD_DR_SEAL = 25.0      # Pad.dR  pad opening to EdgeSeal
PAD_D1R_ACTIV = 11.2    # Pad.d1R pad opening to Activ

seal_activ_space = rule("Seal_b")

# Every spacing of Activ:filler and GatPoly:filler to drawn layers. A cell
# outline grows by the largest of them, since any of those layers can reach
# the edge of a cell.
front_end_space = max(rule(name) for name in (
    "AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i",
    "GFil_d", "GFil_e", "GFil_f"))

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
PASSIV, DFPAD = (9, 0), (41, 0)
EDGESEAL, EDGESEAL_BOUNDARY = (39, 0), (39, 4)
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Shapes on these never make a cell a device: the router's vias and the
# flow's metal fill
ROUTING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# Drawn front-end layers that fill keeps its distance to: Activ, GatPoly,
# Cont, nSD:block, pSD, SalBlock, TRANS, NWell, nBuLay, PWell:block, and both
# fill and nofill of Activ and GatPoly
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (26, 0),
             (31, 0), (32, 0), (46, 21), ACTIV_FILL, GATPOLY_FILL, (1, 23), (5, 23)]

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
for name in metal_fill:
    if name not in METALS:
        fail(f"unknown metal_fill layer {name}, expected some of {', '.join(METALS)}")

# ------------------------------------------------------------------------------
# Fill sites
# ------------------------------------------------------------------------------

# An Activ site holds an Activ:filler box crossed by a GatPoly:filler bar that
# overhangs it on both sides, as in the kit's own fill. The bar is as long as
# GFil.a allows and overhangs by 0.2 um, which sets the Activ width. Sites are
# spaced by GFil.c along the bar and by AFil.b across it.
poly_length = rule("GFil_a")
poly_height = 3.0
activ_width = poly_length - 2 * 0.2
activ_height = rule("AFil_a")
activ_site = (poly_length + rule("GFil_c"), activ_height + rule("AFil_b"))

if (poly_length - activ_width) / 2 < GFIL_J_END_CAP or poly_height < rule("GFil_b") \
        or poly_height >= activ_height or activ_width > rule("AFil_a") \
        or activ_width < rule("AFil_a1"):
    fail("Activ fill site breaks GFil.j, GFil.b, AFil.a or AFil.a1")

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(source_path)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source_path} has {len(tops)} top cells, expected one")
top = tops[0]
log(f"read {source_path}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def area_mm2(value):
    return value * dbu * dbu / 1e6


def find(pair):
    return layout.find_layer(pair[0], pair[1])


def flat(pair):
    index = find(pair)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


for pair in (EDGESEAL, EDGESEAL_BOUNDARY, ACTIV_FILL, GATPOLY_FILL):
    if not flat(pair).is_empty():
        fail(f"{source_path} already has shapes on {pair[0]}/{pair[1]}: finished before?")

# The DEF reader draws the die area on the top cell's prBoundary
outline = find((189, 4))
die = db.Region(top.shapes(outline)).bbox() if outline is not None else db.Box()
if die.empty():
    die = top.bbox()
die_area = die.area()
log(f"die {die.to_dtype(dbu)}")

# ------------------------------------------------------------------------------
# Cell outlines
# ------------------------------------------------------------------------------

device_cell = {}


def is_device(cell_index):
    # Any shape off the routing layers makes a cell a cell in the sense of the
    # sign-off rules: standard cells, SRAM macros, pads, bond pads
    if cell_index not in device_cell:
        cell = layout.cell(cell_index)
        device_cell[cell_index] = any(
            layout.get_info(index).layer not in ROUTING
            and not cell.begin_shapes_rec(index).at_end()
            for index in layout.layer_indexes())
    return device_cell[cell_index]


outlines = db.Region()
everything = db.Region()
count = 0
for instance in top.each_inst():
    box = instance.bbox()
    everything.insert(box)
    if is_device(instance.cell_index):
        outlines.insert(box)
        count += 1
outlines.merge()
devices = [index for index, device in device_cell.items() if device]
log(f"{count} cell instances, {outlines.count()} merged outlines")

for index in layout.layer_indexes():
    if layout.get_info(index).layer != 189:
        everything.insert(db.Region(top.shapes(index)).bbox())

pad_openings = flat(PASSIV) & flat(DFPAD)
log(f"{pad_openings.count()} pad openings")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The ring comes from the kit's script and PCell, generated at run time into
# a temporary folder and copied flat into the top cell. sealring.py hands its
# width to the PCell's Y size and its height to X, so a turned ring is made
# again with the two swapped.
seal_environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_dir)
seal = None
with tempfile.TemporaryDirectory(prefix="gds_finish_") as folder:
    seal_path = os.path.join(folder, "sealring.gds")
    for width, height in ((die.width(), die.height()), (die.height(), die.width())):
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", sealring_script,
                   "-rd", f"width={width * dbu:.3f}", "-rd", f"height={height * dbu:.3f}",
                   "-rd", f"offset_x={die.left * dbu:.3f}", "-rd", f"offset_y={die.bottom * dbu:.3f}",
                   "-rd", f"output={seal_path}"]
        result = subprocess.run(command, env=seal_environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(seal_path):
            fail(f"sealring.py failed:\n{result.stdout}{result.stderr}")
        seal = db.Layout()
        seal.read(seal_path)
        if seal.top_cell().dbbox() == die.to_dtype(dbu):
            break
        seal = None
if seal is None:
    fail("sealring.py made no ring of the die's size")
if abs(seal.dbu - dbu) > 1e-12:
    fail(f"seal ring database unit {seal.dbu} differs from {dbu}")

# The PCell's text labels are left out: its PDK version reads 'Unknown'
# outside a git checkout of the kit
seal_top = seal.top_cell()
seal_top.flatten(True)
seal_shapes = 0
ring = db.Region()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    for shape in seal_top.shapes(index).each():
        if not shape.is_text():
            top.shapes(target).insert(shape)
            seal_shapes += 1
    if (info.layer, info.datatype) == EDGESEAL:
        ring.insert(seal_top.shapes(index))
ring.merge()
inside = ring.holes()
if inside.count() != 1:
    fail(f"seal ring EdgeSeal has {inside.count()} inner edges, expected one")
log(f"seal ring of {seal_shapes} shapes, EdgeSeal.boundary on the die edge")

# Seal.l and Seal.b: the design stays inside the ring with Seal.b to spare
outside = everything - inside.sized(-um(seal_activ_space))
if not outside.is_empty():
    fail(f"design within Seal.b of the seal ring at {outside.bbox().to_dtype(dbu)}")

# Pad.dR: every pad opening clears the ring's inner edge
close = pad_openings.sized(um(PAD_DR_SEAL)) - inside
if not close.is_empty():
    fail(f"pad opening within Pad.dR of the seal ring at {close.bbox().to_dtype(dbu)}")
if not pad_openings.is_empty():
    inner = inside.bbox()
    clearance = min(min(box.left - inner.left, inner.right - box.right,
                        box.bottom - inner.bottom, inner.top - box.top)
                    for box in (polygon.bbox() for polygon in pad_openings.each()))
    log(f"pad openings {clearance * dbu:.2f} um from the seal ring (Pad.dR {PAD_DR_SEAL} um)")

# ------------------------------------------------------------------------------
# Fill in tiles
# ------------------------------------------------------------------------------

# The fill area is cut into tiles of whole sites on one grid from the die
# origin, so every site falls in exactly one tile and no gap opens along the
# tile edges. Sites become plain shapes in the top cell, never a cell.
def fill(area, site_x, site_y, shapes):
    site = layout.create_cell("gds_finish_site")
    for pair, box in shapes:
        site.shapes(layout.layer(*pair)).insert(box)
    site_box = db.Box(0, 0, um(site_x), um(site_y))
    tile_x = max(1, int(tile_size_um // site_x)) * site_box.width()
    tile_y = max(1, int(tile_size_um // site_y)) * site_box.height()
    target = layout.create_cell("gds_finish_fill")
    tiles = 0
    for x in range(die.left, die.right, tile_x):
        for y in range(die.bottom, die.top, tile_y):
            part = area & db.Region(db.Box(x, y, x + tile_x, y + tile_y))
            if part.is_empty():
                continue
            target.fill_region(part, site.cell_index(), site_box,
                               db.Vector(site_box.width(), 0), db.Vector(0, site_box.height()),
                               die.p1, None, db.Vector(), None)
            tiles += 1
    sites = sum(instance.size() for instance in target.each_inst())
    target.flatten(True)
    top.copy_shapes(target)
    layout.delete_cell(target.cell_index())
    if layout.cell("gds_finish_site") is not None:
        fail("fill site cell left in the layout")
    return sites, tiles


def centred(site_x, site_y, width, height):
    return db.Box(um((site_x - width) / 2), um((site_y - height) / 2),
                  um((site_x + width) / 2), um((site_y + height) / 2))


core_side = inside.sized(-um(seal_activ_space))

# ------------------------------------------------------------------------------
# Activ and GatPoly fill
# ------------------------------------------------------------------------------

keep_out = outlines.sized(um(front_end_space))
for pair in FRONT_END:
    index = find(pair)
    if index is not None:
        keep_out += db.Region(top.shapes(index)).sized(um(front_end_space))
keep_out += pad_openings.sized(um(PAD_D1R_ACTIV))
area = core_side - keep_out
area.merge()

activ_box = centred(*activ_site, activ_width, activ_height)
poly_box = centred(*activ_site, poly_length, poly_height)
sites, tiles = fill(area, *activ_site, [(ACTIV_FILL, activ_box), (GATPOLY_FILL, poly_box)])
log(f"Activ/GatPoly fill: {area_mm2(area.area()):.3f} mm2 open, {sites} sites in {tiles} tiles, "
    f"Activ:filler {100 * sites * activ_box.area() / die_area:.2f}% "
    f"and GatPoly:filler {100 * sites * poly_box.area() / die_area:.2f}% of the die")

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

# Only the layers that ORFS's fill leaves short are filled here, outside the
# core. The squares are as large as MFil.a2 allows and stand as far apart as
# from any other metal, about 70% cover, where the kit's 2 x 5 um figure gives
# 50% and Metal2 would miss Mn.j. The router's vias and the flow's fill are
# flattened with the top cell's own shapes, and cells count by their outlines.
metal_side = rule("MFil_a2")
metal_space = max(rule("MFil_b"), rule("MFil_c"), rule("MFil_d"))
metal_site = metal_side + metal_space
metal_box = centred(metal_site, metal_site, metal_side, metal_side)

metal_keep_out_cells = outlines.sized(um(metal_space))
no_metal_fill = flat(NO_METAL_FILL).sized(um(metal_space))


def keep_off_layer(keep_out, number):
    """keep_out with every shape of layer number that is no device's,
    each grown by the fill's spacing"""
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(devices)
            keep_out += db.Region(shapes).sized(um(metal_space))
    return keep_out


for name in metal_fill:
    number = METALS[name]
    keep_out = keep_off_layer(metal_keep_out_cells + no_metal_fill, number)
    area = core_side - keep_out
    area.merge()
    sites, tiles = fill(area, metal_site, metal_site, [((number, 22), metal_box)])
    log(f"{name} fill: {area_mm2(area.area()):.3f} mm2 open, {sites} squares of {metal_side} um "
        f"in {tiles} tiles, {100 * sites * metal_box.area() / die_area:.2f}% of the die")

# ------------------------------------------------------------------------------
# Metal fill over cells that hold none of the layer
# ------------------------------------------------------------------------------

# ORFS's fill in the core places the kit's 2 x 5 um figure only where it
# fits between the router's wires, and in one 800 um window over the spine
# Metal3 then covered 24.93% against the 25% of MFil.h. For the layers
# named here, squares of the smallest fill width (MFil.a1) go wherever the
# layer is free: over every standard cell, since those hold none of it, and
# never over a cell that holds it (SRAM macros, pads). They keep the same
# distance as the squares above from any shape of the layer, the router's
# wires and ORFS's fill included, and from TRANS (MFil.d).
core_metal_fill = [name for name in str(given.get("core_metal_fill", "Metal3")).split(",") if name]
for name in core_metal_fill:
    if name not in METALS or name in metal_fill:
        fail(f"core_metal_fill layer {name} unknown or also in metal_fill")
small_side = rule("MFil_a1")
small_site = small_side + metal_space
small_box = centred(small_site, small_site, small_side, small_side)
trans_keep_out = flat(TRANS).sized(um(rule("MFil_d")))
holds_layer = {}


def holds(cell_index, number):
    key = (cell_index, number)
    if key not in holds_layer:
        cell = layout.cell(cell_index)
        holds_layer[key] = any(
            layout.get_info(index).layer == number and not cell.begin_shapes_rec(index).at_end()
            for index in layout.layer_indexes())
    return holds_layer[key]


for name in core_metal_fill:
    number = METALS[name]
    keep_out = no_metal_fill + trans_keep_out
    holders = db.Region()
    for instance in top.each_inst():
        if is_device(instance.cell_index) and holds(instance.cell_index, number):
            holders.insert(instance.bbox())
    keep_out += holders.sized(um(metal_space))
    keep_out = keep_off_layer(keep_out, number)
    area = core_side - keep_out
    area.merge()
    sites, tiles = fill(area, small_site, small_site, [((number, 22), small_box)])
    log(f"{name} fill over cells: {area_mm2(area.area()):.3f} mm2 open, {sites} squares of "
        f"{small_side} um in {tiles} tiles, {100 * sites * small_box.area() / die_area:.2f}% of the die")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

layout.write(target_path)
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
log(f"wrote {target_path}, peak memory {peak:.0f} MB")
