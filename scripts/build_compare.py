#!/usr/bin/env python3
"""build_compare.py  compare two builds of the base variant, stage by stage

Usage: scripts/build_compare.py BUILD_A BUILD_B [--through STAGE] [--def]

BUILD_A and BUILD_B are build folders (each holding flow/results/...). For
every stage database up to STAGE (default 5_1_grt), the script compares the
SHA-1 of the database and, with --def, of the DEF that OpenROAD writes from
it; then every value of the flow's metrics files (logs/.../*.json) of those
stages. It prints one line for each item and ends with 'same' or 'DIFFERENT'.
It fails (exit 1) on any difference, and also when a database or metrics
file of a stage is missing from either build, or a DEF could not be written.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

STAGES = [
    ("1_synth", ["1_2_yosys.v", "1_synth.odb"]),
    ("2_floorplan", ["2_floorplan.odb"]),
    ("3_3_place_gp", ["3_3_place_gp.odb"]),
    ("3_place", ["3_place.odb"]),
    ("4_cts", ["4_cts.odb"]),
    ("5_1_grt", ["5_1_grt.odb"]),
    ("5_route", ["5_2_route.odb", "5_route.odb"]),
]
PREFIXES = {"1_synth": ["1_"], "2_floorplan": ["2_"], "3_3_place_gp": ["3_1", "3_2", "3_3"],
            "3_place": ["3_4", "3_5"], "4_cts": ["4_"], "5_1_grt": ["5_1"], "5_route": ["5_2", "5_3"]}
DESIGN = "ihp-sg13g2/scs_chip/base"


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_sha1(odb):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "def.tcl")
        out = os.path.join(work, "out.def")
        with open(script, "w") as handle:
            handle.write(f"read_db {odb}\nwrite_def {out}\n")
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(out):
            return None
        return sha1(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--through", default="5_1_grt", choices=[name for name, _ in STAGES])
    parser.add_argument("--def", dest="with_def", action="store_true")
    args = parser.parse_args()

    differences = 0
    problems = 0
    stages = []
    for name, files in STAGES:
        stages.append((name, files))
        if name == args.through:
            break

    for name, files in stages:
        for file in files:
            paths = [os.path.join(build, "flow/results", DESIGN, file) for build in (args.build_a, args.build_b)]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"MISSING  {file}: {', '.join(missing)}")
                problems += 1
                continue
            sums = [sha1(path) for path in paths]
            verdict = "same" if sums[0] == sums[1] else "DIFFERENT"
            differences += verdict != "same"
            print(f"{verdict:9s} {file} sha1 {sums[0][:12]} {sums[1][:12]}")
            if args.with_def and file.endswith(".odb") and file.startswith(name.split("_")[0]):
                defs = [def_sha1(path) for path in paths]
                if None in defs:
                    print(f"MISSING  DEF of {file}: write_def failed")
                    problems += 1
                    continue
                verdict = "same" if defs[0] == defs[1] else "DIFFERENT"
                differences += verdict != "same"
                print(f"{verdict:9s} {file} DEF sha1 {defs[0][:12]} {defs[1][:12]}")

    logs = [os.path.join(build, "flow/logs", DESIGN) for build in (args.build_a, args.build_b)]
    for name, _ in stages:
        names = set()
        for folder in logs:
            if os.path.isdir(folder):
                names |= {entry for entry in os.listdir(folder) if entry.endswith(".json")
                          and any(entry.startswith(prefix) for prefix in PREFIXES[name])}
        if not names:
            print(f"MISSING  metrics of {name}")
            problems += 1
        for entry in sorted(names):
            paths = [os.path.join(folder, entry) for folder in logs]
            if not all(os.path.isfile(path) for path in paths):
                print(f"MISSING  {entry} in one build")
                problems += 1
                continue
            try:
                values = [json.load(open(path)) for path in paths]
            except ValueError as error:
                print(f"MISSING  {entry}: unreadable ({error})")
                problems += 1
                continue
            keys = sorted(set(values[0]) | set(values[1]))
            changed = [key for key in keys if values[0].get(key) != values[1].get(key)]
            differences += bool(changed)
            verdict = "same" if not changed else "DIFFERENT"
            print(f"{verdict:9s} {entry}: {len(keys)} metrics" +
                  "".join(f"\n          {key}: {values[0].get(key)} / {values[1].get(key)}" for key in changed[:20]))

    if problems or differences:
        print(f"DIFFERENT ({differences} differences, {problems} missing)")
        return 1
    print("same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
