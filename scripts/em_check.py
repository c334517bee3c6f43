#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_check.py  supply electromigration against the LEF DC limits
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys
from collections import defaultdict
from pathlib import Path

LOAD_SCALE = 1.25
USE_LIMIT_PCT = 70.0

CURRENT_COLUMNS = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]

# Node positions are written to 0.1 nm and shape centres fall on half
# database units, so a point within one database unit of a shape is in it.
TOLERANCE_UM = 0.001
BUCKET_UM = 20.0

# Segments off the wiring are cell pin stubs and the solver's links to pin
# centres, about 0.5% of the segment current on the routed chip. Far more
# means that the DEF is not the one that the currents were solved on.
OUTSIDE_SHARE_MAX = 0.05


class CheckError(Exception):
    pass


# ============================================================================
# Technology LEF
# ============================================================================

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_SECTIONS = {"PROPERTYDEFINITIONS", "UNITS"}


def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_lef(path):
    """Routing and cut layers in stack order, their DC limits, and fixed vias."""
    tokens = lef_tokens(path)
    layers = []
    limits = {}
    vias = {}
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index].upper()
            if word in LEF_SECTIONS:
                index = tokens.index("END", index)
                while tokens[index + 1].upper() != word:
                    index = tokens.index("END", index + 1)
                index += 2
                continue
            if word == "END":
                index += 2
                continue
            if word not in LEF_BLOCKS:
                index = tokens.index(";", index) + 1
                continue
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if word == "LAYER":
                read_lef_layer(name, tokens[index + 2:end], layers, limits)
            if word == "VIA":
                vias[name] = read_lef_via(tokens[index + 2:end])
            index = end + 2
    except (IndexError, ValueError):
        raise CheckError(f"{path}: unreadable LEF near token {index}")
    return layers, limits, vias


def read_lef_layer(name, body, layers, limits):
    kind = None
    density = None
    for statement in statements(body):
        if statement[0] == "TYPE":
            kind = statement[1]
        if statement[0] == "DCCURRENTDENSITY":
            density = statement
    if kind not in ("ROUTING", "CUT"):
        return
    layers.append((name, kind))
    if density is None:
        return

    # Only one value for every width or cut is read. A WIDTH or CUTAREA
    # table would need its own lookup, so it stops the check.
    if len(density) != 3 or density[1] != "AVERAGE":
        raise CheckError(f"LEF layer {name}: DCCURRENTDENSITY {' '.join(density[1:])} "
                         "is not one AVERAGE value")
    limits[name] = (kind, float(density[2]))


def read_lef_via(body):
    rects = defaultdict(list)
    layer = None
    for statement in statements(body):
        if statement[0] == "LAYER":
            layer = statement[1]
        if statement[0] == "RECT" and layer is not None:
            x0, y0, x1, y1 = (float(value) for value in statement[1:5])
            rects[layer].append((x0, y0, x1, y1))
    return dict(rects)


def read_cell_lefs(paths):
    """Size, origin and pin rectangles by layer of every macro."""
    masters = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        try:
            while index < len(tokens):
                if tokens[index] == "PROPERTYDEFINITIONS":
                    index = tokens.index("END", index)
                    while tokens[index + 1] != "PROPERTYDEFINITIONS":
                        index = tokens.index("END", index + 1)
                    index += 2
                    continue
                if tokens[index] != "MACRO":
                    index += 1
                    continue
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                masters[name] = read_macro(tokens[index + 2:end])
                index = end + 2
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unreadable MACRO near token {index}")
    return masters


def read_macro(body):
    size = (0.0, 0.0)
    origin = (0.0, 0.0)
    pins = {}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "SIZE":
            size = (float(body[index + 1]), float(body[index + 3]))
        if word == "ORIGIN":
            origin = (float(body[index + 1]), float(body[index + 2]))
        if word in ("PIN", "OBS"):
            name = body[index + 1] if word == "PIN" else None
            end = index + 1
            while not (body[end] == "END" and (name is None or body[end + 1] == name)):
                end += 1
            if name is not None:
                pins[name] = read_port_rects(body[index + 2:end])
            index = end + 2
            continue
        index += 1
    return size, origin, pins


def read_port_rects(body):
    rects = defaultdict(list)
    layer = None
    for index, word in enumerate(body):
        if word == "LAYER":
            layer = body[index + 1]
        if word == "RECT":
            values = body[index + 1:index + 7]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if word == "POLYGON":
            raise CheckError("pin polygons are not read")
    return dict(rects)


def place_rect(rect, size, origin, x, y, orient):
    """A macro rectangle placed at (x, y) in one of the eight DEF orientations."""
    width, height = size
    corners = []
    for px, py in ((rect[0] + origin[0], rect[1] + origin[1]),
                   (rect[2] + origin[0], rect[3] + origin[1])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# ============================================================================
# Supply wiring from the DEF
# ============================================================================

class Via:
    """One placed via: its name, cut layer, extent on every layer and cuts."""

    def __init__(self, name, cut_layer, box, cuts):
        self.name = name
        self.cut_layer = cut_layer
        self.box = box
        self.cuts = cuts


class Wiring:
    """Rectangles and vias of one net by layer, bucketed for lookup."""

    def __init__(self):
        self.buckets = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    def add_via(self, via):
        x0, y0, x1, y1 = via.box
        grid = self.vias[via.cut_layer]
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                grid[(column, row)].append(via)

    def via_at(self, cut_layer, points):
        """The placed via on a cut layer that holds one of the points."""
        for point in points:
            bucket = (int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM))
            for via in self.vias[cut_layer].get(bucket, []):
                if inside(via.box, point):
                    return via
        return None

    def add(self, layer, rect):
        x0, y0, x1, y1 = rect
        grid = self.buckets[layer]
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                grid[(column, row)].append(rect)

    def near(self, layer, start, end):
        grid = self.buckets[layer]
        found = set()
        columns = range(int(min(start[0], end[0]) // BUCKET_UM),
                        int(max(start[0], end[0]) // BUCKET_UM) + 1)
        rows = range(int(min(start[1], end[1]) // BUCKET_UM),
                     int(max(start[1], end[1]) // BUCKET_UM) + 1)
        for column in columns:
            for row in rows:
                found.update(grid.get((column, row), []))
        return found


def inside(rect, point):
    x0, y0, x1, y1 = rect
    x, y = point
    return (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
            and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM)


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("COMPONENTS", "SPECIALNETS"):
                break
    raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")


def def_statements(path, section, required=True):
    """Statements of one DEF section, as tokens without the dash and semicolon."""
    found = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not found:
                found = words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            tokens.extend(words)
            if words[-1] == ";":
                if tokens[0] != "-":
                    raise CheckError(f"{path}: unreadable {section} statement "
                                     f"{' '.join(tokens[:6])}")
                yield tokens[1:-1]
                tokens = []
    if found:
        raise CheckError(f"{path}: {section} does not end")
    if required:
        raise CheckError(f"{path}: no {section} section")


def read_def_vias(path, dbu, lef_vias):
    """Rectangles of every via by layer, in um about its origin."""
    vias = dict(lef_vias)
    for tokens in def_statements(path, "VIAS", required=False):
        name = tokens[0]
        fields = {}
        rects = defaultdict(list)
        index = 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{path}: via {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key == "RECT":
                x0, y0, x1, y1 = (int(tokens[index + offset]) / dbu for offset in (2, 3, 6, 7))
                rects[tokens[index]].append((x0, y0, x1, y1))
                index += 9
                continue
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields[key] = values
        if "VIARULE" in fields:
            rects = generated_via(name, fields, dbu)
        elif fields:
            raise CheckError(f"{path}: via {name}: + {' + '.join(fields)} is not read")
        vias[name] = dict(rects)
    return vias


def generated_via(name, fields, dbu):
    if set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                      "ROWCOL", "ORIGIN", "OFFSET"}:
        raise CheckError(f"via {name}: + {' + '.join(fields)} is not read")
    try:
        cut_width, cut_height = (int(value) / dbu for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"])
        below_x, below_y, above_x, above_y = (int(value) / dbu for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) / dbu for value in fields.get("ORIGIN", ["0", "0"]))
        shift = [int(value) / dbu for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise CheckError(f"via {name}: unreadable rule parameters")

    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2

    def box(dx, dy, grow_x, grow_y):
        x = origin_x + dx
        y = origin_y + dy
        return [(x - half_x - grow_x, y - half_y - grow_y,
                 x + half_x + grow_x, y + half_y + grow_y)]

    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = origin_x - half_x + column * (cut_width + space_x)
            y = origin_y - half_y + row * (cut_height + space_y)
            cuts.append((x, y, x + cut_width, y + cut_height))

    return {
        bottom: box(shift[0], shift[1], below_x, below_y),
        cut: cuts,
        top: box(shift[2], shift[3], above_x, above_y),
    }


def read_components(path, dbu):
    placed = {}
    for tokens in def_statements(path, "COMPONENTS"):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                placed[tokens[0]] = (tokens[1], int(tokens[index + 2]) / dbu,
                                     int(tokens[index + 3]) / dbu, tokens[index + 5])
    return placed


def read_supply_wiring(path, nets, lef_vias, masters, cut_layers):
    dbu = def_units(path)
    vias = read_def_vias(path, dbu, lef_vias)
    placed = read_components(path, dbu) if masters else {}
    wiring = {}
    for tokens in def_statements(path, "SPECIALNETS"):
        if tokens[0] in nets:
            wiring[tokens[0]] = read_special_net(path, tokens, dbu, vias, cut_layers)
            add_pins(wiring[tokens[0]], tokens, placed, masters)
    return wiring, placed


def add_pins(wiring, tokens, placed, masters):
    """Pin shapes of the instances that the net's header connects."""
    header = tokens[1:tokens.index("+")] if "+" in tokens else tokens[1:]
    connections = [(header[index + 1], header[index + 2]) for index, token in enumerate(header)
                   if token == "(" and index + 3 < len(header) and header[index + 3] == ")"]
    wildcards = {pin for instance, pin in connections if instance == "*"}
    named = defaultdict(set)
    for instance, pin in connections:
        if instance != "*":
            named[instance].add(pin)
    for instance, (master, x, y, orient) in placed.items():
        if master not in masters:
            continue
        size, origin, pins = masters[master]
        for pin in (wildcards | named.get(instance, set())) & set(pins):
            for layer, rects in pins[pin].items():
                for rect in rects:
                    wiring.add(layer, place_rect(rect, size, origin, x, y, orient))


def read_special_net(path, tokens, dbu, vias, cut_layers):
    wiring = Wiring()
    net = tokens[0]
    layer = None
    width = 0.0
    last = None
    index = tokens.index("+") if "+" in tokens else len(tokens)
    try:
        while index < len(tokens):
            token = tokens[index]

            # New wire, with its layer and width
            if token == "NEW" or (token == "+"
                                  and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")):
                start = index + 1 if token == "NEW" else index + 2
                layer = tokens[start]
                width = int(tokens[start + 1]) / dbu
                last = None
                index = start + 2
                continue

            # Attributes that change no shape
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE",
                                                      "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                index += 3
                continue

            if token == "+" and tokens[index + 1] == "RECT":
                x0, y0, x1, y1 = (int(tokens[index + offset]) / dbu for offset in (4, 5, 8, 9))
                wiring.add(tokens[index + 2],
                           (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
                continue

            # Path point, with * for the coordinate of the point before
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                point = (last[0] if values[0] == "*" else int(values[0]) / dbu,
                         last[1] if values[1] == "*" else int(values[1]) / dbu)
                if last is not None and width > 0:
                    wiring.add(layer, wire_rect(last, point, width))
                last = point
                index = close + 1
                continue

            # Via at the point before
            if token in vias and last is not None:
                placed = {via_layer: [(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                                      for x0, y0, x1, y1 in rects]
                          for via_layer, rects in vias[token].items()}
                every = [rect for rects in placed.values() for rect in rects]
                box = (min(rect[0] for rect in every), min(rect[1] for rect in every),
                       max(rect[2] for rect in every), max(rect[3] for rect in every))
                for via_layer, rects in placed.items():
                    if via_layer in cut_layers:
                        wiring.add_via(Via(token, via_layer, box, len(rects)))
                        continue
                    for rect in rects:
                        wiring.add(via_layer, rect)
                index += 1
                continue

            raise CheckError(f"{path}: net {net}: {' '.join(tokens[index:index + 3])} is not read")
    except (IndexError, ValueError):
        raise CheckError(f"{path}: net {net}: unreadable wiring near "
                         f"{' '.join(tokens[index:index + 4])}")
    return wiring


def wire_rect(start, end, width):
    half = width / 2
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    raise CheckError(f"special wire from {start} to {end} is not straight")


# ============================================================================
# Currents
# ============================================================================

def read_currents(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    if path.stat().st_size == 0:
        raise CheckError(f"{path}: empty")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: header {header} is not {CURRENT_COLUMNS}")
        for fields in reader:
            line = reader.line_num
            try:
                if len(fields) != len(CURRENT_COLUMNS) or not fields[0] or not fields[3]:
                    raise ValueError
                x0, y0, x1, y1, amperes = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line}: unparsed line: {','.join(fields)}")
            rows.append((line, fields[0], (x0, y0), fields[3], (x1, y1), abs(amperes)))
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


# ============================================================================
# Use against the limits
# ============================================================================

def cut_between(layers, lower, upper):
    names = [name for name, _ in layers]
    for name in (lower, upper):
        if name not in names:
            raise CheckError(f"layer {name} is not a routing layer of the LEF")
    low, high = sorted((names.index(lower), names.index(upper)))
    between = layers[low + 1:high]
    if len(between) != 1 or between[0][1] != "CUT":
        raise CheckError(f"{lower} and {upper} are not joined by one cut layer")
    return between[0][0]


def wire_width(rects, start, end):
    """Narrowest cross-section along a segment, or None where no wire covers it.

    The wiring is a union of rectangles, so at each point the widest one
    across the segment is a lower bound of the conductor there.
    """
    (x0, y0), (x1, y1) = start, end
    if y0 == y1 and x0 != x1:
        along, across, low, high = 0, 1, min(x0, x1), max(x0, x1)
    elif x0 == x1 and y0 != y1:
        along, across, low, high = 1, 0, min(y0, y1), max(y0, y1)
    else:
        widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects
                  if inside(rect, start) and inside(rect, end)]
        return max(widths) if widths else None

    pieces = []
    for rect in rects:
        if rect[across] - TOLERANCE_UM <= start[across] <= rect[across + 2] + TOLERANCE_UM:
            first = max(low, rect[along] - TOLERANCE_UM)
            last = min(high, rect[along + 2] + TOLERANCE_UM)
            if first < last:
                pieces.append((first, last, rect[across + 2] - rect[across]))
    edges = sorted({low, high} | {value for piece in pieces for value in piece[:2]})
    narrowest = None
    for first, last in zip(edges, edges[1:]):
        middle = (first + last) / 2
        widths = [width for begin, finish, width in pieces if begin <= middle <= finish]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


class Loads:
    """Factors that bring the solved currents to the corrected SRAM power."""

    def __init__(self, chip=1.0, outlines=()):
        self.chip = chip
        self.outlines = list(outlines)

    def factor(self, start, end):
        # Within an SRAM outline the macro's own current dominates, so its
        # own factor applies where it is larger than the chip's
        for outline, factor in self.outlines:
            if inside(outline, start) and inside(outline, end):
                return max(factor, self.chip)
        return self.chip


def read_sram_power(path, placed, masters):
    """Solved and corrected power of each SRAM, from scripts/sram_power.py."""
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    core = None
    outlines = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["item", "master", "solved_mw", "corrected_mw"]:
            raise CheckError(f"{path}: header {header} is not sram_power.py's")
        for fields in reader:
            try:
                if len(fields) != 4:
                    raise ValueError
                solved, corrected = float(fields[2]), float(fields[3])
                if not (math.isfinite(solved) and math.isfinite(corrected) and solved > 0
                        and corrected > 0):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: unparsed line: {','.join(fields)}")
            if fields[0] == "core":
                core = corrected / solved
                continue
            if fields[0] not in placed or placed[fields[0]][0] != fields[1]:
                raise CheckError(f"{path}:{reader.line_num}: no {fields[1]} {fields[0]} in the DEF")
            master, x, y, orient = placed[fields[0]]
            if master not in masters:
                raise CheckError(f"{path}:{reader.line_num}: no LEF for {master}")
            size, origin, _ = masters[master]
            outline = place_rect((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]),
                                 size, origin, x, y, orient)
            outlines.append((outline, corrected / solved))
    if core is None:
        raise CheckError(f"{path}: no core row")
    if not outlines:
        raise CheckError(f"{path}: no SRAM rows")
    return Loads(core, outlines)


def check_net(net, rows, wiring, layers, limits, loads):
    """Worst use and count by layer and via kind, and the segments outside the wiring."""
    groups = {}
    outside = {}
    wire_total = 0.0
    outside_total = 0.0

    # A via that the solver keeps as one connection shares its current among
    # all of its cuts. A via split into several connections gives no count of
    # cuts for each, so each of its rows is taken as one cut.
    found = []
    rows_of = defaultdict(int)
    for line, layer, start, other, end, amperes in rows:
        via = None
        if layer != other:
            try:
                via = wiring.via_at(cut_between(layers, layer, other), (start, end))
            except CheckError:
                via = None
            if via is not None:
                rows_of[id(via)] += 1
        found.append(via)

    for (line, layer, start, other, end, amperes), via in zip(rows, found):
        milliamperes = amperes * 1000.0 * LOAD_SCALE * loads.factor(start, end)
        if layer == other:
            wire_total += amperes
            if layer not in limits:
                raise CheckError(f"{net}: layer {layer} has no DC current limit in the LEF")
            kind, density = limits[layer]
            if kind != "ROUTING":
                raise CheckError(f"{net}: line {line} runs within cut layer {layer}")
            width = wire_width(wiring.near(layer, start, end), start, end)
            if width is None:
                count, largest, where = outside.get(layer, (0, -1.0, None))
                if milliamperes > largest:
                    largest, where = milliamperes, (start, end)
                outside[layer] = (count + 1, largest, where)
                outside_total += amperes
                continue
            item = layer
            allowed = density * width
            size = f"{width:.3f} um wide"
        else:
            layer = cut_between(layers, layer, other)
            if layer not in limits:
                raise CheckError(f"{net}: cut layer {layer} has no DC current limit in the LEF")
            if via is None:
                item = f"{layer}:none"
                cuts = 1
                size = "1 cut"
            else:
                item = f"{layer}:{via.name}"
                cuts = via.cuts if rows_of[id(via)] == 1 else 1
                size = f"{cuts} of {via.cuts} cuts"
            allowed = limits[layer][1] * cuts
        use = 100.0 * milliamperes / allowed
        count, worst = groups.get(item, (0, None))
        if worst is None or use > worst[0]:
            worst = (use, milliamperes, allowed, size, start, end)
        groups[item] = (count + 1, worst)
    if outside_total > OUTSIDE_SHARE_MAX * wire_total:
        raise CheckError(f"{net}: {100.0 * outside_total / wire_total:.1f}% of the segment current "
                         "lies off the DEF's wiring and pins, so the DEF is not this run's")
    return groups, outside


def location(start, end):
    if start == end:
        return f"({start[0]:.3f}, {start[1]:.3f})"
    return f"({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f})"


# ============================================================================
# Main
# ============================================================================

def run(ir, def_path, lef, cell_lefs, nets, sram_power):
    for path in [ir, def_path, lef] + cell_lefs:
        if not path.exists():
            raise CheckError(f"{path}: missing")

    layers, limits, lef_vias = read_lef(lef)
    masters = read_cell_lefs(cell_lefs)
    if not limits:
        raise CheckError(f"{lef}: no DCCURRENTDENSITY on any layer")

    files = {path.name[:-len(".current.csv")]: path
             for path in sorted(ir.glob("*.current.csv"))}
    if not files:
        raise CheckError(f"{ir}: no supply net (no NET.current.csv)")
    for net in nets:
        if net not in files:
            raise CheckError(f"{ir}: {net}.current.csv missing")
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    wiring, placed = read_supply_wiring(def_path, set(files), lef_vias, masters, cut_layers)
    loads = read_sram_power(sram_power, placed, masters) if sram_power else Loads()

    print(f"Currents of {ir} times {LOAD_SCALE}, limit {USE_LIMIT_PCT:.0f}% of the LEF DC limit")
    print("LEF DC limits, for which the LEF names no temperature: " + ", ".join(
        f"{name} {limits[name][1]:g} mA/{'um' if kind == 'ROUTING' else 'cut'}"
        for name, kind in layers if name in limits))
    if sram_power:
        factors = [factor for _, factor in loads.outlines]
        estimate = ", an estimate until sign-off solves that power," if abs(loads.chip - 1) > 0.005 else ""
        print(f"SRAM access power from {sram_power}: currents times {loads.chip:.3f} outside the "
              f"SRAM outlines{estimate} and within each outline times the larger of that and "
              f"its own factor, {min(factors):.3f} to {max(factors):.3f}")
    print(f"{'Net':<6} {'Item':<38} {'Count':>7} {'Use %':>7} {'mA':>9} {'Limit mA':>9}  "
          f"{'Size':<16} Location")
    failed = False
    for net, path in files.items():
        if net not in wiring:
            raise CheckError(f"{def_path}: no special net {net}")
        rows = read_currents(path)
        groups, outside = check_net(net, rows, wiring[net], layers, limits, loads)
        for item, (count, (use, milliamperes, allowed, size, start, end)) in sorted(
                groups.items(), key=lambda entry: -entry[1][1][0]):
            over = use >= USE_LIMIT_PCT
            failed |= over
            print(f"{net:<6} {item:<38} {count:>7} {use:>7.1f} {milliamperes:>9.4f} {allowed:>9.3f}  "
                  f"{size:<16} {location(start, end)}{'  OVER' if over else ''}")
        for layer, (count, milliamperes, (start, end)) in sorted(outside.items()):
            plural = "s" if count > 1 else ""
            print(f"{net:<6} {layer:<38} not judged: {count} segment{plural} outside the wiring "
                  f"and the pins read, largest {milliamperes:.4f} mA at {location(start, end)}")
        judged = sum(count for count, _ in groups.values())
        print(f"{net:<6} {judged} of {len(rows)} segments and vias judged")
    return failed


def kit_cell_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "$PDK_ROOT")) / "ihp-sg13g2" / "libs.ref"
    flow = Path(os.environ.get("FLOW_HOME", "$FLOW_HOME")) / "platforms" / "ihp-sg13g2"
    return ([kit / "sg13g2_io/lef/sg13g2_io.lef", flow / "lef/bondpad_70x70.lef"]
            + sorted((kit / "sg13g2_sram/lef").glob("*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Supply electromigration at 1.25 times the load")
    parser.add_argument("ir", nargs="?", default="build/signoff/scs_chip/ir",
                        help="ir folder of a signoff run, with NET.current.csv")
    parser.add_argument("--def", dest="def_path",
                        help="routed DEF (default: layout/final.def beside the ir folder)")
    parser.add_argument("--lef", default=os.path.join(
                        os.environ.get("PDK_ROOT", "$PDK_ROOT"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
                        help="technology LEF")
    parser.add_argument("--cell-lefs", nargs="*", type=Path,
                        help="LEFs of the macros and pads whose supply pins carry current "
                             "(default: the kit's SRAMs and pads, and the flow's bond pad)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"],
                        help="supply nets that must be present")
    parser.add_argument("--sram-power", type=Path,
                        help="table of scripts/sram_power.py --csv, to scale the currents "
                             "to the counted SRAM access power")
    args = parser.parse_args()

    ir = Path(args.ir)
    def_path = Path(args.def_path) if args.def_path else ir.parent / "layout" / "final.def"
    cell_lefs = kit_cell_lefs() if args.cell_lefs is None else args.cell_lefs
    try:
        failed = run(ir, def_path, Path(args.lef), cell_lefs, args.nets, args.sram_power)
    except (CheckError, OSError) as error:
        print(f"em_check: {error}")
        failed = True
    print("EM FAIL" if failed else "EM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
