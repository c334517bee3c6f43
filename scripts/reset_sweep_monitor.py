#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_sweep_monitor.py  register checks and probes for the reset sweep
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import read_sdf, unescape  # noqa: E402

FLOP_CELL = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d$")
OTHER_STATE_CELL = re.compile(r"^sg13g2_(dl[hl]|sdfbbp|.*df)")

# First stages of synchronizers: the queue reset synchronizers and every
# scs_sync instance hold their first flop in a register named meta. Those
# that take the CTRL bits and the SPI requests are told apart, because the
# sweep must be seen to reach them.
SYNC_FIRST_STAGE = re.compile(r"_sync/meta\$")
ROLES = (
    (2, re.compile(r"/u_link(_queue)?_sync/meta\$")),
    (3, re.compile(r"/u_core(_queue)?_sync/meta\$")),
    (4, re.compile(r"^u_core/u_spi/u_req_sync/meta\$")),
    (1, SYNC_FIRST_STAGE),
)

QUEUE = "u_core/u_result_port/"
PROBES = {
    "link_meta": re.compile(r"^u_core/(u_queue_reset/)?u_link_sync/meta\$"),
    "request_meta": re.compile(r"^u_core/u_spi/u_req_sync/meta\$"),
}


def fail(message):
    raise SystemExit(f"reset_sweep_monitor: {message}")


# ============================================================================
# Setup and hold limits of the delay file
# ============================================================================


def limits_of(path, select):
    index = 0 if select == "min" else 2
    limits = {}
    for cell in read_sdf(path)[1:]:
        if cell[0] != "CELL":
            continue
        instance_item = next(item for item in cell if item[0] == "INSTANCE")
        if len(instance_item) < 2:
            continue
        instance = unescape(instance_item[1])
        for block in cell:
            if block[0] != "TIMINGCHECK":
                continue
            for check in block[1:]:
                if check[0] not in ("SETUP", "HOLD") or len(check) < 4:
                    continue
                data, clock, value = check[1], check[2], check[3]
                if not (isinstance(data, list) and isinstance(clock, list) and clock == ["posedge", "CLK"]):
                    continue
                if data[1] not in ("D", "GATE"):
                    continue
                numbers = "".join(value).split(":")
                if len(numbers) != 3 or numbers[index] == "":
                    fail(f"{path}: {instance} {check[0]} value {''.join(value)} not parsed")
                limits.setdefault(instance, {})[(check[0], data[0])] = float(numbers[index])
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", help="names.tsv of the arranged netlist")
    parser.add_argument("sdf", help="delay file of the corner as written, with its timing checks")
    parser.add_argument("--select", choices=("min", "max"), required=True)
    parser.add_argument("--out", required=True, help="folder for the two include files")
    args = parser.parse_args()

    rows = []
    for line in Path(args.names).read_text().splitlines():
        name, path, cell = line.split("\t")
        rows.append((name, path, cell))
    limits = limits_of(args.sdf, args.select)

    # ------------------------------------------------------------------
    # Registers and clock gates
    # ------------------------------------------------------------------

    watched = []
    missing = []
    zeroed = 0
    narrowest = None
    others = [f"{name} ({cell})" for name, _, cell in rows
              if OTHER_STATE_CELL.match(cell) and not FLOP_CELL.match(cell)]
    for name, path, cell in rows:
        flop = FLOP_CELL.match(cell)
        if not flop and not GATE_CELL.match(cell):
            continue
        pin = "D" if flop else "GATE"
        found = limits.get(name, {})
        values = {}
        for kind in ("SETUP", "HOLD"):
            for edge in ("posedge", "negedge"):
                if (kind, edge) not in found:
                    missing.append(f"{name} {kind} {edge} {pin}")
                values[(kind, edge)] = found.get((kind, edge), 0.0)

        # Limits whose sum is not positive would leave no window, so the
        # negative one is taken as zero and the window ends at the edge
        for edge in ("posedge", "negedge"):
            setup, hold = values[("SETUP", edge)], values[("HOLD", edge)]
            if setup + hold <= 0.0:
                zeroed += 1
                values[("SETUP", edge)], values[("HOLD", edge)] = max(setup, 0.0), max(hold, 0.0)
            width = values[("SETUP", edge)] + values[("HOLD", edge)]
            if flop and (narrowest is None or width < narrowest[0]):
                narrowest = (width, name)
        role = next((number for number, pattern in ROLES if flop and pattern.search(name)), 0)
        watched.append({"name": name, "path": "dut." + path, "pin": pin,
                        "reset": "RESET_B" if flop else None, "role": role, "values": values})
    if missing:
        fail(f"{len(missing)} setup or hold limits missing from {args.sdf}, first: {missing[0]}")
    if others:
        fail(f"{len(others)} state cells of a kind not handled here, first: {others[0]}")
    if not watched:
        fail("no registers found")

    # ------------------------------------------------------------------
    # Result queue write side and probes
    # ------------------------------------------------------------------

    entry = {}
    pointer = {}
    probes = {}
    for name, path, cell in rows:
        if not FLOP_CELL.match(cell):
            continue
        match = re.match(re.escape(QUEUE) + r"entry\[(\d)\]\[(\d+)\]\$", name)
        if match:
            entry[(int(match.group(1)), int(match.group(2)))] = "dut." + path
        match = re.match(re.escape(QUEUE) + r"(wr_bin|wr_gray)\[(\d)\]\$", name)
        if match:
            pointer[(match.group(1), int(match.group(2)))] = "dut." + path
        for probe, pattern in PROBES.items():
            if pattern.search(name):
                if probe in probes:
                    fail(f"probe {probe} matches {name} and another register")
                probes[probe] = "dut." + path
    # Bit 3 of the Gray pointer equals bit 3 of the binary one, and synthesis
    # may keep a single flop for both
    needed = [("wr_bin", bit) for bit in range(4)] + [("wr_gray", bit) for bit in range(3)]
    if len(entry) != 128 or any(key not in pointer for key in needed):
        fail(f"result queue write side not found: {len(entry)} of 128 entry bits, pointer bits {sorted(pointer)}")
    for probe in PROBES:
        if probe not in probes:
            fail(f"no register found for the probe {probe}")

    # ------------------------------------------------------------------
    # Include files
    # ------------------------------------------------------------------

    header = f"// Written by scripts/reset_sweep_monitor.py from {args.names} and {args.sdf}"
    link_meta = next(item for item in watched if item["path"] == probes["link_meta"])
    link_window = max(link_meta["values"][("SETUP", edge)] + link_meta["values"][("HOLD", edge)]
                      for edge in ("posedge", "negedge"))
    size = [header, "",
            f"localparam integer WATCHED = {len(watched)};",
            f"localparam real NARROWEST_WINDOW_NS = {narrowest[0]:.3f};",
            f"localparam real LINK_META_WINDOW_NS = {link_window:.3f};"]

    lines = [header, ""]
    for index, item in enumerate(watched):
        path, pin = item["path"], item["pin"]
        reset = f"{path}.{item['reset']}" if item["reset"] else "1'b1"
        lines.append(f"always @({path}.{pin}) note_data({index}, {path}.{pin});")
        lines.append(f"always @(posedge {path}.CLK) begin last_edge[{index}] = $realtime; "
                     f"last_edge_active[{index}] = {reset} === 1'b1; if (pending[{index}]) note_edge({index}); end")
    lines.append("")
    lines.append("initial begin")
    for index, item in enumerate(watched):
        values = item["values"]
        lines.append(f"  setup_rise[{index}] = {values[('SETUP', 'posedge')]:.3f}; "
                     f"setup_fall[{index}] = {values[('SETUP', 'negedge')]:.3f}; "
                     f"hold_rise[{index}] = {values[('HOLD', 'posedge')]:.3f}; "
                     f"hold_fall[{index}] = {values[('HOLD', 'negedge')]:.3f}; "
                     f"role[{index}] = {item['role']}; gate[{index}] = {0 if item['reset'] else 1};")
    lines.append("end")
    lines.append("")
    width = max(len(item["name"]) for item in watched)
    lines.append(f"function [8*{width}-1:0] watched_name(input integer index);")
    lines.append("  case (index)")
    for index, item in enumerate(watched):
        lines.append(f"    {index}: watched_name = \"{item['name']}\";")
    lines.append("    default: watched_name = \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # One result is written by holding the D pins of its entry and of the
    # write pointer over one clk edge. Icarus forces constants only.
    def force(target, value):
        return f"if ({value}) force {target}.D = 1'b1; else force {target}.D = 1'b0;"

    lines.append("task force_write(input integer slot, input [15:0] value, input [3:0] next_bin, input [3:0] next_gray);")
    lines.append("  begin")
    lines.append("    case (slot)")
    for slot in range(8):
        lines.append(f"      {slot}: begin")
        for bit in range(16):
            lines.append(f"        {force(entry[(slot, bit)], f'value[{bit}]')}")
        lines.append("      end")
    lines.append("    endcase")
    for key in sorted(pointer):
        lines.append(f"    {force(pointer[key], f'next_{key[0][3:]}[{key[1]}]')}")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("task release_write;")
    lines.append("  begin")
    for slot in range(8):
        for bit in range(16):
            lines.append(f"    release {entry[(slot, bit)]}.D;")
    for key in sorted(pointer):
        lines.append(f"    release {pointer[key]}.D;")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")

    # Probes of the delay from the writing edge to the first synchronizer
    lines.append(f"wire probe_link_meta_d      = {probes['link_meta']}.D;")
    lines.append(f"wire probe_link_meta_clk    = {probes['link_meta']}.CLK;")
    lines.append(f"wire probe_request_meta_d   = {probes['request_meta']}.D;")
    lines.append(f"wire probe_request_meta_clk = {probes['request_meta']}.CLK;")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scs_reset_sweep_size.vh").write_text("\n".join(size) + "\n")
    (out / "scs_reset_sweep_checks.vh").write_text("\n".join(lines) + "\n")

    excluded = [item["name"] for item in watched if item["role"]]
    flops = sum(1 for item in watched if item["reset"])
    print(f"reset_sweep_monitor: {flops} registers and {len(watched) - flops} clock gates checked at their D or "
          f"GATE pin, limits from {args.sdf} ({args.select}), {zeroed} negative limits taken as zero, "
          f"narrowest register window {narrowest[0] * 1000:.0f} ps ({narrowest[1]})")
    print(f"reset_sweep_monitor: {len(excluded)} first synchronizer stages excluded:")
    for name in excluded:
        print(f"reset_sweep_monitor:   {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
