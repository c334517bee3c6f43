#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_netlist.py  final netlist and its delays arranged for Icarus
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

GROUP_SIZE = 256
DELAY_CELL = "scs_sim_delay"
PAD_CELL = re.compile(r"^sg13g2_IOPad")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_ONLY = re.compile(r"^(IO_BOND_|ANTENNA_)")


def fail(message):
    raise SystemExit(f"sim_netlist: {message}")


# ============================================================================
# Cell pin directions from the kit models
# ============================================================================


def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                          match.group(2)):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            directions[match.group(1)] = pins
    directions[DELAY_CELL] = {"A": "input", "X": "output"}
    return directions


# ============================================================================
# Flat netlist
# ============================================================================

CONSTANT = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},;.]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"netlist text not parsed: {gap.strip()[:60]}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        fail(f"netlist text not parsed: {text[position:].strip()[:60]}")
    return tokens


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        tokens = tokens_of(Path(path).read_text())
        self.ports = []
        self.declarations = []
        self.instances = []
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index] != value:
                fail(f"expected '{value}' in the netlist, found '{tokens[index]}'")
            index += 1

        expect("module")
        self.name = tokens[index]
        index += 1
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                self.ports.append(tokens[index])
            index += 1
        expect(")")
        expect(";")

        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = ""
                if tokens[index].startswith("["):
                    width = tokens[index]
                    index += 1
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        self.declarations.append((word, width, tokens[index]))
                    index += 1
                expect(";")
                continue
            if word == "assign":
                fail("assign statements are not handled")
            cell, name = word, instance_name(tokens[index + 1])
            index += 2
            expect("(")
            pins = []
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                if tokens[index] == ")":
                    nets = None
                elif tokens[index] == "{":
                    index += 1
                    nets = []
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(tokens[index])
                        index += 1
                    index += 1
                else:
                    nets = tokens[index]
                    index += 1
                expect(")")
                pins.append([pin, nets])
            expect(")")
            expect(";")
            self.instances.append({"cell": cell, "name": name, "pins": pins})
        self.by_name = {instance["name"]: instance for instance in self.instances}
        if len(self.by_name) != len(self.instances):
            fail("instance names repeat in the netlist")

    # Pin or bus bit of an instance, as [pin list entry, bit or None]
    def pin_slot(self, instance, pin, bit):
        for entry in instance["pins"]:
            if entry[0] == pin:
                if entry[1] is None:
                    return entry, None
                if bit is None:
                    if isinstance(entry[1], list):
                        fail(f"{instance['name']}.{pin} is a bus, the delay file names no bit")
                    return entry, None
                if not isinstance(entry[1], list):
                    fail(f"{instance['name']}.{pin}[{bit}] is not a bus connection")
                position = len(entry[1]) - 1 - bit
                if position < 0:
                    fail(f"{instance['name']}.{pin}[{bit}] lies outside its bus")
                return entry, position
        fail(f"{instance['name']} has no pin {pin}")


# ============================================================================
# Delay files
# ============================================================================

SDF_TOKEN = re.compile(r"\"[^\"]*\"|[()]|(?:\\.|[^\s()\"\\])+")


def read_sdf(path):
    stack = [[]]
    for token in SDF_TOKEN.findall(Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][0] != "DELAYFILE":
        fail(f"{path}: not one DELAYFILE")
    return stack[0][0]


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# Instance, pin and bit of "inst.pin[3]", split at the last unescaped dot
def split_path(text):
    parts = re.split(r"(?<!\\)\.", text)
    last = parts[-1]
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", last)
    if not match:
        fail(f"pin {last} of the delay file not parsed")
    instance = unescape(".".join(parts[:-1])) if len(parts) > 1 else None
    bit = int(match.group(2)) if match.group(2) is not None else None
    return instance, match.group(1), bit


def values_text(values):
    return " ".join("(" + " ".join(value) + ")" for value in values)


def nonzero(values):
    for value in values:
        for number in re.findall(r"-?\d+\.?\d*", " ".join(value)):
            if float(number) != 0.0:
                return True
    return False


# ============================================================================
# Arrangement
# ============================================================================


def plain_name(name, taken):
    text = re.sub(r"[^A-Za-z0-9_$]", "_", name)
    if not re.match(r"[A-Za-z_]", text):
        text = "i_" + text
    if text in taken:
        fail(f"instance names {name} and {taken[text]} meet as {text}")
    taken[text] = name
    return text


# Nets keep the spelling of the netlist, where an escaped name starts with a
# backslash. Inside a group a bit of a port vector becomes an escaped scalar.
def top_name(net):
    return net + " " if net.startswith("\\") else net


def group_name(net):
    if net.startswith("\\"):
        return net + " "
    return "\\" + net + " " if "[" in net and not CONSTANT.fullmatch(net) else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True, help="kit Verilog models")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=FILE")
    args = parser.parse_args()
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    directions = read_directions(args.models)
    netlist = Netlist(args.netlist)
    if netlist.name != "scs_chip":
        fail(f"top module is {netlist.name}, not scs_chip")
    for instance in netlist.instances:
        if instance["cell"] not in directions:
            fail(f"no model gives the pins of {instance['cell']} ({instance['name']})")

    corners = {}
    for item in args.sdf:
        corner, _, path = item.partition("=")
        if not corner or not path:
            fail(f"--sdf takes CORNER=FILE, not {item}")
        corners[corner] = read_sdf(path)

    # ------------------------------------------------------------------
    # Delays by corner
    # ------------------------------------------------------------------

    # Cell arcs are kept as they are. Each interconnect arc becomes a delay
    # cell in front of its load pin, and the clock-to-output arcs of a macro
    # become delay cells on its output bits, because Icarus cannot annotate
    # either across the groups below or onto a bus bit.
    cell_arcs = {corner: {} for corner in corners}
    wire_arcs = {corner: {} for corner in corners}
    macro_arcs = {corner: {} for corner in corners}
    counts = {corner: {"cond": 0, "check": 0, "physical": 0, "iopath": 0} for corner in corners}
    for corner, tree in corners.items():
        for cell in tree[1:]:
            if cell[0] != "CELL":
                continue
            celltype = next(item[1].strip('"') for item in cell if item[0] == "CELLTYPE")
            instance_item = next(item for item in cell if item[0] == "INSTANCE")
            instance = unescape(instance_item[1]) if len(instance_item) > 1 else None
            for block in cell:
                if block[0] == "TIMINGCHECK":
                    counts[corner]["check"] += len(block) - 1
                if block[0] != "DELAY":
                    continue
                for absolute in block[1:]:
                    if absolute[0] != "ABSOLUTE":
                        fail(f"{corner}: delay type {absolute[0]} not handled")
                    for entry in absolute[1:]:
                        kind = entry[0]
                        if kind == "COND":
                            counts[corner]["cond"] += 1
                        elif kind == "INTERCONNECT":
                            source, load = entry[1], entry[2]
                            load_instance, load_pin, load_bit = split_path(load)
                            if load_instance is None:
                                if nonzero(entry[3:]):
                                    fail(f"{corner}: interconnect delay into port {load} not handled")
                                continue
                            if load_instance not in netlist.by_name:
                                if PHYSICAL_ONLY.match(load_instance):
                                    counts[corner]["physical"] += 1
                                    continue
                                fail(f"{corner}: interconnect load {load_instance} is not in the netlist")
                            wire_arcs[corner][(load_instance, load_pin, load_bit)] = entry[3:]
                        elif kind == "IOPATH":
                            if instance is None or instance not in netlist.by_name:
                                fail(f"{corner}: cell {instance} is not in the netlist")
                            if netlist.by_name[instance]["cell"] != celltype:
                                fail(f"{corner}: {instance} is a {netlist.by_name[instance]['cell']}, "
                                     f"the delay file says {celltype}")
                            counts[corner]["iopath"] += 1
                            if MACRO_CELL.match(celltype):
                                _, pin, bit = split_path(instance_item[1] + "." + entry[2])
                                macro_arcs[corner][(instance, pin, bit)] = entry[3:]
                            else:
                                cell_arcs[corner].setdefault(instance, []).append(entry)
                        else:
                            fail(f"{corner}: delay entry {kind} not handled")

    # ------------------------------------------------------------------
    # Delay cells
    # ------------------------------------------------------------------

    wired = sorted({key for arcs in wire_arcs.values() for key, values in arcs.items() if nonzero(values)},
                   key=str)

    # A macro output arc on a pin left open (port A of the two-port FIFO
    # macro) needs no delay cell
    outputs = []
    for key in sorted({key for arcs in macro_arcs.values() for key in arcs}, key=str):
        entry, position = netlist.pin_slot(netlist.by_name[key[0]], key[1], key[2])
        if entry[1] is not None:
            outputs.append(key)
    delay_cells = []
    for number, (owner, pin, bit) in enumerate(wired + outputs):
        entry, position = netlist.pin_slot(netlist.by_name[owner], pin, bit)
        original = entry[1] if position is None else entry[1][position]
        if original is None:
            fail(f"{owner}.{pin} has a delay but no net")
        inserted = f"sim_delay_net{number}"
        if position is None:
            entry[1] = inserted
        else:
            entry[1][position] = inserted
        if number < len(wired):
            ports = {"A": original, "X": inserted}
        else:
            ports = {"A": inserted, "X": original}
        delay_cells.append({"cell": DELAY_CELL, "name": f"sim_delay{number}", "owner": owner,
                            "key": (owner, pin, bit), "wire": number < len(wired),
                            "pins": [["A", ports["A"]], ["X", ports["X"]]]})

    # ------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------

    # Icarus finds each annotated instance by a linear search through its
    # scope, which takes over 20 minutes for the flat netlist. In groups of
    # GROUP_SIZE each search covers two short scopes. Pads stay at the top.

    taken = {}
    scope = {}
    group_members = []
    for instance in netlist.instances:
        instance["plain"] = plain_name(instance["name"], taken)
        if PAD_CELL.match(instance["cell"]):
            scope[instance["name"]] = None
        else:
            if not group_members or len(group_members[-1]) >= GROUP_SIZE:
                group_members.append([])
            scope[instance["name"]] = len(group_members) - 1
            group_members[-1].append(instance)
    top_members = [instance for instance in netlist.instances if scope[instance["name"]] is None]
    for cell in delay_cells:
        cell["plain"] = plain_name(cell["name"], taken)
        group = scope[cell["owner"]]
        scope[cell["name"]] = group
        (top_members if group is None else group_members[group]).append(cell)

    def nets_of(instance):
        for pin, nets in instance["pins"]:
            for net in (nets if isinstance(nets, list) else [nets]):
                if net is not None and not CONSTANT.fullmatch(net):
                    yield pin, net

    users = {}
    drivers = {}
    for instance in netlist.instances + delay_cells:
        where = scope[instance["name"]]
        pins = directions[instance["cell"]]
        for pin, net in nets_of(instance):
            users.setdefault(net, set()).add(where)
            if pins.get(pin) == "output":
                drivers.setdefault(net, set()).add(where)
    port_nets = set()
    port_widths = {}
    for kind, width, name in netlist.declarations:
        if kind in ("input", "output", "inout"):
            port_widths[name] = (kind, width)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    port_nets.add(f"{name}[{bit}]")
            else:
                port_nets.add(name)

    def path_of(instance):
        group = scope[instance["name"]]
        return instance["plain"] if group is None else f"g{group}.{instance['plain']}"

    # ------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------

    def instance_text(instance, name_of):
        connections = []
        for pin, nets in instance["pins"]:
            if nets is None:
                connections.append(f".{pin}()")
            elif isinstance(nets, list):
                connections.append(f".{pin}({{" + ", ".join(name_of(net) for net in nets) + "})")
            else:
                connections.append(f".{pin}({name_of(nets)})")
        return f"  {instance['cell']} {instance['plain']} (" + ", ".join(connections) + ");"

    with open(out / "netlist.v", "w") as text:
        text.write(f"// Written by scripts/sim_netlist.py from {args.netlist}\n\n")
        text.write(f"module {DELAY_CELL} (input A, output X);\n  buf (X, A);\n"
                   "  specify\n    (A => X) = (0.0, 0.0);\n  endspecify\nendmodule\n\n")
        group_ports = []
        for group, members in enumerate(group_members):
            local = set()
            for instance in members:
                for _, net in nets_of(instance):
                    local.add(net)
            ports = sorted(net for net in local if users[net] != {group} or net in port_nets)
            group_ports.append(ports)
            text.write(f"module scs_sim_group{group} (" + ", ".join(group_name(net) for net in ports) + ");\n")
            for net in ports:
                kind = "output" if group in drivers.get(net, set()) else "input"
                text.write(f"  {kind} {group_name(net)};\n")
            for net in sorted(local - set(ports)):
                text.write(f"  wire {group_name(net)};\n")
            for instance in members:
                text.write(instance_text(instance, group_name) + "\n")
            text.write("endmodule\n\n")

        text.write(f"module scs_chip (" + ", ".join(netlist.ports) + ");\n")
        for name, (kind, width) in port_widths.items():
            text.write(f"  {kind} {width + ' ' if width else ''}{top_name(name)};\n")
        top_nets = set()
        for ports in group_ports:
            top_nets.update(ports)
        for instance in top_members:
            for _, net in nets_of(instance):
                top_nets.add(net)
        for net in sorted(top_nets - port_nets):
            text.write(f"  wire {top_name(net)};\n")
        for instance in top_members:
            text.write(instance_text(instance, top_name) + "\n")
        for group, ports in enumerate(group_ports):
            connections = ", ".join(f".{group_name(net)}({top_name(net)})" for net in ports)
            text.write(f"  scs_sim_group{group} g{group} ({connections});\n")
        text.write("endmodule\n")

    # ------------------------------------------------------------------
    # Delay files, names and counts
    # ------------------------------------------------------------------

    cells_by_key = {cell["key"]: cell for cell in delay_cells}
    for corner, tree in corners.items():
        with open(out / f"{corner}.sdf", "w") as text:
            text.write("(DELAYFILE\n")
            for item in tree[1:]:
                if item[0] == "DIVIDER":
                    text.write(" (DIVIDER .)\n")
                elif item[0] != "CELL":
                    text.write(" (" + " ".join(item) + ")\n")

            def cell_text(celltype, path, arcs):
                lines = [f" (CELL\n  (CELLTYPE \"{celltype}\")\n  (INSTANCE {path})\n  (DELAY\n   (ABSOLUTE"]
                for source, load, values in arcs:
                    lines.append(f"    (IOPATH {source} {load} {values_text(values)})")
                lines.append("   )\n  )\n )\n")
                return "\n".join(lines)

            for name, entries in cell_arcs[corner].items():
                instance = netlist.by_name[name]
                arcs = [(entry[1], entry[2], entry[3:]) for entry in entries]
                text.write(cell_text(instance["cell"], path_of(instance), arcs))
            for key, values in wire_arcs[corner].items():
                if key in cells_by_key:
                    text.write(cell_text(DELAY_CELL, path_of(cells_by_key[key]), [("A", "X", values)]))
            for key, values in macro_arcs[corner].items():
                if key in cells_by_key:
                    text.write(cell_text(DELAY_CELL, path_of(cells_by_key[key]), [("A", "X", values)]))
            text.write(")\n")

    with open(out / "names.tsv", "w") as text:
        for instance in netlist.instances:
            text.write(f"{instance['name']}\t{path_of(instance)}\t{instance['cell']}\n")

    for corner in corners:
        count = counts[corner]
        print(f"sim_netlist: {corner}: {count['iopath']} cell arcs, {len(wire_arcs[corner])} interconnect arcs "
              f"({sum(1 for key in wire_arcs[corner] if key in cells_by_key)} as delay cells), "
              f"{len(macro_arcs[corner])} macro output arcs; left out: {count['cond']} conditional arcs, "
              f"{count['check']} timing checks, {count['physical']} arcs to bond pads and antenna diodes")
    print(f"sim_netlist: {len(netlist.instances)} instances in {len(group_members)} groups, "
          f"{len(delay_cells)} delay cells, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
