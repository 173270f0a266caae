#!/usr/bin/env python3
"""Static IR drop of each level against its share of the block's budget, and the sum per rail."""

import argparse
import json
import os
import re
import sys
import time
import tomllib

# Sign-off gives each rail as an item drop/NET whose text opens with the share in percent
DROP_ITEM = re.compile(r"^drop/(\S+)$")
SHARE = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def rail_drops(path):
    """{rail: percent} of one sign-off report, and the report's verdict."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        share = SHARE.match(item.get("text", ""))
        if share is None:
            raise ValueError(f"{item['name']} has no figure ({item.get('status')}: {item.get('text', '')})")
        drops[match.group(1)] = float(share.group(1))
    if not drops:
        notes = "; ".join(check.get("notes", [])) or check.get("status", "no status")
        raise ValueError(f"the ir check gave no drop per rail ({notes})")
    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(worst, dict):
        worst = worst.get("value")
    if worst is None:
        raise ValueError("the ir check gave no ir_drop_pct figure")
    return drops, float(worst), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="NAME=REPORT.json=LIMITS.toml for each level")
    parser.add_argument("--total", type=float, required=True, help="limit of the levels' sum on each rail, in percent")
    parser.add_argument("--report", help="text table written here too")
    arguments = parser.parse_args()

    failures = []
    levels = []
    for entry in arguments.levels:
        parts = entry.split("=")
        if len(parts) != 3:
            print(f"ir_split: FAIL {entry} is not NAME=REPORT=LIMITS")
            sys.exit(1)
        name, path, limits = parts
        try:
            with open(limits, "rb") as handle:
                limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"ir_split: FAIL {name}: no ir_drop_pct under [limits] in {limits} ({error})")
            sys.exit(1)
        if not os.path.isfile(path):
            failures.append(f"{name}: {path} is missing")
            continue
        try:
            drops, worst, verdict = rail_drops(path)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: {path}: {error}")
            continue
        written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
        levels.append((name, path, limit, drops, worst, verdict, written))

    lines = []
    rails = sorted({rail for level in levels for rail in level[3]})
    if levels:
        header = f"{'level':<12} {'limit %':>8}" + "".join(f" {rail + ' %':>9}" for rail in rails) + "  report"
        lines.append(header)
        for name, path, limit, drops, worst, verdict, written in levels:
            cells = "".join(f" {drops[rail]:>9.3f}" if rail in drops else f" {'-':>9}" for rail in rails)
            lines.append(f"{name:<12} {limit:>8.2f}{cells}  {path} ({verdict}, {written})")
            for rail in rails:
                if rail not in drops:
                    failures.append(f"{name}: no figure for {rail}")
                elif drops[rail] > limit:
                    failures.append(f"{name}: {rail} drops {drops[rail]:.3f}%, its share is {limit:g}%")
            if abs(max(drops.values()) - worst) > 1e-3:
                failures.append(f"{name}: the worst rail ({max(drops.values()):.3f}%) differs from ir_drop_pct ({worst:.3f}%)")
        if len(levels) == len(arguments.levels):
            sums = {rail: sum(level[3].get(rail, 0.0) for level in levels) for rail in rails}
            lines.append(f"{'sum':<12} {arguments.total:>8.2f}" + "".join(f" {sums[rail]:>9.3f}" for rail in rails))
            for rail, total in sums.items():
                if total > arguments.total:
                    failures.append(f"{rail}: the levels drop {total:.3f}% together, limit {arguments.total:g}%")
        lines.append("")
    lines.append("Each figure is the worst static drop on the rail, as a share of the supply, from the sign-off report of the level.")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")

    if failures:
        for failure in failures:
            print(f"ir_split: FAIL {failure}")
        sys.exit(1)
    print("ir_split: PASS")


if __name__ == "__main__":
    main()
