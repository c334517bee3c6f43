#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_order.py  pad order of the final database against the documents
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PAD_COUNT = 48

# Clockwise order: each edge runs from its start corner
EDGES = ["north", "east", "south", "west"]
EDGE_START = {
    "north": "west end",
    "east": "north end",
    "south": "east end",
    "west": "south end",
}


def fail(lines):
    for line in lines:
        print(f"pad_order: FAIL {line}")
    sys.exit(1)


# ============================================================================
# Order from the documents
# ============================================================================

def section_lines(path, title):
    """Lines of the section, and the document title with the section number."""
    if not path.is_file():
        fail([f"no document {path}"])
    lines = path.read_text().splitlines()
    document = None
    start = None
    for index in range(1, len(lines) - 1):
        text = lines[index].strip()
        underline = lines[index + 1].strip()
        is_heading = underline and set(underline) <= set("=-~^") and len(underline) >= len(text) > 0
        if not is_heading:
            continue
        if document is None:
            document = text
            continue
        if start is not None:
            return lines[start:index], reference
        number = re.match(r"^([0-9.]*)\s*", text).group(1).rstrip(".")
        if text[len(number):].strip().lstrip(".").strip() == title:
            start = index + 2
            reference = f"the {document}, section {number}" if number else f"the {document}, section {title}"
    if start is None:
        fail([f"{path}: no section '{title}'"])
    return lines[start:], reference


def expand(token):
    token = token.replace("`", "").strip()
    match = re.fullmatch(r"(\w+)\[(\d+)\]\s+to\s+(\w+)\[(\d+)\]", token)
    if match:
        name, first, other, last = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
        if name != other or last < first:
            fail([f"order: unreadable range '{token}'"])
        return [f"{name}[{bit}]" for bit in range(first, last + 1)]
    if not re.fullmatch(r"\w+(\[\d+\])?", token):
        fail([f"order: unreadable pad '{token}'"])
    return [token]


def read_order(path, title):
    """First table of the section: edge in column 1, pads in column 2."""
    lines, reference = section_lines(path, title)
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+(\s+=+)+\s*", line)]
    if len(borders) < 3:
        fail([f"{path}: section '{title}' holds no table"])
    split = re.match(r"=+\s+", lines[borders[0]]).end()
    entries = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        edge, pads = line[:split].strip(), line[split:].strip()
        if edge:
            entries.append([edge, pads])
        elif entries:
            entries[-1][1] += " " + pads
        else:
            fail([f"{path}: table row without an edge: '{line}'"])

    order = {}
    for edge, pads in entries:
        name = edge.split(",")[0].strip().lower()
        if name not in EDGES or name in order:
            fail([f"{path}: unknown or repeated edge '{edge}'"])
        order[name] = [signal for token in pads.split(",") for signal in expand(token)]
    missing = [edge for edge in EDGES if edge not in order]
    if missing:
        fail([f"{path}: no row for the {', '.join(missing)} edge"])
    count = sum(len(pads) for pads in order.values())
    if count != PAD_COUNT:
        fail([f"{path}: the order lists {count} pads, the chip has {PAD_COUNT}"])
    return order, reference


# ============================================================================
# Pads from the database
# ============================================================================

def dump_pads(database, folder):
    if not Path(database).is_file():
        fail([f"no database {database}"])
    tsv = Path(folder) / "pads.tsv"
    env = dict(os.environ, VIEWS_DB=str(database), PADS_TSV=str(tsv))
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_splash", "-no_init", "-exit",
               str(PROJECT / "flow/tcl/views_pads.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail([f"openroad did not run: {error}"])
    if result.returncode != 0 or not tsv.is_file():
        fail([f"openroad ended with {result.returncode}: {result.stdout[-2000:]}{result.stderr[-2000:]}"])
    return tsv


def read_pads(tsv):
    rows = {"die": [], "pad": [], "bond": [], "port": []}
    if not Path(tsv).is_file():
        fail([f"no pad table {tsv}"])
    lines = Path(tsv).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "kind":
        fail([f"{tsv}: no header line"])
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 10 or fields[0] not in rows:
            fail([f"{tsv}:{number}: unreadable line '{line}'"])
        kind, name, cell, orient = fields[:4]
        try:
            box = tuple(float(value) for value in fields[4:8])
        except ValueError:
            fail([f"{tsv}:{number}: unreadable box '{line}'"])
        rows[kind].append({"name": name, "cell": cell, "orient": orient, "box": box,
                           "net": fields[8], "extra": fields[9]})
    if len(rows["die"]) != 1:
        fail([f"{tsv}: expected one die line, found {len(rows['die'])}"])
    return rows


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def overlaps(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def place_pads(rows):
    """Edge, position, bond pad and signal of every pad cell."""
    errors = []
    die = rows["die"][0]["box"]
    pads = rows["pad"]
    if len(pads) != PAD_COUNT:
        errors.append(f"the database holds {len(pads)} pad cells, the chip has {PAD_COUNT}")

    used_bonds = set()
    placed = []
    for pad in pads:
        box = pad["box"]
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2],
                "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(gaps, key=gaps.get)
        x, y = centre(box)
        position = {"north": x - die[0], "east": die[3] - y,
                    "south": die[2] - x, "west": y - die[1]}[edge]

        # The bond pad sits against the outer side of its pad cell
        bonds = [bond for bond in rows["bond"] if touches(bond["box"], box)
                 and {"north": bond["box"][1] >= box[3], "south": bond["box"][3] <= box[1],
                      "east": bond["box"][0] >= box[2], "west": bond["box"][2] <= box[0]}[edge]]
        if len(bonds) != 1:
            errors.append(f"{pad['name']}: {len(bonds)} bond pads against its outer side")
            continue
        bond = bonds[0]
        used_bonds.add(bond["name"])

        ports = sorted({port["name"] for port in rows["port"] if overlaps(port["box"], bond["box"])})
        if len(ports) != 1:
            errors.append(f"{pad['name']}: ports {ports or 'none'} on its bond pad")
            continue
        signal = ports[0]
        port = next(port for port in rows["port"] if port["name"] == signal)

        # Signal pads carry the port on their pad pin; supply pads are named
        # after their supply in the kit (sg13g2_IOPadVdd, sg13g2_IOPadIOVss)
        if port["cell"] == "SIGNAL":
            wanted = {"INPUT": "PAD_INPUT", "OUTPUT": "PAD_OUTPUT"}.get(port["extra"])
            if pad["net"] != signal:
                errors.append(f"{pad['name']}: pad pin on net {pad['net']}, bond pad carries {signal}")
            if pad["extra"] != wanted:
                errors.append(f"{pad['name']}: {pad['cell']} ({pad['extra']}) for {port['extra'].lower()} {signal}")
        elif not pad["cell"].lower().endswith("pad" + signal.lower()):
            errors.append(f"{pad['name']}: {pad['cell']} carries supply {signal}")

        placed.append({"edge": edge, "position": position, "name": pad["name"],
                       "cell": pad["cell"], "signal": signal, "bond": centre(bond["box"])})

    extra = sorted(set(bond["name"] for bond in rows["bond"]) - used_bonds)
    if extra:
        errors.append(f"bond pads on no pad cell: {', '.join(extra)}")
    if errors:
        fail(errors)
    placed.sort(key=lambda pad: (EDGES.index(pad["edge"]), pad["position"]))
    return die, placed


def compare(order, placed, order_name):
    errors = []
    for edge in EDGES:
        found = [pad["signal"] for pad in placed if pad["edge"] == edge]
        wanted = order[edge]
        for index in range(max(len(found), len(wanted))):
            have = found[index] if index < len(found) else "nothing"
            want = wanted[index] if index < len(wanted) else "nothing"
            if have != want:
                errors.append(f"{edge} edge, pad {index + 1}: {have} where {order_name} has {want}")
    if errors:
        fail(errors)


# ============================================================================
# Document
# ============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *map(line, rows), rule]


def write_document(path, die, placed, source, order_name):
    rows = []
    for number, pad in enumerate(placed, start=1):
        signal = pad["signal"] if pad["signal"].isupper() else f"``{pad['signal']}``"
        rows.append([number, pad["edge"].capitalize(), f"{pad['position']:,.2f}", f"``{pad['name']}``",
                     pad["cell"], signal, f"{pad['bond'][0]:,.2f}", f"{pad['bond'][1]:,.2f}"])
    title = "Jabiru-SCS Pad Order"
    starts = [f"the {edge} edge from its {EDGE_START[edge]}" for edge in EDGES]
    text = (f"The {len(placed)} pads of ``scs_chip`` are listed below in clockwise order, as "
            f"placed in {source}. The die is {die[2] - die[0]:,.2f} by {die[3] - die[1]:,.2f} um, "
            "with its origin at the south-west corner. The position is the distance of the pad "
            f"centre from the start of its edge, measured clockwise: {', '.join(starts[:-1])} "
            f"and {starts[-1]}. The bond pad centre is given in die coordinates. Each signal pad "
            "is bonded to the port of the same name, and each supply pad to its supply. "
            f"The order equals that of {order_name}.")
    lines = [
        ".. Generated by scripts/pad_order.py from the final database. Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(text, width=80, break_on_hyphens=False),
        "",
        *table(["No.", "Edge", "Position (um)", "Instance", "Cell", "Signal",
                "Bond pad x (um)", "Bond pad y (um)"], rows),
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad order of scs_chip, checked against the documents")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="final database (.odb)")
    source.add_argument("--pads", help="pad table written by flow/tcl/views_pads.tcl")
    parser.add_argument("--order", default=str(PROJECT / "doc/integration.rst"),
                        help="document whose section 'Pad order' gives the order")
    parser.add_argument("--out", default=str(PROJECT / "doc/pad_order.rst"))
    parser.add_argument("--run", help="name of the run that made the database")
    args = parser.parse_args()

    order, order_name = read_order(Path(args.order), "Pad order")

    with tempfile.TemporaryDirectory() as folder:
        tsv = dump_pads(args.db, folder) if args.db else args.pads
        rows = read_pads(tsv)
    die, placed = place_pads(rows)
    compare(order, placed, order_name)

    if args.run:
        source_text = f"the final database of the run ``{args.run}``"
    else:
        # The build folder may be a link to a cache: keep the path as given,
        # so that the document names the database inside the project
        database = Path(os.path.abspath(args.db or args.pads))
        shown = database.relative_to(PROJECT) if database.is_relative_to(PROJECT) else database
        source_text = f"``{shown}``"
    write_document(args.out, die, placed, source_text, order_name)
    print(f"pad_order: PASS {len(placed)} pads in the order of {order_name}, written to {args.out}")


if __name__ == "__main__":
    main()
