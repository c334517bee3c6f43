#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_power.py  SRAM access power of the aligned close
# ----------------------------------------------------------------------------

import argparse
import csv
import itertools
import math
import re
import sys
import tomllib
from pathlib import Path

# ============================================================================
# Access energies
# ============================================================================

# Energy in pJ that one rising clock edge of a port draws for each state of
# (MEN, WEN, REN), at slow_1p08V_125C. Source: IHP SG13G2 SRAM Liberty,
# libraries RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C,
# RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C and
# RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C, pins A_CLK and B_CLK,
# internal_power. The falling edge draws nothing in every state. The
# write-through energy equals the Total Typical Power at wc_1d08V_125C in
# each macro's datasheet, section Power Characteristics.
ENERGY_PJ = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {
        (1, 1, 0): 66.2757, (1, 0, 1): 55.8793, (1, 1, 1): 71.3995,
        (0, 1, 0): 0.6816, (0, 0, 1): 0.5009, (0, 1, 1): 1.9427,
        (0, 0, 0): 0.0, (1, 0, 0): 0.0,
    },
    "RM_IHPSG13_1P_512x32_c2_bm_bist": {
        (1, 1, 0): 35.0454, (1, 0, 1): 29.1692, (1, 1, 1): 37.3908,
        (0, 1, 0): 0.5614, (0, 0, 1): 0.3780, (0, 1, 1): 1.1082,
        (0, 0, 0): 0.0, (1, 0, 0): 0.0,
    },
    "RM_IHPSG13_2P_512x16_c2_bm_bist": {
        (1, 1, 0): 19.4302, (1, 0, 1): 15.8142, (1, 1, 1): 20.3865,
        (0, 1, 0): 0.5014, (0, 0, 1): 0.3165, (0, 1, 1): 0.6909,
        (0, 0, 0): 0.0, (1, 0, 0): 0.0,
    },
}

PORTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("A",),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("A",),
    "RM_IHPSG13_2P_512x16_c2_bm_bist": ("A", "B"),
}

ENABLES = ("MEN", "WEN", "REN")
WORKLOAD = "aligned_close"
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")

# Duties are printed to six digits
DUTY_TOLERANCE = 2e-5


class InputError(Exception):
    pass


# ============================================================================
# Sign-off files
# ============================================================================

def read_window(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    run = re.search(r"^run (\S+),", text, re.M)
    if not run or run.group(1) != WORKLOAD:
        raise InputError(f"{path}: not the {WORKLOAD} run")
    figures = dict(re.findall(r"^FIGURE (close_start_ns|close_end_ns) (\d+)$", text, re.M))
    for name in ("close_start_ns", "close_end_ns"):
        if name not in figures:
            raise InputError(f"{path}: no FIGURE {name}")
    start, end = float(figures["close_start_ns"]), float(figures["close_end_ns"])
    if end <= start:
        raise InputError(f"{path}: window {start:g} to {end:g} ns is empty")
    return start, end


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    instances = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: header {header} is not the sign-off power table's")
        for fields in reader:
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = float(fields[5])
                if not math.isfinite(watts):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: unparsed line: {' '.join(fields)}")
            instances[fields[0]] = (fields[1], watts * 1e3)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path, wanted):
    """Density (transitions per second) and duty of each wanted pin."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    found = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            name = match.group(1) if match else line.split("(", 1)[1].rsplit(")", 1)[0]
            if name not in wanted:
                continue
            try:
                if not match:
                    raise ValueError
                density, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity of {name}: {line.strip()}")
            found[name] = (density, duty)
    missing = sorted(wanted - set(found))
    if missing:
        raise InputError(f"{path}: no activity for {len(missing)} SRAM pins, first {missing[0]}")
    return found


def configured_macro_mw(path):
    """power.macro_mw of a configuration and the files it includes."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    values = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        values |= configured_macro_mw(Path(name))
    return values


# ============================================================================
# Counted and priced energy
# ============================================================================

def port_power(master, port, pins, window_ns):
    """Counted and priced power of one port in mW, and its access counts."""
    density, _ = pins[port + "_CLK"]
    if density <= 0:
        raise InputError(f"{port}_CLK does not toggle in the window")
    cycles = density / 2 * window_ns * 1e-9
    duty = {name: pins[port + "_" + name][1] for name in ENABLES}

    # The wrappers drive MEN as REN or WEN, each held for whole cycles, so
    # the high times give the reads, writes and write-throughs exactly
    both = duty["REN"] + duty["WEN"] - duty["MEN"]
    if both < -DUTY_TOLERANCE or duty["MEN"] < max(duty["REN"], duty["WEN"]) - DUTY_TOLERANCE:
        raise InputError(f"{port}_MEN duty {duty['MEN']:g} is not that of {port}_REN or {port}_WEN "
                         f"({duty['REN']:g}, {duty['WEN']:g})")
    both = max(both, 0.0)
    counts = {
        "read": (duty["REN"] - both) * cycles,
        "write": (duty["WEN"] - both) * cycles,
        "write-through": both * cycles,
    }
    table = ENERGY_PJ[master]
    counted = (counts["read"] * table[(1, 0, 1)] + counts["write"] * table[(1, 1, 0)]
               + counts["write-through"] * table[(1, 1, 1)])

    # Sign-off weighs each state by the product of the enables' duties, as
    # if they were independent
    priced = 0.0
    for state in itertools.product((0, 1), repeat=3):
        chance = 1.0
        for name, bit in zip(ENABLES, state):
            chance *= duty[name] if bit else 1.0 - duty[name]
        priced += chance * table[state] * cycles
    return counted / window_ns, priced / window_ns, counts


def bist_pins(master):
    return [port + "_BIST_" + name for port in PORTS[master] for name in ENABLES]


def evaluate(folder):
    window = read_window(folder / "activity" / "run.log")
    window_ns = window[1] - window[0]
    instances = read_instances(folder / "power" / "instances.tsv")

    macros = {name: cell for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13_")}
    if not macros:
        raise InputError(f"{folder / 'power' / 'instances.tsv'}: no SRAM macro")
    for name, master in macros.items():
        if master not in ENERGY_PJ:
            raise InputError(f"{name}: no access energies for {master}")

    wanted = {}
    for name, master in macros.items():
        pins = [port + "_" + kind for port in PORTS[master] for kind in ("CLK",) + ENABLES]
        for pin in pins + bist_pins(master):
            wanted[name.replace("/", ".") + "." + pin] = (name, pin)
    activity = read_activity(folder / "activity" / "activity.tcl", set(wanted))
    pins_of = {name: {} for name in macros}
    for key, (name, pin) in wanted.items():
        pins_of[name][pin] = activity[key]

    rows = []
    for name, master in sorted(macros.items()):
        for pin in bist_pins(master):
            if pins_of[name][pin][1] > 0:
                raise InputError(f"{name}/{pin} is high in the window, so BIST runs in the workload")
        counted = priced = 0.0
        counts = {"read": 0.0, "write": 0.0, "write-through": 0.0}
        for port in PORTS[master]:
            try:
                port_counted, port_priced, port_counts = port_power(master, port, pins_of[name], window_ns)
            except InputError as error:
                raise InputError(f"{name}: {error}")
            counted += port_counted
            priced += port_priced
            for kind, value in port_counts.items():
                counts[kind] += value
        rows.append((name, master, counts, counted, priced, instances[name][1]))

    core_mw = sum(mw for cell, mw in instances.values() if not PAD_CELL.match(cell))
    return window, rows, core_mw


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SRAM access power of the aligned close")
    parser.add_argument("folder", nargs="?", default="build/signoff/scs_chip",
                        help="folder of a signoff run with activity/ and power/")
    parser.add_argument("--config", default="signoff/scs_chip.toml",
                        help="configuration whose power.macro_mw the run carried")
    parser.add_argument("--csv", help="write each macro's solved and corrected power here")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        window, rows, core_mw = evaluate(folder)
        applied = configured_macro_mw(Path(args.config))
    except (InputError, OSError) as error:
        print(f"sram_power: {error}")
        print("SRAM POWER FAIL")
        return 1

    print(f"Window {window[0]:.0f} to {window[1]:.0f} ns of test={WORKLOAD}, {folder}")
    print(f"{'Macro':<44} {'Reads':>7} {'Writes':>7} {'Both':>5} {'Counted mW':>11} "
          f"{'Priced mW':>10} {'Missing mW':>11}")
    for name, master, counts, counted, priced, _ in rows:
        print(f"{name:<44} {counts['read']:>7.1f} {counts['write']:>7.1f} "
              f"{counts['write-through']:>5.1f} {counted:>11.3f} {priced:>10.3f} {counted - priced:>11.3f}")
    counted_total = sum(row[3] for row in rows)
    priced_total = sum(row[4] for row in rows)
    print(f"{'all SRAMs':<44} {'':>7} {'':>7} {'':>5} {counted_total:>11.3f} {priced_total:>10.3f} "
          f"{counted_total - priced_total:>11.3f}")

    # One value per macro type, the mean of its instances, because
    # power.macro_mw adds the same power to every instance of a type
    masters = sorted({row[1] for row in rows})
    missing = {master: [row[3] - row[4] for row in rows if row[1] == master] for master in masters}
    values = {master: sum(missing[master]) / len(missing[master]) for master in masters}

    print()
    print("# Access power that the enable duties leave out, from the counted")
    print("# accesses of the aligned close (scripts/sram_power.py)")
    print("[power.macro_mw]")
    for master in masters:
        print(f"{master} = {values[master]:.3f}")
    print()

    failed = False
    for master in masters:
        spread = max(missing[master]) - min(missing[master])
        print(f"{master}: {len(missing[master])} instances, {min(missing[master]):.3f} to "
              f"{max(missing[master]):.3f} mW each, spread {spread:.3f} mW")
        if master not in applied:
            print(f"{master}: power.macro_mw is not set in {args.config}")
            failed = True
        elif abs(applied[master] - values[master]) > 0.02 * values[master]:
            print(f"{master}: power.macro_mw is {applied[master]:g} in {args.config}, "
                  f"not {values[master]:.3f}")
            failed = True

    if args.csv:
        solved_core = core_mw + sum(applied.get(row[1], 0.0) for row in rows)
        corrected_core = core_mw + sum(row[3] - row[4] for row in rows)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["item", "master", "solved_mw", "corrected_mw"])
            for name, master, counts, counted, priced, signed in rows:
                writer.writerow([name, master, f"{signed + applied.get(master, 0.0):.6f}",
                                 f"{signed + counted - priced:.6f}"])
            writer.writerow(["core", "", f"{solved_core:.6f}", f"{corrected_core:.6f}"])
        print(f"core {core_mw:.3f} mW as signed off, {corrected_core:.3f} mW with counted SRAM "
              f"accesses; table in {args.csv}")

    print("SRAM POWER FAIL" if failed else "SRAM POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
