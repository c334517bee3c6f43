#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py  sign-off power of the aligned close, split by part
# ----------------------------------------------------------------------------
"""Split the sign-off power table (power/instances.tsv of a sign-off run) by
the parts that power recovery works on:

- clock network: every cell that flow/tcl/clock_survey.tcl lists in
  clock_cells.tsv, by role, and the tree buffers by level and cell; the
  switching power of each clock net, which the table gives to its driver,
  split into register and SRAM clock pins, the input pins of tree cells and
  wire by the capacitances of clock_cells.tsv;
- cells that fix hold: hold repair and port hold cells (hold_cells.tsv) by
  the endpoint group they serve, and the clock delay cells by role;
- the rest of the core by unit, registers apart; the SRAMs; the pads.

Every instance of the table falls in exactly one part, and the parts add up
to the table's total; a name that the survey lists but the table does not
hold stops the script, as does any line it can't read.

Usage: power_split.py instances.tsv clock_cells.tsv hold_cells.tsv
"""

import csv
import math
import re
import sys
from collections import defaultdict

PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
DELAY_ROLES = ("balance delay", "SRAM tap delay", "link edge delay")


class InputError(Exception):
    pass


def key(name):
    """Instance names as the table and the database spell them alike."""
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: header {header} is not the sign-off power table's")
        for fields in reader:
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) * 1e3 for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: unparsed line: {fields}") from None
            name = key(fields[0])
            if name in rows:
                raise InputError(f"{path}:{reader.line_num}: {fields[0]} twice")
            rows[name] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_survey(path, columns, tool="clock_survey.tcl"):
    rows = []
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# " + tool):
        raise InputError(f"{path}: not a {tool} table")
    if lines[1].split("\t") != columns:
        raise InputError(f"{path}: header {lines[1]!r}")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields: {line!r}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


CLOCK_COLUMNS = ["instance", "master", "role", "level", "fanout", "pin_ff", "sink_ff",
                 "wire_ff", "slew_ns", "hpwl_um"]
HOLD_COLUMNS = ["instance", "master", "kind", "group"]


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        raise InputError(f"{path}: {row['instance']}: {column} is {row[column]!r}") from None
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{path}: {row['instance']}: {column} is {row[column]!r}")
    return value


def split(instances, clock_rows, hold_rows, clock_path):
    """Part name -> [count, internal, switching, leakage, total] in mW."""
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    levels = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    wire = {"register and SRAM clock pins": 0.0, "tree cell input pins": 0.0, "wire": 0.0}
    taken = set()

    def add(part, name):
        cell, values = instances[name]
        entry = parts[part]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        taken.add(name)
        return cell, values

    for row in clock_rows:
        name = key(row["instance"])
        if name not in instances:
            raise InputError(f"{row['instance']}: in the clock survey, not in the power table")
        role = row["role"]
        if role in DELAY_ROLES:
            part = f"hold and delay: clock {role}"
        else:
            part = f"clock: {role}"
        cell, values = add(part, name)
        if role == "tree buffer":
            level = levels[(int(row["level"]), cell)]
            level[0] += 1
            level[1] += values[3]
            level[2] += number(row, "fanout", clock_path)
            level[3] += number(row, "pin_ff", clock_path) + number(row, "wire_ff", clock_path)
        pin = number(row, "pin_ff", clock_path)
        sink = number(row, "sink_ff", clock_path)
        wire_ff = number(row, "wire_ff", clock_path)
        total_ff = pin + wire_ff
        if total_ff > 0:
            switching = values[1]
            wire["register and SRAM clock pins"] += switching * sink / total_ff
            wire["tree cell input pins"] += switching * (pin - sink) / total_ff
            wire["wire"] += switching * wire_ff / total_ff

    for row in hold_rows:
        name = key(row["instance"])
        if name not in instances:
            raise InputError(f"{row['instance']}: in the hold table, not in the power table")
        if name in taken:
            raise InputError(f"{row['instance']}: both a clock cell and a hold cell")
        add(f"hold and delay: {row['kind']}: {row['group']}", name)

    for name, (cell, _) in sorted(instances.items()):
        if name in taken:
            continue
        if cell.startswith("RM_IHPSG13_"):
            add(f"SRAM: {cell}", name)
        elif PAD_CELL.match(cell):
            add("pads", name)
        else:
            parts_of_name = name.split("/")
            unit = parts_of_name[1] if parts_of_name[0] == "u_core" and len(parts_of_name) > 2 else "top"
            kind = "registers" if REGISTER.match(cell) else "logic"
            add(f"core: {unit}: {kind}", name)
    return parts, levels, wire


def table(parts, prefix, title):
    lines = [title, "%-58s %6s %9s %9s %9s %9s" % ("part", "cells", "internal", "switching",
                                                   "leakage", "total")]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for part in sorted(name for name in parts if name.startswith(prefix)):
        entry = parts[part]
        lines.append("%-58s %6d %9.3f %9.3f %9.4f %9.3f" % (part[len(prefix):], *entry))
        total = [a + b for a, b in zip(total, entry)]
    lines.append("%-58s %6d %9.3f %9.3f %9.4f %9.3f" % ("sum", *total))
    return lines, total[4]


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        instances = read_instances(argv[1])
        clock_rows = read_survey(argv[2], CLOCK_COLUMNS)
        hold_rows = read_survey(argv[3], HOLD_COLUMNS)
        parts, levels, wire = split(instances, clock_rows, hold_rows, argv[2])
    except (InputError, OSError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    out = ["Power by part (mW), from " + argv[1], ""]
    grand = 0.0
    for prefix, title in (("clock: ", "Clock network"),
                          ("hold and delay: ", "Cells that fix hold and clock delay cells"),
                          ("core: ", "Core cells by unit"),
                          ("SRAM: ", "SRAM macros"),
                          ("pads", "Pads")):
        lines, total = table(parts, prefix, title)
        out += lines + [""]
        grand += total
    table_total = sum(values[3] for _, values in instances.values())
    out.append("sum of the parts %.3f mW, total of the table %.3f mW" % (grand, table_total))
    if abs(grand - table_total) > 1e-6 * max(1.0, table_total):
        print("\n".join(out))
        print("power_split: the parts do not add up to the table", file=sys.stderr)
        return 1

    out += ["", "Switching power of the clock nets by the capacitance it charges (mW)"]
    for name, value in wire.items():
        out.append("  %-32s %9.3f" % (name, value))
    out += ["", "Tree buffers by level below the clock pad and cell",
            "%6s %-16s %6s %9s %11s %11s" % ("level", "cell", "count", "total mW", "mean fanout",
                                             "mean load fF")]
    for (level, cell), (count, power, fanout, load) in sorted(levels.items()):
        out.append("%6d %-16s %6d %9.3f %11.1f %11.1f" % (level, cell, count, power,
                                                          fanout / count, load / count))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
