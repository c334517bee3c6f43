#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_trace.py  scan chains traced through a flat netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "p2c", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_s?df")

# ============================================================================
# Netlist
# ============================================================================


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if modules != ["scs_chip"]:
        raise SystemExit(f"scan_trace: expected one flat module scs_chip, found {modules}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            if statement.startswith("assign"):
                raise SystemExit(f"scan_trace: assign statements are not traced: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"scan_trace: statement not parsed: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        cells[plain(name)] = (cell, pins)
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


# Driver of a net, seen through buffers and delay cells
def source(net, cells, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = cells[name]
        if not BUFFER.match(cell):
            return name, pin
        net = pins.get("A")
    return None


def pad_of_port(port, cells):
    for name, (cell, pins) in cells.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return name, cell, pins
    return None


# ============================================================================
# Chains in the netlist
# ============================================================================


def trace_chain(index, cells, drivers):
    pad = pad_of_port(f"res_d[{index}]", cells)
    if pad is None or "c2p" not in pad[2]:
        return None, f"no output pad on res_d[{index}]"
    found = source(pad[2]["c2p"], cells, drivers)
    if found is None:
        return None, f"res_d[{index}] has no driver"
    mux, _ = found
    mux_cell, mux_pins = cells[mux]
    if not mux_cell.startswith("sg13g2_mux2"):
        return None, f"res_d[{index}] is driven by {mux} ({mux_cell}), not by a test mux"
    select = source(mux_pins.get("S"), cells, drivers)
    if select is None or cells[select[0]][1].get("pad") != "test_mode":
        return None, f"test mux {mux} of res_d[{index}] is not selected by test_mode"

    head_pad = pad_of_port(f"lnk_d[{index}]", cells)
    if head_pad is None:
        return None, f"no input pad on lnk_d[{index}]"
    flops = []
    net = mux_pins.get("A1")
    while True:
        if net is None:
            end = f"the scan input of {flops[-1]}" if flops else f"input A1 of test mux {mux}"
            return flops[::-1], f"chain {index} is cut: {end} is unconnected, {len(flops)} flops from its end"
        found = source(net, cells, drivers)
        if found is None:
            return flops[::-1], f"chain {index} is cut at net {net}, {len(flops)} flops from its end"
        name, pin = found
        cell, pins = cells[name]
        if name == head_pad[0]:
            break
        if not SCAN_FLOP.match(cell) or pin != "Q":
            return flops[::-1], (f"chain {index} reaches {name} ({cell}, pin {pin}) after "
                                 f"{len(flops)} flops from its end")
        if name in flops:
            return flops[::-1], f"chain {index} loops at {name}"
        flops.append(name)
        net = pins.get("SCD")
    return flops[::-1], None


# ============================================================================
# Chain report of the flow
# ============================================================================


def read_report(path):
    lengths = {}
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            current = None
            continue
        if words[0] == "chain" and len(words) >= 2 and words[1].isdigit():
            current = int(words[1])
            chains[current] = []
        elif current is not None:
            chains[current].append(words[0].replace("\\", ""))
        elif words[0].isdigit() and len(words) >= 2 and words[1].isdigit():
            lengths[int(words[0])] = int(words[1])
    return lengths, chains


# ============================================================================
# Testbench include
# ============================================================================


# Chain lengths, a task that reads every chain flop, and one block per flop
# that takes the value at its scan mux on its own clock edge in capture
def write_include(path, traced, names_path):
    paths = {}
    for line in open(names_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            raise SystemExit(f"scan_trace: line of {names_path} not parsed: {line.strip()[:80]}")
        paths[fields[0]] = "dut." + fields[1]
    with open(path, "w") as out:
        out.write("// Written by scripts/scan_trace.py\n\n")
        out.write("task load_chain_lengths;\n  begin\n")
        for index in range(CHAINS):
            out.write(f"    chain_length[{index}] = {len(traced[index])};\n")
        out.write("  end\nendtask\n\n")
        out.write("task read_chains;\n  begin\n")
        for index in range(CHAINS):
            for position, name in enumerate(traced[index]):
                if name not in paths:
                    raise SystemExit(f"scan_trace: flop {name} is missing from {names_path}")
                out.write(f"    chain_state[{index}][{position}] = {paths[name]}.Q;\n")
        out.write("  end\nendtask\n\n")
        for index in range(CHAINS):
            for position, name in enumerate(traced[index]):
                flop = paths[name]
                out.write(f"always @(posedge {flop}.CLK) if (capture_window) "
                          f"capture_value[{index}][{position}] = {flop}.SCE ? {flop}.SCD : {flop}.D;\n")


# ============================================================================
# Comparison
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("expected", help="comma-separated chain lengths")
    parser.add_argument("lengths_out", help="file for the lengths that the simulation uses")
    parser.add_argument("--names", help="instance names of the simulated netlist (sim_netlist.py)")
    parser.add_argument("--include", help="testbench include to write, with --names")
    args = parser.parse_args()
    if bool(args.names) != bool(args.include):
        raise SystemExit("scan_trace: --names and --include go together")

    expected = [int(value) for value in args.expected.split(",")]
    cells = read_netlist(args.netlist)
    drivers = drivers_of(cells)
    report_lengths, report_chains = read_report(args.report)
    failures = []

    print(f"{'chain':<6} {'expected':>8} {'report':>7} {'listed':>7} {'netlist':>8}  {'head':<36} tail")
    traced = {}
    for index in range(CHAINS):
        flops, problem = trace_chain(index, cells, drivers)
        traced[index] = flops or []
        if problem:
            failures.append(problem)
        listed = report_chains.get(index)
        row = [expected[index], report_lengths.get(index, "-"),
               len(listed) if listed is not None else "-", len(traced[index]) if not problem else "-"]
        head = traced[index][0] if traced[index] else "-"
        tail = traced[index][-1] if traced[index] else "-"
        print(f"{index:<6} {row[0]:>8} {row[1]:>7} {row[2]:>7} {row[3]:>8}  {head:<36} {tail}")
        if listed is None or index not in report_lengths:
            failures.append(f"chain {index} missing from the chain report")
            continue
        if not (expected[index] == report_lengths[index] == len(listed)):
            failures.append(f"chain {index}: expected {expected[index]} flops, the report gives "
                            f"{report_lengths[index]} and lists {len(listed)}")
        if problem:
            continue
        if len(traced[index]) != expected[index]:
            failures.append(f"chain {index}: the netlist holds {len(traced[index])} flops, "
                            f"expected {expected[index]}")
        for position, (netlist_name, report_name) in enumerate(zip(traced[index], listed)):
            if netlist_name != report_name:
                failures.append(f"chain {index} position {position}: netlist {netlist_name}, "
                                f"report {report_name}")
                break

    # Every flop of the netlist sits on exactly one chain
    chained = [name for flops in traced.values() for name in flops]
    flops = [name for name, (cell, pins) in cells.items() if ANY_FLOP.match(cell)]
    off_chain = sorted(set(flops) - set(chained))
    if len(chained) != len(set(chained)):
        failures.append("a flop sits on two chains")
    if off_chain:
        failures.append(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")
    print(f"flops {len(flops)}, on chains {len(set(chained))}")

    # The simulation shifts by the report's lengths, the flow's intent
    lengths = [report_lengths.get(index, len(traced[index])) for index in range(CHAINS)]
    with open(args.lengths_out, "w") as out:
        out.write(",".join(str(length) for length in lengths) + "\n")

    if args.include and not failures:
        write_include(args.include, traced, args.names)

    for failure in failures:
        print(f"scan_trace: {failure}")
    print(f"scan_trace: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
