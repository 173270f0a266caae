#!/usr/bin/env python3
"""Share of SLVT cells at each level, from the DEF's components."""

import argparse
import gzip
import os
import re
import sys
import time

# ASAP7 masters end in their threshold flavour
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))

# Physical-only masters: taps, fill and decap carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        inside = False
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                return
            elif inside and stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) >= 3:
                    yield fields[2]
    if not inside:
        raise ValueError("no COMPONENTS section")


def count(path):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "physical": 0, "other": 0}
    others = {}
    for master in components(path):
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        kind = flavour(master)
        if kind is None:
            counts["other"] += 1
            others[master] = others.get(master, 0) + 1
        else:
            counts[kind] += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="NAME=DEF for each level")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--report", help="text table written here too")
    arguments = parser.parse_args()

    lines = [f"{'level':<12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>6} {'SLVT %':>7}  {'not counted':>11}  source"]
    failures = []
    notes = []
    for entry in arguments.levels:
        name, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            failures.append(f"{name}: {path or 'no DEF given'} is missing")
            continue
        try:
            counts, others = count(path)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: cannot read {path}: {error}")
            continue
        cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
        if cells == 0:
            failures.append(f"{name}: {path} holds no standard cell")
            continue
        share = 100.0 * counts["SLVT"] / cells
        written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
        lines.append(f"{name:<12} {cells:>8} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>6} "
                     f"{share:>6.1f}%  {counts['physical']:>11}  {path} ({written})")
        if others:
            notes.append(f"{name}: not counted, no threshold flavour: "
                         + ", ".join(f"{master} x{number}" for master, number in sorted(others.items())))
        if share > arguments.limit:
            failures.append(f"{name}: SLVT on {share:.1f}% of cells, limit {arguments.limit:g}%")

    lines.append("")
    lines.append(f"Cells are every component but taps, fill and decap (TAPCELL*, FILLER*, DECAP*) and macros. "
                 f"Limit {arguments.limit:g}% at each level.")
    lines.extend(notes)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")

    if failures:
        for failure in failures:
            print(f"slvt_share: FAIL {failure}")
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
