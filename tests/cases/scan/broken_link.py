#!/usr/bin/env python3
"""Copy a netlist in which one scan flop takes the scan input of the flop before it."""

import argparse
import re
import sys


def flop_at(report, chain, position):
    for line in open(report):
        fields = line.split()
        if len(fields) == 5 and fields[0] == str(chain) and fields[1] == str(position) and fields[2] == "flop":
            return re.sub(r"\\(.)", r"\1", fields[3])
    sys.exit(f"broken_link: no flop at chain {chain} position {position} in {report}")


def si_span(text, name):
    start = text.find(f" \\{name}  (")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"broken_link: no instance {name} in the netlist")
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, text.find(");", start) + 2)
    if not match:
        sys.exit(f"broken_link: {name} has no SI connection")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    earlier = si_span(text, flop_at(args.report, args.chain, args.position - 1))
    target = si_span(text, flop_at(args.report, args.chain, args.position))
    text = text[:target.start(1)] + earlier.group(1) + text[target.end(1):]
    open(args.output, "w").write(text)
    print(f"broken_link: chain {args.chain} position {args.position} now takes {earlier.group(1)}")


if __name__ == "__main__":
    main()
