#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_correlation.py  the ECO's hold reading against sign-off's, by group
# ----------------------------------------------------------------------------
"""Compare two hold readings of one database, made by flow/tcl/hold_read.tcl:
the ECO's (both corners, flow mode) and sign-off's (fast corner, one file for
each mode). For every endpoint below the reading's bound in both, the offset
is the ECO's slack less sign-off's worst slack over the modes: a positive
offset means the ECO reads more hold than sign-off. Prints one row for each
endpoint group, with the repair aim that gives sign-off +20 ps: 20 ps plus
the largest offset of the group.

Usage: hold_correlation.py ECO.tsv SIGNOFF_MODE.tsv [SIGNOFF_MODE.tsv ...]
"""

import statistics
import sys

BAR_NS = 0.020


class InputError(Exception):
    pass


def read_table(path):
    """Pin -> (group, slack) from a hold_read.tcl table; any other line fails."""
    rows = {}
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# hold_read.tcl"):
        raise InputError(f"{path}: not a hold_read.tcl table")
    if lines[1].split("\t") != ["pin", "group", "slack_ns"]:
        raise InputError(f"{path}: header is {lines[1]!r}")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: {len(fields)} fields: {line!r}")
        pin, group, slack = fields
        try:
            value = float(slack)
        except ValueError as error:
            raise InputError(f"{path}:{number}: slack {slack!r}") from error
        # A pin that two clocks reach, such as a port of the FIFO behind
        # the clock mux, has a row for each: the worst counts
        if pin in rows and rows[pin][1] <= value:
            continue
        rows[pin] = (group, value)
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


def correlate(eco, signoff_tables):
    """Group -> list of (pin, eco slack, sign-off slack)."""
    worst = {}
    for table in signoff_tables:
        for pin, (group, slack) in table.items():
            if pin not in worst or slack < worst[pin][1]:
                worst[pin] = (group, slack)
    groups = {}
    for pin, (group, slack) in eco.items():
        if pin not in worst:
            continue
        groups.setdefault(group, []).append((pin, slack, worst[pin][1]))
    return groups, worst


def report(groups, worst, eco):
    lines = []
    header = ("group", "pins", "worst ECO", "worst s/o", "offset min", "median", "max",
              "aim")
    lines.append("%-22s %6s %10s %10s %10s %8s %8s %7s" % header)
    aims = []
    for group in sorted(groups):
        rows = groups[group]
        offsets = [e - s for _, e, s in rows]
        aim = BAR_NS + max(max(offsets), 0.0)
        aims.append(aim)
        lines.append("%-22s %6d %10.4f %10.4f %10.4f %8.4f %8.4f %7.3f" % (
            group, len(rows), min(e for _, e, _ in rows), min(s for _, _, s in rows),
            min(offsets), statistics.median(offsets), max(offsets), aim))
    only_signoff = sorted(pin for pin in worst if pin not in eco)
    lines.append("")
    lines.append(f"endpoints read by sign-off alone: {len(only_signoff)}")
    for pin in only_signoff[:10]:
        lines.append(f"  {pin}  {worst[pin][0]}  {worst[pin][1]:.4f}")
    return lines


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        eco = read_table(argv[1])
        signoff_tables = [read_table(path) for path in argv[2:]]
    except (InputError, OSError) as error:
        print(f"hold_correlation: {error}", file=sys.stderr)
        return 1
    groups, worst = correlate(eco, signoff_tables)
    if not groups:
        print("hold_correlation: no endpoint in both readings", file=sys.stderr)
        return 1
    print("\n".join(report(groups, worst, eco)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
